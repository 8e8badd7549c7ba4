package cre_ref_pkg;

  import cre_pkg::*;

  typedef logic signed [LEVEL_W-1:0] level_t;
  typedef level_t tu_levels_t [1024];         // index y*32 + x
  typedef logic [CTX_W-1:0] ctx_bank_t [CTX_COUNT];

  localparam int BYPASS_COST = 256;

  // CONTEXT IMAGE

  function automatic ctx_bank_t unpack_image(input logic [64*CTX_BEATS-1:0] image);
    ctx_bank_t bank;
    for (int k = 0; k < CTX_COUNT; k++)
      bank[k] = image[CTX_W*k +: CTX_W];
    return bank;
  endfunction

  function automatic int unsigned ctx_cost(input ctx_bank_t ctx, input int index, input bit bin);
    return int'(cre_cost_pkg::bin_cost(ctx[index], bin));
  endfunction

  // SCAN ORDER

  function automatic void order_position(input int size, input int scan, input int index, output int x, output int y);
    int count;
    int first;
    int last;
    x = 0;
    y = 0;
    case (scan)
      1: begin
        x = index % size;
        y = index / size;
      end
      2: begin
        x = index / size;
        y = index % size;
      end
      default: begin
        count = 0;
        for (int diagonal = 0; diagonal < 2 * size - 1; diagonal++) begin
          first = (diagonal < size) ? 0 : diagonal - size + 1;
          last = (diagonal < size) ? diagonal : size - 1;
          if (index < count + last - first + 1) begin
            x = first + index - count;
            y = diagonal - x;
            return;
          end
          count += last - first + 1;
        end
      end
    endcase
  endfunction

  function automatic int effective_scan(input tu_header_t header);
    return (header.scan == 2'd3) ? 0 : int'(header.scan);
  endfunction

  // Position (x, y) of scan index n in a TU of 4 << log2_size.
  function automatic void scan_position(input int log2_size, input int scan, input int index, output int x, output int y);
    int group_x;
    int group_y;
    int inner_x;
    int inner_y;
    order_position(1 << log2_size, scan, index / 16, group_x, group_y);
    order_position(4, scan, index % 16, inner_x, inner_y);
    x = 4 * group_x + inner_x;
    y = 4 * group_y + inner_y;
  endfunction

  // LAST POSITION

  function automatic int unsigned last_cost(input int value, input int base, input int log2_n, input bit chroma,
                                            input ctx_bank_t ctx);
    int prefix;
    int suffix_bins;
    int limit;
    int offset;
    int shift;
    int unsigned cost;
    cost = 0;
    prefix = value;
    suffix_bins = 0;
    limit = 2 * log2_n - 1;
    if (value >= 4) begin
      for (int candidate = 4; candidate <= limit; candidate++)
        if (((2 + (candidate & 1)) << ((candidate >> 1) - 1)) <= value)
          prefix = candidate;
      suffix_bins = (prefix >> 1) - 1;
    end
    if (chroma) begin
      offset = 15;
      shift = log2_n - 2;
    end else begin
      offset = 3 * (log2_n - 2) + ((log2_n - 1) >> 2);
      shift = (log2_n + 1) >> 2;
    end
    for (int bin = 0; bin < prefix; bin++)
      cost += ctx_cost(ctx, base + offset + (bin >> shift), 1'b1);
    if (prefix < limit)
      cost += ctx_cost(ctx, base + offset + (prefix >> shift), 1'b0);
    cost += BYPASS_COST * suffix_bins;
    return cost;
  endfunction

  // SIGNIFICANCE CONTEXT

  function automatic int sig_context(input int log2_size, input bit chroma, input int scan, input int x, input int y,
                                     input int pattern);
    int map [15] = '{0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8};
    int inner_x;
    int inner_y;
    int sig;
    inner_x = x & 3;
    inner_y = y & 3;
    if (log2_size == 0) begin
      sig = map[4 * y + x];
    end else if (x == 0 && y == 0) begin
      sig = 0;
    end else begin
      case (pattern)
        0: sig = (inner_x + inner_y == 0) ? 2 : (inner_x + inner_y < 3) ? 1 : 0;
        1: sig = (inner_y == 0) ? 2 : (inner_y == 1) ? 1 : 0;
        2: sig = (inner_x == 0) ? 2 : (inner_x == 1) ? 1 : 0;
        default: sig = 2;
      endcase
      if (!chroma && (x >= 4 || y >= 4))
        sig += 3;
      if (log2_size == 1)
        sig += (chroma || scan == 0) ? 9 : 15;
      else
        sig += chroma ? 12 : 21;
    end
    return CTX_SIG + (chroma ? 27 + sig : sig);
  endfunction

  // ESCAPE LENGTH

  function automatic int remaining_bins(input int value, input int rice);
    int rest;
    int order;
    int extra;
    if (value < (4 << rice))
      return (value >> rice) + 1 + rice;
    rest = value - (4 << rice);
    order = rice + 1;
    extra = 0;
    while (rest >= (1 << order)) begin
      rest -= 1 << order;
      order++;
      extra++;
    end
    return 4 + extra + 1 + order;
  endfunction

  // TU RATE

  function automatic int unsigned tu_rate(input tu_header_t header, input tu_levels_t levels, input ctx_bank_t ctx);
    int log2_size;
    int log2_n;
    int groups;
    int scan;
    bit chroma;
    int unsigned rate;
    int last_index;
    int x;
    int y;
    int last_x;
    int last_y;
    int last_group;
    int group_x;
    int group_y;
    int right;
    int below;
    bit explicit_flag;
    bit any_sig;
    int first_k;
    bit coded [8][8];
    int magnitude [16];
    int position [16];
    int count;
    int ctx_set;
    int greater1_ctx;
    int flags;
    int first_greater1;
    bit have_previous;
    bit previous_one;
    bit group_one;
    int base;
    int threshold;
    int rice;
    int signs;

    log2_size = int'(header.log2_size);
    log2_n = log2_size + 2;
    groups = 1 << log2_size;
    scan = effective_scan(header);
    chroma = header.chroma;
    rate = 0;

    // Last position and coded groups
    last_index = -1;
    for (int gy = 0; gy < 8; gy++)
      for (int gx = 0; gx < 8; gx++)
        coded[gx][gy] = 1'b0;
    for (int n = 0; n < (16 << (2 * log2_size)); n++) begin
      scan_position(log2_size, scan, n, x, y);
      if (levels[32 * y + x] != 0) begin
        last_index = n;
        coded[x >> 2][y >> 2] = 1'b1;
      end
    end
    if (last_index < 0)
      return 0;

    if (header.ts_enable && log2_size == 0)
      rate += ctx_cost(ctx, CTX_TSKIP + int'(chroma), header.ts_flag);

    scan_position(log2_size, scan, last_index, last_x, last_y);
    if (scan == 2) begin
      x = last_x;
      last_x = last_y;
      last_y = x;
    end
    rate += last_cost(last_x, CTX_LAST_X, log2_n, chroma, ctx);
    rate += last_cost(last_y, CTX_LAST_Y, log2_n, chroma, ctx);

    // Groups in reverse scan order
    last_group = last_index / 16;
    have_previous = 1'b0;
    previous_one = 1'b0;
    for (int i = last_group; i >= 0; i--) begin
      order_position(groups, scan, i, group_x, group_y);
      right = (group_x + 1 < groups) ? int'(coded[group_x + 1][group_y]) : 0;
      below = (group_y + 1 < groups) ? int'(coded[group_x][group_y + 1]) : 0;
      explicit_flag = (i < last_group) && (i > 0);

      if (explicit_flag) begin
        rate += ctx_cost(ctx, CTX_CSBF + ((right + below > 0) ? 1 : 0) + 2 * int'(chroma), coded[group_x][group_y]);
        if (!coded[group_x][group_y])
          continue;
      end

      // Significance flags and nonzero levels in coding order
      count = 0;
      any_sig = 1'b0;
      first_k = (i == last_group) ? last_index % 16 : 15;
      for (int k = first_k; k >= 0; k--) begin
        scan_position(log2_size, scan, 16 * i + k, x, y);
        if (!(i == last_group && k == first_k) && !(k == 0 && explicit_flag && !any_sig)) begin
          rate += ctx_cost(ctx, sig_context(log2_size, chroma, scan, x, y, right + 2 * below), levels[32 * y + x] != 0);
          any_sig |= levels[32 * y + x] != 0;
        end
        if (levels[32 * y + x] != 0) begin
          magnitude[count] = (levels[32 * y + x] < 0) ? -int'(levels[32 * y + x]) : int'(levels[32 * y + x]);
          position[count] = k;
          count++;
        end
      end

      // Greater-than-one and greater-than-two flags
      ctx_set = (i == 0 || chroma) ? 0 : 2;
      if (have_previous && previous_one)
        ctx_set++;
      greater1_ctx = 1;
      first_greater1 = -1;
      group_one = 1'b0;
      flags = (count < 8) ? count : 8;
      for (int j = 0; j < flags; j++) begin
        rate += ctx_cost(ctx, CTX_GT1 + 4 * ctx_set + greater1_ctx + 16 * int'(chroma), magnitude[j] > 1);
        if (magnitude[j] > 1) begin
          greater1_ctx = 0;
          group_one = 1'b1;
          if (first_greater1 < 0)
            first_greater1 = j;
        end else if (greater1_ctx > 0 && greater1_ctx < 3) begin
          greater1_ctx++;
        end
      end
      if (flags > 0) begin
        have_previous = 1'b1;
        previous_one = group_one;
      end
      if (first_greater1 >= 0)
        rate += ctx_cost(ctx, CTX_GT2 + ctx_set + 4 * int'(chroma), magnitude[first_greater1] > 2);

      // Signs, one hidden
      signs = count;
      if (header.sdh && count > 1 && position[0] - position[count - 1] > 3)
        signs--;
      rate += BYPASS_COST * signs;

      // Remaining levels with the Rice parameter
      rice = 0;
      for (int j = 0; j < count; j++) begin
        if (j < 8) begin
          base = 1 + ((magnitude[j] > 1) ? 1 : 0);
          if (j == first_greater1)
            base += (magnitude[j] > 2) ? 1 : 0;
          threshold = (j == first_greater1) ? 3 : 2;
        end else begin
          base = 1;
          threshold = 1;
        end
        if (base == threshold) begin
          rate += BYPASS_COST * remaining_bins(magnitude[j] - base, rice);
          if (magnitude[j] > 3 * (1 << rice) && rice < 4)
            rice++;
        end
      end
    end
    return rate;
  endfunction

  // COARSE HELPERS

  function automatic logic [63:0] coded_mask(input tu_levels_t levels, input int log2_size);
    logic [63:0] mask;
    mask = '0;
    for (int y = 0; y < (4 << log2_size); y++)
      for (int x = 0; x < (4 << log2_size); x++)
        if (levels[32 * y + x] != 0)
          mask[8 * (y >> 2) + (x >> 2)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [GROUP_W-1:0] group_word(input tu_levels_t levels, input int group_x, input int group_y);
    logic [GROUP_W-1:0] word;
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        word[LEVEL_W * (4 * y + x) +: LEVEL_W] = levels[32 * (4 * group_y + y) + 4 * group_x + x];
    return word;
  endfunction

endpackage

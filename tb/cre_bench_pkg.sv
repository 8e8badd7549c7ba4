package cre_bench_pkg;

  import cre_pkg::*;
  import cre_ref_pkg::*;

  localparam int BEAT_W = INFO_W + GROUP_W;
  localparam logic [BEAT_W-1:0] BEAT_END = '1;
  localparam logic [RESULT_W-1:0] RATE_END = '1;

  typedef enum int {DENSE, MIXED, SPARSE, ZERO, LARGE} fill_t;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic level_t random_level(input fill_t fill);
    int roll;
    int magnitude;
    roll = pick(0, 99);
    case (fill)
      DENSE: magnitude = (roll < 20) ? 0 : (roll < 60) ? 1 : (roll < 78) ? 2 : (roll < 93) ? pick(3, 12) : pick(13, 600);
      LARGE: magnitude = (roll < 10) ? pick(0, 2) : (roll < 60) ? pick(3, 60) : (roll < 95) ? pick(61, 4000) : pick(4001, 32767);
      default: magnitude = (roll < 55) ? 1 : (roll < 80) ? 2 : (roll < 95) ? pick(3, 20) : pick(21, 2000);
    endcase
    if (magnitude == 0)
      return 0;
    if (fill == LARGE && chance(3))
      return chance(50) ? 16'sh7FFF : 16'sh8000;
    return chance(50) ? level_t'(magnitude) : level_t'(-magnitude);
  endfunction

  function automatic tu_header_t random_header(input logic [15:0] tag, input int log2_size);
    tu_header_t header;
    header.tag = tag;
    header.log2_size = 2'(log2_size);
    header.chroma = chance(30);
    header.scan = 2'(pick(0, 3));
    header.bank = chance(50);
    header.sdh = chance(50);
    header.ts_enable = chance(50);
    header.ts_flag = chance(50);
    return header;
  endfunction

  class tu_item;
    tu_header_t header;
    tu_levels_t levels;
    logic [BEAT_W-1:0] beats [$];
    int unsigned rate;                        // from the model, once the bank is known
    int unsigned expected;                    // from a vector file, where there is one
    bit from_file;
    ctx_bank_t states;                        // the bank's states when the TU was accepted
    longint start_cycle;                      // earliest cycle to present the first beat
    longint done_cycle;                       // cycle in which the last beat was taken
    longint latency;

    // The header is assigned after new(): the simulator passes a constructor argument without cutting it to width.
    function new();
      header = '0;
      for (int n = 0; n < 1024; n++)
        levels[n] = 0;
      from_file = 1'b0;
      start_cycle = 0;
      done_cycle = 0;
      latency = 0;
    endfunction

    function int size();
      return 4 << header.log2_size;
    endfunction

    function int coefficients();
      return size() * size();
    endfunction

    // LEVEL FILL

    function void fill_levels(input fill_t fill);
      int count;
      int x;
      int y;
      for (int n = 0; n < 1024; n++)
        levels[n] = 0;
      case (fill)
        ZERO: ;
        SPARSE: begin
          count = pick(1, (size() >= 16) ? 6 : 3);
          for (int n = 0; n < count; n++) begin
            x = pick(0, size() - 1);
            y = pick(0, size() - 1);
            if (chance(40)) begin
              x = x & 7;
              y = y & 7;
            end
            levels[32 * y + x] = random_level(MIXED);
          end
        end
        MIXED: begin
          for (int y0 = 0; y0 < size(); y0++)
            for (int x0 = 0; x0 < size(); x0++)
              if (chance(((x0 + y0) < size() / 2) ? 60 : 15))
                levels[32 * y0 + x0] = random_level(MIXED);
        end
        default: begin
          for (int y0 = 0; y0 < size(); y0++)
            for (int x0 = 0; x0 < size(); x0++)
              levels[32 * y0 + x0] = random_level(fill);
          // Every group holds a nonzero level, so a dense TU reads all of them
          if (fill == DENSE)
            for (int gy = 0; gy < size() / 4; gy++)
              for (int gx = 0; gx < size() / 4; gx++)
                if (levels[32 * (4 * gy) + 4 * gx] == 0)
                  levels[32 * (4 * gy) + 4 * gx] = 1;
        end
      endcase
    endfunction

    // BEATS

    function logic [INFO_W-1:0] info(input int group_x, input int group_y, input bit last);
      level_info_t word;
      word.last = last;
      word.group_y = 3'(group_y);
      word.group_x = 3'(group_x);
      word.header = header;
      return word;
    endfunction

    // Sends every group of the TU or only its coded ones, in raster or shuffled order.
    function void make_beats(input bit all_groups, input bit shuffle);
      int order [$];
      int groups;
      int slot;
      int held;
      logic [63:0] mask;
      groups = size() / 4;
      mask = coded_mask(levels, int'(header.log2_size));
      beats.delete();
      for (int g = 0; g < groups * groups; g++)
        if (all_groups || mask[8 * (g / groups) + g % groups])
          order.push_back(g);
      if (order.size() == 0)
        order.push_back(pick(0, groups * groups - 1));
      if (shuffle)
        for (int n = order.size() - 1; n > 0; n--) begin
          slot = pick(0, n);
          held = order[n];
          order[n] = order[slot];
          order[slot] = held;
        end
      foreach (order[n])
        beats.push_back({info(order[n] % groups, order[n] / groups, n == order.size() - 1),
                         group_word(levels, order[n] % groups, order[n] / groups)});
    endfunction

    function logic [63:0] mask();
      return coded_mask(levels, int'(header.log2_size));
    endfunction

    function void price(input ctx_bank_t ctx);
      rate = tu_rate(header, levels, ctx);
    endfunction
  endclass

  // Assembles TUs from a stream of beats by the rules for malformed input.
  class tu_assembler;
    tu_item current;
    bit range_error;
    bit header_error;

    function new();
      current = null;
      range_error = 1'b0;
      header_error = 1'b0;
    endfunction

    // Returns the TU that this beat completes, else null.
    function tu_item take(input logic [BEAT_W-1:0] beat);
      level_info_t word;
      tu_item done;
      int groups;
      word = beat[BEAT_W-1 -: INFO_W];
      if (current == null) begin
        current = new();
        current.header = word.header;
      end
      current.beats.push_back(beat);
      groups = current.size() / 4;
      if (word.header != current.header)
        header_error = 1'b1;
      if (int'(word.group_x) >= groups || int'(word.group_y) >= groups) begin
        range_error = 1'b1;
      end else begin
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 4; x++)
            current.levels[32 * (4 * int'(word.group_y) + y) + 4 * int'(word.group_x) + x] =
                beat[LEVEL_W * (4 * y + x) +: LEVEL_W];
      end
      if (!word.last)
        return null;
      done = current;
      current = null;
      return done;
    endfunction
  endclass

endpackage

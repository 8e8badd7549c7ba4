// Group analysis: coded positions, prefix counts and context states of a group.
module group_context
  import cre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 read_valid,
  input  token_t                               read_token,
  input  logic [15:0][LEVEL_W-1:0]             read_levels,
  input  logic [15:0]                          read_nonzero,
  output logic                                 read_take,
  input  logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] contexts,
  input  logic                                 group_done,
  output logic                                 group_load,
  output logic                                 group_valid,
  output logic                                 group_tu_end,
  output logic [3:0]                           load_skip,
  output coeff_t [15:0]                        group_coeff,
  output group_states_t                        group_states,
  output group_side_t                          group_side
);

  localparam logic [3:0] SIG_4X4 [16] = '{4'd0, 4'd1, 4'd4, 4'd5, 4'd2, 4'd3, 4'd4, 4'd5,
                                          4'd6, 4'd6, 4'd8, 4'd8, 4'd7, 4'd7, 4'd8, 4'd0};

  token_t        token;
  logic [15:0]   nonzero;
  logic [15:0]   negative;
  logic [15:0]   big;
  logic [15:0]   first_eight;
  logic [15:0]   none_above;
  logic [15:0]   one_above;
  logic [15:0]   big_above;
  logic [3:0]   last_k;
  logic [3:0]   first_k;
  logic          explicit_csbf;
  logic          infer_dc;
  logic          hide;
  logic [1:0]    context_set;
  logic          previous_big;
  logic          next_previous_big;
  coeff_t [15:0] coeff;
  group_states_t states;
  group_side_t   side;
  logic [3:0]    skip;
  logic          load_clk;

  assign token = read_token;

  // The buffer and the read source are used up by the read port.
  logic unused_token;
  assign unused_token = token.from_sram ^ token.buffer;

  // LEVELS
  // Magnitudes are compared and reduced straight from the two's complement
  // level: for a negative level, |level| > c is ~level >= c.
  function automatic logic above(input logic [LEVEL_W-1:0] level, input logic [LEVEL_W-1:0] threshold);
    return level[LEVEL_W-1] ? ~level >= threshold : level > threshold;
  endfunction

  assign nonzero = read_nonzero;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      negative[k] = read_levels[k][LEVEL_W-1];
      big[k] = above(read_levels[k], 16'd1);
    end
  end

  // LAST AND FIRST NONZERO POSITIONS
  always_comb begin
    last_k = '0;
    first_k = '0;
    for (int k = 0; k < 16; k++) begin
      if (nonzero[k]) begin
        last_k = 4'(k);
      end
    end
    for (int k = 15; k >= 0; k--) begin
      if (nonzero[k]) begin
        first_k = 4'(k);
      end
    end
  end

  // PREFIX COUNTS IN CODING ORDER
  // Only three facts about the nonzero levels coded earlier in the group are
  // needed: none, exactly one, and fewer than eight. Where fewer than eight
  // came earlier, all of them had greater1 flags, so a plain OR of the
  // earlier levels above 1 tells whether a flag of value 1 came first.
  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2 * i]) + 4'(quads[2 * i + 1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [15:0] earlier;
      logic [15:0] twice;
      earlier = nonzero & ~((16'd2 << k) - 16'd1);
      for (int m = 0; m < 16; m++) begin
        twice[m] = earlier[m] && (earlier & ~((16'd2 << m) - 16'd1)) != '0;
      end
      none_above[k] = earlier == '0;
      one_above[k] = earlier != '0 && twice == '0;
      first_eight[k] = nonzero[k] && ones(earlier) < 5'd8;
      big_above[k] = (big & ~((16'd2 << k) - 16'd1)) != '0;
    end
  end

  assign explicit_csbf = !token.tu_start && token.index != '0;
  assign infer_dc = explicit_csbf && nonzero[15:1] == '0;
  assign hide = token.sdh && nonzero != '0 && 5'(last_k) > 5'(first_k) + 5'd3;

  // COEFFICIENTS
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [1:0] x;
      logic [1:0] y;
      logic [1:0] near;
      logic       gt2;
      logic       tail;

      x = SCAN_TABLE[2][token.scan][k][1:0];
      y = SCAN_TABLE[2][token.scan][k][4:3];
      gt2 = first_eight[k] && big[k] && !big_above[k];
      tail = nonzero[k] && !first_eight[k];

      coeff[k].sig_coded = token.tu_start ? 4'(k) < last_k : !(k == 0 && infer_dc);
      coeff[k].sig_bin = nonzero[k];

      if (token.log2_size == 2'd0) begin
        coeff[k].sig_entry = SIG_4X4[4 * y + x];
      end else if (token.index == '0 && k == 0) begin
        coeff[k].sig_entry = 4'd0;
      end else begin
        case ({token.below, token.right})
          2'b00:   near = (3'(x) + 3'(y) == 3'd0) ? 2'd2 : (3'(x) + 3'(y) < 3'd3) ? 2'd1 : 2'd0;
          2'b01:   near = (y == 2'd0) ? 2'd2 : (y == 2'd1) ? 2'd1 : 2'd0;
          2'b10:   near = (x == 2'd0) ? 2'd2 : (x == 2'd1) ? 2'd1 : 2'd0;
          default: near = 2'd2;
        endcase
        coeff[k].sig_entry = 4'd1 + 4'(near);
      end

      coeff[k].gt1_coded = first_eight[k];
      coeff[k].gt1_bin = big[k];
      coeff[k].gt1_entry = big_above[k] ? 2'd0 : none_above[k] ? 2'd1 : one_above[k] ? 2'd2 : 2'd3;
      coeff[k].gt2_coded = gt2;
      coeff[k].gt2_bin = above(read_levels[k], 16'd2);
      coeff[k].sign_coded = nonzero[k] && !(hide && 4'(k) == first_k);
      coeff[k].rem_coded = tail || (gt2 ? above(read_levels[k], 16'd2) : first_eight[k] && big[k]);
      coeff[k].rice_step = {above(read_levels[k], 16'd24), above(read_levels[k], 16'd12),
                            above(read_levels[k], 16'd6), above(read_levels[k], 16'd3)};

      // The base is taken off in the lanes, off this path.
      coeff[k].magnitude = negative[k] ? REMAINING_W'(~read_levels[k]) : REMAINING_W'(read_levels[k] - 16'd1);
      coeff[k].base_step = tail ? 2'd0 : gt2 ? 2'd2 : 2'd1;
    end
  end

  // CONTEXT STATES
  function automatic logic [CTX_W-1:0] state_at(input logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] table_in,
                                                input logic bank,
                                                input int index);
    return bank ? table_in[1][index] : table_in[0][index];
  endfunction

  assign context_set = ((token.index == '0 || token.chroma) ? 2'd0 : 2'd2)
                     + 2'(!token.tu_start && previous_big);

  // Every read below names a constant context, so that each state is a
  // small select and not a read of the whole store.
  always_comb begin
    int offset;
    if (token.log2_size == 2'd1) begin
      offset = (token.chroma || token.scan == 2'd0) ? 9 : 15;
    end else begin
      offset = token.chroma ? 12 : 21;
    end
    if (!token.chroma && token.index != '0) begin
      offset = offset + 3;
    end

    for (int entry = 0; entry < 9; entry++) begin
      states.sig[entry] = token.chroma ? state_at(contexts, token.bank, CTX_SIG + 27 + entry)
                                       : state_at(contexts, token.bank, CTX_SIG + entry);
    end
    if (token.log2_size != 2'd0) begin
      for (int entry = 1; entry < 4; entry++) begin
        for (int candidate = 9; candidate <= 24; candidate += 3) begin
          if (!token.chroma && offset == candidate) begin
            states.sig[entry] = state_at(contexts, token.bank, CTX_SIG + candidate + entry - 1);
          end
        end
        for (int candidate = 9; candidate <= 12; candidate += 3) begin
          if (token.chroma && offset == candidate) begin
            states.sig[entry] = state_at(contexts, token.bank, CTX_SIG + 27 + candidate + entry - 1);
          end
        end
      end
    end

    states.gt1 = '0;
    states.gt2 = '0;
    for (int set = 0; set < 4; set++) begin
      if (!token.chroma && context_set == 2'(set)) begin
        for (int entry = 0; entry < 4; entry++) begin
          states.gt1[entry] = state_at(contexts, token.bank, CTX_GT1 + 4 * set + entry);
        end
        states.gt2 = state_at(contexts, token.bank, CTX_GT2 + set);
      end
      if (token.chroma && context_set == 2'(set) && set < 2) begin
        for (int entry = 0; entry < 4; entry++) begin
          states.gt1[entry] = state_at(contexts, token.bank, CTX_GT1 + 16 + 4 * set + entry);
        end
        states.gt2 = state_at(contexts, token.bank, CTX_GT2 + 4 + set);
      end
    end
  end

  // SIDE BINS
  always_comb begin
    logic [4:0] x;
    logic [4:0] y;
    x = {token.group_x, SCAN_TABLE[2][token.scan][last_k][1:0]};
    y = {token.group_y, SCAN_TABLE[2][token.scan][last_k][4:3]};
    side.tu_start = token.tu_start;
    side.empty_tu = token.empty_tu;
    side.log2_size = token.log2_size;
    side.chroma = token.chroma;
    side.bank = token.bank;
    side.ts_coded = token.tu_start && !token.empty_tu && token.ts_enable && token.log2_size == 2'd0;
    side.ts_flag = token.ts_flag;
    side.csbf_coded = explicit_csbf;
    side.csbf_near = token.right || token.below;
    side.empty_far = token.empty_far;
    side.empty_near = token.empty_near;
    side.last_x = (token.scan == 2'd2) ? y : x;
    side.last_y = (token.scan == 2'd2) ? x : y;
  end

  // Positions above the last one are skipped in whole beats.
  assign skip = token.tu_start ? 4'((15 - int'(last_k)) / LANES * LANES) : 4'd0;
  assign load_skip = skip;

  assign next_previous_big = (nonzero != '0) ? |(first_eight & big) : (!token.tu_start && previous_big);

  // GROUP REGISTER
  assign read_take = read_valid && (!group_valid || group_done);
  assign group_load = read_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
      previous_big <= 1'b0;
    end else begin
      if (read_take) begin
        group_valid <= 1'b1;
        previous_big <= next_previous_big;
      end else if (group_done) begin
        group_valid <= 1'b0;
      end
    end
  end

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (read_take),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    for (int n = 0; n < 16; n++) begin
      group_coeff[n] <= coeff[15 - n];
    end
    group_states <= states;
    group_side <= side;
    group_tu_end <= token.tu_end;
  end

endmodule

// Level lanes: Rice parameter chain, escape lengths and bin costs of each beat.
module level_lanes
  import cre_pkg::*;
  import cre_cost_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  group_valid,
  input  logic                                  group_load,
  input  logic                                  group_tu_start,
  input  logic                                  group_tu_end,
  input  logic [3:0]                            load_skip,
  input  coeff_t [15:0]                         group_coeff,
  input  group_states_t                         group_states,
  output logic                                  group_done,
  output logic                                  group_first_beat,
  output logic                                  lanes_soon,
  output logic                                  beat_valid,
  output logic                                  beat_tu_start,
  output logic                                  beat_tu_end,
  output logic [LANES-1:0][LANE_COST_W-1:0]     lane_cost,
  output logic [LANES-1:0][BYPASS_W-1:0]        lane_bypass
);

  // Beats stay inside a group when LANES divides 16. Otherwise the records
  // left over at the end of a group wait in the carry and share the next
  // beat with the head of the next group of the same TU.
  localparam bit ALIGNED = (16 % LANES) == 0;
  localparam int CARRY = ALIGNED ? 1 : LANES - 1;

  logic [4:0]                 base;       // next record of the group register
  logic [4:0]                 after;
  logic [2:0]                 carry_count;
  lane_coeff_t [CARRY-1:0]    carry;
  logic                       beat;
  logic [LANES-1:0]           take_valid;
  lane_coeff_t [LANES-1:0]    take;
  logic [LANES-1:0][4:0]      rice_in;
  logic [4:0]                 rice_out;
  logic [4:0]                 rice_state;
  logic [5:0]                 wait_beats;

  typedef struct packed {
    logic [COST_W-1:0]      sig_cost;
    logic [COST_W-1:0]      gt1_cost;
    logic [COST_W-1:0]      gt2_cost;
    logic                   sign_coded;
    logic                   rem_coded;
    logic [REMAINING_W-1:0] remaining;
    logic [4:0]             rice;
  } chain_t;

  chain_t [LANES-1:0]         chain_coeff;
  logic                       chain_beat;
  logic                       chain_tu_start;
  logic                       chain_tu_end;

  function automatic lane_coeff_t resolve(input coeff_t coeff, input group_states_t states);
    lane_coeff_t out;
    out.coeff = coeff;
    out.sig_state = (coeff.sig_entry < 4'd9) ? states.sig[coeff.sig_entry] : '0;
    out.gt1_state = states.gt1[coeff.gt1_entry];
    out.gt2_state = states.gt2;
    return out;
  endfunction

  // Rice parameter as a one-hot of 0 to 4, raised by one where the level
  // is above the threshold of the present value.
  function automatic logic [4:0] rice_step(input logic [4:0] rice, input logic [3:0] above);
    logic [4:0] next;
    next[0] = rice[0] && !above[0];
    next[1] = (rice[1] && !above[1]) || (rice[0] && above[0]);
    next[2] = (rice[2] && !above[2]) || (rice[1] && above[1]);
    next[3] = (rice[3] && !above[3]) || (rice[2] && above[2]);
    next[4] = rice[4] || (rice[3] && above[3]);
    return next;
  endfunction

  // Bypass bins of coeff_abs_level_remaining with Rice parameter rice.
  function automatic logic [5:0] escape_length(input logic [REMAINING_W-1:0] value, input logic [4:0] rice);
    logic [5:0] length;
    length = '0;
    for (int k = 0; k < 5; k++) begin
      logic [REMAINING_W-1:0] prefix;
      logic [REMAINING_W-1:0] rest;
      logic [3:0]             top;
      logic [5:0]             candidate;
      prefix = value >> k;
      if (prefix < REMAINING_W'(4)) begin
        candidate = 6'(prefix) + 6'(k + 1);
      end else begin
        rest = value - REMAINING_W'(2 << k);
        top = '0;
        for (int bit_index = 0; bit_index < REMAINING_W; bit_index++) begin
          if (rest[bit_index]) begin
            top = 4'(bit_index);
          end
        end
        candidate = 6'd4 + {1'b0, top, 1'b0} - 6'(k);
      end
      if (rice[k]) begin
        length = length | candidate;
      end
    end
    return length;
  endfunction

  // BEAT SELECT
  assign beat = group_valid || carry_count != '0;
  assign after = base + 5'(LANES) - 5'(carry_count);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [4:0] index;
      index = base + 5'(j) - 5'(carry_count);
      if (!ALIGNED && j < int'(carry_count)) begin
        take_valid[j] = 1'b1;
        take[j] = carry[j < CARRY ? j : 0];
      end else begin
        take_valid[j] = group_valid && index < 5'd16;
        take[j] = resolve(group_coeff[index[3:0]], group_states);
      end
    end
  end

  assign group_done = group_valid && (group_tu_end ? after >= 5'd16 : after > 5'(16 - LANES));

  // Cycles until the group register takes the next group, this one
  // included.
  always_comb begin
    logic [5:0] left;
    left = 6'd16 - 6'(base) + 6'(carry_count);
    if (!group_valid) begin
      wait_beats = 6'd1;
    end else if (group_tu_end) begin
      wait_beats = (left + 6'(LANES - 1)) / 6'(LANES);
    end else begin
      wait_beats = left / 6'(LANES);
      if (wait_beats == '0) begin
        wait_beats = 6'd1;
      end
    end
  end

  assign lanes_soon = wait_beats <= 6'd3;

  // The first beat of a group is marked at the load, since the group may
  // start past its first record.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base <= '0;
      group_first_beat <= 1'b0;
    end else if (group_load) begin
      base <= 5'(load_skip);
      group_first_beat <= 1'b1;
    end else if (group_valid) begin
      base <= after;
      group_first_beat <= 1'b0;
    end
  end

  if (ALIGNED) begin : g_aligned
    assign carry_count = '0;
    assign carry = '0;
  end else begin : g_carry
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        carry_count <= '0;
      end else if (group_done && !group_tu_end && after < 5'd16) begin
        carry_count <= 3'(5'd16 - after);
      end else if (beat) begin
        carry_count <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (group_done) begin
        for (int j = 0; j < CARRY; j++) begin
          logic [3:0] index;
          index = after[3:0] + 4'(j);
          carry[j] <= resolve(group_coeff[index], group_states);
        end
      end
    end
  end

  // RICE PARAMETER CHAIN
  always_comb begin
    logic [4:0] rice;
    rice = rice_state;
    for (int j = 0; j < LANES; j++) begin
      if (group_first_beat && j == int'(carry_count)) begin
        rice = 5'b00001;
      end
      rice_in[j] = rice;
      if (take_valid[j] && take[j].coeff.rem_coded) begin
        rice = rice_step(rice, take[j].coeff.rice_step);
      end
    end
    rice_out = rice;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rice_state <= 5'b00001;
    end else if (beat) begin
      rice_state <= rice_out;
    end
  end

  // CHAIN REGISTER
  // Context bins are costed here, beside the chain, and the lanes that take
  // no coefficient carry zero costs and no bypass bins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_beat <= 1'b0;
    end else begin
      chain_beat <= beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic lane;
      lane = beat && take_valid[j];
      chain_coeff[j] <= '{
        sig_cost:   (lane && take[j].coeff.sig_coded) ? bin_cost(take[j].sig_state, take[j].coeff.sig_bin) : '0,
        gt1_cost:   (lane && take[j].coeff.gt1_coded) ? bin_cost(take[j].gt1_state, take[j].coeff.gt1_bin) : '0,
        gt2_cost:   (lane && take[j].coeff.gt2_coded) ? bin_cost(take[j].gt2_state, take[j].coeff.gt2_bin) : '0,
        sign_coded: lane && take[j].coeff.sign_coded,
        rem_coded:  lane && take[j].coeff.rem_coded,
        remaining:  take[j].coeff.magnitude - REMAINING_W'(take[j].coeff.base_step),
        rice:       rice_in[j]
      };
    end
    chain_tu_start <= group_first_beat && group_tu_start;
    chain_tu_end <= group_done && group_tu_end;
  end

  // COSTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= chain_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_tu_start <= chain_tu_start;
    beat_tu_end <= chain_tu_end;
    for (int j = 0; j < LANES; j++) begin
      logic [5:0] escape;
      chain_t     coeff;
      coeff = chain_coeff[j];
      escape = coeff.rem_coded ? escape_length(coeff.remaining, coeff.rice) : '0;
      lane_cost[j] <= LANE_COST_W'(coeff.sig_cost) + LANE_COST_W'(coeff.gt1_cost) + LANE_COST_W'(coeff.gt2_cost);
      lane_bypass[j] <= escape + 6'(coeff.sign_coded);
    end
  end

endmodule

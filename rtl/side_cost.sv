// Costs of the bins outside the lanes: transform skip, last position and coded-group flags.
module side_cost
  import cre_pkg::*;
  import cre_cost_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 sample,
  input  group_side_t                          side,
  input  logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] contexts,
  output logic [SIDE_COST_W-1:0]               side_sum
);

  typedef struct packed {
    logic [3:0]            prefix;
    logic [1:0]            shift;
    logic                  zero_coded;    // the prefix ends in a bin of value 0
    logic [4:0][CTX_W-1:0] states;
  } axis_t;

  logic                   ts_coded;
  logic                   ts_flag;
  logic [CTX_W-1:0]       ts_state;
  logic                   csbf_coded;
  logic [CTX_W-1:0]       csbf_state;
  logic [CTX_W-1:0]       far_state;
  logic [CTX_W-1:0]       near_state;
  logic [5:0]             far_count;
  logic [5:0]             near_count;
  logic                   last_coded;
  axis_t                  axis_x;
  axis_t                  axis_y;

  logic [12:0]            flag_cost;
  logic [16:0]            far_cost;
  logic [16:0]            near_cost;
  logic [14:0]            prefix_x_cost;
  logic [14:0]            prefix_y_cost;
  logic [2:0]             suffix_bins;

  function automatic logic [CTX_W-1:0] state_at(input logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] table_in,
                                                input logic bank,
                                                input int index);
    return bank ? table_in[1][index] : table_in[0][index];
  endfunction

  function automatic logic [3:0] last_prefix(input logic [4:0] value);
    logic [3:0] prefix;
    if (value < 5'd4) begin
      prefix = 4'(value);
    end else if (value < 5'd6) begin
      prefix = 4'd4;
    end else if (value < 5'd8) begin
      prefix = 4'd5;
    end else if (value < 5'd12) begin
      prefix = 4'd6;
    end else if (value < 5'd16) begin
      prefix = 4'd7;
    end else if (value < 5'd24) begin
      prefix = 4'd8;
    end else begin
      prefix = 4'd9;
    end
    return prefix;
  endfunction

  // Prefix bins of one last-position axis. Bin j uses context
  // base + offset + (j >> shift), with offset and shift from the TU size.
  function automatic axis_t axis_states(input logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] table_in,
                                        input logic bank,
                                        input int base,
                                        input logic [1:0] log2_size,
                                        input logic chroma,
                                        input logic [4:0] value);
    axis_t axis;
    axis.prefix = last_prefix(value);
    axis.shift = chroma ? log2_size : (log2_size == 2'd0 ? 2'd0 : 2'd1);
    axis.zero_coded = axis.prefix < 4'(2 * int'(log2_size) + 3);
    axis.states = '0;
    for (int group = 0; group < 5; group++) begin
      if (chroma) begin
        if (group < 3) begin
          axis.states[group] = state_at(table_in, bank, base + 15 + group);
        end
      end else begin
        case (log2_size)
          2'd0:    axis.states[group] = (group < 3) ? state_at(table_in, bank, base + group) : '0;
          2'd1:    axis.states[group] = (group < 3) ? state_at(table_in, bank, base + 3 + group) : '0;
          2'd2:    axis.states[group] = (group < 4) ? state_at(table_in, bank, base + 6 + group) : '0;
          default: axis.states[group] = state_at(table_in, bank, base + 10 + group);
        endcase
      end
    end
    return axis;
  endfunction

  function automatic logic [14:0] prefix_cost(input axis_t axis);
    logic [14:0] sum;
    logic [2:0]  zero_group;
    sum = '0;
    for (int group = 0; group < 5; group++) begin
      int first;
      int count;
      first = group << axis.shift;
      count = int'(axis.prefix) - first;
      if (count < 0) begin
        count = 0;
      end
      if (count > (1 << axis.shift)) begin
        count = 1 << axis.shift;
      end
      sum = sum + 15'(count) * 15'(bin_cost(axis.states[group], 1'b1));
    end
    zero_group = 3'(axis.prefix >> axis.shift);
    for (int group = 0; group < 5; group++) begin
      if (axis.zero_coded && zero_group == 3'(group)) begin
        sum = sum + 15'(bin_cost(axis.states[group], 1'b0));
      end
    end
    return sum;
  endfunction

  // STATES
  always_ff @(posedge clk) begin
    logic start;
    start = side.tu_start && !side.empty_tu;
    ts_coded <= sample && side.ts_coded;
    ts_flag <= side.ts_flag;
    ts_state <= side.chroma ? state_at(contexts, side.bank, CTX_TSKIP + 1)
                            : state_at(contexts, side.bank, CTX_TSKIP);
    csbf_coded <= sample && side.csbf_coded;
    case ({side.chroma, side.csbf_near})
      2'b00:   csbf_state <= state_at(contexts, side.bank, CTX_CSBF);
      2'b01:   csbf_state <= state_at(contexts, side.bank, CTX_CSBF + 1);
      2'b10:   csbf_state <= state_at(contexts, side.bank, CTX_CSBF + 2);
      default: csbf_state <= state_at(contexts, side.bank, CTX_CSBF + 3);
    endcase
    far_state <= side.chroma ? state_at(contexts, side.bank, CTX_CSBF + 2)
                             : state_at(contexts, side.bank, CTX_CSBF);
    near_state <= side.chroma ? state_at(contexts, side.bank, CTX_CSBF + 3)
                              : state_at(contexts, side.bank, CTX_CSBF + 1);
    far_count <= (sample && start) ? side.empty_far : '0;
    near_count <= (sample && start) ? side.empty_near : '0;
    last_coded <= sample && start;
    axis_x <= axis_states(contexts, side.bank, CTX_LAST_X, side.log2_size, side.chroma, side.last_x);
    axis_y <= axis_states(contexts, side.bank, CTX_LAST_Y, side.log2_size, side.chroma, side.last_y);
  end

  // LOOKUPS
  always_ff @(posedge clk) begin
    logic [COST_W-1:0] ts;
    logic [COST_W-1:0] csbf;
    ts = ts_coded ? bin_cost(ts_state, ts_flag) : '0;
    csbf = csbf_coded ? bin_cost(csbf_state, 1'b1) : '0;
    flag_cost <= 13'(ts) + 13'(csbf);
    far_cost <= 17'(far_count) * 17'(bin_cost(far_state, 1'b0));
    near_cost <= 17'(near_count) * 17'(bin_cost(near_state, 1'b0));
    if (last_coded) begin
      prefix_x_cost <= prefix_cost(axis_x);
      prefix_y_cost <= prefix_cost(axis_y);
      suffix_bins <= 3'((axis_x.prefix > 4'd3) ? (axis_x.prefix >> 1) - 4'd1 : 4'd0)
                   + 3'((axis_y.prefix > 4'd3) ? (axis_y.prefix >> 1) - 4'd1 : 4'd0);
    end else begin
      prefix_x_cost <= '0;
      prefix_y_cost <= '0;
      suffix_bins <= '0;
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_sum <= '0;
    end else begin
      side_sum <= SIDE_COST_W'(flag_cost) + SIDE_COST_W'(far_cost) + SIDE_COST_W'(near_cost)
                + SIDE_COST_W'(prefix_x_cost) + SIDE_COST_W'(prefix_y_cost)
                + SIDE_COST_W'({suffix_bins, 8'd0});
    end
  end

endmodule

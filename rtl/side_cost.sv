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

  // Prefix bins of one last-position axis. Bin j uses context
  // base + offset + (j >> shift), so the bins of value 1 fall into at most
  // five runs of equal context.
  typedef struct packed {
    logic [3:0]             prefix;
    logic [4:0][14:0]       run_cost;     // cost of the bins of value 1 in each run
    logic                   zero_coded;   // the prefix closes with a bin of value 0
    logic [CTX_W-1:0]       zero_state;
  } axis_t;

  logic [COST_W-1:0] ts_cost;
  logic [COST_W-1:0] csbf_cost;
  logic [COST_W-1:0] far_cost;
  logic [COST_W-1:0] near_cost;
  logic [5:0]        far_count;
  logic [5:0]        near_count;
  logic              last_coded;
  axis_t             axis_x;
  axis_t             axis_y;

  logic [12:0]       flag_sum;
  logic [16:0]       far_sum;
  logic [16:0]       near_sum;
  logic [14:0]       prefix_x_sum;
  logic [14:0]       prefix_y_sum;
  logic [2:0]        suffix_bins;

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

  function automatic axis_t axis_costs(input logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] table_in,
                                       input logic bank,
                                       input int base,
                                       input logic [1:0] log2_size,
                                       input logic chroma,
                                       input logic [4:0] value);
    axis_t                 axis;
    logic [1:0]            shift;
    logic [4:0][CTX_W-1:0] states;
    logic [2:0]            zero_run;
    axis.prefix = last_prefix(value);
    shift = chroma ? log2_size : (log2_size == 2'd0 ? 2'd0 : 2'd1);
    states = '0;
    for (int run = 0; run < 5; run++) begin
      logic [6:0] first;
      logic [6:0] width;
      logic [3:0] ones;
      if (chroma) begin
        if (run < 3) begin
          states[run] = state_at(table_in, bank, base + 15 + run);
        end
      end else begin
        case (log2_size)
          2'd0:    states[run] = (run < 3) ? state_at(table_in, bank, base + run) : '0;
          2'd1:    states[run] = (run < 3) ? state_at(table_in, bank, base + 3 + run) : '0;
          2'd2:    states[run] = (run < 4) ? state_at(table_in, bank, base + 6 + run) : '0;
          default: states[run] = state_at(table_in, bank, base + 10 + run);
        endcase
      end
      first = 7'(run) << shift;
      width = 7'd1 << shift;
      if (7'(axis.prefix) <= first) begin
        ones = '0;
      end else if (7'(axis.prefix) - first >= width) begin
        ones = 4'(width);
      end else begin
        ones = 4'(7'(axis.prefix) - first);
      end
      axis.run_cost[run] = 15'(ones) * 15'(bin_cost(states[run], 1'b1));
    end
    zero_run = 3'(axis.prefix >> shift);
    axis.zero_coded = axis.prefix < 4'(2 * int'(log2_size) + 3);
    axis.zero_state = '0;
    for (int run = 0; run < 5; run++) begin
      if (zero_run == 3'(run)) begin
        axis.zero_state = states[run];
      end
    end
    return axis;
  endfunction

  function automatic logic [14:0] prefix_sum(input logic [4:0][14:0] run_cost,
                                             input logic zero_coded,
                                             input logic [CTX_W-1:0] zero_state);
    logic [14:0] zero;
    zero = zero_coded ? 15'(bin_cost(zero_state, 1'b0)) : '0;
    return zero + run_cost[0] + run_cost[1] + run_cost[2] + run_cost[3] + run_cost[4];
  endfunction

  // Count times cost as one sum of shifted costs.
  function automatic logic [16:0] times(input logic [5:0] count, input logic [COST_W-1:0] cost);
    logic [5:0][16:0] part;
    for (int i = 0; i < 6; i++) begin
      part[i] = count[i] ? 17'(cost) << i : '0;
    end
    return part[0] + part[1] + part[2] + part[3] + part[4] + part[5];
  endfunction

  // STATES AND LOOKUPS
  always_ff @(posedge clk) begin
    logic start;
    logic [CTX_W-1:0] csbf_state;
    start = sample && side.tu_start && !side.empty_tu;
    ts_cost <= (sample && side.ts_coded)
             ? bin_cost(side.chroma ? state_at(contexts, side.bank, CTX_TSKIP + 1)
                                    : state_at(contexts, side.bank, CTX_TSKIP), side.ts_flag)
             : '0;
    case ({side.chroma, side.csbf_near})
      2'b00:   csbf_state = state_at(contexts, side.bank, CTX_CSBF);
      2'b01:   csbf_state = state_at(contexts, side.bank, CTX_CSBF + 1);
      2'b10:   csbf_state = state_at(contexts, side.bank, CTX_CSBF + 2);
      default: csbf_state = state_at(contexts, side.bank, CTX_CSBF + 3);
    endcase
    csbf_cost <= (sample && side.csbf_coded) ? bin_cost(csbf_state, 1'b1) : '0;
    far_cost <= bin_cost(side.chroma ? state_at(contexts, side.bank, CTX_CSBF + 2)
                                     : state_at(contexts, side.bank, CTX_CSBF), 1'b0);
    near_cost <= bin_cost(side.chroma ? state_at(contexts, side.bank, CTX_CSBF + 3)
                                      : state_at(contexts, side.bank, CTX_CSBF + 1), 1'b0);
    far_count <= start ? side.empty_far : '0;
    near_count <= start ? side.empty_near : '0;
    last_coded <= start;
    axis_x <= axis_costs(contexts, side.bank, CTX_LAST_X, side.log2_size, side.chroma, side.last_x);
    axis_y <= axis_costs(contexts, side.bank, CTX_LAST_Y, side.log2_size, side.chroma, side.last_y);
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    flag_sum <= 13'(ts_cost) + 13'(csbf_cost);
    far_sum <= times(far_count, far_cost);
    near_sum <= times(near_count, near_cost);
    if (last_coded) begin
      prefix_x_sum <= prefix_sum(axis_x.run_cost, axis_x.zero_coded, axis_x.zero_state);
      prefix_y_sum <= prefix_sum(axis_y.run_cost, axis_y.zero_coded, axis_y.zero_state);
      suffix_bins <= 3'((axis_x.prefix > 4'd3) ? (axis_x.prefix >> 1) - 4'd1 : 4'd0)
                   + 3'((axis_y.prefix > 4'd3) ? (axis_y.prefix >> 1) - 4'd1 : 4'd0);
    end else begin
      prefix_x_sum <= '0;
      prefix_y_sum <= '0;
      suffix_bins <= '0;
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_sum <= '0;
    end else begin
      side_sum <= SIDE_COST_W'(flag_sum) + SIDE_COST_W'(far_sum) + SIDE_COST_W'(near_sum)
                + SIDE_COST_W'(prefix_x_sum) + SIDE_COST_W'(prefix_y_sum)
                + SIDE_COST_W'({suffix_bins, 8'd0});
    end
  end

endmodule

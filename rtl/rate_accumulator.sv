// Adder tree, per-TU sum and result register of the tile.
module rate_accumulator
  import cre_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              beat_valid,
  input  logic                              beat_tu_start,
  input  logic                              beat_tu_end,
  input  logic [LANES-1:0][LANE_COST_W-1:0] lane_cost,
  input  logic [LANES-1:0][BYPASS_W-1:0]    lane_bypass,
  input  logic [SIDE_COST_W-1:0]            side_sum,
  input  logic                              result_claim,
  input  logic [TAG_W-1:0]                  result_tag,
  input  logic                              result_bank,
  output logic                              result_room,
  output logic                              res_valid,
  output logic [RESULT_W-1:0]               res_data,
  output logic                              res_bank,
  input  logic                              res_taken
);

  localparam int BEAT_SUM_W = 17;

  logic                  sum_valid;
  logic                  sum_tu_start;
  logic                  sum_tu_end;
  logic [BEAT_SUM_W-1:0] beat_sum;
  logic [RATE_SUM_W-1:0] total;
  logic [RATE_SUM_W-1:0] next_total;

  logic [TAG_W-1:0]      slot_tag [RESULT_SLOTS];
  logic                  slot_bank [RESULT_SLOTS];
  logic [RATE_SUM_W-1:0] slot_rate [RESULT_SLOTS];
  logic [RESULT_SLOTS-1:0] slot_done;
  logic [1:0]            claim_pointer;
  logic [1:0]            finish_pointer;
  logic [1:0]            send_pointer;
  logic [2:0]            claimed;
  logic                  send;
  logic                  taken;

  // ADDER TREE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [BEAT_SUM_W-1:0] sum;
    sum = '0;
    for (int j = 0; j < LANES; j++) begin
      sum = sum + BEAT_SUM_W'(lane_cost[j]) + BEAT_SUM_W'({lane_bypass[j], 8'd0});
    end
    beat_sum <= sum;
    sum_tu_start <= beat_tu_start;
    sum_tu_end <= beat_tu_end;
  end

  // TU SUM
  assign next_total = (sum_tu_start ? '0 : total) + RATE_SUM_W'(beat_sum) + RATE_SUM_W'(side_sum);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total <= next_total;
    end
  end

  // RESULT SLOTS
  always_ff @(posedge clk) begin
    if (result_claim) begin
      slot_tag[claim_pointer] <= result_tag;
      slot_bank[claim_pointer] <= result_bank;
    end
    if (sum_valid && sum_tu_end) begin
      slot_rate[finish_pointer] <= next_total;
    end
  end

  assign send = !res_valid && claimed != '0 && slot_done[send_pointer];
  assign result_room = claimed < 3'(RESULT_SLOTS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_done <= '0;
      claim_pointer <= '0;
      finish_pointer <= '0;
      send_pointer <= '0;
      claimed <= '0;
    end else begin
      if (result_claim) begin
        claim_pointer <= claim_pointer + 2'd1;
      end
      if (sum_valid && sum_tu_end) begin
        slot_done[finish_pointer] <= 1'b1;
        finish_pointer <= finish_pointer + 2'd1;
      end
      if (send) begin
        slot_done[send_pointer] <= 1'b0;
        send_pointer <= send_pointer + 2'd1;
      end
      claimed <= claimed + 3'(result_claim) - 3'(send);
    end
  end

  // RESULT REGISTER
  // A result is loaded only while res_valid is low, so res_valid falls for
  // at least one cycle between two results.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      taken <= res_taken;
      if (res_valid && taken) begin
        res_valid <= 1'b0;
      end else if (send) begin
        res_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= {slot_tag[send_pointer], RATE_W'(slot_rate[send_pointer])};
      res_bank <= slot_bank[send_pointer];
    end
  end

endmodule

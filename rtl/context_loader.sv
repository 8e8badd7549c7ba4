// Context load port, bank-in-use protection and broadcast to the tiles.
module context_loader
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready_next,
  input  logic                  bist_hold_next,

  // CONTEXT PORT
  input  logic                  ctx_valid,
  output logic                  ctx_ready,
  input  logic [63:0]           ctx_data,
  input  logic [CTX_INFO_W-1:0] ctx_info,

  // TUS ENTERING AND LEAVING
  input  logic [1:0]            accept_valid,  // first beats in the input registers
  input  logic [1:0]            accept_bank,
  input  logic                  taken_valid,   // a result left its tile
  input  logic                  taken_bank,

  output logic [1:0]            bank_hold_next,
  input  logic                  error_clear,
  output logic                  context_error,

  // BROADCAST
  output logic                  bc_valid,
  output logic                  bc_bank,
  output logic [3:0]            bc_beat,
  output logic [63:0]           bc_data
);

  // A bank counts as written in every tile this many cycles after the
  // broadcast of its last beat.
  localparam int SETTLE = 4;
  localparam int LAST_BEAT = CTX_BEATS - 1;

  logic [3:0] expected;
  logic       waiting;                // beat 0 presented, not yet taken
  logic       load_bank;
  logic [1:0] loading;
  logic [1:0] loaded;
  logic [5:0] in_use [2];
  logic [2:0] settle [2];

  // BEAT 0
  // Beat 0 marks its bank loading in the first cycle it is presented. It is
  // taken no earlier than two cycles later, from a flop, once no TU of that
  // bank is counted or still in an input register, so that ctx_ready never
  // waits on the far level inputs.
  logic core_ready;
  logic mark;
  logic accept_pending;
  logic beat0_ok;
  logic take;

  always_ff @(posedge clk) begin
    core_ready <= core_ready_next;
  end

  assign mark = ctx_valid & (expected == 4'd0) & !waiting;
  assign accept_pending = (accept_valid[0] & (accept_bank[0] == load_bank))
                        | (accept_valid[1] & (accept_bank[1] == load_bank));
  assign ctx_ready = core_ready & ((expected != 4'd0) | beat0_ok);
  assign take = ctx_valid & ctx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_ok <= 1'b0;
    end else begin
      beat0_ok <= waiting & !take & !bist_hold_next & (in_use[load_bank] == 6'd0) & !accept_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (mark) begin
      waiting <= 1'b1;
    end else if (take) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      load_bank <= ctx_info[0];
    end
  end

  // BEAT SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 4'd0;
    end else if (take) begin
      expected <= (expected == 4'(LAST_BEAT)) ? 4'd0 : expected + 4'd1;
    end
  end

  // A flag that is set and cleared in the same cycle stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_error <= 1'b0;
    end else begin
      context_error <= (context_error & !error_clear) | (take && ctx_info[4:1] != expected);
    end
  end

  // BANK STATES
  logic last_take;
  logic load_active;

  assign last_take = take & (expected == 4'(LAST_BEAT));
  assign load_active = waiting | (expected != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle[0] <= 3'd0;
      settle[1] <= 3'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (last_take && load_bank == b[0]) begin
          settle[b] <= 3'(SETTLE);
        end else if (settle[b] != 3'd0) begin
          settle[b] <= settle[b] - 3'd1;
        end
      end
    end
  end

  logic [1:0] loading_next;
  logic [1:0] loaded_next;

  always_comb begin
    loading_next = loading;
    loaded_next = loaded;
    for (int b = 0; b < 2; b++) begin
      if (mark && ctx_info[0] == b[0]) begin
        loading_next[b] = 1'b1;
      end else if (settle[b] == 3'd1 && !(load_active && load_bank == b[0])) begin
        loading_next[b] = 1'b0;
        loaded_next[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 2'b00;
      loaded <= 2'b00;
    end else begin
      loading <= loading_next;
      loaded <= loaded_next;
    end
  end

  // The level inputs fold this next state into their admission flop, so the
  // hold crosses the die before a flop and not before lvl_ready.
  assign bank_hold_next = loading_next | ~loaded_next;

  // IN-USE COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use[0] <= 6'd0;
      in_use[1] <= 6'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        in_use[b] <= in_use[b]
                   + 6'(accept_valid[0] && accept_bank[0] == b[0])
                   + 6'(accept_valid[1] && accept_bank[1] == b[0])
                   - 6'(taken_valid && taken_bank == b[0]);
      end
    end
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= take;
    end
  end

  // The beat is copied every cycle, because bc_valid alone qualifies it and
  // an enable would put ctx_valid in front of 69 flops.
  always_ff @(posedge clk) begin
    bc_bank <= load_bank;
    bc_beat <= expected;
    bc_data <= ctx_data;
  end

endmodule

// Register file and four-phase request/acknowledge port on the register clock.
module reg_port
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_ready,

  // REGISTER PORT
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,   // bits 4:0 are written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // CORE STATUS
  input  logic                  busy,
  input  logic                  done_sync,
  input  logic                  done,
  input  logic                  core_ready,
  input  logic [4:0]            errors,
  input  logic [15:0]           fail_mask,
  output logic                  start_request,
  output logic                  clear_request,
  output logic [4:0]            clear_mask
);

  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_CTRL = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_STATUS = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR = 8'h03;
  localparam logic [15:0] ID_CODE = 16'hC4E0;
  localparam logic [7:0] VERSION = 8'd2;

  // HANDSHAKE
  logic ack;
  logic access;
  logic start_write;

  assign access = reg_req & !ack & reg_ready;
  assign start_write = access & reg_write & (reg_addr == ADDR_BIST_CTRL) & reg_wdata[0];
  assign reg_ack = ack & reg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!reg_req) begin
      ack <= 1'b0;
    end
  end

  // BIST REQUEST
  // The request stays up until the core shows busy. A start written while
  // busy reads 1 joins the run in progress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else if (busy) begin
      start_request <= 1'b0;
    end else if (start_write) begin
      start_request <= 1'b1;
    end
  end

  logic busy_seen;
  logic aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (busy_seen && !busy && !done_sync) begin
      aborted <= 1'b1;
    end else if (start_write) begin
      aborted <= 1'b0;
    end
  end

  // ERROR CLEAR
  // The request is one cycle wide, and the mask is the write data of every
  // cycle. The core takes both within that cycle, while the requester still
  // holds the data of the acknowledged write, so neither needs an enable or
  // a reset.
  always_ff @(posedge clk) begin
    clear_request <= access & reg_write & (reg_addr == ADDR_ERROR);
    clear_mask <= reg_wdata[4:0];
  end

  // READ DATA
  // The held done lags its synchronized copy by a cycle, so at the start of
  // a run it can still read 1 beside busy. done and the mask show only
  // while busy reads 0.
  logic [31:0] read_value;
  logic        shown_done;
  logic [15:0] shown_mask;

  assign shown_done = done & !busy;
  assign shown_mask = shown_done ? fail_mask : 16'd0;

  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = {ID_CODE, 8'(LANES), VERSION};
      ADDR_BIST_CTRL: read_value = {31'd0, start_request};
      ADDR_BIST_STATUS: read_value = {shown_mask, 11'd0, core_ready, aborted, |shown_mask, shown_done, busy};
      ADDR_ERROR: read_value = {27'd0, errors};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
    end
  end

endmodule

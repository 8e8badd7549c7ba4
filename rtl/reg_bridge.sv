// Crossings between the register and core domains.
module reg_bridge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // REGISTER TO CORE
  input  logic        reg_ready_core,
  input  logic        start_request,
  output logic        start_request_core,
  input  logic        clear_request,
  input  logic [4:0]  clear_mask,
  output logic [4:0]  error_clear,

  // CORE TO REGISTER
  input  logic        busy,
  input  logic        done,
  input  logic        core_ready,
  input  logic [4:0]  errors,
  input  logic [15:0] fail_mask,
  output logic        busy_sync,
  output logic        done_sync,
  output logic        done_held,
  output logic        core_ready_sync,
  output logic [4:0]  error_sync,
  output logic [15:0] mask_held
);

  // START REQUEST
  // The request is unknown until the register domain has been reset, so the
  // core sees it only while that domain is out of reset.
  logic start_request_sync;

  synchronizer u_start_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (start_request),
    .sync_out (start_request_sync)
  );

  assign start_request_core = start_request_sync & reg_ready_core;

  // ERROR CLEAR
  // The request is high for a whole register cycle, several core cycles, and
  // its rising edge clears the masked flags for one core cycle. The chain has
  // no reset: it follows the request through a core reset, so no clear is
  // taken again after one. While the register domain is in reset no clear is
  // taken.
  logic clear_sync;
  logic clear_seen;

  synchronizer u_clear_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (clear_request),
    .sync_out (clear_sync)
  );

  always_ff @(posedge core_clk) begin
    clear_seen <= clear_sync;
  end

  assign error_clear = (clear_sync & !clear_seen & reg_ready_core) ? clear_mask : 5'd0;

  // STATUS LEVELS
  synchronizer #(.WIDTH(3)) u_status_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in ({core_ready, done, busy}),
    .sync_out ({core_ready_sync, done_sync, busy_sync})
  );

  synchronizer #(.WIDTH(5)) u_error_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (errors),
    .sync_out (error_sync)
  );

  // FAIL MASK
  // The core changes the mask only while its done is low, and a core reset
  // leaves the mask as it is. The edge at which the synchronized done first
  // reads 1 comes at least a register cycle after done rose, and before a
  // later start can be written, so it samples the mask of the run that
  // raised done. The mask is shown a cycle later.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      done_held <= 1'b0;
    end else begin
      done_held <= done_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (done_sync && !done_held) begin
      mask_held <= fail_mask;
    end
  end

endmodule

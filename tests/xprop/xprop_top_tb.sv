`timescale 1ns/1ps

module xprop_top_tb;

  localparam realtime CORE_PERIOD_NS = 1.176;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam realtime REG_PHASE_NS = 0.37;

  int core_reset_cycles = 16;
  int reg_reset_cycles = 4;
  int run_cycles = 600;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  logic lvl0_ready;
  logic lvl1_ready;
  logic ctx_ready;
  logic rate_valid;
  logic reg_ack;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  cre_top u_top (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .lvl0_valid (1'b0),
    .lvl0_ready (lvl0_ready),
    .lvl0_data  ('0),
    .lvl0_info  ('0),
    .lvl1_valid (1'b0),
    .lvl1_ready (lvl1_ready),
    .lvl1_data  ('0),
    .lvl1_info  ('0),
    .ctx_valid  (1'b0),
    .ctx_ready  (ctx_ready),
    .ctx_data   ('0),
    .ctx_info   ('0),
    .rate_valid (rate_valid),
    .rate_ready (1'b0),
    .rate_data  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (reg_ack),
    .reg_rdata  (),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_clk0  (1'b0),
    .scan_clk1  (1'b0),
    .scan_clk2  (1'b0),
    .scan_clk3  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // RESETS
  initial begin
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("reg_reset=%d", reg_reset_cycles));
    void'($value$plusargs("run=%d", run_cycles));
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (reg_reset_cycles) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    join
    repeat (run_cycles) @(posedge core_clk);
    report();
    $finish;
  end

  // CHECKS
  // The interface holds the ports low from the first cycle of each reset, so
  // checking starts at the first falling edge after a rising edge that
  // sampled the reset low.
  localparam int SIGNALS = 5;
  localparam string NAMES [SIGNALS] = '{"lvl0_ready", "lvl1_ready", "ctx_ready", "rate_valid", "reg_ack"};

  bit      core_armed = 1'b0;
  bit      reg_armed = 1'b0;
  int      checked [SIGNALS];
  int      unknown [SIGNALS];
  realtime first_unknown [SIGNALS];

  always @(posedge core_clk) if (core_rst_n === 1'b0) core_armed <= 1'b1;
  always @(posedge reg_clk) if (reg_rst_n === 1'b0) reg_armed <= 1'b1;

  always @(negedge core_clk) begin
    if (core_armed) begin
      sample(0, lvl0_ready);
      sample(1, lvl1_ready);
      sample(2, ctx_ready);
      sample(3, rate_valid);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      sample(4, reg_ack);
    end
  end

  function automatic void sample(int signal, logic value);
    checked[signal]++;
    if ($isunknown(value)) begin
      if (unknown[signal] == 0) begin
        first_unknown[signal] = $realtime;
      end
      unknown[signal]++;
    end
  endfunction

  task automatic report();
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] == 0 && checked[signal] > 0) begin
        passed++;
      end else begin
        failed++;
        $display("xprop: %s unknown in %0d of %0d cycles, first at %0.3f ns",
                 NAMES[signal], unknown[signal], checked[signal], first_unknown[signal]);
      end
    end
    $display("xprop: core reset %0d cycles, register reset %0d cycles, %0d core cycles after",
             core_reset_cycles, reg_reset_cycles, run_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("xprop: %0d of %0d control outputs unknown after reset", failed, SIGNALS);
    end
  endtask

endmodule

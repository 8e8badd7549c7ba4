`timescale 1ns/1ps

module bist_status_tb;

  localparam realtime CORE_PERIOD_NS = 1.176;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam realtime REG_PHASE_NS = 0.37;
  localparam int CTX_BEATS = 13;
  localparam int TIMEOUT = 4000;             // core cycles for any one wait
  localparam int RUN_WAIT = 1700;            // core cycles that cover a whole run
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h02;

  string       test = "core_reset";
  logic [15:0] failing = 16'h0001;           // the SRAMs that the fault plusargs break

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  logic        lvl0_ready;
  logic        ctx_valid;
  logic        ctx_ready;
  logic [4:0]  ctx_info;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // The register reset sweep stretches one low phase of the register clock,
  // which moves the reset's first sampling edge against the core's grant in
  // steps of half a core period. Every other cycle is 10 ns.
  realtime reg_stretch_ns = 0.0;

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2 + reg_stretch_ns);
      reg_stretch_ns = 0.0;
    end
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
    .lvl1_ready (),
    .lvl1_data  ('0),
    .lvl1_info  ('0),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_data   (64'h0F1E_2D3C_4B5A_6978),
    .ctx_info   (ctx_info),
    .rate_valid (),
    .rate_ready (1'b1),
    .rate_data  (),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_clk0  (1'b0),
    .scan_clk1  (1'b0),
    .scan_clk2  (1'b0),
    .scan_clk3  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void judge(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("bist status: %s", what);
    end
  endfunction

  function automatic bit shows_result(input logic [31:0] word);
    return word[0] === 1'b0 && word[1] === 1'b1 && word[2] === 1'b1 && word[31:16] === failing;
  endfunction

  function automatic bit shows_cleared(input logic [31:0] word);
    return word[2:0] === 3'b000 && word[31:16] === 16'd0;
  endfunction

  task automatic fail_now(input string what);
    $display("bist status: %s", what);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "bist status: %s", what);
  endtask

  // REGISTER PORT
  // The requester answers reg_ack within the cycle, so back-to-back accesses
  // are taken at every second register edge.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int count;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    count = 0;
    do begin
      @(posedge reg_clk);
      #1;
      count++;
    end while (reg_ack !== 1'b1 && count < TIMEOUT);
    if (reg_ack !== 1'b1)
      fail_now($sformatf("access to %h never acknowledged", address));
    result = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      #1;
    end while (reg_ack !== 1'b0);
  endtask

  task automatic read_status(output logic [31:0] word);
    reg_access(1'b0, ADDR_BIST_STATUS, '0, word);
  endtask

  task automatic write_start();
    logic [31:0] unused;
    reg_access(1'b1, ADDR_BIST_CTRL, 32'h1, unused);
  endtask

  // CORE SIDE
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(input logic level, input string what);
    int count;
    count = 0;
    do begin
      @(posedge core_clk);
      count++;
    end while (lvl0_ready !== level && count < TIMEOUT);
    if (lvl0_ready !== level)
      fail_now($sformatf("lvl0_ready never read %b %s", level, what));
  endtask

  // Both banks, so lvl0_ready is high on the idle block.
  task automatic load_banks();
    for (int bank = 0; bank < 2; bank++) begin
      for (int beat = 0; beat < CTX_BEATS; beat++) begin
        @(negedge core_clk);
        ctx_valid = 1'b1;
        ctx_info = {4'(beat), 1'(bank)};
        do @(posedge core_clk); while (ctx_ready !== 1'b1);
      end
    end
    @(negedge core_clk);
    ctx_valid = 1'b0;
    wait_ready(1'b1, "after the context load");
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // A run on an idle block, read until it ends.
  task automatic complete_run(output logic [31:0] word);
    int count;
    write_start();
    count = 0;
    do begin
      read_status(word);
      count++;
    end while (word[1] !== 1'b1 && word[3] !== 1'b1 && count < TIMEOUT);
  endtask

  // CORE RESET AFTER DONE
  // One run for each case. lvl0_ready rises two core cycles after done rose,
  // and the reset starts 0 to 28 cycles after that, for 1, 2 or 3 cycles,
  // while BIST_STATUS is read at every second register edge. A read that
  // shows done must show the run's failing mask, and the reads end on the
  // cleared result.
  localparam int CORE_CASES = 29;
  localparam int POLL_AFTER = 100;          // core cycles of reads after the reset, about 12 register cycles

  bit polling = 1'b0;
  int case_reads;
  int case_done_reads;
  int case_wrong_reads;
  logic [31:0] first_wrong;
  logic [31:0] last_read;

  task automatic poll_during_case();
    logic [31:0] word;
    while (polling) begin
      read_status(word);
      case_reads++;
      last_read = word;
      if ($isunknown(word) || (word[1] === 1'b1 && !shows_result(word))) begin
        if (case_wrong_reads == 0)
          first_wrong = word;
        case_wrong_reads++;
      end else if (word[1] === 1'b1) begin
        case_done_reads++;
      end
    end
  endtask

  task automatic core_reset_sweep();
    int cases_with_done;
    cases_with_done = 0;
    for (int offset = 0; offset < CORE_CASES; offset++) begin
      int length;
      length = 1 + offset % 3;
      case_reads = 0;
      case_done_reads = 0;
      case_wrong_reads = 0;
      write_start();
      polling = 1'b1;
      fork
        poll_during_case();
        begin
          wait_ready(1'b0, "after the start");
          wait_ready(1'b1, "after the run");
          core_cycles(offset);
          core_reset(length);
          core_cycles(POLL_AFTER);
          polling = 1'b0;
        end
      join
      judge(case_wrong_reads == 0 && shows_cleared(last_read),
            $sformatf("core reset of %0d cycles at ready + %0d: %0d of %0d reads show done with another result (first %h), last read %h",
                      length, offset, case_wrong_reads, case_reads, first_wrong, last_read));
      if (case_done_reads > 0)
        cases_with_done++;
      load_banks();
    end
    $display("bist status: %0d core resets after done, %0d with reads that show done",
             CORE_CASES, cases_with_done);
    judge(cases_with_done > 0, "no core reset came after the register domain saw done");
  endtask

  // REGISTER RESET ACROSS THE GRANT
  // After a completed run, each case writes start again and resets the
  // register domain for two register cycles. Its first sampling edge comes
  // 10 ns plus the stretch after the edge that took the write, and sweeps
  // from about 10 core cycles before the grant to 7 after it. Whether a run
  // follows or not, the status must then show done with the failing mask.
  localparam int REG_CASES = 35;

  int ready_low;

  // The write is taken at edge S. The low phase after S is stretched, and
  // the reset is low at the next two edges.
  task automatic start_then_reg_reset(input realtime stretch_ns);
    int count;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_BIST_CTRL;
    reg_wdata = 32'h1;
    count = 0;
    do begin
      @(posedge reg_clk);
      #1;
      count++;
    end while (reg_ack !== 1'b1 && count < TIMEOUT);
    if (reg_ack !== 1'b1)
      fail_now("start write never acknowledged");
    reg_req = 1'b0;
    reg_stretch_ns = stretch_ns;
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (lvl0_ready === 1'b0)
      ready_low <= ready_low + 1;
  end

  task automatic reg_reset_sweep();
    logic [31:0] word;
    int runs;
    runs = 0;
    complete_run(word);
    judge(shows_result(word), $sformatf("the first run ends with status %h", word));
    for (int step = 0; step < REG_CASES; step++) begin
      ready_low = 0;
      start_then_reg_reset(step * CORE_PERIOD_NS / 2);
      core_cycles(RUN_WAIT);
      read_status(word);
      if (ready_low >= 1300)
        runs++;
      judge(shows_result(word) && word[3] === 1'b0,
            $sformatf("register reset %0.3f ns after the start write: status %h, %0s",
                      REG_PERIOD_NS + step * CORE_PERIOD_NS / 2, word,
                      (ready_low >= 1300) ? "a run followed" : "no run followed"));
    end
    $display("bist status: %0d register resets across the grant, %0d followed by a run", REG_CASES, runs);
    judge(runs > 0 && runs < REG_CASES, "the sweep did not cross the grant");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("failing=%h", failing));
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ctx_valid = 1'b0;
    ctx_info = '0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    load_banks();

    if (test == "core_reset")
      core_reset_sweep();
    else if (test == "reg_reset")
      reg_reset_sweep();
    else
      fail_now($sformatf("unknown test %s", test));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("bist status: %0d checks failed", failed);
    $finish;
  end

endmodule

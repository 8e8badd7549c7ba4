`timescale 1ns/1ps

module bist_netlist_tb;

  localparam realtime CORE_PERIOD_NS = 1.176;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam realtime REG_PHASE_NS = 0.37;
  localparam int REG_TIMEOUT = 40;           // register cycles for one access
  localparam int POLL_LIMIT = 400;           // status reads while the run goes on
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h02;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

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
    .lvl0_ready (),
    .lvl0_data  ('0),
    .lvl0_info  ('0),
    .lvl1_valid (1'b0),
    .lvl1_ready (),
    .lvl1_data  ('0),
    .lvl1_info  ('0),
    .ctx_valid  (1'b0),
    .ctx_ready  (),
    .ctx_data   ('0),
    .ctx_info   ('0),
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
      $display("bist netlist: %s", what);
    end
  endfunction

  // REGISTER PORT

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int count;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < REG_TIMEOUT);
    result = reg_rdata;
    if (reg_ack !== 1'b1)
      judge(1'b0, $sformatf("access to %h never acknowledged", address));
    @(negedge reg_clk);
    reg_req = 1'b0;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b0 && count < REG_TIMEOUT);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] result);
    reg_access(1'b0, address, '0, result);
  endtask

  task automatic poll_status(input int bit_index, output logic [31:0] word);
    int count;
    count = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, word);
      count++;
    end while (word[bit_index] !== 1'b1 && count < POLL_LIMIT);
  endtask

  // RUN

  function automatic string sram_list(input logic [15:0] mask);
    string text;
    text = "";
    for (int sram = 0; sram < 16; sram++)
      if (mask[sram])
        text = {text, $sformatf(" tile %0d buffer %s", sram / 2, (sram % 2) ? "B" : "A")};
    return (text == "") ? " none" : text;
  endfunction

  initial begin
    logic [31:0] word;
    logic [31:0] unused;

    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;

    poll_status(4, word);
    judge(word[4] === 1'b1, $sformatf("core_ready never read 1 (status %h)", word));
    reg_read(ADDR_ID, word);
    judge(word[31:16] === 16'hC4E0, $sformatf("ID reads %h", word));

    reg_access(1'b1, ADDR_BIST_CTRL, 32'h1, unused);
    poll_status(0, word);
    judge(word[0] === 1'b1, $sformatf("busy never read 1 (status %h)", word));
    poll_status(1, word);
    judge(word[1] === 1'b1 && word[0] === 1'b0 && word[3] === 1'b0,
          $sformatf("no clean end of the run (status %h)", word));
    judge(!$isunknown(word), $sformatf("unknown bits in status %h", word));
    judge(word[2] === (word[31:16] != 16'd0), $sformatf("fail bit disagrees with the mask (status %h)", word));
    $display("bist netlist: status %h, failing SRAMs:%s", word, sram_list(word[31:16]));
    judge(word[2] === 1'b0 && word[31:16] === 16'd0, "BIST failed");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("bist netlist: %0d checks failed", failed);
    $finish;
  end

  // WATCHDOG

  initial begin
    #200us;
    $display("bist netlist: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "bist netlist: watchdog");
  end

endmodule

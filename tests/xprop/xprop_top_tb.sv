`timescale 1ns/1ps

module xprop_top_tb;

  localparam realtime CORE_PERIOD_NS = 1.176;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam realtime REG_PHASE_NS = 0.37;
  localparam int CTX_BEATS = 13;
  localparam int RESULTS = 2;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h02;

  int core_reset_cycles = 16;
  int reg_reset_cycles = 4;
  int run_cycles = 600;
  realtime reg_start_ns = 0.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  logic        lvl0_valid;
  logic        lvl0_ready;
  logic [31:0] lvl0_info;
  logic        lvl1_valid;
  logic        lvl1_ready;
  logic [31:0] lvl1_info;
  logic        ctx_valid;
  logic        ctx_ready;
  logic [4:0]  ctx_info;
  logic        rate_valid;
  logic [47:0] rate_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // The register clock rises first at REG_PHASE_NS, inside the shortest core
  // reset, as the power-up rule asks. reg_start holds it back to break the rule.
  initial begin
    void'($value$plusargs("reg_start=%f", reg_start_ns));
    #(REG_PHASE_NS + reg_start_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2);
    end
  end

  // A 4x4 TU on each input with levels 3 and -1, on context bank 0.
  cre_top u_top (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .lvl0_valid (lvl0_valid),
    .lvl0_ready (lvl0_ready),
    .lvl0_data  ({208'd0, 16'hFFFF, 16'd0, 16'd3}),
    .lvl0_info  (lvl0_info),
    .lvl1_valid (lvl1_valid),
    .lvl1_ready (lvl1_ready),
    .lvl1_data  ({16'd3, 176'd0, 16'hFFFF, 48'd0}),
    .lvl1_info  (lvl1_info),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_data   (64'h2468_ACE0_1357_9BDF),
    .ctx_info   (ctx_info),
    .rate_valid (rate_valid),
    .rate_ready (1'b1),
    .rate_data  (rate_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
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

  assign lvl0_info = {1'b1, 15'd0, 16'h0A01};
  assign lvl1_info = {1'b1, 15'd0, 16'h0A02};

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

  // CORE-SIDE ACCESSES
  // The context load and both TUs are presented from time 0, so each port
  // sees its first beat in the first cycle after the core reset ends.
  int ctx_beat = 0;
  int results = 0;
  int unknown_results = 0;

  initial begin
    lvl0_valid = 1'b1;
    lvl1_valid = 1'b1;
    ctx_valid = 1'b1;
    ctx_info = 5'd0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (lvl0_valid && lvl0_ready === 1'b1) begin
        lvl0_valid <= 1'b0;
      end
      if (lvl1_valid && lvl1_ready === 1'b1) begin
        lvl1_valid <= 1'b0;
      end
      if (ctx_valid && ctx_ready === 1'b1) begin
        ctx_beat <= ctx_beat + 1;
        ctx_valid <= ctx_beat + 1 < CTX_BEATS;
        ctx_info <= {4'(ctx_beat + 1), 1'b0};
      end
      if (rate_valid === 1'b1) begin
        results <= results + 1;
        if ($isunknown(rate_data)) begin
          unknown_results <= unknown_results + 1;
        end
      end
    end
  end

  // REGISTER ACCESSES
  // The first request is raised inside the register reset. Reads of
  // BIST_STATUS alternate with writes of 0 to BIST_CTRL, so no run is asked
  // for, and every read must be known and show neither busy nor done.
  int reads = 0;
  int unknown_reads = 0;
  int busy_reads = 0;

  initial begin
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_BIST_STATUS;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n === 1'b1 && reg_ack === 1'b1 && reg_req) begin
        if (!reg_write) begin
          reads++;
          if ($isunknown(reg_rdata)) begin
            unknown_reads++;
          end else if (reg_rdata[1:0] != 2'b00) begin
            busy_reads++;
          end
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) begin
          @(negedge reg_clk);
        end
        reg_write = !reg_write;
        reg_addr = reg_write ? ADDR_BIST_CTRL : ADDR_BIST_STATUS;
        reg_req = 1'b1;
      end
    end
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

  // CLOCK GATES
  // Every ICG of the design, found by its cell in the RTL and the netlists
  // alike, reports its ENA at each falling core edge from the fourth rising
  // edge on, counted from the first that samples the core reset low. The
  // reset takes two edges to reach tile_rst_n, the tile registers it once
  // more, and the registers behind the tile gate take it at the next edge,
  // the same edge at which the top's own logic takes it.
  localparam int GATES = 254;             // 16 SRAMs, 2 beat copies, 4 bus copies, 8 tiles of 29
  localparam int GATE_EDGES = 4;
  localparam string PROBE = ".u_enable_probe";

  int      gate_edges = 0;
  int      gates = 0;
  int      spares = 0;                    // spare cells of the layout, with ENA tied
  int      gate_samples = 0;
  realtime first_unknown_enable [string];

  always @(posedge core_clk) if (gate_edges > 0 || core_rst_n === 1'b0) gate_edges <= gate_edges + 1;

  function automatic string gate_of(string probe);
    return probe.substr(0, probe.len() - PROBE.len() - 1);
  endfunction

  function automatic void count_gate(string probe);
    string gate;
    gate = gate_of(probe);
    for (int i = gate.len() - 1; i >= 0; i--) begin
      if (gate[i] == ".") begin
        gate = gate.substr(i + 1, gate.len() - 1);
        break;
      end
    end
    if (gate.len() > 6 && gate.substr(0, 5) == "spare_") begin
      spares++;
    end else begin
      gates++;
    end
  endfunction

  function automatic void sample_enable(string probe, logic enable);
    string gate;
    gate = gate_of(probe);
    gate_samples++;
    if ($isunknown(enable) && !first_unknown_enable.exists(gate)) begin
      first_unknown_enable[gate] = $realtime;
    end
  endfunction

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

    if (reads > 0 && unknown_reads == 0 && busy_reads == 0) begin
      passed++;
    end else begin
      failed++;
      $display("xprop: BIST_STATUS unknown in %0d and busy or done in %0d of %0d reads",
               unknown_reads, busy_reads, reads);
    end

    if (results == RESULTS && unknown_results == 0 && ctx_beat == CTX_BEATS) begin
      passed++;
    end else begin
      failed++;
      $display("xprop: %0d of %0d context beats taken, %0d results of %0d, %0d of them unknown",
               ctx_beat, CTX_BEATS, results, RESULTS, unknown_results);
    end

    if (gates == GATES && gate_samples > 0 && first_unknown_enable.size() == 0) begin
      passed++;
    end else begin
      failed++;
      $display("xprop: %0d clock gates of %0d, %0d with an unknown ENA after reset",
               gates, GATES, first_unknown_enable.size());
      foreach (first_unknown_enable[gate]) begin
        $display("xprop: ENA of %s unknown, first at %0.3f ns", gate, first_unknown_enable[gate]);
      end
    end

    $display("xprop: core reset %0d cycles, register reset %0d cycles, %0d core cycles after, %0d status reads, %0d clock gates and %0d spares",
             core_reset_cycles, reg_reset_cycles, run_cycles, reads, gates, spares);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("xprop: %0d of %0d checks failed after reset", failed, SIGNALS + 3);
    end
  endtask

endmodule

// The kit's clock gates, whose ENA pins keep their names in the netlists.
module xprop_top_gate_probe (
  input wire ENA
);

  initial xprop_top_tb.count_gate($sformatf("%m"));

  always @(negedge xprop_top_tb.core_clk) begin
    if (xprop_top_tb.gate_edges >= xprop_top_tb.GATE_EDGES) begin
      xprop_top_tb.sample_enable($sformatf("%m"), ENA);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx2_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx2p67DC_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx3_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx4_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx4DC_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx5_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx5p33DC_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx6p67DC_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx8DC_ASAP7_75t_R xprop_top_gate_probe u_enable_probe (.ENA(ENA));

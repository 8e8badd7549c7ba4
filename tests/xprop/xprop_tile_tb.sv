`timescale 1ns/1ps

module xprop_tile_tb;

  localparam realtime PERIOD_NS = 1.176;

  int reset_cycles = 8;
  int run_cycles = 600;

  logic clk = 1'b0;
  logic rst_n;

  logic buf_release_a;
  logic buf_release_b;
  logic rd_en_a;
  logic rd_en_b;
  logic res_valid;
  logic bist_fail;

  always #(PERIOD_NS / 2) clk = ~clk;

  // The SRAMs are not written after power-up, so their read data is unknown.
  cre_tile u_tile (
    .core_clk      (clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .rd_data_a     ('x),
    .rd_data_b     ('x),
    .rd_en_a       (rd_en_a),
    .rd_en_b       (rd_en_b),
    .rd_addr       (),
    .tu_valid      (1'b0),
    .tu_buf        (1'b0),
    .tu_header     ('0),
    .tu_mask       ('0),
    .buf_release_a (buf_release_a),
    .buf_release_b (buf_release_b),
    .ctx_valid     (1'b0),
    .ctx_bank      (1'b0),
    .ctx_beat      ('0),
    .ctx_data      ('0),
    .res_valid     (res_valid),
    .res_data      (),
    .res_bank      (),
    .res_taken     (1'b0),
    .bist_en       (1'b0),
    .bist_sel      (1'b0),
    .bist_cmp      (1'b0),
    .bist_pattern  (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  // RESET
  initial begin
    void'($value$plusargs("reset=%d", reset_cycles));
    void'($value$plusargs("run=%d", run_cycles));
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
    repeat (run_cycles) @(posedge clk);
    report();
    $finish;
  end

  // CHECKS
  // The tile registers rst_n once more inside, so its reset takes effect
  // at the second rising edge after the first one that samples it low.
  localparam int SIGNALS = 6;
  localparam string NAMES [SIGNALS] = '{"res_valid", "buf_release_a", "buf_release_b",
                                        "rd_en_a", "rd_en_b", "bist_fail"};

  int      edges = 0;
  int      checked [SIGNALS];
  int      unknown [SIGNALS];
  realtime first_unknown [SIGNALS];

  always @(posedge clk) if (edges > 0 || rst_n === 1'b0) edges <= edges + 1;

  always @(negedge clk) begin
    if (edges >= 2) begin
      sample(0, res_valid);
      sample(1, buf_release_a);
      sample(2, buf_release_b);
      sample(3, rd_en_a);
      sample(4, rd_en_b);
      sample(5, bist_fail);
    end
  end

  // CLOCK GATES
  // Every ICG of the tile, found by its cell in the RTL and the netlist alike,
  // reports its ENA at the same falling edges as the outputs. The tile gate's
  // enable is known once reset_n is low, and the others once the registers
  // that drive them have taken the reset at the second edge.
  localparam int GATES = 29;              // tile, read register, group register, 26 context beats
  localparam string PROBE = ".u_enable_probe";

  int      gates = 0;
  int      spares = 0;                    // spare cells of the layout, with ENA tied
  int      gate_samples = 0;
  realtime first_unknown_enable [string];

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

    $display("xprop: reset %0d cycles, %0d cycles after, %0d clock gates and %0d spares",
             reset_cycles, run_cycles, gates, spares);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("xprop: %0d of %0d checks failed after reset", failed, SIGNALS + 1);
    end
  endtask

endmodule

// The kit's clock gates, whose ENA pins keep their names in the netlist.
module xprop_tile_gate_probe (
  input wire ENA
);

  initial xprop_tile_tb.count_gate($sformatf("%m"));

  always @(negedge xprop_tile_tb.clk) begin
    if (xprop_tile_tb.edges >= 2) begin
      xprop_tile_tb.sample_enable($sformatf("%m"), ENA);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx2_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx2p67DC_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx3_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx4_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx4DC_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx5_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx5p33DC_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx6p67DC_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));
bind ICGx8DC_ASAP7_75t_R xprop_tile_gate_probe u_enable_probe (.ENA(ENA));

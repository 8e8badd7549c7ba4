`timescale 1ns/1ps

module scan_flush_tb;

  `include "flush_params.svh"
  `include "gate_plan.svh"

  localparam int PULSES = MAX_LENGTH + PATTERN;
  localparam int PAUSE_AFTER = MAX_LENGTH / 2;
  localparam int PAUSE_PERIODS = 2;
  localparam int PLAN_PERIODS = SETS > 0 ? 1 : 0;
  localparam int PERIODS = PULSES + PAUSE_PERIODS + PLAN_PERIODS + 2 + MAX_LENGTH + 2;

  typedef enum {IDLE, SHIFT, CAPTURE, UNLOAD} step_t;

  logic [3:0]       scan_clk;
  logic             scan_en;
  logic             test_mode;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;

  scan_harness u_harness (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SCHEDULE
  // scan_en and scan_in change at the early or late end of the window after
  // the last group's edge, and scan_out is strobed before the next group-0 edge.
  bit               with_capture = 1'b0;
  step_t            step [PERIODS];
  logic             enable_next [PERIODS];
  realtime          enable_at [PERIODS];
  logic [PORTS-1:0] data_next [PERIODS];
  realtime          data_at [PERIODS];
  bit               scheduled = 1'b0;
  int               pulse_period [PULSES + 1];
  int               plan_period = -1;

  task automatic set_enable(int period, logic value, realtime at);
    enable_next[period] = value;
    enable_at[period] = at;
  endtask

  initial begin
    int pulses;
    int k;

    with_capture = $test$plusargs("capture");
    for (int period = 0; period < PERIODS; period++) begin
      step[period] = IDLE;
      set_enable(period, 1'b1, WINDOW_EARLY_NS);
      for (int port = 0; port < PORTS; port++) begin
        data_next[period][port] = $urandom_range(0, 1);
      end
      data_at[period] = $urandom_range(0, 1) ? WINDOW_EARLY_NS : WINDOW_LATE_NS;
    end

    // scan_en rises at the early end of period 0, falls at the late end
    // before a pause without clocks and rises again at the early end of the
    // pause's last period.
    pulses = 0;
    k = 1;
    while (pulses < PULSES) begin
      step[k] = SHIFT;
      pulses++;
      pulse_period[pulses] = k;
      if (pulses == PAUSE_AFTER) begin
        set_enable(k, 1'b0, WINDOW_LATE_NS);
        set_enable(k + 1, 1'b0, WINDOW_LATE_NS);
        set_enable(k + 2, 1'b1, WINDOW_EARLY_NS);
        k += PAUSE_PERIODS;
      end
      if (pulses == MAX_LENGTH && PLAN_PERIODS > 0) begin
        k++;
        plan_period = k;
      end
      k++;
    end

    // For a capture, scan_en falls at the late end after the last shift and
    // rises at the early end after the capture edge, and the unload follows.
    // An idle period lets the last group's shift pulse end before the
    // clocks pulse in phase.
    set_enable(k - 1, 1'b0, WINDOW_LATE_NS);
    if (with_capture) begin
      set_enable(k, 1'b0, WINDOW_LATE_NS);
      k++;
      step[k] = CAPTURE;
      set_enable(k, 1'b1, WINDOW_EARLY_NS);
      k++;
      for (int pulse = 0; pulse < MAX_LENGTH; pulse++) begin
        step[k] = UNLOAD;
        k++;
      end
      set_enable(k - 1, 1'b0, WINDOW_LATE_NS);
    end
    for (int period = k; period < PERIODS; period++) begin
      set_enable(period, 1'b0, WINDOW_LATE_NS);
    end
    scheduled = 1'b1;
  end

  // CLOCKS
  // Edges are placed at absolute times, because a group-3 pulse of a shift
  // period ends 2.5 ns into the next period.
  for (genvar group = 0; group < 4; group++) begin : g_clock
    initial begin
      realtime rise;

      scan_clk[group] = 1'b0;
      wait (scheduled);
      for (int k = 0; k < PERIODS; k++) begin
        if (step[k] != IDLE) begin
          rise = k * PERIOD_NS + (step[k] == CAPTURE ? 0.0 : GROUP_EDGE_NS[group]);
          #(rise - $realtime);
          scan_clk[group] = 1'b1;
          #(PERIOD_NS / 2);
          scan_clk[group] = 1'b0;
        end
      end
    end
  end

  // STIMULUS AND STROBE
  logic [PORTS-1:0] shifted [$];
  int               checked [CHAINS];
  int               missed [CHAINS];
  int               first_miss [CHAINS];
  int               unloaded [CHAINS];
  int               unknown [CHAINS];
  int               unloads;
  logic             unload_bits [CHAINS][MAX_LENGTH];

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    unloads = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      missed[chain] = 0;
      first_miss[chain] = -1;
      unloaded[chain] = 0;
      unknown[chain] = 0;
    end
    wait (scheduled);

    for (int k = 0; k < PERIODS; k++) begin
      fork
        begin
          #(1.0);
          if (step[k] == SHIFT) begin
            shifted.push_back(scan_in);
          end
          if (k == plan_period) begin
            plan_load();
          end
        end
        begin
          #(enable_at[k]);
          scan_en = enable_next[k];
        end
        begin
          #(data_at[k]);
          scan_in = data_next[k];
        end
        begin
          #(STROBE_NS);
          case (step[k])
            SHIFT: strobe();
            CAPTURE, UNLOAD: strobe_unload();
            default: ;
          endcase
          if (k + 1 < PERIODS && step[k + 1] == CAPTURE) begin
            check_plan();
          end
        end
        #(PERIOD_NS);
      join
    end

    report();
    $finish;
  end

  // GATE PLAN
  // Every chain has shifted at least its length in the idle period after
  // MAX_LENGTH pulses. A planned flop then shows, on QN, the bit it took
  // through whatever inversions lie before it, so its last bit is set to
  // leave QN at the complement of the planned value.
  int plan_misses = 0;

  task automatic plan_load();
    for (int index = 0; index < SETS; index++) begin
      int   position;
      int   port;
      logic inversion;

      position = set_position(index);
      port = set_port(index);
      inversion = set_qn(index) ^ shifted[MAX_LENGTH - position][port];
      if ($isunknown(inversion)) begin
        $display("gate plan: %s (scan_in[%0d], position %0d) shows QN %b after %0d pulses",
                 set_name(index), port, position, set_qn(index), MAX_LENGTH);
        plan_misses++;
      end
      data_next[pulse_period[PULSES - position + 1] - 1][port] = !set_value(index) ^ inversion;
    end
  endtask

  // Just before the capture edge, every planned flop holds its value and
  // every gate's ENA is as planned. A planted fault shows its own value.
  task automatic check_plan();
    for (int index = 0; index < SETS; index++) begin
      if (set_qn(index) !== !set_value(index)) begin
        $display("gate plan: %s holds %b before capture, planned %b",
                 set_name(index), !set_qn(index), set_value(index));
        plan_misses++;
      end
    end
    for (int index = 0; index < GATES; index++) begin
      if (gate_enable(index) !== gate_plan(index)) begin
        $display("gate plan: ENA of %s is %b before capture, planned %b%s", gate_name(index),
                 gate_enable(index), gate_plan(index), index == FAULT_GATE ? " (planted fault)" : "");
        plan_misses++;
      end
    end
  endtask

  // After n pulses a chain of length L shows the bit taken at pulse n-L+1,
  // complemented when its parity is odd.
  task automatic strobe();
    int n;

    n = shifted.size();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic seen;

      if (n < LENGTH[chain]) begin
        continue;
      end
      expected = shifted[n - LENGTH[chain]][PORT[chain]] ^ PARITY[chain];
      seen = scan_out[PORT[chain]];
      checked[chain]++;
      if (seen !== expected) begin
        missed[chain]++;
        if (first_miss[chain] < 0) begin
          first_miss[chain] = n;
        end
      end
    end
  endtask

  // The captured values are unknown to the bench, but none may be X or Z.
  task automatic strobe_unload();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unloads < LENGTH[chain]) begin
        unload_bits[chain][unloaded[chain]] = scan_out[PORT[chain]];
        unloaded[chain]++;
        if ($isunknown(scan_out[PORT[chain]])) begin
          unknown[chain]++;
        end
      end
    end
    unloads++;
  endtask

  task automatic report();
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit flushed;
      bit captured;

      flushed = missed[chain] == 0 && checked[chain] >= PATTERN;
      captured = !with_capture || (unknown[chain] == 0 && unloaded[chain] == LENGTH[chain]);
      if (!flushed) begin
        $display("scan flush: chain %0d (scan_out[%0d], length %0d, parity %0d) missed %0d of %0d bits, first at pulse %0d",
                 chain, PORT[chain], LENGTH[chain], PARITY[chain], missed[chain], checked[chain],
                 first_miss[chain]);
      end
      if (!captured) begin
        $display("scan capture: chain %0d (scan_out[%0d]) unloaded %0d unknown values of %0d",
                 chain, PORT[chain], unknown[chain], unloaded[chain]);
      end
      if (flushed && captured) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan flush: %0d pulses, %0d bits a chain or more%s", shifted.size(), PATTERN,
             with_capture ? ", then one capture and the unload" : "");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan flush: %0d of %0d chains failed", failed, CHAINS);
    end
    if (SETS + GATES > 0) begin
      $display("gate plan: %0d flops and %0d gates, %0d missed", SETS, GATES, plan_misses);
      if (plan_misses > 0 || !with_capture) begin
        $error("gate plan: not met");
      end
    end
    write_unload();
  endtask

  // With +unload=FILE the shifted words and then the bits unloaded after
  // capture are written, one line a chain in unload order, so that two
  // netlists can be compared on the same load.
  task automatic write_unload();
    string path;
    int    file;

    if (!with_capture || !$value$plusargs("unload=%s", path)) begin
      return;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $error("scan capture: cannot write %s", path);
      return;
    end
    $fwrite(file, "load ");
    foreach (shifted[pulse]) begin
      $fwrite(file, "%h", shifted[pulse]);
    end
    $fwrite(file, "\n");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "chain %0d scan_out[%0d] ", chain, PORT[chain]);
      for (int bit_index = 0; bit_index < unloaded[chain]; bit_index++) begin
        $fwrite(file, "%b", unload_bits[chain][bit_index]);
      end
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

endmodule

`timescale 1ns/1ps

// Flush of every scan chain of a netlist under the staggered shift clocks.
module scan_flush_tb;

  `include "flush_params.svh"

  localparam int PULSES = MAX_LENGTH + PATTERN;
  localparam int PAUSE_AFTER = MAX_LENGTH / 2;
  localparam int PAUSE_PERIODS = 2;
  localparam int PERIODS = PULSES + PAUSE_PERIODS + 2;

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
  // Period k has clock pulses when pulse[k] is set. scan_en and scan_in
  // change inside the window after the last group's edge, at its early or
  // late end, and scan_out is strobed before the next group-0 edge.
  bit               pulse [PERIODS];
  logic             enable_next [PERIODS];
  realtime          enable_at [PERIODS];
  logic [PORTS-1:0] data_next [PERIODS];
  realtime          data_at [PERIODS];
  bit               scheduled = 1'b0;

  initial begin
    int pulses;
    int k;

    for (int period = 0; period < PERIODS; period++) begin
      pulse[period] = 1'b0;
      enable_next[period] = 1'b1;
      enable_at[period] = WINDOW_EARLY_NS;
      for (int port = 0; port < PORTS; port++) begin
        data_next[period][port] = $urandom_range(0, 1);
      end
      data_at[period] = $urandom_range(0, 1) ? WINDOW_EARLY_NS : WINDOW_LATE_NS;
    end

    // scan_en rises at the early end of period 0, falls at the late end
    // before a pause without clocks, rises again at the early end of the
    // pause's last period and falls at the late end after the last pulse.
    pulses = 0;
    k = 1;
    while (pulses < PULSES) begin
      pulse[k] = 1'b1;
      pulses++;
      if (pulses == PAUSE_AFTER) begin
        enable_next[k] = 1'b0;
        enable_at[k] = WINDOW_LATE_NS;
        for (int pause = 1; pause <= PAUSE_PERIODS; pause++) begin
          enable_next[k + pause] = pause == PAUSE_PERIODS;
          enable_at[k + pause] = pause == PAUSE_PERIODS ? WINDOW_EARLY_NS : WINDOW_LATE_NS;
        end
        k += PAUSE_PERIODS;
      end
      k++;
    end
    for (int period = k - 1; period < PERIODS; period++) begin
      enable_next[period] = 1'b0;
      enable_at[period] = WINDOW_LATE_NS;
    end
    scheduled = 1'b1;
  end

  // CLOCKS
  for (genvar group = 0; group < 4; group++) begin : g_clock
    initial begin
      scan_clk[group] = 1'b0;
      wait (scheduled);
      #(GROUP_EDGE_NS[group]);
      for (int k = 0; k < PERIODS; k++) begin
        if (pulse[k]) begin
          scan_clk[group] = 1'b1;
          #(PERIOD_NS / 2);
          scan_clk[group] = 1'b0;
          #(PERIOD_NS / 2);
        end else begin
          #(PERIOD_NS);
        end
      end
    end
  end

  // STIMULUS AND STROBE
  logic [PORTS-1:0] shifted [$];
  int               checked [CHAINS];
  int               missed [CHAINS];
  int               first_miss [CHAINS];

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      missed[chain] = 0;
      first_miss[chain] = -1;
    end
    wait (scheduled);

    for (int k = 0; k < PERIODS; k++) begin
      fork
        begin
          #(1.0);
          if (pulse[k]) begin
            shifted.push_back(scan_in);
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
          if (pulse[k]) begin
            strobe();
          end
        end
        #(PERIOD_NS);
      join
    end

    report();
    $finish;
  end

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

  task automatic report();
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (missed[chain] == 0 && checked[chain] >= PATTERN) begin
        passed++;
      end else begin
        failed++;
        $display("scan flush: chain %0d (scan_out[%0d], length %0d, parity %0d) missed %0d of %0d bits, first at pulse %0d",
                 chain, PORT[chain], LENGTH[chain], PARITY[chain], missed[chain], checked[chain],
                 first_miss[chain]);
      end
    end
    $display("scan flush: %0d pulses, %0d bits a chain or more", shifted.size(), PATTERN);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan flush: %0d of %0d chains failed", failed, CHAINS);
    end
  endtask

endmodule

`timescale 1ns/1ps

module sram_clock_monitor (
  input logic clk,
  input logic test_mode,
  input logic ram_clk,
  input logic ce_in
);

  localparam int SHOWN = 5;                // violations printed in full

  string   name;
  longint  edges = 0;
  longint  ce_edges = 0;                   // ce_in high and test_mode low
  longint  rises = 0;
  longint  unknown_edges = 0;
  longint  stray = 0;                      // rose with ce_in low or in test mode
  longint  missed = 0;                     // ce_in high in function mode, clock still
  longint  ram_rises = 0;
  longint  ram_rises_seen = 0;
  bit      pending = 1'b0;
  logic    ce_at_edge;
  logic    test_at_edge;
  realtime edge_ns;

  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  initial name = parent_of($sformatf("%m"));

  // EDGES
  // Inputs are taken as they stood before each edge of clk. The SRAM clock's
  // rises are counted from one falling edge of clk to the next, so that each
  // window holds exactly one rising edge of clk and no race with it.
  always @(posedge ram_clk) begin
    if (ram_clk === 1'b1) begin
      ram_rises++;
    end
  end

  always @(posedge clk) begin
    ce_at_edge = $sampled(ce_in);
    test_at_edge = $sampled(test_mode);
    edge_ns = $realtime;
    pending = 1'b1;
  end

  always @(negedge clk) begin
    if (pending) begin
      judge(ram_rises - ram_rises_seen);
    end
    ram_rises_seen = ram_rises;
    pending = 1'b0;
  end

  function automatic void judge(longint rose);
    edges++;
    if (rose > 0) begin
      rises++;
    end
    if (test_at_edge === 1'b1) begin
      if (rose > 0) begin
        report_stray("rose in test mode");
      end
      return;
    end
    if ($isunknown({ce_at_edge, test_at_edge})) begin
      unknown_edges++;
      return;
    end
    if (rose > 1) begin
      report_stray($sformatf("rose %0d times in one cycle", rose));
    end else if (rose == 1 && !ce_at_edge) begin
      report_stray("rose with ce_in low");
    end
    if (ce_at_edge) begin
      ce_edges++;
      if (rose == 0) begin
        missed++;
        if (missed <= SHOWN) begin
          $display("gating: %s u_ram.clk stood still with ce_in high at the edge at %0.3f ns", name, edge_ns);
        end
      end
    end
  endfunction

  function automatic void report_stray(string what);
    stray++;
    if (stray <= SHOWN) begin
      $display("gating: %s u_ram.clk %s at the edge at %0.3f ns", name, what, edge_ns);
    end
  endfunction

  final begin
    $display("gating: sram %s: %0d edges, %0d with ce_in high, %0d clock rises, %0d stray, %0d missed, %0d unknown",
             name, edges, ce_edges, rises, stray, missed, unknown_edges);
    if (stray + missed > 0) begin
      $error("gating: %s clock differs from ce_in at %0d edges", name, stray + missed);
    end
  end

endmodule

bind sram_bank sram_clock_monitor u_sram_clock_monitor (
  .clk       (clk),
  .test_mode (test_mode),
  .ram_clk   (u_ram.clk),
  .ce_in     (u_ram.ce_in)
);

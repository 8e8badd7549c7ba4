`timescale 1ns/1ps

module tile_idle_monitor #(
  parameter int LATE_EDGES = 1             // edges after the last result taken that the gate may pass
) (
  input logic core_clk,
  input logic rst_n,
  input logic test_mode,
  input logic tu_valid,
  input logic res_taken,
  input logic gated_clk
);

  localparam int SHOWN = 5;                // violations printed in full

  string   name;
  longint  edges = 0;                      // from the first reset on
  longint  rises = 0;
  longint  idle_edges = 0;
  longint  idle_rises = 0;
  longint  unmatched = 0;                  // res_taken with no TU posted
  longint  unknown_edges = 0;
  longint  gated_rises = 0;
  longint  gated_rises_seen = 0;
  int      count = 0;                      // posts less results taken
  int      zero_run = 0;                   // edges in a row that left the count at 0
  int      high_run = 0;                   // edges in a row that sampled rst_n high
  bit      reset_seen = 1'b0;
  bit      scan_seen = 1'b0;               // test mode since the last edge
  bit      pending = 1'b0;
  logic    rst_n_at_edge;
  logic    tu_valid_at_edge;
  logic    res_taken_at_edge;
  realtime edge_ns = 0.0;
  realtime last_edge_ns = 0.0;
  realtime period_ns = 0.0;                // shortest time between edges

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
  // The ports are taken as they stood before each edge of core_clk, and the
  // gated clock's rises are counted between falling edges, as for the SRAMs.
  // In test mode the gate passes the scan clock while core_clk stands still,
  // and the shift leaves the tile's state unknown, so judging starts again
  // only after the next reset.
  always @(posedge gated_clk) begin
    if (test_mode !== 1'b0) begin
      scan_seen = 1'b1;
    end else if (gated_clk === 1'b1) begin
      gated_rises++;
    end
  end

  always @(test_mode) begin
    if (test_mode !== 1'b0) begin
      scan_seen = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    rst_n_at_edge = $sampled(rst_n);
    tu_valid_at_edge = $sampled(tu_valid);
    res_taken_at_edge = $sampled(res_taken);
    edge_ns = $realtime;
    pending = 1'b1;
    if (last_edge_ns > 0.0 && (period_ns == 0.0 || $realtime - last_edge_ns < period_ns)) begin
      period_ns = $realtime - last_edge_ns;
    end
    last_edge_ns = $realtime;
  end

  always @(negedge core_clk) begin
    if (pending) begin
      judge(gated_rises - gated_rises_seen);
    end
    gated_rises_seen = gated_rises;
    pending = 1'b0;
  end

  // IDLE
  // The tile is idle once the count has been 0 for more than LATE_EDGES
  // edges and rst_n has been high for two. The edge that samples the next
  // post or reset is still judged idle, because the gate's enable is latched
  // before it.
  function automatic void judge(longint rose);
    bit idle;

    if (scan_seen) begin
      scan_seen = 1'b0;
      reset_seen = 1'b0;
      high_run = 0;
      return;
    end
    idle = reset_seen && count == 0 && zero_run > LATE_EDGES && high_run >= 2;
    if (reset_seen || rst_n_at_edge === 1'b0) begin
      edges++;
      if (rose > 0) begin
        rises++;
      end
    end
    if (idle) begin
      idle_edges++;
      if (rose > 0) begin
        idle_rises++;
        if (idle_rises <= SHOWN) begin
          $display("gating: %s gated_clk rose at the edge at %0.3f ns while idle", name, edge_ns);
        end
      end
    end

    if (rst_n_at_edge === 1'b0) begin
      count = 0;
      high_run = 0;
      reset_seen = 1'b1;
    end else if (rst_n_at_edge === 1'b1 && reset_seen) begin
      high_run++;
      if ($isunknown({tu_valid_at_edge, res_taken_at_edge})) begin
        unknown_edges++;
        reset_seen = 1'b0;
      end else begin
        // A grant that the arbiter made just before a reset arrives in the
        // tile's first cycle after it, for a result that the reset cleared.
        count += int'(tu_valid_at_edge) - int'(res_taken_at_edge && high_run > 1);
        if (count < 0) begin
          unmatched++;
          if (unmatched <= SHOWN) begin
            $display("gating: %s res_taken at the edge at %0.3f ns with no TU posted", name, edge_ns);
          end
          count = 0;
        end
      end
    end else if (reset_seen) begin
      unknown_edges++;
      reset_seen = 1'b0;
      high_run = 0;
    end
    zero_run = (count == 0) ? zero_run + 1 : 0;
  endfunction

  final begin
    real share;
    share = (edges > 0) ? 100.0 * rises / edges : 0.0;
    $display("gating: tile %s: %0d edges at %0.3f ns, gated_clk rose at %0d (%0.1f%%), %0d idle edges, %0d rises while idle, %0d unmatched res_taken, %0d unknown",
             name, edges, period_ns, rises, share, idle_edges, idle_rises, unmatched, unknown_edges);
    if (idle_rises + unmatched > 0) begin
      $error("gating: %s clocked while idle at %0d edges, %0d unmatched res_taken", name, idle_rises, unmatched);
    end
  end

endmodule

// The plan lets the gate pass the edge at which held falls, one after the
// pin's res_taken.
bind cre_tile tile_idle_monitor #(.LATE_EDGES(1)) u_tile_idle_monitor (
  .core_clk  (core_clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .tu_valid  (tu_valid),
  .res_taken (res_taken),
  .gated_clk (gated_clk)
);

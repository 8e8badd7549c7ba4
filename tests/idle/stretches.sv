// Prints every stretch of idle core cycles of the level named by +idle_level.
module idle_stretches #(
  parameter string LEVEL = "",
  parameter int    SHORTEST = 16               // cycles
) (
  input logic clk,
  input logic idle
);

  string level;
  bit    active;
  int    cycles;
  int    stretches;
  real   first_ns;
  real   last_ns;

  initial begin
    active = $value$plusargs("idle_level=%s", level) && level == LEVEL;
    cycles = 0;
    stretches = 0;
  end

  function automatic void close_stretch();
    if (cycles >= SHORTEST) begin
      $display("IDLE %s %.3f %.3f %0d", LEVEL, first_ns, last_ns, cycles);
      stretches++;
    end
    cycles = 0;
  endfunction

  // Each edge judges the cycle before it, so a stretch runs from the edge
  // after its first idle cycle to the edge after its last.
  always @(posedge clk) begin
    if (active) begin
      if (idle) begin
        if (cycles == 0)
          first_ns = $realtime;
        last_ns = $realtime;
        cycles++;
      end else begin
        close_stretch();
      end
    end
  end

  final begin
    if (active) begin
      close_stretch();
      $display("IDLE %s end %0d stretches", LEVEL, stretches);
    end
  end

endmodule

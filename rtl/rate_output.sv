// Round-robin arbiter of the tile results onto the rate output.
module rate_output
  import cre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_ready_next,

  // TILES
  input  logic [TILES-1:0]    res_valid,
  input  logic [RESULT_W-1:0] res_data [TILES],
  input  logic [TILES-1:0]    res_bank,
  output logic [TILES-1:0]    res_taken,

  // IN-USE COUNT
  output logic                taken_valid,
  output logic                taken_bank,

  // RATE PORT
  output logic                rate_valid,
  input  logic                rate_ready,
  output logic [RESULT_W-1:0] rate_data
);

  // OUTPUT QUEUE
  // A result lands one cycle after its grant, so a second register catches
  // it when the port stalls in between.
  logic                core_ready;
  logic                output_valid;
  logic                spare_valid;
  logic [RESULT_W-1:0] spare_data;
  logic                drain;
  logic                land;
  logic [RESULT_W-1:0] land_data;

  always_ff @(posedge clk) begin
    core_ready <= core_ready_next;
  end

  assign rate_valid = output_valid & core_ready;
  assign drain = rate_valid & rate_ready;
  assign land = |res_taken;

  always_comb begin
    land_data = '0;
    for (int k = 0; k < TILES; k++) begin
      land_data = land_data | (res_taken[k] ? res_data[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (drain || !output_valid) begin
      output_valid <= spare_valid | land;
      spare_valid <= spare_valid & land;
    end else if (land) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain || !output_valid) begin
      if (spare_valid) begin
        rate_data <= spare_data;
      end else if (land) begin
        rate_data <= land_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      spare_data <= land_data;
    end
  end

  // GRANT
  // A tile is granted again only after its valid has been seen low, because
  // it drops valid one cycle after the taken pulse. The priority moves a cycle
  // after the grant, which costs nothing, since the tile just granted cannot
  // ask again in that cycle.
  logic [TILES-1:0] waiting_low;
  logic [TILES-1:0] request;
  logic [TILES-1:0] masked_request;
  logic [TILES-1:0] candidate;
  logic [TILES-1:0] priority_mask;
  logic [TILES-1:0] grant;
  logic             room;

  assign request = res_valid & ~waiting_low;
  assign masked_request = request & priority_mask;

  always_comb begin
    candidate = '0;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (request[k]) begin
        candidate = TILES'(1) << k;
      end
    end
    for (int k = TILES - 1; k >= 0; k--) begin
      if (masked_request[k]) begin
        candidate = TILES'(1) << k;
      end
    end
  end

  // The queue must hold this grant when it lands, with no drain until then.
  // rate_ready enters only here, at the end of the path.
  assign room = !(spare_valid & land) & (drain | !(output_valid & (spare_valid | land)));
  assign grant = room ? candidate : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_taken <= '0;
      waiting_low <= '0;
      priority_mask <= '1;
    end else begin
      res_taken <= grant;
      waiting_low <= (waiting_low & res_valid) | grant;
      if (res_taken != '0) begin
        priority_mask <= ~((res_taken << 1) - TILES'(1));
      end
    end
  end

  // IN-USE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= land;
    end
  end

  always_ff @(posedge clk) begin
    taken_bank <= |(res_bank & res_taken);
  end

endmodule

// Buffer slice beside a tile: coded-group mask, TU post and buffer releases.
module buffer_slice
  import cre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // WRITE BUS
  input  logic             beat_here,     // the beat belongs to a TU of this tile
  input  logic             sram_here,     // the bus owns one of this tile's SRAMs
  input  logic             bus_first,
  input  logic             bus_last,
  input  logic             bus_keep,
  input  logic             bus_nonzero,
  input  logic [5:0]       bus_addr,
  input  logic             bus_buf,
  input  tu_header_t       bus_header,

  // SRAM OWNERSHIP
  output logic             sram_select_a,
  output logic             sram_select_b,

  // RELEASES TO THE DISPATCHER
  output logic [1:0]       released,

  // TILE
  output logic             tu_valid,
  output logic             tu_buf,
  output tu_header_t       tu_header,
  output logic [63:0]      tu_mask,
  input  logic             buf_release_a,
  input  logic             buf_release_b,
  input  logic             rd_en_a,
  input  logic             rd_en_b,

  // TILE CHOICE
  output logic [7:0]       groups_left    // coded groups in both buffers not yet read
);

  assign sram_select_a = sram_here & !bus_buf;
  assign sram_select_b = sram_here & bus_buf;

  // RELEASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 2'b00;
    end else begin
      released <= {buf_release_b, buf_release_a};
    end
  end

  // CODED-GROUP MASK
  // A later write of the same group replaces the earlier one, so its nonzero
  // bit both sets and clears.
  always_ff @(posedge clk) begin
    if (beat_here) begin
      if (bus_first) begin
        tu_mask <= '0;
        tu_mask[bus_addr] <= bus_keep & bus_nonzero;
      end else if (bus_keep) begin
        tu_mask[bus_addr] <= bus_nonzero;
      end
    end
  end

  // GROUPS LEFT
  // The tile reads every coded group once, so a read takes one off. A
  // rewritten group takes back its old nonzero bit. The mask lookup is
  // registered before the count, to keep it off the write bus path.
  logic group_added;
  logic group_dropped;
  logic group_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_added <= 1'b0;
      group_dropped <= 1'b0;
    end else begin
      group_added <= beat_here & bus_keep & bus_nonzero;
      group_dropped <= beat_here & bus_keep & !bus_first & tu_mask[bus_addr];
    end
  end

  assign group_read = rd_en_a | rd_en_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_left <= 8'd0;
    end else begin
      groups_left <= groups_left + 8'(group_added) - 8'(group_dropped) - 8'(group_read);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_here && bus_first) begin
      tu_header <= bus_header;
    end
  end

  // TU POST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tu_valid <= 1'b0;
    end else begin
      tu_valid <= beat_here & bus_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_here) begin
      tu_buf <= bus_buf;
    end
  end

endmodule

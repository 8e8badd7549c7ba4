// Row dispatcher: tile and buffer choice, buffer reservation and the write bus.
module dispatcher
  import cre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // LEVEL INPUT
  input  logic                first_taken,
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                beat_keep,
  input  logic                beat_nonzero,
  input  logic [5:0]          beat_addr,
  input  logic [GROUP_W-1:0]  beat_data,
  input  tu_header_t          beat_header,
  output logic                buffer_free,
  output logic                row_idle,      // every buffer released, none reserved

  // BUFFER SLICES
  input  logic [1:0]          busy [4],
  input  logic [1:0]          busy_size [4][2],
  input  logic [1:0]          released [4],

  // BIST
  input  logic                bist_grant,
  input  logic                bist_op,
  input  logic                bist_write,
  input  logic                bist_buf,
  input  logic [5:0]          bist_addr,
  input  logic                bist_data,

  // WRITE BUS
  output logic [3:0]          bus_beat_tile,
  output logic [3:0]          bus_sram_tile,
  output logic                bus_first,
  output logic                bus_last,
  output logic                bus_keep,
  output logic                bus_nonzero,
  output logic                bus_write,
  output logic                bus_buf,
  output logic [5:0]          bus_addr,
  output logic [GROUP_W-1:0]  bus_data,
  output tu_header_t          bus_header
);

  // RESERVATION
  // A buffer is reserved when a first beat is taken at the port, so every TU
  // that gets past the input register finds a buffer.
  logic [3:0] free_count;
  logic [3:0] release_count;

  always_comb begin
    release_count = 4'd0;
    for (int k = 0; k < 4; k++) begin
      release_count = release_count + 4'(released[k][0]) + 4'(released[k][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 4'd8;
    end else begin
      free_count <= free_count - 4'(first_taken) + release_count;
    end
  end

  assign buffer_free = free_count != 4'd0;
  assign row_idle = free_count == 4'd8;

  // TILE CHOICE
  // An idle tile wins, then the tile whose one filled buffer holds the
  // smallest TU. The write bus still holds last cycle's allocation, which the
  // slices have not seen yet.
  logic [1:0] occupied [4];
  logic [1:0] occupied_size [4][2];
  logic [3:0] rank [4];
  logic [1:0] chosen_tile;
  logic       chosen_buf;
  logic [3:0] best_rank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        if (bus_beat_tile[k] && bus_first && bus_buf == b[0]) begin
          occupied[k][b] = 1'b1;
          occupied_size[k][b] = bus_header.log2_size;
        end else begin
          occupied[k][b] = busy[k][b];
          occupied_size[k][b] = busy_size[k][b];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (occupied[k] == 2'b11) begin
        rank[k] = 4'b1111;
      end else if (occupied[k][0]) begin
        rank[k] = {2'b01, occupied_size[k][0]};
      end else if (occupied[k][1]) begin
        rank[k] = {2'b01, occupied_size[k][1]};
      end else begin
        rank[k] = 4'b0000;
      end
    end
  end

  always_comb begin
    chosen_tile = 2'd0;
    best_rank = rank[0];
    for (int k = 1; k < 4; k++) begin
      if (rank[k] < best_rank) begin
        chosen_tile = 2'(k);
        best_rank = rank[k];
      end
    end
  end

  assign chosen_buf = occupied[chosen_tile][0];

  // CURRENT TU
  logic [1:0] tu_tile;
  logic       tu_buf;
  logic [1:0] beat_tile;
  logic       beat_buf;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      tu_tile <= chosen_tile;
      tu_buf <= chosen_buf;
    end
  end

  assign beat_tile = beat_first ? chosen_tile : tu_tile;
  assign beat_buf = beat_first ? chosen_buf : tu_buf;

  // WRITE BUS
  // Under the BIST grant the bus carries the march to every SRAM of one set
  // and no beat, so the slices post nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_beat_tile <= 4'b0000;
      bus_sram_tile <= 4'b0000;
    end else if (bist_grant) begin
      bus_beat_tile <= 4'b0000;
      bus_sram_tile <= {4{bist_op}};
    end else begin
      bus_beat_tile <= beat_valid ? 4'(1 << beat_tile) : 4'b0000;
      bus_sram_tile <= (beat_valid & beat_keep) ? 4'(1 << beat_tile) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_grant) begin
      bus_write <= bist_write;
      bus_buf <= bist_buf;
      bus_addr <= bist_addr;
      bus_data <= {GROUP_W{bist_data}};
    end else if (beat_valid) begin
      bus_write <= 1'b1;
      bus_buf <= beat_buf;
      bus_addr <= beat_addr;
      bus_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      bus_first <= beat_first;
      bus_last <= beat_last;
      bus_keep <= beat_keep;
      bus_nonzero <= beat_nonzero;
      bus_header <= beat_header;
    end
  end

endmodule

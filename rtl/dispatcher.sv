// Row dispatcher: tile and buffer choice, buffer reservation and the write bus.
module dispatcher
  import cre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // LEVEL INPUT
  input  logic                first_taken,   // a first beat is taken at the port now
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                beat_keep,
  input  logic                beat_nonzero,
  input  logic [5:0]          beat_addr,
  input  logic [GROUP_W-1:0]  beat_data,
  input  tu_header_t          beat_header,
  output logic                buffer_free_next,   // a first beat taken next cycle finds a buffer
  output logic                row_idle,      // every buffer released, none reserved

  // BUFFER SLICES
  input  logic [1:0]          released [4],
  input  logic [7:0]          groups_left [4],

  // BIST
  input  logic                bist_grant,
  input  logic                bist_op,
  input  logic                bist_write,
  input  logic                bist_buf,
  input  logic [5:0]          bist_addr,
  input  logic                bist_data,

  // WRITE BUS
  // Every field but the tile selects comes twice: copy 0 serves the row's two
  // western tiles and copy 1 its two eastern tiles.
  output logic [3:0]          bus_beat_tile,
  output logic [3:0]          bus_sram_tile,
  output logic [1:0]          bus_first,
  output logic [1:0]          bus_last,
  output logic [1:0]          bus_keep,
  output logic [1:0]          bus_nonzero,
  output logic [1:0]          bus_write,
  output logic [1:0]          bus_buf,
  output logic [5:0]          bus_addr [2],
  output logic [GROUP_W-1:0]  bus_data [2],
  output tu_header_t          bus_header [2]
);

  // RESERVATION
  // A first beat reserves a buffer from the cycle it is taken at the port.
  // The count subtracts it one cycle later, from the input register, so that
  // it never waits on the port's valid, which only picks between two flags.
  logic       reserve;
  logic [3:0] free_count;
  logic [3:0] free_next;
  logic [3:0] release_count;

  assign reserve = beat_valid & beat_first;

  always_comb begin
    release_count = 4'd0;
    for (int k = 0; k < 4; k++) begin
      release_count = release_count + 4'(released[k][0]) + 4'(released[k][1]);
    end
  end

  assign free_next = free_count - 4'(reserve) + release_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 4'd8;
    end else begin
      free_count <= free_next;
    end
  end

  assign buffer_free_next = first_taken ? (free_next > 4'd1) : (free_next != 4'd0);

  assign row_idle = (free_count == 4'd8) & !reserve;

  // BUFFER STATES
  logic [1:0] occupied [4];
  logic [3:0] chosen;                   // one-hot tile
  logic [3:0] chosen_buf;               // per tile: B when A is occupied

  for (genvar k = 0; k < 4; k++) begin : buffer_state
    assign chosen_buf[k] = occupied[k][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[k] <= 2'b00;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (reserve && chosen[k] && chosen_buf[k] == b[0]) begin
            occupied[k][b] <= 1'b1;
          end else if (released[k][b]) begin
            occupied[k][b] <= 1'b0;
          end
        end
      end
    end
  end

  // TILE CHOICE
  // An idle tile wins, then the tile with a free buffer and the fewest
  // groups left, then the lower index. The slices' counts are compared a
  // cycle early into a registered order of the six pairs, so that the choice
  // only masks that order with the buffer states.
  function automatic int pair(input int first, input int second);
    return first * (7 - first) / 2 + second - first - 1;
  endfunction

  logic [5:0] ahead;                    // bit pair(k, j), k < j: tile k goes ahead of tile j
  logic [3:0] idle;
  logic [3:0] single;
  logic [3:0] fewest;
  logic [3:0] candidates;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = k + 1; j < 4; j++) begin
        ahead[pair(k, j)] <= groups_left[k] <= groups_left[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      idle[k] = occupied[k] == 2'b00;
      single[k] = occupied[k][0] ^ occupied[k][1];
    end
    for (int k = 0; k < 4; k++) begin
      fewest[k] = single[k];
      for (int j = 0; j < 4; j++) begin
        if (j > k) begin
          if (single[j] && !ahead[pair(k, j)]) begin
            fewest[k] = 1'b0;
          end
        end else if (j < k) begin
          if (single[j] && ahead[pair(j, k)]) begin
            fewest[k] = 1'b0;
          end
        end
      end
    end
  end

  assign candidates = (idle != 4'b0000) ? idle : fewest;
  assign chosen = candidates & ~(candidates - 4'd1);

  // CURRENT TU
  logic [3:0] tu_tile;
  logic       tu_buf;
  logic [3:0] beat_tile;
  logic       beat_buf;

  always_ff @(posedge clk) begin
    if (reserve) begin
      tu_tile <= chosen;
      tu_buf <= |(chosen & chosen_buf);
    end
  end

  assign beat_tile = beat_first ? chosen : tu_tile;
  assign beat_buf = beat_first ? |(chosen & chosen_buf) : tu_buf;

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
      bus_beat_tile <= beat_valid ? beat_tile : 4'b0000;
      bus_sram_tile <= (beat_valid & beat_keep) ? beat_tile : 4'b0000;
    end
  end

  // The rest of the bus loads only with a beat or under the grant, because
  // the tile selects above qualify it. The two copies are equal registers,
  // kept apart so that each stands between its own pair of notches and no
  // bus bit runs back along the row from the middle. Each has its own gate.
  logic bus_load;

  assign bus_load = beat_valid | bist_grant;

  for (genvar copy = 0; copy < 2; copy++) begin : bus_copy
    logic bus_clk;

    clock_gate u_bus_gate (
      .clk       (clk),
      .enable    (bus_load),
      .scan_en   (scan_en),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      if (bist_grant) begin
        bus_write[copy] <= bist_write;
        bus_buf[copy] <= bist_buf;
        bus_addr[copy] <= bist_addr;
        bus_data[copy] <= {GROUP_W{bist_data}};
      end else begin
        bus_write[copy] <= 1'b1;
        bus_buf[copy] <= beat_buf;
        bus_addr[copy] <= beat_addr;
        bus_data[copy] <= beat_data;
      end
    end

    always_ff @(posedge bus_clk) begin
      bus_first[copy] <= beat_first;
      bus_last[copy] <= beat_last;
      bus_keep[copy] <= beat_keep;
      bus_nonzero[copy] <= beat_nonzero;
      bus_header[copy] <= beat_header;
    end
  end

endmodule

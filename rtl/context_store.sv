// Context states of both banks, written from the load broadcast.
module context_store
  import cre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 port_reset_n,   // reset pin
  input  logic                                 scan_en,
  input  logic                                 ctx_valid,
  input  logic                                 ctx_bank,
  input  logic [3:0]                           ctx_beat,
  input  logic [63:0]                          ctx_data,
  output logic [1:0][CTX_COUNT-1:0][CTX_W-1:0] states
);

  localparam int IMAGE_W = CTX_COUNT * CTX_W;

  logic        beat_valid;
  logic        beat_bank;
  logic [3:0]  beat_number;
  logic [63:0] beat_data;
  logic [1:0][CTX_BEATS*64-1:0] image;

  // BROADCAST REGISTER
  // Reset from the pin, so that a beat in the first cycle after the reset
  // is written.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_bank <= ctx_bank;
    beat_number <= ctx_beat;
    beat_data <= ctx_data;
  end

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar beat = 0; beat < CTX_BEATS; beat++) begin : g_beat
      localparam int LOW = 64 * beat;
      localparam int WIDTH = (IMAGE_W - LOW < 64) ? IMAGE_W - LOW : 64;

      logic             write;
      logic             beat_clk;
      logic [WIDTH-1:0] chunk;

      assign write = beat_valid && beat_bank == 1'(bank) && beat_number == 4'(beat);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        chunk <= beat_data[WIDTH-1:0];
      end

      assign image[bank][64*beat +: 64] = 64'(chunk);
    end

    assign states[bank] = image[bank][IMAGE_W-1:0];
  end

endmodule

// Level input port: admission at TU boundaries, sideband checks and the input register.
module level_input
  import cre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_ready_next,

  // LEVEL PORT
  input  logic                lvl_valid,
  output logic                lvl_ready,
  input  logic [GROUP_W-1:0]  lvl_data,
  input  logic [INFO_W-1:0]   lvl_info,

  // ADMISSION
  input  logic                buffer_free_next,
  input  logic [1:0]          bank_hold_next,    // bank loading or not loaded
  input  logic                bist_hold_next,
  output logic                first_taken,
  output logic                in_tu,

  // BEAT TO THE DISPATCHER
  output logic                beat_valid,
  output logic                beat_first,
  output logic                beat_last,
  output logic                beat_keep,     // inside the TU, so written
  output logic                beat_nonzero,
  output logic [5:0]          beat_addr,
  output logic [GROUP_W-1:0]  beat_data,
  output tu_header_t          beat_header,

  // STICKY ERRORS
  input  logic [1:0]          error_clear,       // header, range
  output logic                range_error,
  output logic                header_error
);

  level_info_t info;
  assign info = level_info_t'(lvl_info);

  // ADMISSION
  // Whether a first beat may be taken is decided a cycle ahead into one flop,
  // from the next state of the far context loader, BIST controller and
  // reservation count, so that the ready output sees local flops only. With a
  // bank held, a first beat waits one cycle, so that its bank bit comes from
  // the cycle before and never from the port through the ready.
  logic core_ready;
  logic first_ok;
  logic taken;
  logic presented_next;
  logic bank_clear_next;

  always_ff @(posedge clk) begin
    core_ready <= core_ready_next;
  end

  assign presented_next = lvl_valid & !lvl_ready;
  assign bank_clear_next = (bank_hold_next == 2'b00)
                         | (presented_next & !bank_hold_next[info.header.bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_ok <= 1'b0;
    end else begin
      first_ok <= buffer_free_next & !bist_hold_next & bank_clear_next;
    end
  end

  assign lvl_ready = core_ready & (in_tu | first_ok);
  assign taken = lvl_valid & lvl_ready;
  assign first_taken = taken & !in_tu;

  // CHECKS
  logic [1:0] size;
  logic       out_of_range;
  logic       header_differs;

  assign size = in_tu ? beat_header.log2_size : info.header.log2_size;
  assign out_of_range = ((info.group_x >> size) != 3'd0) | ((info.group_y >> size) != 3'd0);
  assign header_differs = in_tu & (info.header != beat_header);

  // TU STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tu <= 1'b0;
    end else if (taken) begin
      in_tu <= !info.last;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= taken;
    end
  end

  // The beat is copied only when taken, through one gate, because beat_valid
  // alone qualifies it and a register enable would put lvl_valid in front
  // of 270 flops.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= !in_tu;
    beat_last <= info.last;
    beat_keep <= !out_of_range;
    beat_addr <= {info.group_y, info.group_x};
    beat_data <= lvl_data;
  end

  // The group's nonzero flag is taken from the input register, not from the
  // port. From the port, the 256-input OR shared each data bit's hold cells
  // with the beat copy and missed the port's setup budget at SS.
  assign beat_nonzero = |beat_data;

  always_ff @(posedge clk) begin
    if (first_taken) begin
      beat_header <= info.header;
    end
  end

  // ERRORS
  // A flag that is set and cleared in the same cycle stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_error <= 1'b0;
      header_error <= 1'b0;
    end else begin
      range_error <= (range_error & !error_clear[0]) | (taken & out_of_range);
      header_error <= (header_error & !error_clear[1]) | (taken & header_differs);
    end
  end

endmodule

// Level input port: admission at TU boundaries, sideband checks and the input register.
module level_input
  import cre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_ready,

  // LEVEL PORT
  input  logic                lvl_valid,
  output logic                lvl_ready,
  input  logic [GROUP_W-1:0]  lvl_data,
  input  logic [INFO_W-1:0]   lvl_info,

  // ADMISSION
  input  logic                buffer_free,   // the row has an unreserved buffer
  input  logic [1:0]          bank_hold,     // bank loading or not loaded
  input  logic                bist_hold,
  output logic                first_taken,   // first beat of a TU taken this cycle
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
  output logic                range_error,
  output logic                header_error
);

  level_info_t info;
  assign info = level_info_t'(lvl_info);

  // ADMISSION
  // A first beat is taken at once when no bank is held. Otherwise it waits
  // one cycle, so that its bank bit comes from a flop and never reaches the
  // ready output through logic.
  logic presented;
  logic presented_bank;
  logic bank_clear;
  logic first_ok;
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented <= 1'b0;
    end else begin
      presented <= lvl_valid & !lvl_ready;
    end
  end

  always_ff @(posedge clk) begin
    presented_bank <= info.header.bank;
  end

  assign bank_clear = (bank_hold == 2'b00) | (presented & !bank_hold[presented_bank]);
  assign first_ok = buffer_free & !bist_hold & bank_clear;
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

  always_ff @(posedge clk) begin
    if (taken) begin
      beat_first <= !in_tu;
      beat_last <= info.last;
      beat_keep <= !out_of_range;
      beat_nonzero <= |lvl_data;
      beat_addr <= {info.group_y, info.group_x};
      beat_data <= lvl_data;
    end
  end

  always_ff @(posedge clk) begin
    if (first_taken) begin
      beat_header <= info.header;
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_error <= 1'b0;
      header_error <= 1'b0;
    end else if (taken) begin
      range_error <= range_error | out_of_range;
      header_error <= header_error | header_differs;
    end
  end

endmodule

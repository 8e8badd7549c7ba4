// March C- controller for the 16 buffer SRAMs, one set of eight at a time.
module mbist
  import cre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // REQUEST AND STATUS
  input  logic             start_request,
  input  logic             drained,          // both rows idle, no TU open at an input
  output logic             bist_hold_next,   // inputs hold at their next boundary
  output logic             grant,
  output logic             done,
  output logic [15:0]      fail_mask,

  // MARCH ON THE WRITE BUSES
  output logic             op_valid,
  output logic             op_write,
  output logic             op_buf,
  output logic [5:0]       op_addr,
  output logic             op_data,

  // TILE READ PORTS
  output logic             bist_en,
  output logic             bist_sel,
  output logic             bist_cmp,
  output logic             bist_pattern,
  output logic             bist_clear,
  input  logic [TILES-1:0] bist_fail
);

  // The grant waits this many idle cycles after the last release, so a tile
  // has stopped using its read register before BIST takes it.
  localparam int QUIET = 15;
  // Cycles from the last read to a valid fail flag at the top: bus register,
  // SRAM read, compare and at most three cycles in the tile.
  localparam int FLUSH = 8;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    MARCH,
    FLUSH_WAIT,
    FINISH
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic [2:0] element;
  logic       second;                   // write after the read of an element
  logic [5:0] address;

  // MARCH C-
  // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up.
  logic has_read;
  logic has_write;
  logic descending;
  logic element_end;

  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = descending ? (address == 6'd0) : (address == 6'd63);

  assign op_valid = state == MARCH;
  assign op_write = !has_read | second;
  assign op_buf = bist_sel;
  assign op_addr = address;
  assign op_data = op_write ? element[0] : !element[0];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      grant <= 1'b0;
      done <= 1'b0;
      bist_sel <= 1'b0;
      count <= 4'd0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          count <= 4'd0;
          if (start_request) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!start_request) begin
            state <= IDLE;
          end else if (!drained) begin
            count <= 4'd0;
          end else if (count == 4'(QUIET)) begin
            state <= CLEAR;
            grant <= 1'b1;
            bist_sel <= 1'b0;
          end else begin
            count <= count + 4'd1;
          end
        end

        // done falls one cycle after busy rises, so no register read sees
        // both low at the start of a run. The register port hides done while
        // busy reads 1.
        CLEAR: begin
          if (!bist_sel) begin
            done <= 1'b0;
          end
          state <= MARCH;
          element <= 3'd0;
          second <= 1'b0;
          address <= 6'd0;
        end

        MARCH: begin
          if (has_read && has_write && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 6'd1 : address + 6'd1;
            end else if (element == 3'd5) begin
              state <= FLUSH_WAIT;
              count <= 4'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
            end
          end
        end

        FLUSH_WAIT: begin
          count <= count + 4'd1;
          if (count == 4'(FLUSH)) begin
            if (!bist_sel) begin
              state <= CLEAR;
              bist_sel <= 1'b1;
            end else begin
              state <= FINISH;
              done <= 1'b1;
            end
          end
        end

        // done rises one cycle before busy falls, so the register domain
        // never sees busy fall without done at the end of a run.
        FINISH: begin
          state <= IDLE;
          grant <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The users register this, so it already reads low in FINISH and the inputs
  // open in the cycle after busy falls.
  assign bist_hold_next = start_request | ((state != IDLE) & (state != FINISH));
  assign bist_en = grant;

  // FAIL MASK
  // The register domain samples the mask after it sees done, which can be
  // after a core reset has cleared done. The mask therefore has no reset and
  // changes only inside a run, where done is low.
  always_ff @(posedge clk) begin
    if (state == CLEAR && !bist_sel) begin
      fail_mask <= '0;
    end else if (state == FLUSH_WAIT && count == 4'(FLUSH)) begin
      for (int t = 0; t < TILES; t++) begin
        if (bist_sel) begin
          fail_mask[2 * t + 1] <= bist_fail[t];
        end else begin
          fail_mask[2 * t] <= bist_fail[t];
        end
      end
    end
  end

  // COMPARE PIPELINE
  // Read data reaches the tile pins two cycles after the op: one cycle in the
  // write-bus register and one in the SRAM.
  logic compare_stage;
  logic pattern_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_stage <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      compare_stage <= op_valid & !op_write;
      bist_cmp <= compare_stage;
      bist_clear <= state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    pattern_stage <= op_data;
    bist_pattern <= pattern_stage;
  end

endmodule

// Post queue, group order and SRAM read issue of the tile.
module scan_sequencer
  import cre_pkg::*;
(
  input  logic                  clk,             // behind the tile gate
  input  logic                  queue_clk,       // free, for the post queue
  input  logic                  reset_n,
  input  logic                  port_reset_n,    // reset pin, ahead of reset_n by a cycle
  input  logic                  tu_valid,
  input  logic                  tu_buf,
  input  logic [HEADER_W-1:0]   tu_header,
  input  logic [63:0]           tu_mask,
  output logic                  rd_en_a,
  output logic                  rd_en_b,
  output logic [5:0]            rd_addr,
  output logic                  buf_release_a,
  output logic                  buf_release_b,
  input  logic                  register_busy,   // the read register holds a group
  input  logic                  lanes_soon,      // the lanes take a group within three cycles
  input  logic                  result_room,
  output logic                  result_claim,
  output logic [TAG_W-1:0]      result_tag,
  output logic                  result_bank,
  output logic                  read_valid,
  output token_t                read_token
);

  typedef struct packed {
    logic                buffer;
    tu_header_t          header;
    logic [63:0]         mask;
  } post_t;

  post_t       posts [2];
  logic [1:0]  post_valid;
  logic        write_pointer;
  logic        read_pointer;
  post_t       head;
  logic        head_valid;
  logic [1:0]  scan;
  logic [1:0]  log2_size;
  logic [63:0] scan_mask;
  logic [63:0] near_raster;
  logic        busy;
  logic [63:0] remaining;      // groups still to read, in scan order
  logic        prepared;       // remaining holds the groups of the head TU
  logic [63:0] candidates;
  logic        group_coded;
  logic [63:0] pick;
  logic [5:0]  index;
  logic [5:0]  position;
  logic        empty;
  logic [1:0]  ahead;
  logic        room;
  logic        start;
  logic        issue;
  logic        done;
  logic        issue_valid;
  token_t      issue_token;
  logic        issue_entry;
  logic        stage_valid;
  token_t      stage_token;
  logic [7:0][3:0] coded_part;
  logic [7:0][3:0] near_part;
  logic [5:0]  last_index;
  logic        dc_coded;
  logic [5:0]  far_count;
  logic [5:0]  near_count;

  // POST QUEUE
  // The free entry at the write pointer follows the pins in every cycle,
  // so that tu_valid only steers the pointers and never the entry loads.
  // The queue samples the pins, so its clock is never gated.
  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (write_pointer == 1'(entry) && !post_valid[entry]) begin
        posts[entry] <= '{buffer: tu_buf, header: tu_header, mask: tu_mask};
      end
    end
  end

  // The queue leaves reset with the pin, a cycle before the rest of the
  // tile, so that a post in the first cycle after the reset is kept. No
  // entry can start before the rest of the tile is out of reset, and the
  // sequencer's state from before the reset must not pop the queue in that
  // cycle, or a one-cycle reset leaves the pointers out of step.
  always_ff @(posedge queue_clk) begin
    if (!port_reset_n) begin
      post_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (tu_valid) begin
        post_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (done && reset_n) begin
        post_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  assign head = posts[read_pointer];
  assign head_valid = post_valid[read_pointer];
  assign scan = (head.header.scan == 2'd3) ? 2'd0 : head.header.scan;
  assign log2_size = head.header.log2_size;

  // GROUPS IN SCAN ORDER
  always_comb begin
    logic [5:0] at;
    scan_mask = '0;
    for (int i = 0; i < 64; i++) begin
      at = SCAN_TABLE[log2_size][scan][i];
      if (i < (1 << (2 * int'(log2_size)))) begin
        scan_mask[i] = head.mask[8 * int'(at[5:3]) + int'(at[2:0])];
      end
    end
  end

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        near_raster[8 * y + x] = (x < 7 && head.mask[8 * y + x + 1]) || (y < 7 && head.mask[8 * y + x + 8]);
      end
    end
  end

  // The scan order of the head TU is found in an idle cycle and kept in
  // remaining, off the issue path. A 4x4 TU has only group 0 and starts
  // at once, which keeps the 4x4 latency.
  assign empty = !head.mask[0] && (log2_size == 2'd0 || remaining[63:1] == '0);

  // ISSUE
  // A token may go when nothing is ahead of it, or when the one token
  // ahead leaves the read register by the time this one reaches it.
  assign ahead = 2'(issue_valid) + 2'(stage_valid) + 2'(register_busy);
  assign room = ahead == 2'd0 || (ahead == 2'd1 && lanes_soon);
  assign start = !busy && head_valid && (prepared || log2_size == 2'd0) && result_room && room;
  assign issue = start || (busy && room);

  assign candidates = (!busy && log2_size == 2'd0) ? 64'd1 : remaining;

  always_comb begin
    pick = '0;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (candidates[i]) begin
        pick = 64'd1 << i;
        index = 6'(i);
      end
    end
  end

  assign position = SCAN_TABLE[log2_size][scan][index];
  assign done = (start && empty) || (issue && index == '0);
  assign group_coded = index != '0 || head.mask[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      prepared <= 1'b0;
    end else if (issue) begin
      busy <= !done;
      prepared <= 1'b0;
    end else if (!busy) begin
      prepared <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      remaining <= candidates & ~pick;
    end else if (!busy) begin
      remaining <= scan_mask | 64'd1;
    end
  end

  // READ ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      rd_en_a <= 1'b0;
      rd_en_b <= 1'b0;
      buf_release_a <= 1'b0;
      buf_release_b <= 1'b0;
    end else begin
      issue_valid <= issue;
      rd_en_a <= issue && !empty && group_coded && !head.buffer;
      rd_en_b <= issue && !empty && group_coded && head.buffer;
      buf_release_a <= done && !head.buffer;
      buf_release_b <= done && head.buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= position;
      issue_entry <= read_pointer;
      issue_token <= '{
        tu_start:   start,
        tu_end:     done,
        empty_tu:   start && empty,
        from_sram:  !empty && group_coded,
        buffer:     head.buffer,
        index:      index,
        group_x:    position[2:0],
        group_y:    position[5:3],
        right:      1'b0,
        below:      1'b0,
        empty_far:  '0,
        empty_near: '0,
        log2_size:  log2_size,
        chroma:     head.header.chroma,
        scan:       scan,
        bank:       head.header.bank,
        sdh:        head.header.sdh,
        ts_enable:  head.header.ts_enable,
        ts_flag:    head.header.ts_flag
      };
    end
  end

  // RESULT SLOT
  assign result_claim = start;
  assign result_tag = head.header.tag;
  assign result_bank = head.header.bank;

  // NEIGHBOURS OF THE GROUP IN FLIGHT
  // The entry of a token is read in the cycle after its issue. A freed
  // entry takes the pins only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [63:0] mask;
    logic [2:0]  edge_group;
    token_t      token;
    if (issue_valid) begin
      mask = posts[issue_entry].mask;
      edge_group = 3'((1 << issue_token.log2_size) - 1);
      token = issue_token;
      token.right = issue_token.group_x < edge_group && mask[{issue_token.group_y, issue_token.group_x + 3'd1}];
      token.below = issue_token.group_y < edge_group && mask[{issue_token.group_y + 3'd1, issue_token.group_x}];
      stage_token <= token;
    end
  end

  // UNCODED MIDDLE GROUPS
  // Counted over two cycles from the first token, as the groups between 0
  // and the last one less the coded ones among them. A group has a coded
  // right or lower neighbour only below the last group in every scan, so
  // the uncoded groups with one need no scan order at all. The counts join
  // the token as it enters the read register.
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(bits[i]);
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    logic [63:0] in_tu;
    logic [63:0] coded;
    logic [63:0] near_uncoded;
    if (start) begin
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          in_tu[8 * y + x] = x < (1 << int'(log2_size)) && y < (1 << int'(log2_size));
        end
      end
      coded = head.mask & in_tu;
      near_uncoded = near_raster & ~head.mask & in_tu & ~64'd1;
      for (int part = 0; part < 8; part++) begin
        coded_part[part] <= ones(coded[8 * part +: 8]);
        near_part[part] <= ones(near_uncoded[8 * part +: 8]);
      end
      last_index <= index;
      dc_coded <= head.mask[0];
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] coded_sum;
    logic [6:0] near_sum;
    coded_sum = '0;
    near_sum = '0;
    for (int part = 0; part < 8; part++) begin
      coded_sum = coded_sum + 7'(coded_part[part]);
      near_sum = near_sum + 7'(near_part[part]);
    end
    near_count <= 6'(near_sum);
    far_count <= 6'(7'(last_index) + 7'(dc_coded) - coded_sum - near_sum);
  end

  assign read_valid = stage_valid;

  always_comb begin
    read_token = stage_token;
    read_token.empty_far = far_count;
    read_token.empty_near = near_count;
  end

endmodule

diff --git a/designs/cre_top.json b/designs/cre_top.json
index a3450a3..f95d1ca 100644
--- a/designs/cre_top.json
+++ b/designs/cre_top.json
@@ -42,7 +42,7 @@
     "files": ["rtl/macro/fakeram7_64x256.sv", "tb/cre_ref_pkg.sv", "tb/cre_bench_pkg.sv", "tb/top_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
-    "seconds": 7,
+    "seconds": 9,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
diff --git a/tb/top_tb.sv b/tb/top_tb.sv
index c36bfbf..3879623 100644
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -14,6 +14,8 @@ module top_tb;
   localparam int ADDR_BIST_CTRL = 8'h01;
   localparam int ADDR_BIST_STATUS = 8'h02;
   localparam int ADDR_ERROR = 8'h03;
+  localparam logic [31:0] ID_VALUE = {16'hC4E0, 8'(LANES), 8'd2};
+  localparam int CLEAR_CYCLES = 3;           // core edges from the clear's reg_ack to the flags, with no metastability
 
   // CLOCKS
 
@@ -179,6 +181,53 @@ module top_tb;
     next_tag = 16'h0200;
   end
 
+  // ERROR CLEAR MODEL
+  // A write to ERROR is seen at the edge that raises reg_ack, and its mask reaches the flags at the third core
+  // edge after that one. The clear is applied there ahead of the edge's own events, because an event wins.
+  bit clear_write_seen;
+  logic [4:0] clear_mask_seen;
+  logic [4:0] clear_due;
+
+  initial begin
+    clear_write_seen = 1'b0;
+    clear_mask_seen = '0;
+    clear_due = '0;
+  end
+
+  always @(posedge reg_clk) begin
+    clear_write_seen = reg_req && reg_write && reg_addr == REG_ADDR_W'(ADDR_ERROR);
+    clear_mask_seen = reg_wdata[4:0];
+  end
+
+  task automatic schedule_clear(input logic [4:0] mask);
+    repeat (CLEAR_CYCLES - 1) @(posedge core_clk);
+    @(negedge core_clk);
+    clear_due |= mask;
+  endtask
+
+  initial begin
+    forever begin
+      @(posedge reg_ack);
+      if (clear_write_seen)
+        fork
+          schedule_clear(clear_mask_seen);
+        join_none
+    end
+  end
+
+  function automatic void apply_clear();
+    for (int p = 0; p < 2; p++) begin
+      expect_range[p] &= !clear_due[p];
+      expect_header[p] &= !clear_due[2 + p];
+    end
+    expect_context &= !clear_due[4];
+    clear_due = '0;
+  endfunction
+
+  function automatic logic [4:0] expected_flags();
+    return {expect_context, expect_header[1], expect_header[0], expect_range[1], expect_range[0]};
+  endfunction
+
   // CORE-SIDE MONITOR
 
   logic rate_held;
@@ -196,6 +245,8 @@ module top_tb;
     tu_item tu;
     tu_item done;
     first = (assembler[port].current == null);
+    assembler[port].range_error = 1'b0;
+    assembler[port].header_error = 1'b0;
     done = assembler[port].take({lvl_info[port], lvl_data[port]});
     tu = (done != null) ? done : assembler[port].current;
     expect_range[port] |= assembler[port].range_error;
@@ -290,6 +341,7 @@ module top_tb;
     load_active = 1'b0;
     ctx_index = 0;
     expect_context = 1'b0;
+    clear_due = '0;
     rate_held = 1'b0;
     rate_valid_since = 0;
     reset_epoch++;
@@ -309,6 +361,7 @@ module top_tb;
                        lvl_ready[0], lvl_ready[1], ctx_ready, rate_valid));
       clear_core_state();
     end else begin
+      apply_clear();
       for (int p = 0; p < 2; p++)
         if (lvl_valid[p] && lvl_ready[p])
           take_beat(p);
@@ -434,7 +487,8 @@ module top_tb;
     for (int beat = 0; beat < CTX_BEATS && epoch == reset_epoch; beat++) begin
       while (beat > 0 && chance(ctx_gap_percent))
         @(negedge core_clk);
-      number = (beat == load.swap_beat) ? beat + 1 : (beat == load.swap_beat + 1) ? beat - 1 : beat;
+      number = (load.swap_beat < 0) ? beat : (beat == load.swap_beat) ? beat + 1 : (beat == load.swap_beat + 1) ? beat - 1 :
+               beat;
       ctx_valid = 1'b1;
       ctx_info = {4'(number), 1'(load.bank)};
       ctx_data = load.image[64 * beat +: 64];
@@ -551,6 +605,42 @@ module top_tb;
     reg_access(1'b1, address, value, unused);
   endtask
 
+  // The requester at its quickest. reg_req rises at once, and as soon as reg_ack rises reg_req falls and the bus
+  // changes, so the port must hold what it took. acknowledged gives the reg_clk edge that raised reg_ack.
+  task automatic quick_access(input bit write, input int address, input logic [31:0] value, output logic [31:0] result,
+                              output longint acknowledged);
+    reg_req = 1'b1;
+    reg_write = write;
+    reg_addr = REG_ADDR_W'(address);
+    reg_wdata = value;
+    @(posedge reg_ack);
+    reg_req = 1'b0;
+    reg_write = !write;
+    reg_addr = ~reg_addr;
+    reg_wdata = ~value;
+    @(negedge reg_clk);
+    result = reg_rdata;
+    acknowledged = reg_cycle;
+  endtask
+
+  // Two quick accesses, the second taken spacing edges after the first. Two edges is the least the handshake allows:
+  // reg_ack falls at the first edge after it rose.
+  task automatic access_pair(input bit write [2], input int address [2], input logic [31:0] value [2], input int spacing,
+                             output logic [31:0] result [2]);
+    longint acknowledged [2];
+    do
+      @(negedge reg_clk);
+    while (reg_pending || reg_req || reg_ack);
+    quick_access(write[0], address[0], value[0], result[0], acknowledged[0]);
+    repeat (spacing - 1) @(negedge reg_clk);
+    quick_access(write[1], address[1], value[1], result[1], acknowledged[1]);
+    if (acknowledged[1] - acknowledged[0] != spacing)
+      fail($sformatf("the second access was taken %0d edges after the first, not %0d", acknowledged[1] - acknowledged[0],
+                     spacing));
+    while (reg_ack)
+      @(negedge reg_clk);
+  endtask
+
   // REGISTER PROTOCOL MONITOR
 
   logic reg_req_before;
@@ -563,17 +653,16 @@ module top_tb;
     reg_rst_n_before = 1'b1;
   end
 
-  // The chains carry random fill in shift, so the port is not judged then.
+  // The chains carry random fill in shift, so the port is not judged then. A quick requester drops reg_req as
+  // soon as reg_ack rises, so a new acknowledge is judged by the request of the edge before.
   always @(posedge reg_clk) begin
     reg_rst_n_before <= reg_rst_n;
     if (!reg_rst_n) begin
       if (reg_ack && !reg_rst_n_before && !scan_en)
         fail($sformatf("reg_ack high during the register reset (register cycle %0d)", reg_cycle));
     end else if (reg_ack && !reg_ack_before && !scan_en) begin
-      if (!reg_req)
-        fail("reg_ack rose without a request");
-      else if (!reg_req_before)
-        fail("reg_ack rose in the cycle that reg_req rose");
+      if (!reg_req_before)
+        fail("reg_ack rose without a request at the edge before");
     end
     reg_req_before <= reg_req && reg_rst_n;
     reg_ack_before <= reg_ack;
@@ -674,6 +763,45 @@ module top_tb;
       fail($sformatf("%0d TUs never returned a result", outstanding.size()));
   endtask
 
+  // MALFORMED INPUT
+
+  // A 4x4 TU whose only beat lies outside it
+  function automatic tu_item range_tu();
+    tu_item tu;
+    level_info_t word;
+    tu = random_tu(0, DENSE);
+    tu.make_beats(1'b1, 1'b0);
+    word = tu.beats[0][BEAT_W-1 -: INFO_W];
+    word.group_y = 3'(pick(1, 7));
+    tu.beats[0][BEAT_W-1 -: INFO_W] = word;
+    return tu;
+  endfunction
+
+  // An 8x8 TU whose third beat carries another header
+  function automatic tu_item header_tu();
+    tu_item tu;
+    level_info_t word;
+    tu = random_tu(1, MIXED);
+    tu.make_beats(1'b1, 1'b1);
+    word = tu.beats[2][BEAT_W-1 -: INFO_W];
+    word.header.sdh = ~word.header.sdh;
+    tu.beats[2][BEAT_W-1 -: INFO_W] = word;
+    return tu;
+  endfunction
+
+  // Sets the flags in mask by malformed input: bit p range and bit 2+p header on input p, bit 4 context.
+  task automatic raise_flags(input logic [4:0] mask);
+    for (int port = 0; port < 2; port++) begin
+      if (mask[port])
+        send(port, range_tu());
+      if (mask[2 + port])
+        send(port, header_tu());
+    end
+    if (mask[4])
+      load(pick(0, 1), random_image(), pick(0, CTX_BEATS - 2), 0);
+    wait_drained(4000);
+  endtask
+
   // Coefficients a cycle between the given results, counting those after the first.
   function automatic real throughput(input int first, input int last);
     longint coefficients;
@@ -694,10 +822,16 @@ module top_tb;
 
   // ERROR is read after the synchronizers have settled.
   task automatic check_error_register(input string what);
-    logic [31:0] expected;
     repeat (8) @(negedge reg_clk);
-    expected = {27'd0, expect_context, expect_header[1], expect_header[0], expect_range[1], expect_range[0]};
-    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, expected, what);
+    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, {27'd0, expected_flags()}, what);
+  endtask
+
+  // The flags named by a case, which the model must give too
+  task automatic expect_error(input logic [4:0] flags, input string what);
+    if (flags != expected_flags())
+      fail($sformatf("%s: the model gives ERROR %h, the case expects %h", what, expected_flags(), flags));
+    repeat (8) @(negedge reg_clk);
+    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, {27'd0, flags}, what);
   endtask
 
   task automatic poll_status(input int bit_index, input bit value, input int limit, output logic [31:0] word);
@@ -1149,32 +1283,190 @@ module top_tb;
       send(pick(0, 1), random_tu(random_size(), random_fill()));
     wait_drained(4000);
     check_error_register("after traffic following the reset");
+
+    sweep_clear_against_events();
+
+    // Malformed TUs and loads among ordinary traffic, with clears of random masks written all along
+    for (int round = 0; round < 3; round++) begin
+      fork
+        for (int n = 0; n < 40; n++) begin
+          if (chance(8))
+            load(pick(0, 1), random_image(), pick(0, CTX_BEATS - 2), 0);
+          send(pick(0, 1), chance(15) ? range_tu() : chance(15) ? header_tu() : random_tu(random_size(), random_fill()));
+          wait_inputs(4);
+        end
+        repeat (12) begin
+          repeat (pick(0, 20)) @(negedge reg_clk);
+          reg_write_word(ADDR_ERROR, $urandom);
+        end
+      join
+      wait_drained(20000);
+      check_error_register("traffic with clears");
+    end
+  endtask
+
+  // EVENTS AGAINST A CLEAR
+  // An open 8x8 TU on each input and an open load of bank 1 take a beat in every cycle, so a malformed beat
+  // presented before a core edge sets its flag at that edge. The sweep puts the event of the cleared flag at
+  // each of the first five core edges after the clear's reg_ack: before the clear it is cleared, from the
+  // clear's own edge on it stays set.
+  tu_item open_tu [2];
+  logic [64*CTX_BEATS-1:0] open_image;
+
+  task automatic present_level(input int port, input logic [BEAT_W-1:0] beat, input bit at_once);
+    lvl_valid[port] = 1'b1;
+    {lvl_info[port], lvl_data[port]} = beat;
+    do
+      @(posedge core_clk);
+    while (!lvl_ready[port] && !at_once);
+    if (at_once && !lvl_ready[port])
+      fail($sformatf("input %0d did not take a beat inside a TU", port));
+    @(negedge core_clk);
+    idle_level(port);
+  endtask
+
+  task automatic present_context(input int number, input bit at_once);
+    ctx_valid = 1'b1;
+    ctx_info = {4'(number), 1'b1};
+    ctx_data = open_image[64 * ctx_index +: 64];
+    do
+      @(posedge core_clk);
+    while (!ctx_ready && !at_once);
+    if (at_once && !ctx_ready)
+      fail("the context input did not take a beat inside a load");
+    @(negedge core_clk);
+    idle_context();
+  endtask
+
+  task automatic fire_event(input int flag);
+    level_info_t word;
+    if (flag == 4) begin
+      present_context(ctx_index + 1, 1'b1);
+    end else begin
+      word = open_tu[flag % 2].info((flag < 2) ? 3 : 0, 0, 1'b0);
+      if (flag >= 2)
+        word.header.sdh = ~word.header.sdh;
+      present_level(flag % 2, {word, group_word(open_tu[flag % 2].levels, 0, 0)}, 1'b1);
+    end
+  endtask
+
+  task automatic sweep_clear_against_events();
+    logic [31:0] word;
+    load_both();
+    for (int port = 0; port < 2; port++) begin
+      open_tu[port] = random_tu(1, MIXED);
+      open_tu[port].header.bank = 1'b0;
+      @(negedge core_clk);
+      present_level(port, {open_tu[port].info(0, 0, 1'b0), group_word(open_tu[port].levels, 0, 0)}, 1'b0);
+    end
+    open_image = random_image();
+    @(negedge core_clk);
+    present_context(0, 1'b0);
+
+    for (int flag = 0; flag < 5; flag++)
+      for (int offset = 1; offset <= 5; offset++) begin
+        @(negedge core_clk);
+        fire_event(flag);
+        fork
+          reg_write_word(ADDR_ERROR, 32'd1 << flag);
+          begin
+            @(posedge reg_ack);
+            if (offset > 1) begin
+              repeat (offset - 1) @(posedge core_clk);
+              @(negedge core_clk);
+            end
+            fire_event(flag);
+          end
+        join
+        repeat (8) @(negedge reg_clk);
+        reg_read(ADDR_ERROR, word);
+        if (word[flag] != (offset >= CLEAR_CYCLES))
+          fail($sformatf("flag %0d with its event at core edge %0d after the clear's reg_ack reads %0d", flag, offset,
+                         word[flag]));
+        if (word != {27'd0, expected_flags()})
+          fail($sformatf("flag %0d, event at edge %0d: ERROR reads %h, the model gives %h", flag, offset, word,
+                         expected_flags()));
+      end
+
+    for (int port = 0; port < 2; port++) begin
+      @(negedge core_clk);
+      present_level(port, {open_tu[port].info(1, 1, 1'b1), group_word(open_tu[port].levels, 1, 1)}, 1'b1);
+    end
+    while (load_active)
+      present_context(ctx_index, 1'b1);
+    wait_drained(4000);
   endtask
 
   task automatic test_registers();
     logic [31:0] word;
-    logic [31:0] id;
+    logic [31:0] pair [2];
+    logic [4:0] flags;
+    int order [$];
     int unused [6] = '{8'h04, 8'h05, 8'h10, 8'h7F, 8'h80, 8'hFF};
-    id = {16'hC4E0, 8'(LANES), 8'd1};
-    expect_bits(ADDR_ID, '1, id, "ID");
+    int elsewhere [10] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h07, 8'h0B, 8'h13, 8'h43, 8'h83, 8'hFF};
+    expect_bits(ADDR_ID, '1, 32'hC4E0_0402, "ID");
     expect_bits(ADDR_BIST_CTRL, '1, '0, "BIST_CTRL after reset");
     expect_bits(ADDR_BIST_STATUS, '1, 32'h10, "BIST_STATUS after reset");
     expect_bits(ADDR_ERROR, '1, '0, "ERROR after reset");
     foreach (unused[n])
       expect_bits(unused[n], '1, '0, "an unused address");
     reg_write_word(ADDR_ID, 32'h1234_5678);
-    expect_bits(ADDR_ID, '1, id, "ID after a write");
+    expect_bits(ADDR_ID, '1, ID_VALUE, "ID after a write");
     reg_write_word(8'hFF, 32'hFFFF_FFFF);
     expect_bits(8'hFF, '1, '0, "an unused address after a write");
     reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
-    expect_bits(ADDR_ERROR, '1, '0, "ERROR after a write");
+    expect_bits(ADDR_ERROR, '1, '0, "ERROR after a write with every flag at 0");
     reg_write_word(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
     expect_bits(ADDR_BIST_STATUS, 32'h0000_001F, 32'h10, "BIST_STATUS after a write");
     load_both();
+    raise_flags(5'h1F);
+    expect_error(5'h1F, "every flag raised");
+    reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
+    expect_error(5'h00, "ERROR after a write");
+
+    // A write of 0, bits 31:5 alone, a read with ones on reg_wdata and writes elsewhere clear nothing. Some of
+    // the other addresses end in 3. BIST_CTRL gets every bit but start.
+    raise_flags(5'h1F);
+    reg_write_word(ADDR_ERROR, 32'h0);
+    reg_write_word(ADDR_ERROR, 32'hFFFF_FFE0);
+    reg_access(1'b0, ADDR_ERROR, 32'hFFFF_FFFF, word);
+    foreach (elsewhere[n])
+      reg_write_word(elsewhere[n], (elsewhere[n] == ADDR_BIST_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
+    expect_error(5'h1F, "a write of 0, a read and writes to other addresses");
+
+    // Each flag cleared alone, in random order, with random upper bits
+    for (int n = 0; n < 5; n++)
+      order.insert(pick(0, n), n);
+    flags = 5'h1F;
+    foreach (order[n]) begin
+      reg_write_word(ADDR_ERROR, {27'($urandom), 5'd1 << order[n]});
+      flags[order[n]] = 1'b0;
+      expect_error(flags, $sformatf("flag %0d cleared alone", order[n]));
+    end
+
+    // Two clears in back-to-back handshakes, each with its own mask. The bus turns to the other flags as soon as
+    // reg_ack rises.
+    raise_flags(5'h1F);
+    access_pair('{1'b1, 1'b1}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0005, 32'h0000_0008}, 2, pair);
+    expect_error(5'h12, "two clears back to back");
+    access_pair('{1'b1, 1'b1}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0010, 32'h0000_0002}, 2, pair);
+    expect_error(5'h00, "two more clears back to back");
+
+    // A read taken at the third edge after the clear's reg_ack shows the flag cleared. One taken at the second
+    // edge may still show it set.
+    raise_flags(5'h1F);
+    access_pair('{1'b1, 1'b0}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0001, 32'hFFFF_FFFF}, 3, pair);
+    if (pair[1] != 32'h1E)
+      fail($sformatf("ERROR read at the third edge after a clear of flag 0 gives %h, expected 1e", pair[1]));
+    access_pair('{1'b1, 1'b0}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0010, 32'hFFFF_FFFF}, 2, pair);
+    if (pair[1] != 32'h1E && pair[1] != 32'h0E)
+      fail($sformatf("ERROR read at the second edge after a clear of flag 4 gives %h, expected 1e or 0e", pair[1]));
+    expect_error(5'h0E, "after the quick reads");
+
     for (int n = 0; n < 6; n++) begin
       send(pick(0, 1), random_tu(random_size(), random_fill()));
       reg_read(ADDR_ID, word);
-      if (word != id)
+      if (word != ID_VALUE)
         fail($sformatf("ID reads %h during traffic", word));
     end
     wait_drained(4000);
@@ -1216,6 +1508,7 @@ module top_tb;
   // The level inputs are not ready from the cycle after the core takes the start to the cycle after busy falls,
   // which on an idle block is exactly BIST_HOLD cycles. Every status read while busy shows neither done nor a
   // failing SRAM, and a read taken BIST_DONE_READ register cycles after the start write's acknowledge shows done.
+  // ERROR is cleared once busy reads 1, which must change none of this.
   task automatic measure_bist_run();
     logic [31:0] word;
     longint acknowledged;
@@ -1246,6 +1539,8 @@ module top_tb;
         seen_busy = 1'b0;
         while (reg_cycle < acknowledged + BIST_DONE_READ - 10) begin
           reg_read(ADDR_BIST_STATUS, word);
+          if (word[0] && !seen_busy)
+            reg_write_word(ADDR_ERROR, 32'h1F);
           if (word[0]) begin
             seen_busy = 1'b1;
             if (word[31:16] != 0 || word[2] || word[1])
@@ -1275,21 +1570,29 @@ module top_tb;
   task automatic test_bist();
     logic [31:0] word;
 
-    // Started in mid-traffic; queued traffic waits and then resumes
+    // Started in mid-traffic; queued traffic waits and then resumes. Malformed TUs on both sides of the start
+    // raise flags, and a clear while busy reads 1 acts as in function.
     load_both();
+    raise_flags(5'h1F);
     keep_traffic(30);
+    send(0, header_tu());
+    send(1, range_tu());
     repeat (20) @(negedge core_clk);
     reg_write_word(ADDR_BIST_CTRL, 32'h1);
     if (send_queue[0].size() + send_queue[1].size() == 0)
       fail("the traffic ended before the BIST start");
     poll_status(0, 1'b1, 200, word);
+    reg_write_word(ADDR_ERROR, 32'h1F);
     keep_traffic(20);
     run_bist_expect_done(1'b0, "mid-traffic");
     expect_bits(ADDR_BIST_CTRL, 32'h1, 32'h0, "BIST_CTRL after the run");
     wait_drained(20000);
+    check_error_register("a clear during a BIST run in mid-traffic");
 
     // A run on an idle block, with the mask of the run before still held
+    raise_flags(5'h1F);
     measure_bist_run();
+    expect_error(5'h00, "a clear during a BIST run on an idle block");
 
     // A core reset during BIST reads as aborted
     keep_traffic(10);
@@ -1347,7 +1650,7 @@ module top_tb;
   task automatic test_resets();
     logic [31:0] word;
     logic [31:0] id;
-    id = {16'hC4E0, 8'(LANES), 8'd1};
+    id = ID_VALUE;
     load_both();
 
     // Core reset in mid-traffic, then every port in the first cycle after it
@@ -1531,6 +1834,179 @@ module top_tb;
       keep_traffic(4);
       wait_drained(6000);
     end
+
+    clears_across_resets();
+  endtask
+
+  // The write's first take meets the first reg_clk edge that samples reg_rst_n low, and reg_req is held until the
+  // port takes it again after the reset. The first take may or may not clear. The event on flag comes 8 core
+  // cycles after the first edge, later than that take could reach the flags, so only the second take clears it.
+  task automatic clear_at_register_reset(input logic [4:0] mask, input int flag, input int length);
+    longint first_take;
+    longint released;
+    longint acknowledged;
+    bit event_taken;
+    raise_flags(5'h1F);
+    do
+      @(negedge reg_clk);
+    while (reg_pending || reg_req || reg_ack);
+
+    reg_req = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = REG_ADDR_W'(ADDR_ERROR);
+    reg_wdata = {27'($urandom), mask};
+    reg_rst_n = 1'b0;
+    @(negedge reg_clk);
+    first_take = reg_cycle;
+    released = 0;
+    acknowledged = 0;
+    event_taken = 1'b0;
+
+    fork
+      begin
+        repeat (length - 1) @(negedge reg_clk);
+        reg_rst_n = 1'b1;
+        released = reg_cycle;
+      end
+      begin
+        repeat (8) @(negedge core_clk);
+        send(flag % 2, (flag < 2) ? range_tu() : header_tu());
+        while (send_queue[flag % 2].size() != 0 || sending[flag % 2])
+          @(negedge core_clk);
+        event_taken = 1'b1;
+        if (acknowledged != 0)
+          fail($sformatf("the event on flag %0d came after the clear was acknowledged", flag));
+      end
+      begin
+        while (!reg_ack && reg_cycle < first_take + REG_TIMEOUT)
+          @(negedge reg_clk);
+        acknowledged = reg_cycle;
+        if (!reg_ack)
+          fail("a clear held through a register reset was never acknowledged");
+        else if (released == 0 || acknowledged <= released)
+          fail($sformatf("reg_ack rose during the register reset, %0d edges after its first", acknowledged - first_take));
+        else
+          $display("clear taken at the first edge of a %0d-cycle register reset: acknowledged %0d edges after the release",
+                   length, acknowledged - released);
+      end
+    join
+
+    reg_req = 1'b0;
+    while (reg_ack)
+      @(negedge reg_clk);
+    if (!event_taken)
+      fail($sformatf("the event on flag %0d was never taken", flag));
+    expect_error(5'h1F & ~mask, $sformatf("a clear of %h taken at the first edge of a register reset", mask));
+  endtask
+
+  task automatic clears_across_resets();
+    logic [31:0] word;
+    longint released;
+    longint acknowledged;
+    load_both();
+
+    // A register reset after a clear's reg_ack, starting before the clear reaches the core and just after it. The
+    // clear is done once: the range flag of input 0, raised again during the reset, must stay.
+    for (int variant = 0; variant < 2; variant++) begin
+      raise_flags(5'h1F);
+      fork
+        reg_write_word(ADDR_ERROR, 32'h3);
+        begin
+          @(posedge reg_ack);
+          if (variant == 1)
+            @(negedge reg_clk);
+          reg_rst_n = 1'b0;
+          repeat (2 * CLEAR_CYCLES) @(negedge core_clk);
+          send(0, range_tu());
+          repeat (3) @(negedge reg_clk);
+          reg_rst_n = 1'b1;
+        end
+      join
+      wait_drained(4000);
+      expect_error(5'h1D, (variant == 0) ? "register reset before the clear reached the core" :
+                   "register reset just after the clear reached the core");
+    end
+
+    // A register reset alone clears nothing, with a clear of every flag standing on the idle bus
+    raise_flags(5'h1F);
+    reg_write = 1'b1;
+    reg_addr = REG_ADDR_W'(ADDR_ERROR);
+    reg_wdata = '1;
+    reg_reset(3);
+    expect_error(5'h1F, "a register reset alone");
+
+    // ERROR read and cleared from inside a register reset, so each access is taken as soon as the reset pipeline
+    // has finished. The register domain's copy of the flags is still refilling then, so that read shows every
+    // flag as 0 while all five are set.
+    fork
+      reg_reset(3);
+      begin
+        wait (!reg_rst_n);
+        reg_access(1'b0, ADDR_ERROR, '1, word);
+        if (word !== 32'h0) begin
+          fail($sformatf("ERROR read in the first access after a register reset gives %h, expected 0", word));
+        end
+      end
+    join
+    expect_error(5'h1F, "ERROR after the first access after a register reset");
+    fork
+      reg_reset(3);
+      begin
+        wait (!reg_rst_n);
+        reg_write_word(ADDR_ERROR, 32'h14);
+      end
+    join
+    expect_error(5'h0B, "a clear in the first access after a register reset");
+
+    // A clear taken at the first edge of a register reset
+    clear_at_register_reset(5'h0B, 0, 3);
+    clear_at_register_reset(5'h16, 2, 4);
+
+    // A core reset at several places around a clear's arrival, with traffic running. Every flag reads 0 after it,
+    // and a flag raised after it stays.
+    for (int offset = 0; offset < 8; offset++) begin
+      raise_flags(5'h1F);
+      keep_traffic(12);
+      repeat (pick(30, 120)) @(negedge core_clk);
+      fork
+        reg_write_word(ADDR_ERROR, 32'h1F >> (offset % 3));
+        begin
+          @(posedge reg_ack);
+          repeat (offset) @(negedge core_clk);
+          core_reset((offset % 2 == 0) ? 1 : 3);
+        end
+      join
+      expect_error(5'h00, $sformatf("a core reset %0d core cycles after the clear's reg_ack", offset));
+      load_both();
+      raise_flags(5'h01 << (offset % 5));
+      expect_error(5'h01 << (offset % 5), "a flag raised after a core reset that met a clear");
+    end
+
+    // ERROR read and cleared at the first reg_clk edge after a core reset ends. The read may still show the flags
+    // of before a short reset.
+    for (int round = 0; round < 4; round++) begin
+      load_both();
+      raise_flags(5'h1F);
+      fork
+        core_reset((round < 2) ? 1 : 40);
+        begin
+          wait (!core_rst_n);
+          wait (core_rst_n);
+          released = reg_cycle;
+          quick_access(round % 2 == 1, ADDR_ERROR, '1, word, acknowledged);
+          if (acknowledged != released + 1)
+            fail($sformatf("an ERROR access after a core reset was taken %0d edges after it", acknowledged - released));
+          if (round % 2 == 0 && word != 32'h0 && word != 32'h1F)
+            fail($sformatf("ERROR read at the first edge after a core reset gives %h", word));
+        end
+      join
+      while (reg_ack)
+        @(negedge reg_clk);
+      expect_error(5'h00, "after a core reset");
+      load_both();
+      raise_flags(5'h0A);
+      expect_error(5'h0A, "flags raised after an access at the end of a core reset");
+    end
   endtask
 
   // SCAN SHIFT

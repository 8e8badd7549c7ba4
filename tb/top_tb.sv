module top_tb;

  import cre_pkg::*;
  import cre_ref_pkg::*;
  import cre_bench_pkg::*;

  localparam int LATENCY_LIMIT = 20;
  localparam int NEARLY_DRAINED = 220;       // cycles from a dense 32x32 TU's last beat to about five groups before its last read
  localparam int BANK_REUSE = 4;             // cycles from a bank's beat 12 to its first TU
  localparam int REG_TIMEOUT = 400;          // register cycles
  localparam int BIST_HOLD = 1317;           // core cycles
  localparam int BIST_DONE_READ = 161;       // register cycles
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_BIST_CTRL = 8'h01;
  localparam int ADDR_BIST_STATUS = 8'h02;
  localparam int ADDR_ERROR = 8'h03;
  localparam logic [31:0] ID_VALUE = {16'hC4E0, 8'(LANES), 8'd2};
  localparam int CLEAR_CYCLES = 3;           // core edges from the clear's reg_ack to the flags, with no metastability

  // CLOCKS

  real period_ns;
  logic core_clk;
  logic reg_clk;
  logic [3:0] scan_clk;
  longint cycle;
  longint reg_cycle;

  // The core clock is held low while core_clock_stopped is set, as in scan test.
  bit core_clock_stopped;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clock_stopped = 1'b0;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk & !core_clock_stopped;
  end

  // The register clock starts off the core's edges, since the two are asynchronous.
  initial begin
    reg_clk = 1'b0;
    #2.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  for (genvar group = 0; group < 4; group++) begin : scan_clocks
    initial begin
      scan_clk[group] = 1'b0;
      #(2.5 * group);
      forever #5.0 scan_clk[group] = ~scan_clk[group];
    end
  end

  initial begin
    cycle = 0;
    reg_cycle = 0;
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // DUT

  logic core_rst_n;
  logic reg_rst_n;
  logic lvl_valid [2];
  logic lvl_ready [2];
  logic [GROUP_W-1:0] lvl_data [2];
  logic [INFO_W-1:0] lvl_info [2];
  logic ctx_valid;
  logic ctx_ready;
  logic [63:0] ctx_data;
  logic [CTX_INFO_W-1:0] ctx_info;
  logic rate_valid;
  logic rate_ready;
  logic [RESULT_W-1:0] rate_data;
  logic reg_req;
  logic reg_write;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  cre_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .lvl0_valid (lvl_valid[0]),
    .lvl0_ready (lvl_ready[0]),
    .lvl0_data  (lvl_data[0]),
    .lvl0_info  (lvl_info[0]),
    .lvl1_valid (lvl_valid[1]),
    .lvl1_ready (lvl_ready[1]),
    .lvl1_data  (lvl_data[1]),
    .lvl1_info  (lvl_info[1]),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_data   (ctx_data),
    .ctx_info   (ctx_info),
    .rate_valid (rate_valid),
    .rate_ready (rate_ready),
    .rate_data  (rate_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ERRORS

  int errors;
  int checked;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // SCOREBOARD STATE

  tu_item outstanding [int];                 // by tag, from the last beat to the result
  bit tag_in_use [int];                      // by tag, from the first beat presented to the result
  tu_assembler assembler [2];
  ctx_bank_t bank_image [2];
  bit bank_loaded [2];
  bit bank_loading [2];
  longint bank_usable [2];
  bit load_active;
  int load_bank;
  int ctx_index;
  logic [64*CTX_BEATS-1:0] load_staging;
  int loads_done;
  bit expect_range [2];
  bit expect_header [2];
  bit expect_context;
  int reset_epoch;
  int file_expected [int];                   // by tag, for the vector files
  longint result_cycle [int];                // by tag, the cycle in which its result became valid
  longint result_cycles [$];
  int result_coefficients [$];
  int latencies [$];
  logic [15:0] next_tag;

  initial begin
    errors = 0;
    checked = 0;
    for (int p = 0; p < 2; p++) begin
      assembler[p] = new();
      bank_loaded[p] = 1'b0;
      bank_loading[p] = 1'b0;
      bank_usable[p] = 0;
      expect_range[p] = 1'b0;
      expect_header[p] = 1'b0;
      for (int k = 0; k < CTX_COUNT; k++)
        bank_image[p][k] = '0;
    end
    load_active = 1'b0;
    load_bank = 0;
    ctx_index = 0;
    load_staging = '0;
    loads_done = 0;
    expect_context = 1'b0;
    reset_epoch = 0;
    next_tag = 16'h0200;
  end

  // ERROR CLEAR MODEL
  // A write to ERROR is seen at the edge that raises reg_ack, and its mask reaches the flags at the third core
  // edge after that one. The clear is applied there ahead of the edge's own events, because an event wins.
  bit clear_write_seen;
  logic [4:0] clear_mask_seen;
  logic [4:0] clear_due;

  initial begin
    clear_write_seen = 1'b0;
    clear_mask_seen = '0;
    clear_due = '0;
  end

  always @(posedge reg_clk) begin
    clear_write_seen = reg_req && reg_write && reg_addr == REG_ADDR_W'(ADDR_ERROR);
    clear_mask_seen = reg_wdata[4:0];
  end

  task automatic schedule_clear(input logic [4:0] mask);
    repeat (CLEAR_CYCLES - 1) @(posedge core_clk);
    @(negedge core_clk);
    clear_due |= mask;
  endtask

  initial begin
    forever begin
      @(posedge reg_ack);
      if (clear_write_seen)
        fork
          schedule_clear(clear_mask_seen);
        join_none
    end
  end

  function automatic void apply_clear();
    for (int p = 0; p < 2; p++) begin
      expect_range[p] &= !clear_due[p];
      expect_header[p] &= !clear_due[2 + p];
    end
    expect_context &= !clear_due[4];
    clear_due = '0;
  endfunction

  function automatic logic [4:0] expected_flags();
    return {expect_context, expect_header[1], expect_header[0], expect_range[1], expect_range[0]};
  endfunction

  // CORE-SIDE MONITOR

  logic rate_held;
  logic [RESULT_W-1:0] rate_held_data;
  longint rate_valid_since;

  initial begin
    rate_held = 1'b0;
    rate_held_data = '0;
    rate_valid_since = 0;
  end

  task automatic take_beat(input int port);
    bit first;
    tu_item tu;
    tu_item done;
    first = (assembler[port].current == null);
    assembler[port].range_error = 1'b0;
    assembler[port].header_error = 1'b0;
    done = assembler[port].take({lvl_info[port], lvl_data[port]});
    tu = (done != null) ? done : assembler[port].current;
    expect_range[port] |= assembler[port].range_error;
    expect_header[port] |= assembler[port].header_error;
    if (first) begin
      if (!bank_loaded[tu.header.bank])
        fail($sformatf("input %0d took TU %h before bank %0d was loaded", port, tu.header.tag, tu.header.bank));
      if (bank_loading[tu.header.bank] || cycle < bank_usable[tu.header.bank])
        fail($sformatf("input %0d took TU %h while bank %0d was loading", port, tu.header.tag, tu.header.bank));
      tu.states = bank_image[tu.header.bank];
    end
    if (done != null) begin
      done.done_cycle = cycle;
      done.rate = tu_rate(done.header, done.levels, done.states);
      if (file_expected.exists(done.header.tag)) begin
        if (done.rate != file_expected[done.header.tag])
          fail($sformatf("model disagrees with the vector file: tag %h rate %0d, file %0d", done.header.tag, done.rate,
                         file_expected[done.header.tag]));
      end
      if (outstanding.exists(done.header.tag))
        fail($sformatf("tag %h taken again while its first TU is outstanding", done.header.tag));
      outstanding[done.header.tag] = done;
    end
  endtask

  task automatic take_context();
    if (ctx_valid && !ctx_ready && ctx_index > 0)
      fail($sformatf("ctx_ready low on beat %0d of a load", ctx_index));
    if (ctx_valid && ctx_index == 0 && !load_active) begin
      load_active = 1'b1;
      load_bank = ctx_info[0];
      bank_loading[load_bank] = 1'b1;
    end
    if (ctx_valid && ctx_ready) begin
      if (int'(ctx_info[4:1]) != ctx_index)
        expect_context = 1'b1;
      load_staging[64 * ctx_index +: 64] = ctx_data;
      ctx_index++;
      if (ctx_index == CTX_BEATS) begin
        bank_image[load_bank] = unpack_image(load_staging);
        bank_loaded[load_bank] = 1'b1;
        bank_loading[load_bank] = 1'b0;
        bank_usable[load_bank] = cycle + BANK_REUSE;
        load_active = 1'b0;
        ctx_index = 0;
        loads_done++;
      end
    end
  endtask

  task automatic take_rate();
    tu_item tu;
    int tag;
    if (rate_held && (!rate_valid || rate_data != rate_held_data))
      fail("rate_valid or rate_data changed while rate_ready was low");
    if (rate_valid && rate_valid_since == 0)
      rate_valid_since = cycle;
    if (rate_valid && rate_ready) begin
      tag = int'(rate_data[47:32]);
      if (!outstanding.exists(tag)) begin
        fail($sformatf("result for tag %h, which is not outstanding (rate %0d)", rate_data[47:32], rate_data[31:0]));
      end else begin
        tu = outstanding[tag];
        outstanding.delete(tag);
        tag_in_use.delete(tag);
        checked++;
        if (rate_data[31:0] != tu.rate)
          fail($sformatf("tag %h size %0d: rate %0d, expected %0d", rate_data[47:32], tu.size(), rate_data[31:0], tu.rate));
        tu.latency = rate_valid_since - tu.done_cycle;
        result_cycle[tag] = rate_valid_since;
        if (tu.coefficients() == 16)
          latencies.push_back(int'(tu.latency));
        result_cycles.push_back(cycle);
        result_coefficients.push_back(tu.coefficients());
      end
      rate_valid_since = 0;
    end
    rate_held = rate_valid && !rate_ready;
    rate_held_data = rate_data;
  endtask

  task automatic clear_core_state();
    outstanding.delete();
    tag_in_use.delete();
    for (int p = 0; p < 2; p++) begin
      assembler[p] = new();
      bank_loaded[p] = 1'b0;
      bank_loading[p] = 1'b0;
      expect_range[p] = 1'b0;
      expect_header[p] = 1'b0;
    end
    load_active = 1'b0;
    ctx_index = 0;
    expect_context = 1'b0;
    clear_due = '0;
    rate_held = 1'b0;
    rate_valid_since = 0;
    reset_epoch++;
  endtask

  // A reset acts at the first edge that samples it, so the ports are judged from the cycle after.
  logic core_rst_n_before;

  initial core_rst_n_before = 1'b1;

  always @(posedge core_clk) core_rst_n_before <= core_rst_n;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!core_rst_n_before && (lvl_ready[0] || lvl_ready[1] || ctx_ready || rate_valid))
        fail($sformatf("during the core reset lvl0_ready %b lvl1_ready %b ctx_ready %b rate_valid %b",
                       lvl_ready[0], lvl_ready[1], ctx_ready, rate_valid));
      clear_core_state();
    end else begin
      apply_clear();
      for (int p = 0; p < 2; p++)
        if (lvl_valid[p] && lvl_ready[p])
          take_beat(p);
      take_context();
      take_rate();
    end
  end

  // RATE READY

  int ready_percent;
  int stall_percent;
  int stall_left;

  initial begin
    ready_percent = 100;
    stall_percent = 0;
    stall_left = 0;
  end

  always @(negedge core_clk) begin
    if (stall_left > 0) begin
      stall_left--;
      rate_ready = 1'b0;
    end else if (chance(stall_percent)) begin
      stall_left = chance(50) ? pick(100, 600) : pick(1, 6);
      rate_ready = 1'b0;
    end else begin
      rate_ready = chance(ready_percent);
    end
  end

  // LEVEL INPUT DRIVERS

  tu_item send_queue [2][$];
  bit sending [2];
  int gap_percent;

  initial begin
    gap_percent = 0;
    for (int p = 0; p < 2; p++) begin
      sending[p] = 1'b0;
      send_queue[p].delete();
    end
  end

  task automatic idle_level(input int port);
    lvl_valid[port] = 1'b0;
    lvl_info[port] = $urandom;
    for (int n = 0; n < GROUP_W / 32; n++)
      lvl_data[port][32 * n +: 32] = $urandom;
  endtask

  // Presents the beats of one TU; a core reset abandons it.
  task automatic send_beats(input int port, input tu_item tu);
    int epoch;
    epoch = reset_epoch;
    while ((tag_in_use.exists(int'(tu.header.tag)) || cycle < tu.start_cycle) && epoch == reset_epoch)
      @(negedge core_clk);
    tag_in_use[int'(tu.header.tag)] = 1'b1;
    foreach (tu.beats[n]) begin
      while (n > 0 && chance(gap_percent))
        @(negedge core_clk);
      if (epoch != reset_epoch)
        break;
      lvl_valid[port] = 1'b1;
      {lvl_info[port], lvl_data[port]} = tu.beats[n];
      do
        @(posedge core_clk);
      while (!(lvl_ready[port] && core_rst_n) && epoch == reset_epoch);
      @(negedge core_clk);
      idle_level(port);
    end
  endtask

  for (genvar port = 0; port < 2; port++) begin : level_driver
    initial begin
      tu_item tu;
      idle_level(port);
      forever begin
        @(negedge core_clk);
        while (send_queue[port].size() != 0) begin
          tu = send_queue[port].pop_front();
          sending[port] = 1'b1;
          send_beats(port, tu);
          sending[port] = 1'b0;
        end
      end
    end
  end

  // CONTEXT DRIVER

  class load_item;
    int bank;
    logic [64*CTX_BEATS-1:0] image;
    int swap_beat;                           // beat numbers swapped with the next one, or -1
    longint start_cycle;
  endclass

  load_item load_queue [$];
  bit loading_now;
  int ctx_gap_percent;

  initial begin
    load_queue.delete();
    loading_now = 1'b0;
    ctx_gap_percent = 0;
  end

  task automatic idle_context();
    ctx_valid = 1'b0;
    ctx_info = CTX_INFO_W'($urandom);
    ctx_data = {$urandom, $urandom};
  endtask

  task automatic send_load(input load_item load);
    int epoch;
    int number;
    epoch = reset_epoch;
    while (cycle < load.start_cycle)
      @(negedge core_clk);
    for (int beat = 0; beat < CTX_BEATS && epoch == reset_epoch; beat++) begin
      while (beat > 0 && chance(ctx_gap_percent))
        @(negedge core_clk);
      number = (load.swap_beat < 0) ? beat : (beat == load.swap_beat) ? beat + 1 : (beat == load.swap_beat + 1) ? beat - 1 :
               beat;
      ctx_valid = 1'b1;
      ctx_info = {4'(number), 1'(load.bank)};
      ctx_data = load.image[64 * beat +: 64];
      do
        @(posedge core_clk);
      while (!(ctx_ready && core_rst_n) && epoch == reset_epoch);
      @(negedge core_clk);
      idle_context();
    end
  endtask

  initial begin
    load_item load;
    idle_context();
    forever begin
      @(negedge core_clk);
      while (load_queue.size() != 0) begin
        load = load_queue.pop_front();
        loading_now = 1'b1;
        send_load(load);
        loading_now = 1'b0;
      end
    end
  end

  // REGISTER AGENT

  bit reg_pending;
  bit reg_is_write;
  logic [REG_ADDR_W-1:0] reg_target;
  logic [31:0] reg_value;
  logic [31:0] reg_result;

  initial begin
    reg_pending = 1'b0;
    reg_is_write = 1'b0;
    reg_target = '0;
    reg_value = '0;
    reg_result = '0;
  end

  // A request raised during a register reset is held through it; a reset that starts during an access ends it.
  task automatic reg_handshake();
    int count;
    bit in_reset;
    reg_req = 1'b1;
    reg_write = reg_is_write;
    reg_addr = reg_target;
    reg_wdata = reg_value;
    in_reset = !reg_rst_n;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
      if (reg_rst_n)
        in_reset = 1'b0;
    end while (!(reg_ack && reg_rst_n) && (reg_rst_n || in_reset) && count < REG_TIMEOUT);
    reg_result = reg_rdata;
    if (!reg_rst_n) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      return;
    end
    if (count >= REG_TIMEOUT) begin
      fail($sformatf("register access to %h never acknowledged", reg_target));
      @(negedge reg_clk);
      reg_req = 1'b0;
      return;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = REG_ADDR_W'($urandom);
    reg_wdata = $urandom;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack && reg_rst_n && count < REG_TIMEOUT);
    if (count >= REG_TIMEOUT)
      fail("reg_ack stayed high after reg_req fell");
  endtask

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forever begin
      @(negedge reg_clk);
      if (reg_pending) begin
        reg_handshake();
        reg_pending = 1'b0;
      end
    end
  end

  task automatic reg_access(input bit write, input int address, input logic [31:0] value, output logic [31:0] result);
    reg_is_write = write;
    reg_target = REG_ADDR_W'(address);
    reg_value = value;
    reg_pending = 1'b1;
    while (reg_pending)
      @(negedge reg_clk);
    result = reg_result;
  endtask

  task automatic reg_read(input int address, output logic [31:0] result);
    reg_access(1'b0, address, '0, result);
  endtask

  task automatic reg_write_word(input int address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  // The requester at its quickest. reg_req rises at once, and as soon as reg_ack rises reg_req falls and the bus
  // changes, so the port must hold what it took. acknowledged gives the reg_clk edge that raised reg_ack.
  task automatic quick_access(input bit write, input int address, input logic [31:0] value, output logic [31:0] result,
                              output longint acknowledged);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = REG_ADDR_W'(address);
    reg_wdata = value;
    @(posedge reg_ack);
    reg_req = 1'b0;
    reg_write = !write;
    reg_addr = ~reg_addr;
    reg_wdata = ~value;
    @(negedge reg_clk);
    result = reg_rdata;
    acknowledged = reg_cycle;
  endtask

  // Two quick accesses, the second taken spacing edges after the first. Two edges is the least the handshake allows:
  // reg_ack falls at the first edge after it rose.
  task automatic access_pair(input bit write [2], input int address [2], input logic [31:0] value [2], input int spacing,
                             output logic [31:0] result [2]);
    longint acknowledged [2];
    do
      @(negedge reg_clk);
    while (reg_pending || reg_req || reg_ack);
    quick_access(write[0], address[0], value[0], result[0], acknowledged[0]);
    repeat (spacing - 1) @(negedge reg_clk);
    quick_access(write[1], address[1], value[1], result[1], acknowledged[1]);
    if (acknowledged[1] - acknowledged[0] != spacing)
      fail($sformatf("the second access was taken %0d edges after the first, not %0d", acknowledged[1] - acknowledged[0],
                     spacing));
    while (reg_ack)
      @(negedge reg_clk);
  endtask

  // REGISTER PROTOCOL MONITOR

  logic reg_req_before;
  logic reg_ack_before;
  logic reg_rst_n_before;

  initial begin
    reg_req_before = 1'b0;
    reg_ack_before = 1'b0;
    reg_rst_n_before = 1'b1;
  end

  // The chains carry random fill in shift, so the port is not judged then. A quick requester drops reg_req as
  // soon as reg_ack rises, so a new acknowledge is judged by the request of the edge before.
  always @(posedge reg_clk) begin
    reg_rst_n_before <= reg_rst_n;
    if (!reg_rst_n) begin
      if (reg_ack && !reg_rst_n_before && !scan_en)
        fail($sformatf("reg_ack high during the register reset (register cycle %0d)", reg_cycle));
    end else if (reg_ack && !reg_ack_before && !scan_en) begin
      if (!reg_req_before)
        fail("reg_ack rose without a request at the edge before");
    end
    reg_req_before <= reg_req && reg_rst_n;
    reg_ack_before <= reg_ack;
  end

  // RESETS

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // STIMULUS HELPERS

  function automatic logic [64*CTX_BEATS-1:0] random_image();
    logic [64*CTX_BEATS-1:0] image;
    for (int n = 0; n < 64 * CTX_BEATS / 32; n++)
      image[32 * n +: 32] = $urandom;
    for (int k = 0; k < CTX_COUNT; k++)
      image[CTX_W * k +: CTX_W] = {6'(pick(0, 62)), 1'(chance(50))};
    return image;
  endfunction

  function automatic tu_item random_tu(input int log2_size, input fill_t fill);
    tu_item tu;
    tu = new();
    tu.header = random_header(next_tag, log2_size);
    next_tag++;
    tu.fill_levels(fill);
    tu.make_beats(chance(30), chance(50));
    return tu;
  endfunction

  function automatic fill_t random_fill();
    int roll;
    roll = pick(0, 99);
    return (roll < 8) ? ZERO : (roll < 35) ? SPARSE : (roll < 75) ? MIXED : (roll < 90) ? DENSE : LARGE;
  endfunction

  function automatic int random_size();
    int roll;
    roll = pick(0, 99);
    return (roll < 45) ? 0 : (roll < 75) ? 1 : (roll < 92) ? 2 : 3;
  endfunction

  task automatic send(input int port, input tu_item tu);
    send_queue[port].push_back(tu);
  endtask

  task automatic load(input int bank, input logic [64*CTX_BEATS-1:0] image, input int swap_beat, input longint start);
    load_item item;
    item = new();
    item.bank = bank;
    item.image = image;
    item.swap_beat = swap_beat;
    item.start_cycle = start;
    load_queue.push_back(item);
  endtask

  task automatic wait_inputs(input int depth);
    while (send_queue[0].size() + send_queue[1].size() > depth)
      @(negedge core_clk);
  endtask

  task automatic wait_loads();
    while (load_queue.size() != 0 || loading_now)
      @(negedge core_clk);
  endtask

  task automatic load_both();
    load(0, random_image(), -1, 0);
    load(1, random_image(), -1, 0);
    wait_loads();
  endtask

  task automatic wait_drained(input int limit);
    int count;
    count = 0;
    while ((send_queue[0].size() != 0 || send_queue[1].size() != 0 || sending[0] || sending[1] ||
            load_queue.size() != 0 || loading_now || outstanding.size() != 0) && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (send_queue[0].size() != 0 || send_queue[1].size() != 0 || sending[0] || sending[1])
      fail("the level inputs stopped taking beats");
    if (load_queue.size() != 0 || loading_now)
      fail("the context input stopped taking beats");
    if (outstanding.size() != 0)
      fail($sformatf("%0d TUs never returned a result", outstanding.size()));
  endtask

  // MALFORMED INPUT

  // A 4x4 TU whose only beat lies outside it
  function automatic tu_item range_tu();
    tu_item tu;
    level_info_t word;
    tu = random_tu(0, DENSE);
    tu.make_beats(1'b1, 1'b0);
    word = tu.beats[0][BEAT_W-1 -: INFO_W];
    word.group_y = 3'(pick(1, 7));
    tu.beats[0][BEAT_W-1 -: INFO_W] = word;
    return tu;
  endfunction

  // An 8x8 TU whose third beat carries another header
  function automatic tu_item header_tu();
    tu_item tu;
    level_info_t word;
    tu = random_tu(1, MIXED);
    tu.make_beats(1'b1, 1'b1);
    word = tu.beats[2][BEAT_W-1 -: INFO_W];
    word.header.sdh = ~word.header.sdh;
    tu.beats[2][BEAT_W-1 -: INFO_W] = word;
    return tu;
  endfunction

  // Sets the flags in mask by malformed input: bit p range and bit 2+p header on input p, bit 4 context.
  task automatic raise_flags(input logic [4:0] mask);
    for (int port = 0; port < 2; port++) begin
      if (mask[port])
        send(port, range_tu());
      if (mask[2 + port])
        send(port, header_tu());
    end
    if (mask[4])
      load(pick(0, 1), random_image(), pick(0, CTX_BEATS - 2), 0);
    wait_drained(4000);
  endtask

  // Coefficients a cycle between the given results, counting those after the first.
  function automatic real throughput(input int first, input int last);
    longint coefficients;
    if (last <= first || last >= result_cycles.size())
      return 0.0;
    coefficients = 0;
    for (int n = first + 1; n <= last; n++)
      coefficients += result_coefficients[n];
    return real'(coefficients) / real'(result_cycles[last] - result_cycles[first]);
  endfunction

  task automatic expect_bits(input int address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] word;
    reg_read(address, word);
    if ((word & mask) != (value & mask))
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, address, word, value, mask));
  endtask

  // ERROR is read after the synchronizers have settled.
  task automatic check_error_register(input string what);
    repeat (8) @(negedge reg_clk);
    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, {27'd0, expected_flags()}, what);
  endtask

  // The flags named by a case, which the model must give too
  task automatic expect_error(input logic [4:0] flags, input string what);
    if (flags != expected_flags())
      fail($sformatf("%s: the model gives ERROR %h, the case expects %h", what, expected_flags(), flags));
    repeat (8) @(negedge reg_clk);
    expect_bits(ADDR_ERROR, 32'hFFFF_FFFF, {27'd0, flags}, what);
  endtask

  task automatic poll_status(input int bit_index, input bit value, input int limit, output logic [31:0] word);
    int count;
    count = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, word);
      count++;
    end while (word[bit_index] != value && count < limit);
    if (word[bit_index] != value)
      fail($sformatf("BIST_STATUS bit %0d never read %0d (last %h)", bit_index, value, word));
  endtask

  // TESTS

  task automatic test_workload();
    real rate;
    load_both();
    result_cycles.delete();
    result_coefficients.delete();
    for (int n = 0; n < 64; n++)
      send(n % 2, random_tu(3, DENSE));
    wait_drained(20000);
    rate = throughput(8, result_cycles.size() - 9);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE coefficients_per_cycle %0.2f", rate);
  endtask

  task automatic test_latency();
    tu_item tu;
    int widest;
    load_both();
    wait_drained(1000);

    // Alone on an idle block
    widest = 0;
    for (int n = 0; n < 6; n++) begin
      latencies.delete();
      send(n % 2, random_tu(0, chance(50) ? DENSE : SPARSE));
      wait_drained(1000);
      repeat (30) @(negedge core_clk);
      if (latencies.size() == 1 && latencies[0] > widest)
        widest = latencies[0];
    end
    $display("FIGURE latency_4x4_cycles %0d", widest);
    if (widest > LATENCY_LIMIT)
      fail($sformatf("4x4 latency %0d cycles, limit %0d", widest, LATENCY_LIMIT));

    // Behind a 32x32 TU on the same input, the 4x4 TUs must find idle tiles
    for (int port = 0; port < 2; port++) begin
      send(port, random_tu(3, DENSE));
      wait_inputs(0);
      repeat (80) @(negedge core_clk);
      latencies.delete();
      for (int n = 0; n < 6; n++) begin
        tu = random_tu(0, DENSE);
        send(port, tu);
        repeat (30) @(negedge core_clk);
      end
      wait_drained(2000);
      foreach (latencies[n])
        if (latencies[n] > LATENCY_LIMIT)
          fail($sformatf("input %0d: 4x4 TU behind a 32x32 TU took %0d cycles", port, latencies[n]));
    end

    // With no tile idle, a 4x4 TU goes to the tile with the fewest groups left, so it must return before the
    // listed 32x32 TUs, which need at least 1024/LANES cycles each. In the first round three dense 32x32 TUs
    // and a 16x16 TU fill a row. In the second the 16x16 TU is second, and two 32x32 TUs coded only in their
    // first and last groups take two beats each, so the 4x4 TU arrives while the 16x16 TU still runs.
    for (int round = 0; round < 4; round++) begin
      tu_item row [$];
      int port;
      port = round % 2;
      for (int n = 0; n < 4; n++) begin
        if (round < 2 || n < 2) begin
          tu = random_tu((n == ((round < 2) ? 3 : 1)) ? 2 : 3, DENSE);
        end else begin
          tu = random_tu(3, ZERO);
          tu.levels[0] = 1;
          tu.levels[32 * 31 + 31] = -1;
        end
        tu.make_beats(1'b0, 1'b0);
        row.push_back(tu);
        send(port, tu);
      end
      tu = random_tu(0, DENSE);
      send(port, tu);
      wait_drained(4000);
      for (int n = 0; n < 3; n++)
        if ((round < 2) ? n > 0 : n == 0)
          if (result_cycle[int'(tu.header.tag)] > result_cycle[int'(row[n].header.tag)])
            fail($sformatf("input %0d: 4x4 TU %h returned after the 32x32 TU %h, not from the tile with the fewest groups left",
                           port, tu.header.tag, row[n].header.tag));
    end

    // An 8x8 TU on tile k, with dense 32x32 TUs on the other tiles of the row. Tile k first takes a 32x32 TU
    // coded in 40, 24, 8 or 8 groups, which holds it until every 32x32 TU has a tile and ends before any of them.
    // Once its result is out, tile k alone is idle, and the 8x8 TU goes there. The 4x4 TU right behind it finds
    // no idle tile and must queue behind the 8x8 TU, so it returns before every 32x32 TU. Both rows run at once.
    for (int k = 0; k < 4; k++) begin
      tu_item row [2][$];
      tu_item opener [2];
      tu_item last [2];
      for (int port = 0; port < 2; port++)
        for (int n = 0; n < 4; n++) begin
          if (n == k) begin
            tu = random_tu(3, ZERO);
            for (int group = 0; group < ((k < 2) ? 8 + 16 * (2 - k) : 8); group++)
              tu.levels[32 * 4 * (group / 8) + 4 * (group % 8)] = random_level(LARGE);
            tu.make_beats(1'b0, 1'b0);
            opener[port] = tu;
          end else begin
            tu = random_tu(3, DENSE);
            row[port].push_back(tu);
          end
          send(port, tu);
        end
      while (outstanding.exists(int'(opener[0].header.tag)) || outstanding.exists(int'(opener[1].header.tag)) ||
             sending[0] || sending[1] || send_queue[0].size() + send_queue[1].size() != 0)
        @(negedge core_clk);
      for (int port = 0; port < 2; port++) begin
        send(port, random_tu(1, DENSE));
        last[port] = random_tu(0, DENSE);
        send(port, last[port]);
      end
      wait_drained(4000);
      for (int port = 0; port < 2; port++)
        foreach (row[port][n])
          if (result_cycle[int'(last[port].header.tag)] > result_cycle[int'(row[port][n].header.tag)])
            fail($sformatf("input %0d: 4x4 TU %h returned after the 32x32 TU %h, not behind the 8x8 TU on tile %0d",
                           port, last[port].header.tag, row[port][n].header.tag, k));
    end

    // Three dense 32x32 TUs fill tiles 0 to 2, and a dense 16x16 TU goes to idle tile 3 while tile 0 is a few
    // groups from the end of its TU. The 4x4 TU right behind it finds no idle tile. Tile 0 has the fewest groups
    // left, although it holds the largest TU, so the 4x4 TU must return before the 16x16 TU.
    for (int port = 0; port < 2; port++) begin
      tu_item draining;
      tu_item fresh;
      longint filled;
      draining = random_tu(3, DENSE);
      draining.make_beats(1'b1, 1'b0);
      send(port, draining);
      for (int n = 0; n < 2; n++) begin
        tu = random_tu(3, DENSE);
        tu.make_beats(1'b1, 1'b0);
        send(port, tu);
      end
      while (!outstanding.exists(int'(draining.header.tag)))
        @(negedge core_clk);
      filled = outstanding[int'(draining.header.tag)].done_cycle;
      while (cycle < filled + NEARLY_DRAINED)
        @(negedge core_clk);
      fresh = random_tu(2, DENSE);
      fresh.make_beats(1'b1, 1'b0);
      send(port, fresh);
      tu = random_tu(0, DENSE);
      latencies.delete();
      send(port, tu);
      wait_drained(4000);
      if (latencies.size() == 1)
        $display("input %0d: 4x4 TU beside a nearly drained 32x32 TU, latency %0d cycles", port, latencies[0]);
      if (result_cycle[int'(tu.header.tag)] > result_cycle[int'(fresh.header.tag)])
        fail($sformatf("input %0d: 4x4 TU %h returned after the 16x16 TU %h, not from the tile with the fewest groups left",
                       port, tu.header.tag, fresh.header.tag));
    end
  endtask

  task automatic test_small();
    real rate;
    load_both();
    result_cycles.delete();
    result_coefficients.delete();
    for (int n = 0; n < 400; n++)
      send(n % 2, random_tu(0, chance(50) ? DENSE : MIXED));
    wait_drained(5000);
    rate = throughput(40, result_cycles.size() - 41);
    $display("FIGURE small_coefficients_per_cycle %0.2f", rate);
  endtask

  task automatic test_random();
    ready_percent = 70;
    stall_percent = 1;
    gap_percent = 10;
    ctx_gap_percent = 20;
    load_both();
    for (int n = 0; n < 160; n++) begin
      if (chance(5))
        load(pick(0, 1), random_image(), -1, 0);
      send(pick(0, 1), random_tu(random_size(), random_fill()));
      wait_inputs(4);
    end
    wait_drained(40000);
    check_error_register("random traffic");
  endtask

  task automatic test_contexts();
    tu_item tu;
    longint start;

    // After a core reset every TU waits for its bank
    core_reset(4);
    send(0, random_tu(1, MIXED));
    send(1, random_tu(0, DENSE));
    repeat (200) @(negedge core_clk);
    if (outstanding.size() != 0 || assembler[0].current != null || assembler[1].current != null)
      fail("a TU was taken before any bank was loaded");
    load_both();
    wait_drained(4000);

    // TUs before, during and after a load, and in the cycle of its first beat
    for (int round = 0; round < 12; round++) begin
      start = cycle + 8;
      for (int port = 0; port < 2; port++) begin
        tu = random_tu(pick(0, 2), MIXED);
        tu.header.bank = 1'(round % 2);
        tu.make_beats(1'b0, 1'b0);
        tu.start_cycle = start;
        send(port, tu);
      end
      load(round % 2, random_image(), -1, start);
      for (int n = 0; n < 6; n++) begin
        tu = random_tu(pick(0, 1), chance(50) ? DENSE : MIXED);
        tu.header.bank = 1'(pick(0, 1));
        tu.make_beats(1'b0, 1'b1);
        send(pick(0, 1), tu);
      end
      wait_drained(4000);
    end

    // Loads of both banks racing steady traffic on both inputs
    gap_percent = 20;
    ctx_gap_percent = 30;
    for (int n = 0; n < 150; n++) begin
      if (chance(12))
        load(pick(0, 1), random_image(), -1, 0);
      send(pick(0, 1), random_tu(chance(70) ? 0 : random_size(), chance(50) ? DENSE : MIXED));
      wait_inputs(3);
    end
    wait_drained(20000);
  endtask

  task automatic test_zero();
    ctx_gap_percent = 10;
    load_both();
    for (int n = 0; n < 160; n++) begin
      if (chance(5))
        load(pick(0, 1), random_image(), -1, 0);
      send(pick(0, 1), random_tu(pick(0, 3), chance(60) ? ZERO : (chance(50) ? SPARSE : MIXED)));
      wait_inputs(4);
    end
    for (int n = 0; n < 24; n++)
      send(n % 2, random_tu(n % 4, ZERO));
    wait_drained(20000);
  endtask

  task automatic test_stalls();
    stall_percent = 2;
    ready_percent = 60;
    load_both();
    for (int n = 0; n < 200; n++) begin
      send(pick(0, 1), random_tu(chance(60) ? 0 : random_size(), random_fill()));
      wait_inputs(4);
    end
    wait_drained(40000);
  endtask

  // VECTOR FILES

  logic [BEAT_W-1:0] case_beats [16384];
  logic [RESULT_W-1:0] case_rates [4096];
  logic [63:0] case_ctx [2*CTX_BEATS];
  tu_item case_tus [$];
  string case_names [8] = '{"mixed", "sparse", "zero", "rice", "tskip", "lastpos", "dense32", "order"};
  string case_dir;

  task automatic read_case(input string name, output logic [64*CTX_BEATS-1:0] image [2]);
    tu_assembler reader;
    tu_item tu;
    int beat;
    int result;
    for (int n = 0; n < 16384; n++)
      case_beats[n] = BEAT_END;
    for (int n = 0; n < 4096; n++)
      case_rates[n] = RATE_END;
    for (int n = 0; n < 2 * CTX_BEATS; n++)
      case_ctx[n] = '1;
    $readmemh({case_dir, "/", name, ".beats.hex"}, case_beats);
    $readmemh({case_dir, "/", name, ".rate.hex"}, case_rates);
    $readmemh({case_dir, "/", name, ".ctx.hex"}, case_ctx);
    for (int n = 0; n < 2 * CTX_BEATS; n++)
      if (case_ctx[n] == '1)
        fail($sformatf("case %s: context word %0d missing", name, n));
    for (int n = 0; n < CTX_BEATS; n++) begin
      image[0][64 * n +: 64] = case_ctx[n];
      image[1][64 * n +: 64] = case_ctx[CTX_BEATS + n];
    end
    reader = new();
    case_tus.delete();
    file_expected.delete();
    beat = 0;
    result = 0;
    while (case_beats[beat] != BEAT_END) begin
      tu = reader.take(case_beats[beat]);
      beat++;
      if (tu != null) begin
        if (case_rates[result] == RATE_END) begin
          fail($sformatf("case %s: more TUs than expected rates", name));
          break;
        end
        if (case_rates[result][47:32] != tu.header.tag)
          fail($sformatf("case %s: rate file tag %h against TU tag %h", name, case_rates[result][47:32], tu.header.tag));
        if (file_expected.exists(int'(tu.header.tag)) && file_expected[int'(tu.header.tag)] != case_rates[result][31:0])
          fail($sformatf("case %s: tag %h repeats with another rate", name, tu.header.tag));
        file_expected[int'(tu.header.tag)] = case_rates[result][31:0];
        case_tus.push_back(tu);
        result++;
      end
    end
    if (case_tus.size() == 0)
      fail($sformatf("case %s: no TU read", name));
    if (case_rates[result] != RATE_END)
      fail($sformatf("case %s: fewer TUs than expected rates", name));
  endtask

  // Each case runs on its own banks. Its TUs alternate between the inputs, except the malformed case,
  // which goes to one input so that its error flags are known.
  task automatic test_cases();
    logic [64*CTX_BEATS-1:0] image [2];
    int start_checked;
    ready_percent = 80;
    foreach (case_names[c]) begin
      read_case(case_names[c], image);
      start_checked = checked;
      load(0, image[0], -1, 0);
      load(1, image[1], -1, 0);
      wait_loads();
      foreach (case_tus[n])
        send((case_names[c] == "order") ? 1 : n % 2, case_tus[n]);
      wait_drained(40000);
      $display("case %s: %0d TUs, %0d results", case_names[c], case_tus.size(), checked - start_checked);
    end
    check_error_register("after the vector files");
    last_position_sweep();
  endtask

  // Every place in the group for the last position, in 4x4 and 8x8 TUs. Each place goes eight times in a row
  // to each input, so that it reaches every tile of the row.
  task automatic last_position_sweep();
    tu_item tu;
    int x;
    int y;
    int last;
    load_both();
    for (int log2_size = 0; log2_size < 2; log2_size++)
      for (int place = 0; place < 16; place++)
        for (int repeat_count = 0; repeat_count < 8; repeat_count++)
          for (int port = 0; port < 2; port++) begin
            tu = random_tu(log2_size, ZERO);
            last = 16 * pick(0, (1 << (2 * log2_size)) - 1) + place;
            for (int n = 0; n <= last; n++) begin
              cre_ref_pkg::scan_position(log2_size, effective_scan(tu.header), n, x, y);
              if (n == last || chance(40))
                tu.levels[32 * y + x] = random_level(chance(80) ? MIXED : LARGE);
              if (n == last && tu.levels[32 * y + x] == 0)
                tu.levels[32 * y + x] = 1;
            end
            tu.make_beats(chance(30), chance(50));
            send(port, tu);
          end
    wait_drained(20000);
  endtask

  task automatic test_malformed();
    tu_item tu;
    logic [BEAT_W-1:0] beat;
    level_info_t word;
    load_both();
    check_error_register("before malformed input");

    // Early last on input 0: the groups never sent count as zero
    tu = random_tu(2, DENSE);
    tu.make_beats(1'b1, 1'b1);
    tu.beats = tu.beats[0:4];
    word = tu.beats[4][BEAT_W-1 -: INFO_W];
    word.last = 1'b1;
    tu.beats[4][BEAT_W-1 -: INFO_W] = word;
    send(0, tu);

    // A group sent twice on input 1: the later beat counts
    tu = random_tu(1, DENSE);
    tu.make_beats(1'b1, 1'b0);
    beat = tu.beats[1];
    beat[GROUP_W-1:0] = {GROUP_W / 32 {$urandom}};
    tu.beats.insert(2, beat);
    send(1, tu);
    wait_drained(4000);
    check_error_register("early last and a repeated group");

    // A group outside the TU on input 1
    tu = random_tu(1, MIXED);
    tu.make_beats(1'b1, 1'b1);
    beat = tu.beats[0];
    word = beat[BEAT_W-1 -: INFO_W];
    word.group_x = 3'd5;
    word.last = 1'b0;
    beat[BEAT_W-1 -: INFO_W] = word;
    tu.beats.insert(1, beat);
    send(1, tu);
    wait_drained(4000);
    check_error_register("a group outside the TU on input 1");

    // A later beat with another header on input 0
    tu = random_tu(2, MIXED);
    tu.make_beats(1'b1, 1'b1);
    word = tu.beats[2][BEAT_W-1 -: INFO_W];
    word.header.sdh = ~word.header.sdh;
    word.header.scan = word.header.scan + 2'd1;
    tu.beats[2][BEAT_W-1 -: INFO_W] = word;
    send(0, tu);

    // The first beat outside the TU still gives the header and may end it
    tu = random_tu(0, DENSE);
    tu.make_beats(1'b1, 1'b0);
    word = tu.beats[0][BEAT_W-1 -: INFO_W];
    word.group_y = 3'd2;
    tu.beats[0][BEAT_W-1 -: INFO_W] = word;
    send(0, tu);
    wait_drained(4000);
    check_error_register("a changed header and an empty TU on input 0");

    // Context beats out of order are written in arrival order
    load(1, random_image(), 5, 0);
    wait_loads();
    for (int n = 0; n < 8; n++) begin
      tu = random_tu(pick(0, 2), MIXED);
      tu.header.bank = 1'b1;
      tu.make_beats(1'b0, 1'b1);
      send(pick(0, 1), tu);
    end
    wait_drained(4000);
    check_error_register("context beats out of order");

    // A core reset clears ERROR
    core_reset(3);
    check_error_register("after a core reset");
    load_both();
    for (int n = 0; n < 8; n++)
      send(pick(0, 1), random_tu(random_size(), random_fill()));
    wait_drained(4000);
    check_error_register("after traffic following the reset");

    sweep_clear_against_events();

    // Malformed TUs and loads among ordinary traffic, with clears of random masks written all along
    for (int round = 0; round < 3; round++) begin
      fork
        for (int n = 0; n < 40; n++) begin
          if (chance(8))
            load(pick(0, 1), random_image(), pick(0, CTX_BEATS - 2), 0);
          send(pick(0, 1), chance(15) ? range_tu() : chance(15) ? header_tu() : random_tu(random_size(), random_fill()));
          wait_inputs(4);
        end
        repeat (12) begin
          repeat (pick(0, 20)) @(negedge reg_clk);
          reg_write_word(ADDR_ERROR, $urandom);
        end
      join
      wait_drained(20000);
      check_error_register("traffic with clears");
    end
  endtask

  // EVENTS AGAINST A CLEAR
  // An open 8x8 TU on each input and an open load of bank 1 take a beat in every cycle, so a malformed beat
  // presented before a core edge sets its flag at that edge. The sweep puts the event of the cleared flag at
  // each of the first five core edges after the clear's reg_ack: before the clear it is cleared, from the
  // clear's own edge on it stays set.
  tu_item open_tu [2];
  logic [64*CTX_BEATS-1:0] open_image;

  task automatic present_level(input int port, input logic [BEAT_W-1:0] beat, input bit at_once);
    lvl_valid[port] = 1'b1;
    {lvl_info[port], lvl_data[port]} = beat;
    do
      @(posedge core_clk);
    while (!lvl_ready[port] && !at_once);
    if (at_once && !lvl_ready[port])
      fail($sformatf("input %0d did not take a beat inside a TU", port));
    @(negedge core_clk);
    idle_level(port);
  endtask

  task automatic present_context(input int number, input bit at_once);
    ctx_valid = 1'b1;
    ctx_info = {4'(number), 1'b1};
    ctx_data = open_image[64 * ctx_index +: 64];
    do
      @(posedge core_clk);
    while (!ctx_ready && !at_once);
    if (at_once && !ctx_ready)
      fail("the context input did not take a beat inside a load");
    @(negedge core_clk);
    idle_context();
  endtask

  task automatic fire_event(input int flag);
    level_info_t word;
    if (flag == 4) begin
      present_context(ctx_index + 1, 1'b1);
    end else begin
      word = open_tu[flag % 2].info((flag < 2) ? 3 : 0, 0, 1'b0);
      if (flag >= 2)
        word.header.sdh = ~word.header.sdh;
      present_level(flag % 2, {word, group_word(open_tu[flag % 2].levels, 0, 0)}, 1'b1);
    end
  endtask

  task automatic sweep_clear_against_events();
    logic [31:0] word;
    load_both();
    for (int port = 0; port < 2; port++) begin
      open_tu[port] = random_tu(1, MIXED);
      open_tu[port].header.bank = 1'b0;
      @(negedge core_clk);
      present_level(port, {open_tu[port].info(0, 0, 1'b0), group_word(open_tu[port].levels, 0, 0)}, 1'b0);
    end
    open_image = random_image();
    @(negedge core_clk);
    present_context(0, 1'b0);

    for (int flag = 0; flag < 5; flag++)
      for (int offset = 1; offset <= 5; offset++) begin
        @(negedge core_clk);
        fire_event(flag);
        fork
          reg_write_word(ADDR_ERROR, 32'd1 << flag);
          begin
            @(posedge reg_ack);
            if (offset > 1) begin
              repeat (offset - 1) @(posedge core_clk);
              @(negedge core_clk);
            end
            fire_event(flag);
          end
        join
        repeat (8) @(negedge reg_clk);
        reg_read(ADDR_ERROR, word);
        if (word[flag] != (offset >= CLEAR_CYCLES))
          fail($sformatf("flag %0d with its event at core edge %0d after the clear's reg_ack reads %0d", flag, offset,
                         word[flag]));
        if (word != {27'd0, expected_flags()})
          fail($sformatf("flag %0d, event at edge %0d: ERROR reads %h, the model gives %h", flag, offset, word,
                         expected_flags()));
      end

    for (int port = 0; port < 2; port++) begin
      @(negedge core_clk);
      present_level(port, {open_tu[port].info(1, 1, 1'b1), group_word(open_tu[port].levels, 1, 1)}, 1'b1);
    end
    while (load_active)
      present_context(ctx_index, 1'b1);
    wait_drained(4000);
  endtask

  task automatic test_registers();
    logic [31:0] word;
    logic [31:0] pair [2];
    logic [4:0] flags;
    int order [$];
    int unused [6] = '{8'h04, 8'h05, 8'h10, 8'h7F, 8'h80, 8'hFF};
    int elsewhere [10] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h07, 8'h0B, 8'h13, 8'h43, 8'h83, 8'hFF};
    expect_bits(ADDR_ID, '1, 32'hC4E0_0402, "ID");
    expect_bits(ADDR_BIST_CTRL, '1, '0, "BIST_CTRL after reset");
    expect_bits(ADDR_BIST_STATUS, '1, 32'h10, "BIST_STATUS after reset");
    expect_bits(ADDR_ERROR, '1, '0, "ERROR after reset");
    foreach (unused[n])
      expect_bits(unused[n], '1, '0, "an unused address");
    reg_write_word(ADDR_ID, 32'h1234_5678);
    expect_bits(ADDR_ID, '1, ID_VALUE, "ID after a write");
    reg_write_word(8'hFF, 32'hFFFF_FFFF);
    expect_bits(8'hFF, '1, '0, "an unused address after a write");
    reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_bits(ADDR_ERROR, '1, '0, "ERROR after a write with every flag at 0");
    reg_write_word(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    expect_bits(ADDR_BIST_STATUS, 32'h0000_001F, 32'h10, "BIST_STATUS after a write");
    load_both();
    raise_flags(5'h1F);
    expect_error(5'h1F, "every flag raised");
    reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_error(5'h00, "ERROR after a write");

    // A write of 0, bits 31:5 alone, a read with ones on reg_wdata and writes elsewhere clear nothing. Some of
    // the other addresses end in 3. BIST_CTRL gets every bit but start.
    raise_flags(5'h1F);
    reg_write_word(ADDR_ERROR, 32'h0);
    reg_write_word(ADDR_ERROR, 32'hFFFF_FFE0);
    reg_access(1'b0, ADDR_ERROR, 32'hFFFF_FFFF, word);
    foreach (elsewhere[n])
      reg_write_word(elsewhere[n], (elsewhere[n] == ADDR_BIST_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    expect_error(5'h1F, "a write of 0, a read and writes to other addresses");

    // Each flag cleared alone, in random order, with random upper bits
    for (int n = 0; n < 5; n++)
      order.insert(pick(0, n), n);
    flags = 5'h1F;
    foreach (order[n]) begin
      reg_write_word(ADDR_ERROR, {27'($urandom), 5'd1 << order[n]});
      flags[order[n]] = 1'b0;
      expect_error(flags, $sformatf("flag %0d cleared alone", order[n]));
    end

    // Two clears in back-to-back handshakes, each with its own mask. The bus turns to the other flags as soon as
    // reg_ack rises.
    raise_flags(5'h1F);
    access_pair('{1'b1, 1'b1}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0005, 32'h0000_0008}, 2, pair);
    expect_error(5'h12, "two clears back to back");
    access_pair('{1'b1, 1'b1}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0010, 32'h0000_0002}, 2, pair);
    expect_error(5'h00, "two more clears back to back");

    // A read taken at the third edge after the clear's reg_ack shows the flag cleared. One taken at the second
    // edge may still show it set.
    raise_flags(5'h1F);
    access_pair('{1'b1, 1'b0}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0001, 32'hFFFF_FFFF}, 3, pair);
    if (pair[1] != 32'h1E)
      fail($sformatf("ERROR read at the third edge after a clear of flag 0 gives %h, expected 1e", pair[1]));
    access_pair('{1'b1, 1'b0}, '{ADDR_ERROR, ADDR_ERROR}, '{32'h0000_0010, 32'hFFFF_FFFF}, 2, pair);
    if (pair[1] != 32'h1E && pair[1] != 32'h0E)
      fail($sformatf("ERROR read at the second edge after a clear of flag 4 gives %h, expected 1e or 0e", pair[1]));
    expect_error(5'h0E, "after the quick reads");

    for (int n = 0; n < 6; n++) begin
      send(pick(0, 1), random_tu(random_size(), random_fill()));
      reg_read(ADDR_ID, word);
      if (word != ID_VALUE)
        fail($sformatf("ID reads %h during traffic", word));
    end
    wait_drained(4000);
  endtask

  // BIST

  // SRAMs that the run's +sram_fault makes fail, as bits 2t+b of the mask in BIST_STATUS. Such a run puts
  // the fault in word 63, which only a 32x32 TU reads, and sends nothing larger than 16x16.
  logic [15:0] failing_srams;
  int largest_size;

  initial begin
    if (!$value$plusargs("failing_srams=%h", failing_srams))
      failing_srams = '0;
    largest_size = (failing_srams != 0) ? 2 : 3;
  end

  // done can still read 1 from the run before until the new run starts, so busy is seen first.
  task automatic run_bist_expect_done(input bit wait_start, input string what);
    logic [31:0] word;
    if (wait_start)
      poll_status(0, 1'b1, 400, word);
    poll_status(1, 1'b1, 400, word);
    if (word[31:16] != failing_srams || word[2] != (failing_srams != 0))
      fail($sformatf("%s: BIST_STATUS %h, expected failing SRAMs %h", what, word, failing_srams));
    if (word[0] || word[3])
      fail($sformatf("%s: BIST_STATUS %h after done", what, word));
  endtask

  task automatic keep_traffic(input int count);
    int size;
    for (int n = 0; n < count; n++) begin
      size = random_size();
      send(pick(0, 1), random_tu((size > largest_size) ? largest_size : size, random_fill()));
    end
  endtask

  // The level inputs are not ready from the cycle after the core takes the start to the cycle after busy falls,
  // which on an idle block is exactly BIST_HOLD cycles. Every status read while busy shows neither done nor a
  // failing SRAM, and a read taken BIST_DONE_READ register cycles after the start write's acknowledge shows done.
  // ERROR is cleared once busy reads 1, which must change none of this.
  task automatic measure_bist_run();
    logic [31:0] word;
    longint acknowledged;
    int held [2];
    bit seen_busy;
    repeat (100) @(negedge core_clk);
    if (!lvl_ready[0] || !lvl_ready[1])
      fail("the level inputs are not ready on an idle block before BIST");
    held = '{0, 0};
    fork
      begin
        while (lvl_ready[0] && lvl_ready[1])
          @(negedge core_clk);
        while (!lvl_ready[0] || !lvl_ready[1]) begin
          held[0] += int'(!lvl_ready[0]);
          held[1] += int'(!lvl_ready[1]);
          @(negedge core_clk);
        end
      end
      begin
        fork
          begin
            @(posedge reg_ack);
            acknowledged = reg_cycle;
          end
          reg_write_word(ADDR_BIST_CTRL, 32'h1);
        join
        seen_busy = 1'b0;
        while (reg_cycle < acknowledged + BIST_DONE_READ - 10) begin
          reg_read(ADDR_BIST_STATUS, word);
          if (word[0] && !seen_busy)
            reg_write_word(ADDR_ERROR, 32'h1F);
          if (word[0]) begin
            seen_busy = 1'b1;
            if (word[31:16] != 0 || word[2] || word[1])
              fail($sformatf("BIST_STATUS %h while busy, expected done, fail and the mask at 0", word));
          end else if (seen_busy) begin
            fail($sformatf("BIST_STATUS %h: busy fell %0d register cycles after the start write", word,
                           reg_cycle - acknowledged));
          end
        end
        if (!seen_busy)
          fail("busy never read 1 in a run on an idle block");
        while (reg_cycle < acknowledged + BIST_DONE_READ)
          @(negedge reg_clk);
        reg_read(ADDR_BIST_STATUS, word);
        if (word[1:0] != 2'b10 || word[31:16] != failing_srams)
          fail($sformatf("BIST_STATUS %h %0d register cycles after the start write, expected done with failing SRAMs %h",
                         word, BIST_DONE_READ, failing_srams));
      end
    join
    for (int port = 0; port < 2; port++)
      if (held[port] != BIST_HOLD)
        fail($sformatf("input %0d not ready for %0d cycles in a BIST run on an idle block, expected %0d", port,
                       held[port], BIST_HOLD));
    $display("BIST run on an idle block: inputs held %0d and %0d cycles", held[0], held[1]);
  endtask

  task automatic test_bist();
    logic [31:0] word;

    // Started in mid-traffic; queued traffic waits and then resumes. Malformed TUs on both sides of the start
    // raise flags, and a clear while busy reads 1 acts as in function.
    load_both();
    raise_flags(5'h1F);
    keep_traffic(30);
    send(0, header_tu());
    send(1, range_tu());
    repeat (20) @(negedge core_clk);
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    if (send_queue[0].size() + send_queue[1].size() == 0)
      fail("the traffic ended before the BIST start");
    poll_status(0, 1'b1, 200, word);
    reg_write_word(ADDR_ERROR, 32'h1F);
    keep_traffic(20);
    run_bist_expect_done(1'b0, "mid-traffic");
    expect_bits(ADDR_BIST_CTRL, 32'h1, 32'h0, "BIST_CTRL after the run");
    wait_drained(20000);
    check_error_register("a clear during a BIST run in mid-traffic");

    // A run on an idle block, with the mask of the run before still held
    raise_flags(5'h1F);
    measure_bist_run();
    expect_error(5'h00, "a clear during a BIST run on an idle block");

    // A core reset during BIST reads as aborted
    keep_traffic(10);
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    poll_status(0, 1'b1, 200, word);
    core_reset(6);
    poll_status(3, 1'b1, 100, word);
    if (word[0] || word[1] || word[2] || word[31:16] != 0)
      fail($sformatf("BIST_STATUS %h after a core reset during BIST", word));
    poll_status(4, 1'b1, 100, word);
    load_both();
    keep_traffic(10);
    wait_drained(20000);

    // A register reset during BIST leaves the run going
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    expect_bits(ADDR_BIST_STATUS, 32'h8, 32'h0, "aborted after a new start");
    poll_status(0, 1'b1, 200, word);
    keep_traffic(10);
    reg_reset(3);
    run_bist_expect_done(1'b0, "register reset during BIST");

    // Traffic that waited through the run is taken in the first cycle after it
    wait_drained(20000);
    keep_traffic(10);
    wait_drained(20000);

    // A register reset while the start waits for the traffic to drain clears the start, and no run follows
    for (int n = 0; n < 16; n++)
      send(n % 2, random_tu(2, DENSE));
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    reg_reset(3);
    wait_drained(20000);
    for (int n = 0; n < 40; n++)
      expect_bits(ADDR_BIST_STATUS, 32'h1, 32'h0, "BIST_STATUS after a start cleared by a register reset");

    // On an idle block, a register reset right after the start is acknowledged reaches the core before the
    // grant, so the start is cleared and no run follows.
    fork
      reg_write_word(ADDR_BIST_CTRL, 32'h1);
      begin
        @(posedge reg_ack);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    for (int n = 0; n < 40; n++)
      expect_bits(ADDR_BIST_STATUS, 32'h1, 32'h0, "BIST_STATUS after a start cut at once by a register reset");
  endtask

  // RESETS

  task automatic test_resets();
    logic [31:0] word;
    logic [31:0] id;
    id = ID_VALUE;
    load_both();

    // Core reset in mid-traffic, then every port in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      keep_traffic(20);
      repeat (pick(50, 400)) @(negedge core_clk);
      core_reset(pick(1, 8));
      load(0, random_image(), -1, 0);
      load(1, random_image(), -1, 0);
      send(0, random_tu(0, DENSE));
      send(1, random_tu(1, MIXED));
      wait_drained(20000);
    end

    // Core reset in the middle of a register read, then a read during it
    fork
      begin
        repeat (2) @(negedge reg_clk);
        core_reset(150);
      end
      begin
        reg_read(ADDR_ID, word);
        if (word != id)
          fail($sformatf("ID read across a core reset gives %h", word));
        expect_bits(ADDR_BIST_STATUS, 32'h1F, 32'h0, "BIST_STATUS during a core reset");
      end
    join

    // A BIST start written during a core reset is taken after it
    fork
      core_reset(200);
      begin
        repeat (4) @(negedge reg_clk);
        reg_write_word(ADDR_BIST_CTRL, 32'h1);
      end
    join
    run_bist_expect_done(1'b1, "start written during a core reset");

    // A short core reset in the middle of a start write, and no second run
    fork
      begin
        repeat (2) @(negedge reg_clk);
        core_reset(pick(1, 3));
      end
      reg_write_word(ADDR_BIST_CTRL, 32'h1);
    join
    run_bist_expect_done(1'b1, "short core reset during the start write");
    for (int n = 0; n < 60; n++) begin
      reg_read(ADDR_BIST_STATUS, word);
      if (word[0] || !word[1])
        fail($sformatf("BIST ran again after one start (status %h)", word));
    end
    expect_bits(ADDR_ID, '1, id, "ID after a short core reset");

    // Register reset in the middle of a read and of a write with traffic running. The next request is
    // raised during the reset, so the block sees it in the first cycle after.
    load_both();
    for (int round = 0; round < 2; round++) begin
      keep_traffic(16);
      repeat (60) @(negedge core_clk);
      fork
        begin
          repeat (2) @(negedge reg_clk);
          reg_reset(pick(3, 5));
        end
        begin
          if (round == 0)
            reg_read(ADDR_ID, word);
          else
            reg_write_word(ADDR_BIST_CTRL, 32'h1);
          reg_read(ADDR_ID, word);
          if (word != id)
            fail($sformatf("ID read in the first cycle after a register reset gives %h", word));
        end
      join
      expect_bits(ADDR_BIST_CTRL, 32'h1, 32'h0, "BIST_CTRL after a register reset");
    end
    wait_drained(20000);

    // The start write cut by a reset may or may not have taken effect, so any run it began is let finish
    poll_status(0, 1'b0, 400, word);
    expect_bits(ADDR_BIST_STATUS, 32'h1D, 32'h10, "BIST_STATUS after register resets");

    // Both resets in mid-traffic, released core first and then register first. A TU on each input, a load of
    // each bank and a register read or a BIST start wait at the ports from inside the resets, so each is
    // presented in the first cycle after its own reset ends. Only the start may bring a BIST run.
    for (int round = 0; round < 4; round++) begin
      bit core_first;
      bit start;
      core_first = round < 2;
      start = round % 2 == 1;
      keep_traffic(16);
      repeat (pick(60, 200)) @(negedge core_clk);
      fork
        begin
          if (core_first)
            wait (!reg_rst_n);
          core_reset(core_first ? pick(1, 8) : pick(100, 160));
          load(0, random_image(), -1, 0);
          load(1, random_image(), -1, 0);
          send(0, random_tu(0, DENSE));
          send(1, random_tu(1, MIXED));
        end
        begin
          if (!core_first)
            wait (!core_rst_n);
          reg_reset(core_first ? pick(8, 14) : pick(1, 3));
        end
        begin
          wait (!reg_rst_n);
          if (start) begin
            reg_write_word(ADDR_BIST_CTRL, 32'h1);
          end else begin
            reg_read(ADDR_ID, word);
            if (word != id)
              fail($sformatf("ID read in the first cycle after both resets gives %h", word));
          end
        end
      join
      if (start) begin
        run_bist_expect_done(1'b1, core_first ? "start after both resets, core first" : "start after both resets, register first");
      end else begin
        for (int n = 0; n < 40; n++)
          expect_bits(ADDR_BIST_STATUS, 32'h3, 32'h0, core_first ? "BIST_STATUS after both resets, core first" :
                      "BIST_STATUS after both resets, register first");
      end
      keep_traffic(8);
      wait_drained(20000);
    end

    // A core reset in test mode, with the core clock stopped, must still clear every tile, because the scan
    // clocks run the top and the tiles then. No result from before it may appear afterwards.
    for (int n = 0; n < 8; n++)
      send(n % 2, random_tu(n < 4 ? 3 : 1, DENSE));
    wait_inputs(0);
    while (sending[0] || sending[1])
      @(negedge core_clk);
    repeat (40) @(negedge core_clk);
    if (outstanding.size() == 0)
      fail("no TU in flight when test mode starts");
    core_clock_stopped = 1'b1;
    @(negedge scan_clk[0]);
    test_mode = 1'b1;
    @(negedge scan_clk[0]);
    core_rst_n = 1'b0;
    repeat (2) @(negedge scan_clk[0]);
    if (lvl_ready[0] || lvl_ready[1] || ctx_ready || rate_valid)
      fail($sformatf("during a core reset in test mode lvl0_ready %b lvl1_ready %b ctx_ready %b rate_valid %b",
                     lvl_ready[0], lvl_ready[1], ctx_ready, rate_valid));
    repeat (6) @(negedge scan_clk[0]);
    core_rst_n = 1'b1;
    repeat (8) @(negedge scan_clk[0]);
    test_mode = 1'b0;
    clear_core_state();
    @(negedge scan_clk[0]);
    core_clock_stopped = 1'b0;
    repeat (20) @(negedge core_clk);
    load_both();
    keep_traffic(16);
    wait_drained(20000);

    // Short core resets in 4x4 streams, where some tile releases a buffer in almost every cycle
    for (int round = 0; round < 32; round++) begin
      for (int n = 0; n < 40; n++)
        send(n % 2, random_tu(0, DENSE));
      repeat (pick(20, 40)) @(negedge core_clk);
      core_reset(1);
      load_both();
    end
    keep_traffic(10);
    wait_drained(20000);

    // One-cycle core resets among 8x8 and 16x16 TUs, which find tiles in the middle of a TU's reads. Each
    // round drains, because the next reset would clear a tile that the last one left stopped.
    for (int round = 0; round < 64; round++) begin
      for (int n = 0; n < 16; n++)
        send(n % 2, random_tu(pick(1, 2), DENSE));
      repeat (pick(40, 200)) @(negedge core_clk);
      core_reset(1);
      load_both();
      keep_traffic(4);
      wait_drained(6000);
    end

    clears_across_resets();
  endtask

  // The write's first take meets the first reg_clk edge that samples reg_rst_n low, and reg_req is held until the
  // port takes it again after the reset. The first take may or may not clear. The event on flag comes 8 core
  // cycles after the first edge, later than that take could reach the flags, so only the second take clears it.
  task automatic clear_at_register_reset(input logic [4:0] mask, input int flag, input int length);
    longint first_take;
    longint released;
    longint acknowledged;
    bit event_taken;
    raise_flags(5'h1F);
    do
      @(negedge reg_clk);
    while (reg_pending || reg_req || reg_ack);

    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_ADDR_W'(ADDR_ERROR);
    reg_wdata = {27'($urandom), mask};
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    first_take = reg_cycle;
    released = 0;
    acknowledged = 0;
    event_taken = 1'b0;

    fork
      begin
        repeat (length - 1) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        released = reg_cycle;
      end
      begin
        repeat (8) @(negedge core_clk);
        send(flag % 2, (flag < 2) ? range_tu() : header_tu());
        while (send_queue[flag % 2].size() != 0 || sending[flag % 2])
          @(negedge core_clk);
        event_taken = 1'b1;
        if (acknowledged != 0)
          fail($sformatf("the event on flag %0d came after the clear was acknowledged", flag));
      end
      begin
        while (!reg_ack && reg_cycle < first_take + REG_TIMEOUT)
          @(negedge reg_clk);
        acknowledged = reg_cycle;
        if (!reg_ack)
          fail("a clear held through a register reset was never acknowledged");
        else if (released == 0 || acknowledged <= released)
          fail($sformatf("reg_ack rose during the register reset, %0d edges after its first", acknowledged - first_take));
        else
          $display("clear taken at the first edge of a %0d-cycle register reset: acknowledged %0d edges after the release",
                   length, acknowledged - released);
      end
    join

    reg_req = 1'b0;
    while (reg_ack)
      @(negedge reg_clk);
    if (!event_taken)
      fail($sformatf("the event on flag %0d was never taken", flag));
    expect_error(5'h1F & ~mask, $sformatf("a clear of %h taken at the first edge of a register reset", mask));
  endtask

  task automatic clears_across_resets();
    logic [31:0] word;
    longint released;
    longint acknowledged;
    load_both();

    // A register reset after a clear's reg_ack, starting before the clear reaches the core and just after it. The
    // clear is done once: the range flag of input 0, raised again during the reset, must stay.
    for (int variant = 0; variant < 2; variant++) begin
      raise_flags(5'h1F);
      fork
        reg_write_word(ADDR_ERROR, 32'h3);
        begin
          @(posedge reg_ack);
          if (variant == 1)
            @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (2 * CLEAR_CYCLES) @(negedge core_clk);
          send(0, range_tu());
          repeat (3) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      wait_drained(4000);
      expect_error(5'h1D, (variant == 0) ? "register reset before the clear reached the core" :
                   "register reset just after the clear reached the core");
    end

    // A register reset alone clears nothing, with a clear of every flag standing on the idle bus
    raise_flags(5'h1F);
    reg_write = 1'b1;
    reg_addr = REG_ADDR_W'(ADDR_ERROR);
    reg_wdata = '1;
    reg_reset(3);
    expect_error(5'h1F, "a register reset alone");

    // ERROR read and cleared from inside a register reset, so each access is taken as soon as the reset pipeline
    // has finished. The register domain's copy of the flags is still refilling then, so that read shows every
    // flag as 0 while all five are set.
    fork
      reg_reset(3);
      begin
        wait (!reg_rst_n);
        reg_access(1'b0, ADDR_ERROR, '1, word);
        if (word !== 32'h0) begin
          fail($sformatf("ERROR read in the first access after a register reset gives %h, expected 0", word));
        end
      end
    join
    expect_error(5'h1F, "ERROR after the first access after a register reset");
    fork
      reg_reset(3);
      begin
        wait (!reg_rst_n);
        reg_write_word(ADDR_ERROR, 32'h14);
      end
    join
    expect_error(5'h0B, "a clear in the first access after a register reset");

    // A clear taken at the first edge of a register reset
    clear_at_register_reset(5'h0B, 0, 3);
    clear_at_register_reset(5'h16, 2, 4);

    // A core reset at several places around a clear's arrival, with traffic running. Every flag reads 0 after it,
    // and a flag raised after it stays.
    for (int offset = 0; offset < 8; offset++) begin
      raise_flags(5'h1F);
      keep_traffic(12);
      repeat (pick(30, 120)) @(negedge core_clk);
      fork
        reg_write_word(ADDR_ERROR, 32'h1F >> (offset % 3));
        begin
          @(posedge reg_ack);
          repeat (offset) @(negedge core_clk);
          core_reset((offset % 2 == 0) ? 1 : 3);
        end
      join
      expect_error(5'h00, $sformatf("a core reset %0d core cycles after the clear's reg_ack", offset));
      load_both();
      raise_flags(5'h01 << (offset % 5));
      expect_error(5'h01 << (offset % 5), "a flag raised after a core reset that met a clear");
    end

    // ERROR read and cleared at the first reg_clk edge after a core reset ends. The read may still show the flags
    // of before a short reset.
    for (int round = 0; round < 4; round++) begin
      load_both();
      raise_flags(5'h1F);
      fork
        core_reset((round < 2) ? 1 : 40);
        begin
          wait (!core_rst_n);
          wait (core_rst_n);
          released = reg_cycle;
          quick_access(round % 2 == 1, ADDR_ERROR, '1, word, acknowledged);
          if (acknowledged != released + 1)
            fail($sformatf("an ERROR access after a core reset was taken %0d edges after it", acknowledged - released));
          if (round % 2 == 0 && word != 32'h0 && word != 32'h1F)
            fail($sformatf("ERROR read at the first edge after a core reset gives %h", word));
        end
      join
      while (reg_ack)
        @(negedge reg_clk);
      expect_error(5'h00, "after a core reset");
      load_both();
      raise_flags(5'h0A);
      expect_error(5'h0A, "flags raised after an access at the end of a core reset");
    end
  endtask

  // SCAN SHIFT
  // Random fill on every chain with the core clock held low, as on the tester. The inputs change 1 ns after
  // the group-3 edge, inside the window before the next group-0 edge. The RTL has no chains, so this only
  // gives the netlist's shift activity for power and drop.
  localparam int SHIFT_CYCLES = 600;

  task automatic test_shift();
    core_clock_stopped = 1'b1;
    @(posedge scan_clk[3]);
    #1.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge scan_clk[3]);
      #1.0;
      scan_in = {8'($urandom), $urandom, $urandom};
    end
    $display("shifted %0d cycles on 72 chains", SHIFT_CYCLES);
  endtask

  // MAIN

  string test;
  int seed;
  int watchdog_cycles;

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    watchdog_cycles = 400000;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "small": test_small();
      "random": test_random();
      "contexts": test_contexts();
      "zero": test_zero();
      "stalls": test_stalls();
      "cases": test_cases();
      "malformed": test_malformed();
      "registers": test_registers();
      "bist": test_bist();
      "resets": test_resets();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_drained(2000);
    $display("checked %0d results in %0d cycles", checked, cycle);
    if (errors == 0 && (checked > 0 || test == "shift")) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "top bench failed");
    end
    $finish;
  end

  // WATCHDOG

  initial begin
    repeat (8) @(posedge core_clk);
    repeat (watchdog_cycles) @(posedge core_clk);
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $fatal(1, "watchdog");
  end

endmodule

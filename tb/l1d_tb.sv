// Self-checking testbench of the Blantyre-L1D data cache
`timescale 1ns/1ps

module l1d_tb;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_IDLE_THRESHOLD = 12'h004;
  localparam logic [11:0] REG_BREAK_EVEN = 12'h008;
  localparam logic [11:0] REG_WAY_DISABLE = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_LOAD_HITS = 12'h020;
  localparam logic [11:0] REG_LOAD_MISSES = 12'h024;
  localparam logic [11:0] REG_STORE_HITS = 12'h028;
  localparam logic [11:0] REG_STORE_MISSES = 12'h02C;
  localparam logic [11:0] REG_REFILLS = 12'h030;
  localparam logic [11:0] REG_WRITEBACKS = 12'h034;
  localparam logic [11:0] REG_SLEEP_EVENTS = 12'h038;
  localparam logic [11:0] REG_SLEEP_CYCLES = 12'h03C;
  localparam logic [11:0] REG_SHORT_SLEEPS = 12'h040;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h044;
  localparam logic [11:0] REG_AXI_READ_ERRORS = 12'h048;
  localparam logic [11:0] REG_AXI_WRITE_ERRORS = 12'h04C;
  localparam logic [11:0] REG_DROPPED_STORES = 12'h050;

  // STATUS bits
  localparam int STATUS_AWAKE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_WALK = 2;
  localparam int STATUS_STORE_DROPPED = 8;
  localparam int STATUS_UNCORRECTABLE = 9;
  localparam int STATUS_AXI_READ_ERROR = 10;
  localparam int STATUS_AXI_WRITE_ERROR = 11;

  // address regions of the fabric model, by addr[39:32]
  localparam logic [7:0] READ_ERROR_REGION = 8'hE0;
  localparam logic [7:0] WRITE_ERROR_REGION = 8'hB0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_write = 1'b0;
  logic [2:0]   req_size = '0;
  logic [39:0]  req_addr = '0;
  logic [5:0]   req_id = '0;
  logic [255:0] req_wdata = '0;
  logic         rsp_valid;
  logic [5:0]   rsp_id;
  logic [255:0] rsp_data;
  logic         rsp_err;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  l1d dut (.*);

  // bench state
  real period_ns = 1.176;
  longint cycle = 0;
  longint progress_cycle = 0;
  int errors = 0;
  int errors_shown = 25;
  bit checks_armed = 1'b0;
  string test_name = "workload";
  int seed = 1;

  // reporting
  function automatic void error(string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // random numbers, xorshift so that every simulator gives the same sequence
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [255:0] rnd_row();
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = rnd();
    return value;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk is left unrelated to clk by an odd start offset
  localparam real PCLK_START = 3.337;

  initial begin
    #PCLK_START;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // memory contents and the shadow of what the core must see
  logic [511:0] memory [logic [33:0]];
  logic [511:0] shadow [logic [33:0]];

  function automatic logic [511:0] initial_line(logic [33:0] line);
    logic [511:0] value;
    logic [63:0] hash;
    for (int w = 0; w < 16; w++) begin
      hash = {30'd0, line} * 64'h9E37_79B9_7F4A_7C15 + 64'(w + 1) * 64'hC2B2_AE3D_27D4_EB4F;
      hash = hash ^ (hash >> 29);
      hash = hash * 64'hBF58_476D_1CE4_E5B9;
      hash = hash ^ (hash >> 32);
      value[32*w +: 32] = hash[31:0];
    end
    return value;
  endfunction

  function automatic logic [511:0] memory_line(logic [33:0] line);
    if (memory.exists(line))
      return memory[line];
    return initial_line(line);
  endfunction

  function automatic logic [511:0] shadow_line(logic [33:0] line);
    if (shadow.exists(line))
      return shadow[line];
    return initial_line(line);
  endfunction

  function automatic bit legal_access(logic [2:0] size, logic [39:0] addr);
    if (size > 3'd5)
      return 1'b0;
    return (addr & ((40'd1 << size) - 40'd1)) == 40'd0;
  endfunction

  function automatic bit read_error_line(logic [39:0] addr);
    return addr[39:32] == READ_ERROR_REGION;
  endfunction

  function automatic bit write_error_line(logic [39:0] addr);
    return addr[39:32] == WRITE_ERROR_REGION;
  endfunction

  function automatic logic [255:0] read_shadow(logic [39:0] addr, logic [2:0] size);
    logic [511:0] line;
    logic [255:0] value;
    int offset;
    line = shadow_line(addr[39:6]);
    value = '0;
    offset = int'(addr[5:0]);
    for (int b = 0; b < (1 << size); b++)
      value[8*b +: 8] = line[8*(offset + b) +: 8];
    return value;
  endfunction

  function automatic void write_shadow(logic [39:0] addr, logic [2:0] size, logic [255:0] data);
    logic [511:0] line;
    int offset;
    line = shadow_line(addr[39:6]);
    offset = int'(addr[5:0]);
    for (int b = 0; b < (1 << size); b++)
      line[8*(offset + b) +: 8] = data[8*b +: 8];
    shadow[addr[39:6]] = line;
  endfunction

  // a core reset loses every dirty line, so the core then sees memory
  function automatic void shadow_from_memory();
    shadow.delete();
    foreach (memory[line])
      shadow[line] = memory[line];
  endfunction

  function automatic logic [39:0] line_addr(int tag, int set);
    return {27'(tag), 7'(set), 6'd0};
  endfunction

  function automatic int read_error_tag(int n);
    return (int'(READ_ERROR_REGION) << 19) | n;
  endfunction

  function automatic int write_error_tag(int n);
    return (int'(WRITE_ERROR_REGION) << 19) | n;
  endfunction

  // counts since the last core reset, compared with the counters
  longint loads_counted = 0;
  longint stores_counted = 0;
  longint stores_to_read_errors = 0;
  longint refills_done = 0;
  longint refills_failed = 0;
  longint writebacks_seen = 0;
  longint write_errors_sent = 0;
  longint parity_expected = 0;
  bit uncorrectable_expected = 1'b0;

  function automatic void clear_counts();
    loads_counted = 0;
    stores_counted = 0;
    stores_to_read_errors = 0;
    refills_done = 0;
    refills_failed = 0;
    writebacks_seen = 0;
    write_errors_sent = 0;
    parity_expected = 0;
    uncorrectable_expected = 1'b0;
  endfunction

  // request queue and driver
  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [39:0] addr;
    logic [15:0] gap;
    logic        known_hit;
  } request_t;

  typedef struct {
    bit          busy;
    bit          write;
    logic [2:0]  size;
    logic [39:0] addr;
    bit          expect_err;
    bit          exact;
    bit          known_hit;
    logic [255:0] data;
    longint      accepted;
  } pending_t;

  request_t request_queue[$];
  request_t current;
  logic [255:0] current_wdata = '0;
  bit presenting = 1'b0;
  int current_id = 0;
  int gap_left = -1;
  int next_id = 0;
  pending_t pending [64];
  int outstanding = 0;
  int reset_edges = 0;

  longint accepted_total = 0;
  longint answered_total = 0;
  longint refused_cycles = 0;
  longint last_accept_cycle = 0;
  int last_load_latency = 0;
  longint load_answers [$];
  int max_hit_latency = 0;
  int known_hit_loads = 0;
  int max_load_latency = 0;
  longint line_accepted [logic [33:0]];
  longint line_answered [logic [33:0]];

  // accepted requests over a stream presented back to back
  bit rate_open = 1'b0;
  longint rate_accepts = 0;
  longint rate_first = 0;
  longint rate_last = 0;
  longint rate_waits = 0;

  // measurement window
  bit window_open = 1'b0;
  longint window_accepts = 0;
  longint window_first = 0;
  longint window_last_response = 0;
  longint window_bytes = 0;
  longint window_lines = 0;
  longint window_first_line = 0;
  longint window_last_line = 0;

  function automatic void push(bit write, int size, logic [39:0] addr, int gap, bit known_hit);
    request_queue.push_back({write, 3'(size), addr, 16'(gap), known_hit});
  endfunction

  function automatic void load(logic [39:0] addr, int size = 5, int gap = 0, bit known_hit = 1'b0);
    push(1'b0, size, addr, gap, known_hit);
  endfunction

  function automatic void store(logic [39:0] addr, int size = 5, int gap = 0, bit known_hit = 1'b0);
    push(1'b1, size, addr, gap, known_hit);
  endfunction

  function automatic int free_id();
    int id;
    for (int i = 0; i < 64; i++) begin
      id = (next_id + i) % 64;
      if (!pending[id].busy) begin
        next_id = (id + 1) % 64;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void clear_pending();
    for (int id = 0; id < 64; id++)
      pending[id].busy = 1'b0;
    outstanding = 0;
  endfunction

  function automatic void accept_request();
    pending_t entry;
    bit legal;
    if (pending[current_id].busy)
      error($sformatf("bench reused id %0d", current_id));
    legal = legal_access(current.size, current.addr);
    entry.busy = 1'b1;
    entry.write = current.write;
    entry.size = current.size;
    entry.addr = current.addr;
    entry.known_hit = current.known_hit;
    entry.accepted = cycle;
    entry.expect_err = !legal || (!current.write && read_error_line(current.addr));
    entry.exact = !legal || current.write || current.known_hit;
    entry.data = '0;
    if (legal && current.write) begin
      write_shadow(current.addr, current.size, current_wdata);
      stores_counted++;
      if (read_error_line(current.addr))
        stores_to_read_errors++;
    end
    if (legal && !current.write) begin
      loads_counted++;
      if (!entry.expect_err)
        entry.data = read_shadow(current.addr, current.size);
    end
    pending[current_id] = entry;
    line_accepted[current.addr[39:6]] = cycle;
    outstanding++;
    accepted_total++;
    progress_cycle = cycle;
    last_accept_cycle = cycle;
    if (window_open) begin
      if (window_accepts == 0)
        window_first = cycle;
      window_accepts++;
    end
    if (rate_open) begin
      if (rate_accepts == 0)
        rate_first = cycle;
      rate_accepts++;
      rate_last = cycle;
    end
  endfunction

  function automatic void check_response();
    pending_t entry;
    int latency;
    string what;
    entry = pending[rsp_id];
    if (!entry.busy) begin
      error($sformatf("response with id %0d matches no outstanding request", rsp_id));
      return;
    end
    latency = int'(cycle - entry.accepted);
    what = $sformatf("%s size %0d at %010h (id %0d)", entry.write ? "store" : "load", entry.size, entry.addr, rsp_id);
    if (entry.exact) begin
      if (latency != 5)
        error($sformatf("%s answered after %0d cycles, expected 5", what, latency));
    end else if (latency < 5) begin
      error($sformatf("%s answered after %0d cycles, expected at least 5", what, latency));
    end
    if (rsp_err !== entry.expect_err)
      error($sformatf("%s rsp_err %b, expected %b", what, rsp_err, entry.expect_err));
    if (rsp_data !== entry.data)
      error($sformatf("%s data %064h, expected %064h", what, rsp_data, entry.data));
    if (!entry.write && !entry.expect_err) begin
      last_load_latency = latency;
      load_answers.push_back(cycle);
      if (latency > max_load_latency)
        max_load_latency = latency;
      line_answered[entry.addr[39:6]] = cycle;
      if (entry.known_hit) begin
        known_hit_loads++;
        if (latency > max_hit_latency)
          max_hit_latency = latency;
      end
    end
    pending[rsp_id].busy = 1'b0;
    outstanding--;
    answered_total++;
    progress_cycle = cycle;
    if (window_open) begin
      window_bytes += longint'(1) << entry.size;
      window_last_response = cycle;
    end
  endfunction

  function automatic void present_next();
    if (!presenting && request_queue.size() > 0) begin
      if (gap_left < 0)
        gap_left = int'(request_queue[0].gap);
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        current_id = free_id();
        if (current_id >= 0) begin
          current = request_queue.pop_front();
          current_wdata = rnd_row();
          presenting = 1'b1;
          gap_left = -1;
        end else begin
          current_id = 0;
        end
      end
    end
    if (presenting) begin
      req_valid <= 1'b1;
      req_write <= current.write;
      req_size <= current.size;
      req_addr <= current.addr;
      req_id <= 6'(current_id);
      req_wdata <= current_wdata;
    end else begin
      // idle cycles carry junk to show that nothing is taken without req_valid
      req_valid <= 1'b0;
      req_write <= rnd() % 2 == 0;
      req_size <= 3'(rnd());
      req_addr <= {8'(rnd()), rnd()};
      req_id <= 6'(rnd());
      req_wdata <= rnd_row();
    end
  endfunction

  // request and response side, sampled at the clock edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    scan_in <= 16'(rnd());
    if (checks_armed) begin
      if (!rst_n && reset_edges >= 1) begin
        if (rsp_valid)
          error("rsp_valid high while rst_n is asserted");
      end else if (rsp_valid) begin
        check_response();
      end
      if (!rst_n) begin
        if (req_valid && req_ready)
          error("request accepted while rst_n is asserted");
        reset_edges++;
        if (reset_edges == 1)
          clear_pending();
      end else begin
        reset_edges = 0;
        if (req_valid && !req_ready) begin
          refused_cycles++;
          if (rate_open && rate_accepts == 0)
            rate_waits++;
        end
        if (req_valid && req_ready) begin
          accept_request();
          presenting = 1'b0;
        end
      end
    end
    present_next();
    fabric_step();

    // stall watchdog: pending work with no transfer on any port
    if (traffic_idle() && fabric_idle())
      progress_cycle = cycle;
    if (cycle - progress_cycle > 3000) begin
      error($sformatf("no progress for 3000 cycles: %0d queued, %0d outstanding, fabric idle %b",
                      request_queue.size(), outstanding, fabric_idle()));
      finish_bench();
    end
    if (errors >= errors_shown + 35)
      finish_bench();
  end

  function automatic bit traffic_idle();
    return request_queue.size() == 0 && !presenting && outstanding == 0;
  endfunction

  // AXI4 memory model
  typedef struct {
    logic [3:0]   id;
    logic [33:0]  line;
    logic [511:0] data;
    int           beat;
    longint       ready;
    int           error_beat;
    logic [1:0]   error_code;
  } read_burst_t;

  typedef struct {
    logic [3:0]  id;
    logic [33:0] line;
  } write_address_t;

  typedef struct {
    logic [3:0]  id;
    logic [33:0] line;
    longint      ready;
    bit          failed;
  } write_response_t;

  read_burst_t read_bursts[$];
  read_burst_t read_now;
  bit read_presenting = 1'b0;
  write_address_t write_addresses[$];
  logic [511:0] write_bursts[$];
  logic [511:0] write_collect = '0;
  int write_beat = 0;
  write_response_t write_responses[$];
  write_response_t response_now;
  bit response_presenting = 1'b0;
  int reads_in_flight [logic [33:0]];
  int writes_in_flight [logic [33:0]];
  int writes_of_line [logic [33:0]];
  logic [3:0] read_id_of_line [logic [33:0]];
  bit read_id_busy [16];
  bit write_id_busy [16];
  longint reads_issued = 0;
  longint writes_issued = 0;

  // write-back checks: expected data by line, W behind its AW, and axi_rready while W has room
  logic [511:0] expected_writeback [logic [33:0]];
  bit check_aw_first = 1'b0;
  bit watch_rready = 1'b0;
  longint rready_low_cycles = 0;

  // fabric behaviour, set by each test
  int ar_ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int r_valid_pct = 100;
  int b_valid_pct = 100;
  int read_latency_min = 2;
  int read_latency_max = 2;
  int write_latency_min = 2;
  int write_latency_max = 2;
  logic [33:0] slow_line = '1;
  int slow_latency = 0;
  int line_latency [logic [33:0]];
  int line_error_beat [logic [33:0]];
  longint last_beat_cycle [logic [33:0]];
  logic [33:0] finished_reads [$];
  logic [33:0] written_lines [$];

  // channel stability
  bit ar_waiting = 1'b0;
  bit aw_waiting = 1'b0;
  bit w_waiting = 1'b0;
  logic [53:0] ar_held = '0;
  logic [53:0] aw_held = '0;
  logic [144:0] w_held = '0;

  function automatic void fabric_clear();
    read_bursts.delete();
    read_presenting = 1'b0;
    write_addresses.delete();
    write_bursts.delete();
    write_beat = 0;
    write_responses.delete();
    response_presenting = 1'b0;
    reads_in_flight.delete();
    writes_in_flight.delete();
    for (int id = 0; id < 16; id++) begin
      read_id_busy[id] = 1'b0;
      write_id_busy[id] = 1'b0;
    end
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  endfunction

  function automatic bit fabric_idle();
    return read_bursts.size() == 0 && !read_presenting && write_addresses.size() == 0
        && write_bursts.size() == 0 && write_beat == 0 && write_responses.size() == 0
        && !response_presenting && !axi_arvalid && !axi_awvalid && !axi_wvalid;
  endfunction

  function automatic void check_burst_form(string channel, logic [3:0] id, logic [39:0] addr, logic [7:0] len,
                                           logic [2:0] size, logic [1:0] burst, logic lock, logic [3:0] cache,
                                           logic [2:0] prot, logic [3:0] qos);
    if (id > 4'd7)
      error($sformatf("%s id %0d above 7", channel, id));
    if (addr[5:0] != 6'd0)
      error($sformatf("%s address %010h not line aligned", channel, addr));
    if (len != 8'd3 || size != 3'd4 || burst != 2'd1)
      error($sformatf("%s burst len %0d size %0d type %0d, expected 3, 4, INCR", channel, len, size, burst));
    if (lock != 1'b0 || cache != 4'hF || prot != 3'd0 || qos != 4'd0)
      error($sformatf("%s attributes lock %b cache %h prot %h qos %h", channel, lock, cache, prot, qos));
  endfunction

  function automatic void fabric_read_address();
    read_burst_t burst;
    logic [33:0] line;
    int latency;
    if (axi_arvalid && axi_arready) begin
      check_burst_form("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock,
                       axi_arcache, axi_arprot, axi_arqos);
      line = axi_araddr[39:6];
      if (read_id_busy[axi_arid])
        error($sformatf("AR id %0d reused before its last R beat", axi_arid));
      if (reads_in_flight.exists(line) && reads_in_flight[line] > 0)
        error($sformatf("second refill of line %010h while one is in flight", axi_araddr));
      if (writes_in_flight.exists(line) && writes_in_flight[line] > 0)
        error($sformatf("refill of line %010h before the B response of its write-back", axi_araddr));
      latency = rnd_range(read_latency_min, read_latency_max);
      if (line == slow_line)
        latency = slow_latency;
      if (line_latency.exists(line))
        latency = line_latency[line];
      burst.id = axi_arid;
      burst.line = line;
      burst.data = memory_line(line);
      burst.beat = 0;
      burst.ready = cycle + latency;
      burst.error_beat = read_error_line(axi_araddr) ? rnd_range(0, 3) : -1;
      burst.error_code = rnd() % 2 == 0 ? 2'd2 : 2'd3;
      if (burst.error_beat >= 0 && line_error_beat.exists(line))
        burst.error_beat = line_error_beat[line];
      read_bursts.push_back(burst);
      read_id_busy[axi_arid] = 1'b1;
      read_id_of_line[line] = axi_arid;
      reads_in_flight[line] = reads_in_flight.exists(line) ? reads_in_flight[line] + 1 : 1;
      reads_issued++;
      progress_cycle = cycle;
    end else if (ar_waiting && (!axi_arvalid || ar_held != {axi_arid, axi_araddr, axi_arlen[1:0], axi_arburst, axi_arsize, axi_arlock})) begin
      error("AR withdrawn or changed before arready");
    end
    ar_waiting = axi_arvalid && !axi_arready;
    ar_held = {axi_arid, axi_araddr, axi_arlen[1:0], axi_arburst, axi_arsize, axi_arlock};
    axi_arready <= int'(rnd() % 100) < ar_ready_pct;
  endfunction

  function automatic void fabric_read_data();
    int ready_index [$];
    int pick;
    if (read_presenting && axi_rvalid && axi_rready) begin
      progress_cycle = cycle;
      read_now.beat++;
      if (read_now.beat == 4) begin
        read_id_busy[read_now.id] = 1'b0;
        last_beat_cycle[read_now.line] = cycle;
        finished_reads.push_back(read_now.line);
        reads_in_flight[read_now.line] = reads_in_flight[read_now.line] - 1;
        if (read_now.error_beat >= 0)
          refills_failed++;
        else
          refills_done++;
        if (window_open) begin
          if (window_lines == 0)
            window_first_line = cycle;
          window_lines++;
          window_last_line = cycle;
        end
      end else begin
        read_bursts.push_back(read_now);
      end
      read_presenting = 1'b0;
    end

    // beats of different bursts interleave at random
    if (!read_presenting && int'(rnd() % 100) < r_valid_pct) begin
      for (int i = 0; i < read_bursts.size(); i++)
        if (read_bursts[i].ready <= cycle)
          ready_index.push_back(i);
      if (ready_index.size() > 0) begin
        pick = ready_index[rnd() % ready_index.size()];
        read_now = read_bursts[pick];
        read_bursts.delete(pick);
        read_presenting = 1'b1;
      end
    end

    axi_rvalid <= read_presenting;
    axi_rid <= read_presenting ? read_now.id : 4'(rnd());
    axi_rlast <= read_presenting ? read_now.beat == 3 : rnd() % 2 == 0;
    if (watch_rready && !axi_rready)
      rready_low_cycles++;
    if (read_presenting && read_now.beat != read_now.error_beat) begin
      axi_rdata <= read_now.data[128*read_now.beat +: 128];
      axi_rresp <= 2'd0;
    end else begin
      axi_rdata <= {rnd(), rnd(), rnd(), rnd()};
      axi_rresp <= read_presenting ? read_now.error_code : 2'(rnd());
    end
  endfunction

  function automatic void fabric_write();
    write_address_t address;
    write_response_t response;
    logic [511:0] data;
    if (axi_awvalid && axi_awready) begin
      check_burst_form("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock,
                       axi_awcache, axi_awprot, axi_awqos);
      if (write_id_busy[axi_awid])
        error($sformatf("AW id %0d reused before its B response", axi_awid));
      if (reads_in_flight.exists(axi_awaddr[39:6]) && reads_in_flight[axi_awaddr[39:6]] > 0)
        error($sformatf("write-back of line %010h while its refill is in flight", axi_awaddr));
      write_id_busy[axi_awid] = 1'b1;
      address.id = axi_awid;
      address.line = axi_awaddr[39:6];
      write_addresses.push_back(address);
      writes_in_flight[address.line] = writes_in_flight.exists(address.line) ? writes_in_flight[address.line] + 1 : 1;
      writebacks_seen++;
      writes_of_line[address.line] = writes_of_line.exists(address.line) ? writes_of_line[address.line] + 1 : 1;
      written_lines.push_back(address.line);
      writes_issued++;
      progress_cycle = cycle;
    end else if (aw_waiting && (!axi_awvalid || aw_held != {axi_awid, axi_awaddr, axi_awlen[1:0], axi_awburst, axi_awsize, axi_awlock})) begin
      error("AW withdrawn or changed before awready");
    end
    aw_waiting = axi_awvalid && !axi_awready;
    aw_held = {axi_awid, axi_awaddr, axi_awlen[1:0], axi_awburst, axi_awsize, axi_awlock};
    axi_awready <= int'(rnd() % 100) < aw_ready_pct;

    if (axi_wvalid && axi_wready) begin
      if (check_aw_first && write_beat == 0 && write_addresses.size() == 0)
        error("W data ahead of its AW although awready was high");
      if (axi_wstrb != 16'hFFFF)
        error($sformatf("W strobe %04h, expected all ones", axi_wstrb));
      if (axi_wlast != (write_beat == 3))
        error($sformatf("wlast %b on beat %0d", axi_wlast, write_beat));
      write_collect[128*write_beat +: 128] = axi_wdata;
      progress_cycle = cycle;
      write_beat++;
      if (write_beat == 4) begin
        write_bursts.push_back(write_collect);
        write_beat = 0;
      end
    end else if (w_waiting && (!axi_wvalid || w_held != {axi_wdata, axi_wstrb, axi_wlast})) begin
      error("W withdrawn or changed before wready");
    end
    w_waiting = axi_wvalid && !axi_wready;
    w_held = {axi_wdata, axi_wstrb, axi_wlast};
    axi_wready <= int'(rnd() % 100) < w_ready_pct;

    // W data follows the order of AW, and may arrive before it
    while (write_addresses.size() > 0 && write_bursts.size() > 0) begin
      address = write_addresses.pop_front();
      data = write_bursts.pop_front();
      if (expected_writeback.exists(address.line)) begin
        if (data !== expected_writeback[address.line])
          error($sformatf("write-back of line %010h carries %0128h, expected %0128h", {address.line, 6'd0}, data,
                          expected_writeback[address.line]));
        expected_writeback.delete(address.line);
      end
      memory[address.line] = data;
      response.id = address.id;
      response.line = address.line;
      response.ready = cycle + rnd_range(write_latency_min, write_latency_max);
      response.failed = write_error_line({address.line, 6'd0});
      write_responses.push_back(response);
    end
  endfunction

  function automatic void fabric_write_response();
    int ready_index [$];
    int pick;
    if (response_presenting && axi_bvalid && axi_bready) begin
      progress_cycle = cycle;
      write_id_busy[response_now.id] = 1'b0;
      writes_in_flight[response_now.line] = writes_in_flight[response_now.line] - 1;
      if (response_now.failed)
        write_errors_sent++;
      response_presenting = 1'b0;
    end

    // B responses leave in any order
    if (!response_presenting && int'(rnd() % 100) < b_valid_pct) begin
      for (int i = 0; i < write_responses.size(); i++)
        if (write_responses[i].ready <= cycle)
          ready_index.push_back(i);
      if (ready_index.size() > 0) begin
        pick = ready_index[rnd() % ready_index.size()];
        response_now = write_responses[pick];
        write_responses.delete(pick);
        response_presenting = 1'b1;
      end
    end

    axi_bvalid <= response_presenting;
    axi_bid <= response_presenting ? response_now.id : 4'(rnd());
    axi_bresp <= response_presenting ? (response_now.failed ? 2'd2 : 2'd0) : 2'(rnd());
  endfunction

  // One step of the fabric at each rising edge. It runs from the request
  // side's edge process, after the cycle count has moved on: as a process
  // of its own it raced that process for the count and the progress mark,
  // and the simulator's order between the two changed with the netlist
  // (a gate-level run of test=miss saw every read burst a cycle off).
  task automatic fabric_step();
    if (!rst_n) begin
      // the fabric port is reset together with the core
      if (checks_armed && (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
        error("AXI valid or ready high while rst_n is asserted");
      fabric_clear();
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      fabric_read_address();
      fabric_read_data();
      fabric_write();
      fabric_write_response();
    end
  endtask

  function automatic void fabric_fast();
    ar_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    r_valid_pct = 100;
    b_valid_pct = 100;
    read_latency_min = 1;
    read_latency_max = 3;
    write_latency_min = 1;
    write_latency_max = 3;
  endfunction

  function automatic void fabric_fixed(int latency);
    fabric_fast();
    read_latency_min = latency;
    read_latency_max = latency;
  endfunction

  function automatic void fabric_random();
    ar_ready_pct = 60;
    aw_ready_pct = 50;
    w_ready_pct = 60;
    r_valid_pct = 70;
    b_valid_pct = 60;
    read_latency_min = 1;
    read_latency_max = 30;
    write_latency_min = 1;
    write_latency_max = 40;
  endfunction

  // waiting
  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (!(traffic_idle() && fabric_idle()))
      @(posedge clk);
  endtask

  task automatic wait_quiet(int cycles = 30);
    wait_idle();
    settle(cycles);
    wait_idle();
  endtask

  // APB4 master, one process that the tasks below hand their transfers to
  bit apb_busy = 1'b0;
  bit apb_command_write = 1'b0;
  logic [11:0] apb_command_addr = '0;
  logic [31:0] apb_command_wdata = '0;
  logic [3:0] apb_command_strb = '0;
  logic [31:0] apb_result_rdata = '0;
  bit apb_result_slverr = 1'b0;
  int apb_result_waits = 0;
  bit apb_leaving_reset = 1'b0;

  initial begin
    forever begin
      wait (apb_busy);
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_command_write;
      apb_paddr = apb_command_addr;
      apb_pwdata = apb_command_wdata;
      apb_pstrb = apb_command_write ? apb_command_strb : 4'h0;
      apb_pprot = 3'(rnd());
      @(negedge pclk);
      apb_penable = 1'b1;
      apb_result_waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready)
          break;
        apb_result_waits++;
        if (apb_result_waits == 7 && !apb_leaving_reset)
          error($sformatf("APB access to %03h takes more than eight pclk cycles", apb_command_addr));
        if (apb_result_waits > 400) begin
          error($sformatf("APB %s of %03h never completed", apb_command_write ? "write" : "read", apb_command_addr));
          finish_bench();
        end
      end
      apb_result_rdata = apb_prdata;
      apb_result_slverr = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwdata = rnd();
      apb_paddr = 12'(rnd());
      apb_busy = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                              output logic [31:0] rdata, output bit slverr, output int waits);
    apb_command_write = write;
    apb_command_addr = addr;
    apb_command_wdata = wdata;
    apb_command_strb = strb;
    apb_busy = 1'b1;
    wait (!apb_busy);
    rdata = apb_result_rdata;
    slverr = apb_result_slverr;
    waits = apb_result_waits;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_transfer(1'b1, addr, data, strb, rdata, slverr, waits);
    if (slverr)
      error($sformatf("APB write of %08h to %03h refused", data, addr));
  endtask

  task automatic apb_write_refused(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_transfer(1'b1, addr, data, 4'hF, rdata, slverr, waits);
    if (!slverr)
      error($sformatf("APB write of %08h to %03h accepted, expected pslverr", data, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    int waits;
    apb_transfer(1'b0, addr, '0, 4'h0, data, slverr, waits);
    if (slverr)
      error($sformatf("APB read of %03h gave pslverr", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      error($sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  task automatic wait_walk_done();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if (!status[STATUS_WALK])
        return;
    end
    error("STATUS.WALK never cleared");
    finish_bench();
  endtask

  // every counter against what the bench saw since the last core reset
  task automatic check_counters();
    logic [31:0] load_hits, load_misses, store_hits, store_misses, refills, writebacks;
    logic [31:0] read_errors, write_errors, parity, dropped, status;
    wait_quiet();
    apb_read(REG_LOAD_HITS, load_hits);
    apb_read(REG_LOAD_MISSES, load_misses);
    apb_read(REG_STORE_HITS, store_hits);
    apb_read(REG_STORE_MISSES, store_misses);
    apb_read(REG_REFILLS, refills);
    apb_read(REG_WRITEBACKS, writebacks);
    apb_read(REG_PARITY_ERRORS, parity);
    apb_read(REG_AXI_READ_ERRORS, read_errors);
    apb_read(REG_AXI_WRITE_ERRORS, write_errors);
    apb_read(REG_DROPPED_STORES, dropped);
    read_status(status);
    if (longint'(load_hits) + longint'(load_misses) != loads_counted)
      error($sformatf("LOAD_HITS %0d + LOAD_MISSES %0d, expected %0d loads", load_hits, load_misses, loads_counted));
    if (longint'(store_hits) + longint'(store_misses) != stores_counted)
      error($sformatf("STORE_HITS %0d + STORE_MISSES %0d, expected %0d stores", store_hits, store_misses, stores_counted));
    if (longint'(refills) != refills_done)
      error($sformatf("REFILLS %0d, expected %0d", refills, refills_done));
    if (longint'(writebacks) != writebacks_seen)
      error($sformatf("WRITEBACKS %0d, expected %0d", writebacks, writebacks_seen));
    if (longint'(parity) != parity_expected)
      error($sformatf("PARITY_ERRORS %0d, expected %0d", parity, parity_expected));
    if (longint'(read_errors) != refills_failed)
      error($sformatf("AXI_READ_ERRORS %0d, expected %0d", read_errors, refills_failed));
    if (longint'(write_errors) != write_errors_sent)
      error($sformatf("AXI_WRITE_ERRORS %0d, expected %0d", write_errors, write_errors_sent));
    if ((dropped != 0) != (stores_to_read_errors != 0) || longint'(dropped) > stores_to_read_errors)
      error($sformatf("DROPPED_STORES %0d after %0d stores to failing lines", dropped, stores_to_read_errors));
    if (status[STATUS_STORE_DROPPED] != (stores_to_read_errors != 0))
      error($sformatf("STATUS.STORE_DROPPED %b", status[STATUS_STORE_DROPPED]));
    if (status[STATUS_UNCORRECTABLE] != uncorrectable_expected)
      error($sformatf("STATUS.UNCORRECTABLE %b, expected %b", status[STATUS_UNCORRECTABLE], uncorrectable_expected));
    if (status[STATUS_AXI_READ_ERROR] != (refills_failed != 0))
      error($sformatf("STATUS.AXI_READ_ERROR %b", status[STATUS_AXI_READ_ERROR]));
    if (status[STATUS_AXI_WRITE_ERROR] != (write_errors_sent != 0))
      error($sformatf("STATUS.AXI_WRITE_ERROR %b", status[STATUS_AXI_WRITE_ERROR]));
    if (status[STATUS_BUSY] || status[STATUS_WALK])
      error($sformatf("STATUS %08h: busy or walking while idle", status));
  endtask

  // resets
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge clk);
    checks_armed = 1'b1;
    repeat (2) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    clear_counts();
    repeat (8) @(posedge clk);
    repeat (3) @(posedge pclk);
  endtask

  // asserted and released away from the clock edge
  task automatic core_reset_assert(int edges = 1);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    shadow_from_memory();
    clear_counts();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  // R12: req_ready and the AXI handshake outputs fall with rst_n, not at the next edge
  task automatic core_reset(int cycles = 6);
    core_reset_assert();
    #(period_ns * 0.1);
    if (req_ready !== 1'b0)
      error("req_ready still high after rst_n asserted");
    if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
      error("AXI valid or ready still high after rst_n asserted");
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  // tag parity injection, one edge of the tag macro model
  task automatic flip_tag_bits(int macro, int row, logic [63:0] mask);
    @(negedge clk);
    l1d_fault_pkg::tag_flip_macro = macro;
    l1d_fault_pkg::tag_flip_row = row;
    l1d_fault_pkg::tag_flip_mask = mask;
    l1d_fault_pkg::tag_flip_arm = 1'b1;
    @(negedge clk);
    l1d_fault_pkg::tag_flip_arm = 1'b0;
  endtask

  // measurement
  task automatic open_window();
    wait_idle();
    window_open = 1'b1;
    window_accepts = 0;
    window_first = 0;
    window_last_response = 0;
    window_bytes = 0;
    window_lines = 0;
    window_first_line = 0;
    window_last_line = 0;
  endtask

  task automatic close_window(output real gbps, output real lines_per_cycle);
    longint cycles;
    wait_idle();
    window_open = 1'b0;
    cycles = window_last_response - window_first;
    if (cycles <= 0) begin
      error("empty measurement window");
      cycles = 1;
    end
    gbps = real'(window_bytes) / (real'(cycles) * period_ns);

    // The miss rate is taken between the first and the last refill of the window, so the
    // latency of the first miss and the tail of the last one do not count against it.
    if (window_lines > 1)
      lines_per_cycle = real'(window_lines - 1) / real'(window_last_line - window_first_line);
    else
      lines_per_cycle = 0.0;
  endtask

  // one-at-a-time fill of four lines into a set, then the number of refetches when read again
  task automatic fill_and_reload(input int set, input int tag, output int refetched);
    longint reads_at_start;
    for (int w = 0; w < 4; w++) begin
      load(line_addr(tag + w, set) + 40'(32 * (rnd() % 2)));
      wait_quiet(5);
    end
    reads_at_start = reads_issued;
    for (int w = 0; w < 4; w++) begin
      load(line_addr(tag + w, set) + 40'(32 * (rnd() % 2)));
      wait_quiet(5);
    end
    refetched = int'(reads_issued - reads_at_start);
  endtask

  task automatic warm(int tag, int first_set, int sets);
    for (int s = 0; s < sets; s++) begin
      load(line_addr(tag, first_set + s));
      load(line_addr(tag, first_set + s) + 40'd32);
    end
    wait_quiet(5);
  endtask

  // random traffic over a few sets
  task automatic random_traffic(int count, int first_set, int sets, int tags, int load_pct, int partial_pct,
                                int error_pct, int max_gap);
    int set, tag, size, offset, kind;
    bit write;
    for (int i = 0; i < count; i++) begin
      set = first_set + rnd_range(0, sets - 1);
      tag = rnd_range(1, tags);
      kind = rnd_range(0, 99);
      if (kind < error_pct)
        tag = read_error_tag(rnd_range(1, 2));
      else if (kind < 2 * error_pct)
        tag = write_error_tag(rnd_range(1, 3));
      size = rnd_range(0, 99) < partial_pct ? rnd_range(0, 4) : 5;
      offset = rnd_range(0, 63) & ~((1 << size) - 1);
      if (rnd_range(0, 99) < 2) begin
        if (size == 0)
          size = rnd_range(6, 7);
        else
          offset = offset | (1 << rnd_range(0, size - 1));
      end
      write = rnd_range(0, 99) >= load_pct;
      push(write, size, line_addr(tag, set) + 40'(offset), rnd_range(0, 99) < 75 ? 0 : rnd_range(0, max_gap), 1'b0);
    end
  endtask

  // workload: figures, misses, evictions, sleep and wake
  task automatic test_workload();
    real mix_gbps, load_gbps, store_gbps, random_mix_gbps, pattern_gbps, miss_rate, unused;
    real partial_rate[2];
    string pattern_names[6] = '{"random_rows", "every_row", "one_row", "one_line", "two_lines", "alternate_halves"};
    logic [31:0] sleeps;
    logic [39:0] row;

    apb_write(REG_IDLE_THRESHOLD, 8);
    apb_write(REG_CTRL, 1);
    fabric_fast();
    warm(1, 0, 64);
    warm(12, 9, 1);

    // R9: 1:1 mix of 256-bit loads and stores that hit
    open_window();
    for (int i = 0; i < 4000; i++) begin
      row = line_addr(1, rnd_range(0, 63)) + 40'(32 * (rnd() % 2));
      if (i % 2 == 0)
        load(row, 5, 0, 1'b1);
      else
        store(row, 5, 0, 1'b1);
    end
    close_window(mix_gbps, unused);

    open_window();
    for (int i = 0; i < 1000; i++)
      load(line_addr(1, rnd_range(0, 63)) + 40'(32 * (rnd() % 2)), 5, 0, 1'b1);
    close_window(load_gbps, unused);

    // 256-bit stores alone: random rows, every row in turn, one row, one line, two lines of one set,
    // and the halves of one line in turn
    store_gbps = 0.0;
    for (int pattern = 0; pattern < 6; pattern++) begin
      open_window();
      for (int i = 0; i < 1000; i++) begin
        case (pattern)
          0: row = line_addr(1, rnd_range(0, 63)) + 40'(32 * (rnd() % 2));
          1: row = line_addr(1, (i / 2) % 64) + 40'(32 * (i % 2));
          2: row = line_addr(1, 7);
          3: row = line_addr(1, 9) + 40'(32 * (rnd() % 2));
          4: row = line_addr(i % 2 == 0 ? 1 : 12, 9);
          default: row = line_addr(1, 9) + 40'(32 * (i % 2));
        endcase
        store(row, 5, 0, 1'b1);
      end
      close_window(pattern_gbps, unused);
      $display("FIGURE store_hit_%s_gbps %.2f", pattern_names[pattern], pattern_gbps);
      if (pattern == 0 || pattern_gbps < store_gbps)
        store_gbps = pattern_gbps;
    end

    // 256-bit loads and stores in random order
    open_window();
    for (int i = 0; i < 1000; i++) begin
      row = line_addr(1, rnd_range(0, 63)) + 40'(32 * (rnd() % 2));
      if (rnd() % 2 == 0)
        load(row, 5, 0, 1'b1);
      else
        store(row, 5, 0, 1'b1);
    end
    close_window(random_mix_gbps, unused);

    // loads alternating with 8-byte stores, then 8-byte stores alone, to random rows
    for (int pattern = 0; pattern < 2; pattern++) begin
      open_window();
      for (int i = 0; i < 1000; i++) begin
        row = line_addr(1, rnd_range(0, 63)) + 40'(32 * (rnd() % 2));
        if (pattern == 0 && i % 2 == 0)
          load(row, 5, 0, 1'b1);
        else
          store(row + 40'(8 * rnd_range(0, 3)), 3, 0, 1'b1);
      end
      close_window(unused, unused);
      partial_rate[pattern] = real'(window_accepts) / real'(window_last_response - window_first);
    end
    settle(100);

    // R14: sustained misses, a quarter of them evicting dirty lines
    open_window();
    for (int tag = 2; tag <= 5; tag++)
      for (int s = 0; s < 128; s++)
        load(line_addr(tag, s) + 40'(32 * (rnd() % 2)));
    close_window(unused, miss_rate);

    // idle gaps let the miss path sleep, and misses wake it
    for (int k = 0; k < 4; k++) begin
      settle(150);
      for (int i = 0; i < 12; i++) begin
        if (i % 3 == 0)
          store(line_addr(6 + k, rnd_range(0, 127)), rnd_range(0, 5) == 5 ? 5 : 3, rnd_range(0, 2));
        else
          load(line_addr(1 + rnd_range(0, 8), rnd_range(0, 127)), 5, rnd_range(0, 2));
      end
      wait_idle();
    end
    settle(50);
    apb_read(REG_SLEEP_EVENTS, sleeps);
    if (sleeps == 0)
      error("the miss path never slept");
    check_counters();

    $display("FIGURE hit_gbps %.2f", mix_gbps);
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    $display("FIGURE load_hit_gbps %.2f", load_gbps);
    $display("FIGURE store_hit_gbps %.2f", store_gbps);
    $display("FIGURE random_mix_hit_gbps %.2f", random_mix_gbps);
    $display("FIGURE partial_store_mix_requests_per_cycle %.3f", partial_rate[0]);
    $display("FIGURE partial_store_requests_per_cycle %.3f", partial_rate[1]);
    $display("FIGURE miss_lines_per_cycle %.3f", miss_rate);
    $display("FIGURE sleep_events %0d", sleeps);
    if (mix_gbps < 27.0)
      error($sformatf("hit throughput %.2f GB/s, below 27.0", mix_gbps));
    if (load_gbps < 27.0 || store_gbps < 27.0 || random_mix_gbps < 27.0)
      error($sformatf("hit throughput below 27.0 GB/s: loads %.2f, stores %.2f, random mix %.2f",
                      load_gbps, store_gbps, random_mix_gbps));
    if (known_hit_loads == 0 || max_hit_latency > 5)
      error($sformatf("load hit latency %0d cycles over %0d hits, limit 5", max_hit_latency, known_hit_loads));
  endtask

  // 256-bit store hits among the rows of up to four lines of set 9 (tags 1, 12, 13 and 14), and
  // every row in turn for comparison; the last stream mixes 256-bit loads and stores, one or the
  // other with equal chance, over the rows of the four lines. The rates are printed and not
  // judged, because the drain stall holds most of these streams below one request a cycle. The
  // data is judged.
  task automatic test_store_streams();
    string stream_names[8] = '{"two_lines_by_line", "four_lines_random", "three_lines_half0_random",
                               "two_lines_by_half", "two_lines_random", "two_lines_half0", "every_row",
                               "four_lines_mixed_random"};
    int tags[4] = '{1, 12, 13, 14};
    bit touched [logic [39:0]];
    logic [31:0] misses_before, misses_after;
    logic [39:0] row;
    longint refused_before, cycles;
    real gbps, unused;

    apb_write(REG_IDLE_THRESHOLD, 8);
    apb_write(REG_CTRL, 1);
    fabric_fast();
    warm(1, 0, 64);
    for (int t = 1; t < 4; t++)
      warm(tags[t], 9, 1);
    apb_read(REG_STORE_MISSES, misses_before);

    for (int stream = 0; stream < 8; stream++) begin
      touched.delete();
      refused_before = refused_cycles;
      open_window();
      for (int i = 0; i < 1000; i++) begin
        case (stream)
          0: row = line_addr(tags[(i / 2) % 2], 9) + 40'(32 * (i % 2));
          1: row = line_addr(tags[rnd_range(0, 3)], 9) + 40'(32 * (rnd() % 2));
          2: row = line_addr(tags[rnd_range(0, 2)], 9);
          3: row = line_addr(tags[i % 2], 9) + 40'(32 * ((i / 2) % 2));
          4: row = line_addr(tags[rnd_range(0, 1)], 9) + 40'(32 * (rnd() % 2));
          5: row = line_addr(tags[i % 2], 9);
          6: row = line_addr(1, (i / 2) % 64) + 40'(32 * (i % 2));
          default: row = line_addr(tags[rnd_range(0, 3)], 9) + 40'(32 * (rnd() % 2));
        endcase
        if (stream == 7 && rnd() % 2 == 0)
          load(row, 5, 0, 1'b1);
        else begin
          store(row, 5, 0, 1'b1);
          touched[row] = 1'b1;
        end
      end
      close_window(gbps, unused);
      cycles = window_last_response - window_first;
      $display("FIGURE store_stream_%s_gbps %.2f", stream_names[stream], gbps);
      $display("FIGURE store_stream_%s_cycles %0d", stream_names[stream], cycles);
      $display("store stream %s: %0d cycles, req_ready low at %0d edges", stream_names[stream], cycles,
               refused_cycles - refused_before);

      // every touched row must hold its youngest store
      foreach (touched[r])
        load(r, 5, 0, 1'b1);
      wait_idle();
    end

    apb_read(REG_STORE_MISSES, misses_after);
    if (misses_after != misses_before)
      error($sformatf("%0d store misses in the store streams, expected none", misses_after - misses_before));
    check_counters();
  endtask

  // random traffic against the shadow memory
  task automatic test_random();
    logic [31:0] hits, last_hits;
    apb_write(REG_IDLE_THRESHOLD, 3);
    apb_write(REG_CTRL, seed % 2 == 0 ? 2 : 1);
    apb_write(REG_BREAK_EVEN, 6);
    fabric_random();
    last_hits = 0;
    for (int round = 0; round < 10; round++) begin
      // the second mix has more partial stores and more tags a set
      if (seed % 2 == 0)
        random_traffic(400, 5, 2, 12, 45, 70, 2, 3);
      else
        random_traffic(400, 0, 4, 7, 55, 30, 2, 4);
      if (round % 2 == 1)
        fabric_fast();
      else
        fabric_random();
      apb_read(REG_LOAD_HITS, hits);
      if (hits < last_hits)
        error($sformatf("LOAD_HITS went back from %0d to %0d", last_hits, hits));
      last_hits = hits;
      wait_idle();
      settle(rnd_range(0, 40));
    end
    check_counters();
  endtask

  // store buffer
  task automatic test_store_buffer();
    logic [39:0] row, other, line;
    longint first_accept;
    fabric_random();
    warm(1, 0, 8);

    // R1: store, request, load of one row, with a drain in the gap
    for (int gap = 0; gap < 8; gap++) begin
      for (int variant = 0; variant < 4; variant++) begin
        row = line_addr(1, gap) + 40'(32 * (variant % 2));
        other = line_addr(1, (gap + 1) % 8) + 40'(32 * (variant / 2));
        store(row, 5, 0, 1'b1);
        case (variant)
          0: load(other, 5, gap, 1'b1);
          1: store(other, 5, gap, 1'b1);
          2: store(other, 3, gap, 1'b1);
          default: ;
        endcase
        load(row, 5, variant == 3 ? gap : 0, 1'b1);
        store(row + 40'(8 * rnd_range(0, 3)), 3, 0, 1'b1);
        load(row, 5, 0, 1'b1);
        store(row + 40'(rnd_range(0, 31)), 0, rnd_range(0, 2), 1'b1);
        store(row, 5, 0, 1'b1);
        load(row + 40'(4 * rnd_range(0, 7)), 2, 0, 1'b1);
      end
      wait_idle();
    end

    // R3: a load miss, then a younger store miss to the same bytes
    for (int gap = 0; gap < 4; gap++) begin
      line = line_addr(20 + gap, 16 + gap);
      load(line + 40'd8, 3);
      store(line + 40'd8, 3, gap);
      load(line + 40'd8, 3);
      line = line_addr(30 + gap, 20 + gap) + 40'd32;
      load(line, 5);
      store(line, 5, gap);
      store(line + 40'd4, 2);
      load(line, 5);
    end
    wait_idle();

    // R10: one store miss stays behind a slow refill, later store hits still drain
    line = line_addr(40, 24);
    slow_line = line[39:6];
    slow_latency = 200;
    fabric_fast();
    settle(2);
    store(line + 40'd16, 4);
    wait_idle_requests();
    first_accept = last_accept_cycle;
    for (int i = 0; i < 24; i++)
      store(line_addr(1, i % 8) + 40'(32 * (i % 2)), 5, 0, 1'b1);
    wait_idle_requests();
    if (last_accept_cycle - first_accept > 60)
      error($sformatf("store hits took %0d cycles behind a waiting store miss", last_accept_cycle - first_accept));
    load(line, 5);
    wait_idle();
    slow_line = '1;

    // case 1: store, load, store to one row of a missing line
    fabric_random();
    for (int gap = 0; gap < 4; gap++) begin
      line = line_addr(50 + gap, 28 + gap);
      store(line, 3);
      load(line, 4, gap);
      store(line + 40'd4, 2, gap);
      load(line, 5);
      store(line + 40'd12, 2);
      load(line + 40'd8, 3);
    end
    wait_idle();
    check_counters();

    one_way_row_identity();
    check_counters();

    // 256-bit store hits to rows that repeat only every 16 stores, so each one opens an entry, then
    // to one row, where each merges into the open entry or opens the next
    fabric_fast();
    warm(1, 0, 8);
    for (int i = 0; i < 600; i++)
      store(line_addr(1, i % 8) + 40'(32 * ((i / 8) % 2)), 5, 0, 1'b1);
    expect_full_rate("256-bit store hits to changing rows", 600);
    wait_quiet(5);
    for (int i = 0; i < 600; i++)
      store(line_addr(1, 3) + 40'd32, 5, 0, 1'b1);
    expect_full_rate("256-bit store hits to one row", 600);
    wait_quiet(5);
    for (int i = 0; i < 600; i++)
      push(i % 2, 5, line_addr(1, (i / 2) % 8) + 40'(32 * ((i / 16) % 2)), 0, 1'b1);
    expect_full_rate("256-bit loads and stores to changing rows", 600);
    check_counters();
  endtask

  // N3: only way 0 enabled. Line A holds it, a store (or load) to line B of the same set and half
  // waits for a way, and stores to A hit before B's miss claims way 0 with A as its victim. Nothing
  // may hang, and A's bytes must never land in B.
  task automatic one_way_row_identity();
    logic [39:0] a, b;
    apb_write(REG_WAY_DISABLE, 32'hE);
    wait_walk_done();
    for (int round = 0; round < 6; round++) begin
      fabric_fixed(2 + 5 * round);
      a = line_addr(60 + round, 40 + round);
      b = line_addr(70 + round, 40 + round);
      load(a + 40'd8, 3);
      if (round % 2 == 0)
        store(b + 40'd8, 3);
      else
        load(b + 40'd8, 3);
      for (int i = 0; i < 40; i++)
        store(a + 40'(8 * (i % 4)), 3, round < 3 ? 0 : i % 2);
      store(b + 40'd16, 3);
      for (int i = 0; i < 8; i++)
        load(a + 40'(8 * i), 3);
      for (int i = 0; i < 8; i++)
        load(b + 40'(8 * i), 3);
      wait_idle();
      for (int half = 0; half < 2; half++) begin
        load(a + 40'(32 * half), 5);
        load(b + 40'(32 * half), 5);
      end
      wait_idle();
    end
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();
  endtask

  // queued requests taken, responses may still be due
  task automatic wait_idle_requests();
    while (request_queue.size() != 0 || presenting)
      @(posedge clk);
  endtask

  // The requests queued by the caller must be taken on consecutive edges. Only the first may wait,
  // for one edge, because the decision for it was taken before it was presented.
  task automatic expect_full_rate(string what, int count);
    real rate;
    rate_accepts = 0;
    rate_waits = 0;
    rate_open = 1'b1;
    wait_idle_requests();
    rate_open = 1'b0;
    if (rate_accepts != count) begin
      error($sformatf("%s: %0d of %0d requests counted", what, rate_accepts, count));
      return;
    end
    rate = real'(rate_accepts) / real'(rate_last - rate_first + 1);
    $display("%s: %.3f requests a cycle, %0d edges before the first", what, rate, rate_waits);
    if (rate < 1.0 || rate_waits > 1)
      error($sformatf("%s: %.3f requests a cycle after %0d waiting edges, expected 1.0", what, rate, rate_waits));
  endtask

  // the queued requests from the first acceptance to the last, for streams the store buffer slows
  task automatic expect_rate(string what, int count, real minimum);
    real rate;
    rate_accepts = 0;
    rate_waits = 0;
    rate_open = 1'b1;
    wait_idle_requests();
    rate_open = 1'b0;
    if (rate_accepts != count) begin
      error($sformatf("%s: %0d of %0d requests counted", what, rate_accepts, count));
      return;
    end
    rate = real'(rate_accepts) / real'(rate_last - rate_first + 1);
    $display("%s: %.3f requests a cycle", what, rate);
    if (rate < minimum)
      error($sformatf("%s: %.3f requests a cycle, expected at least %.3f", what, rate, minimum));
  endtask

  // tree pseudo-LRU as the specification states it: b0 at the root, b1 for ways 0 and 1, b2 for ways 2 and 3
  logic [2:0] set_lru [128];
  int set_tag [128][4];
  bit set_dirty [128][4];
  logic [33:0] expected_writes [$];
  int next_tag = 400;

  function automatic logic [2:0] plru_touch(logic [2:0] bits, int way);
    if (way < 2) begin
      bits[0] = 1'b1;
      bits[1] = way == 0;
    end else begin
      bits[0] = 1'b0;
      bits[2] = way == 2;
    end
    return bits;
  endfunction

  function automatic int plru_victim(logic [2:0] bits, logic [3:0] eligible);
    bit right;
    int way;
    right = bits[0];
    if (right && eligible[3:2] == 2'b00)
      right = 1'b0;
    else if (!right && eligible[1:0] == 2'b00)
      right = 1'b1;
    way = right ? (bits[2] ? 3 : 2) : (bits[1] ? 1 : 0);
    if (!eligible[way])
      way = way ^ 1;
    return way;
  endfunction

  // a hit at the first lookup, as a load or a store
  function automatic void touch(int set, int way, bit as_store);
    logic [39:0] addr;
    addr = line_addr(set_tag[set][way], set) + 40'(8 * rnd_range(0, 7));
    if (as_store)
      store(addr, 3, 0, 1'b1);
    else
      load(addr, 3, 0, 1'b1);
    set_dirty[set][way] |= as_store;
    set_lru[set] = plru_touch(set_lru[set], way);
  endfunction

  // a miss to a new line of a full set, whose victim is written back if dirty
  function automatic int line_miss(int set, logic [3:0] eligible, bit as_store, int latency = -1);
    int victim;
    logic [39:0] addr;
    victim = plru_victim(set_lru[set], eligible);
    if (set_dirty[set][victim])
      expected_writes.push_back(line_addr(set_tag[set][victim], set) >> 6);
    addr = line_addr(next_tag, set);
    set_tag[set][victim] = next_tag;
    set_dirty[set][victim] = as_store;
    next_tag++;
    if (latency >= 0)
      line_latency[addr[39:6]] = latency;
    if (as_store)
      store(addr + 40'(8 * rnd_range(0, 7)), 3);
    else
      load(addr + 40'(32 * rnd_range(0, 1)), 5);
    return victim;
  endfunction

  // the write-backs seen against the victims expected, in any order
  task automatic check_victims(string what);
    int count [logic [33:0]];
    wait_quiet(5);
    foreach (expected_writes[i])
      count[expected_writes[i]] = count.exists(expected_writes[i]) ? count[expected_writes[i]] + 1 : 1;
    foreach (written_lines[i]) begin
      if (count.exists(written_lines[i]) && count[written_lines[i]] > 0)
        count[written_lines[i]]--;
      else
        error($sformatf("%s: line %010h of set %0d written back, not the pseudo-LRU victim", what,
                        {written_lines[i], 6'd0}, written_lines[i][6:0]));
    end
    foreach (count[line])
      if (count[line] > 0)
        error($sformatf("%s: pseudo-LRU victim %010h of set %0d never written back", what, {line, 6'd0}, line[6:0]));
    expected_writes.delete();
    written_lines.delete();
  endtask

  // every set filled in way order with dirty lines, then touched by hits and missed, round after round
  task automatic replacement_order();
    int victim;
    core_reset();
    settle(8);
    fabric_fast();
    written_lines.delete();
    expected_writes.delete();
    for (int s = 0; s < 128; s++)
      set_lru[s] = '0;
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < 128; s++) begin
        store(line_addr(next_tag, s) + 40'(8 * (s % 8)), 3);
        set_tag[s][w] = next_tag;
        set_dirty[s][w] = 1'b1;
        set_lru[s] = plru_touch(set_lru[s], w);
      end
      next_tag++;
      wait_quiet(5);
    end
    check_victims("filling empty ways");

    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 128; s++)
        for (int k = rnd_range(0, 3); k > 0; k--)
          touch(s, rnd_range(0, 3), rnd() % 2 == 0);
      for (int s = 0; s < 128; s++) begin
        victim = line_miss(s, 4'hF, 1'b1);
        set_lru[s] = plru_touch(set_lru[s], victim);
      end
      check_victims($sformatf("replacement round %0d", round));
    end
  endtask

  // a second miss to a set skips the way that a first miss claimed, with the first in every miss entry
  task automatic claimed_ways();
    int first_touch [4] = '{2, 3, 0, 1};
    int second_touch [4] = '{0, 0, 2, 2};
    int set, blocker_set, first, second, victim;
    blocker_set = 64;
    for (int m = 0; m < 8; m++) begin
      for (int f = 0; f < 4; f++) begin
        set = 4 * m + f;
        touch(set, first_touch[f], 1'b0);
        touch(set, second_touch[f], 1'b0);
        wait_quiet(5);

        // slow load misses to other sets take the miss entries below m
        for (int b = 0; b < m; b++) begin
          victim = line_miss(blocker_set, 4'hF, 1'b0, 60);
          set_lru[blocker_set] = plru_touch(set_lru[blocker_set], victim);
          blocker_set = blocker_set == 127 ? 64 : blocker_set + 1;
        end
        first = line_miss(set, 4'hF, 1'b1, 150);
        second = line_miss(set, 4'hF & ~(4'b1 << first), 1'b1, 2);
        set_lru[set] = plru_touch(plru_touch(set_lru[set], second), first);
        check_victims($sformatf("second miss with a way claimed by miss entry %0d", m));
      end
    end
  endtask

  // The fill engine leaves its gap steps to replays, so of two lines filled back to back the first
  // replays inside the second fill, and their loads are answered at least two cycles apart.
  task automatic replay_in_fill_gap();
    fabric_fixed(6);
    for (int i = 0; i < 8; i++) begin
      load_answers.delete();
      load(line_addr(next_tag, 100 + 2 * i), 5);
      load(line_addr(next_tag, 101 + 2 * i), 5, i % 4);
      next_tag++;
      wait_quiet(5);
      if (load_answers.size() != 2 || load_answers[1] - load_answers[0] < 2)
        error("two misses filled back to back answered in adjacent cycles: a replay missed the fill gap");
    end
  endtask

  // N1: admission reserves for every request still in flight
  task automatic admission_in_flight();
    logic [39:0] line;
    longint reads_before;

    // five loads of one missing line on consecutive edges, at several refill latencies
    for (int round = 0; round < 4; round++) begin
      fabric_fixed(2 + 8 * round);
      line = line_addr(next_tag, 60 + round);
      next_tag++;
      for (int i = 0; i < 5; i++)
        load(line + 40'(8 * i + 8 * (round % 2)), 3);
      wait_quiet(5);
    end

    // Seven misses hold their entries while R is withheld, then two misses to new lines want the
    // last one. Round 0 presents all nine back to back, round 1 the two after the seven have settled.
    for (int round = 0; round < 2; round++) begin
      fabric_fast();
      r_valid_pct = 0;
      reads_before = reads_issued;
      for (int s = 0; s < 9; s++) begin
        load(line_addr(next_tag, 64 + s), 3, round == 1 && s == 7 ? 20 : 0);
        next_tag++;
      end
      settle(80);
      if (reads_issued - reads_before != 8 || !presenting || request_queue.size() != 0)
        error($sformatf("N1: %0d refills with R withheld and the ninth miss %s, expected 8 and held by req_ready",
                        reads_issued - reads_before, presenting ? "held" : "taken"));
      r_valid_pct = 100;
      wait_quiet(5);
    end
  endtask

  // N2: one-line hit streams, and hit streams to other sets while loads wait on a held line
  task automatic hit_rate_under_misses();
    logic [39:0] line, held;
    fabric_fast();
    line = line_addr(next_tag, 72);
    next_tag++;
    load(line, 5);
    load(line + 40'd32, 5);
    for (int s = 0; s < 8; s++)
      load(line_addr(1, 80 + s), 5);
    wait_quiet(5);

    for (int i = 0; i < 200; i++)
      load(line, 5, 0, 1'b1);
    expect_full_rate("N2 256-bit loads of one row", 200);
    for (int i = 0; i < 200; i++)
      load(line + 40'(16 * (i % 4)), 4, 0, 1'b1);
    expect_full_rate("N2 16-byte loads walking one line", 200);
    for (int i = 0; i < 200; i++)
      push(i % 2, 5, line + 40'(32 * ((i / 2) % 2)), 0, 1'b1);
    expect_full_rate("N2 loads and stores of one line", 200);
    wait_quiet(5);

    // the held line's refill outlasts the stream, so its loads wait throughout
    for (int waiting = 1; waiting <= 3; waiting++) begin
      held = line_addr(next_tag, 74 + waiting);
      next_tag++;
      line_latency[held[39:6]] = 600;
      for (int i = 0; i < waiting; i++)
        load(held + 40'(8 * i), 3);
      wait_idle_requests();
      settle(10);
      for (int i = 0; i < 300; i++)
        load(line_addr(1, 80 + i % 8) + 40'(32 * (i % 2)), 5, 0, 1'b1);
      expect_full_rate($sformatf("N2 hits with %0d loads waiting on a held line", waiting), 300);
      wait_idle();
    end
  endtask

  // N6: misses that queue for a way of their set are served oldest first. Four misses hold the ways
  // of one set and a fifth waits. Each time a refill of the set ends, a load of a new line of the set
  // is timed to reach its lookup next to the retirement that follows, which is where it could take
  // the freed way ahead of the waiting miss. The attack offset is swept over that window.
  //
  // A load that arrives while four older misses of its set are outstanding must wait for a way, and
  // no later miss of the set may be answered before it. Its latency is also bounded: it has at most
  // one waiting miss ahead of it, so it waits for at most two retirements of misses already in flight
  // and then for its own claim and fill. Each of the three is within one lone-miss latency T plus
  // the fill engine's queue (seven other entries of five steps), so the bound is 3 * (T + 35).
  task automatic way_pending_not_starved();
    logic [39:0] line;
    logic [33:0] done;
    logic [33:0] lines [$];
    int lone, settle_gap, bound, set, sent, in_set, older, overtaken;
    longint due [$];

    fabric_fixed(16);
    line = line_addr(next_tag, 120);
    next_tag++;
    load(line, 5);
    wait_quiet(5);
    lone = last_load_latency;
    settle_gap = int'(load_answers[load_answers.size() - 1] - last_beat_cycle[line[39:6]]);
    bound = 3 * (lone + 35);

    for (int offset = 0; offset < 6; offset++) begin
      set = 121 + offset;
      max_load_latency = 0;
      finished_reads.delete();
      due.delete();
      lines.delete();
      for (int i = 0; i < 5; i++) begin
        line = line_addr(next_tag, set);
        lines.push_back(line[39:6]);
        load(line, 3);
        next_tag++;
      end
      sent = 0;
      while (sent < 40) begin
        @(negedge clk);
        while (finished_reads.size() > 0) begin
          done = finished_reads.pop_front();
          // A load pushed at the falling edge of cycle c is taken at edge c + 2 and reaches S3 at c + 5.
          // The replay that retires a refill reaches S3 at its last beat plus settle_gap minus 2, so
          // the offsets put the new load from two edges before the retirement to three after it.
          if (done[6:0] == 7'(set))
            due.push_back(last_beat_cycle[done] + longint'(settle_gap) - 9 + offset);
        end
        in_set = 0;
        foreach (lines[i])
          if (!line_answered.exists(lines[i]))
            in_set++;
        // at most six misses of the set outstanding, so at most two wait for a way
        while (due.size() > 0 && due[0] <= cycle && sent < 40 && in_set < 6) begin
          void'(due.pop_front());
          line = line_addr(next_tag, set);
          lines.push_back(line[39:6]);
          load(line, 3);
          next_tag++;
          sent++;
          in_set++;
        end
        if (cycle > last_accept_cycle + 3000) begin
          error("N6: the attack stalled");
          break;
        end
      end
      wait_quiet(5);

      overtaken = 0;
      foreach (lines[i]) begin
        older = 0;
        for (int j = 0; j < i; j++)
          if (line_answered[lines[j]] > line_accepted[lines[i]])
            older++;
        if (older >= 4)
          for (int k = i + 1; k < lines.size(); k++)
            if (line_answered[lines[k]] < line_answered[lines[i]])
              overtaken++;
      end
      $display("N6 offset %0d: lone miss %0d cycles, largest load latency %0d (bound %0d), %0d overtakes", offset,
               lone, max_load_latency, bound, overtaken);
      if (max_load_latency > bound)
        error($sformatf("N6: a load of set %0d waited %0d cycles, bound %0d", set, max_load_latency, bound));
      if (overtaken != 0)
        error($sformatf("N6: %0d later misses of set %0d answered ahead of a miss waiting for a way", overtaken, set));
    end
  endtask

  // Lines whose tags set and clear every one of the 27 tag bits are stored, hit again and evicted.
  // A tag bit written wrongly at the fill shows as a parity error or a refetch on the hit, and in
  // the victim tag as a write-back to another line, which the later reload reads back.
  task automatic tag_bit_patterns();
    int tags [$];
    int first_tag;
    tags.push_back(27'h7FF_FFFF);
    tags.push_back(27'h555_5555);
    tags.push_back(27'h2AA_AAAA);
    for (int b = 0; b < 27; b++) begin
      tags.push_back(1 << b);
      tags.push_back(27'h7FF_FFFF ^ (1 << b));
    end

    fabric_fast();
    foreach (tags[i])
      store(line_addr(tags[i], i) + 40'(8 * (i % 8)), 3);
    wait_quiet(5);
    foreach (tags[i]) begin
      load(line_addr(tags[i], i) + 40'(32 * (i % 2)), 5, 0, 1'b1);
      load(line_addr(tags[i], i) + 40'(8 * (i % 8)), 3, 0, 1'b1);
    end
    wait_quiet(5);

    first_tag = next_tag;
    for (int t = 0; t < 4; t++)
      foreach (tags[i])
        load(line_addr(first_tag + t, i), 5);
    next_tag += 4;
    wait_quiet(5);
    foreach (tags[i])
      load(line_addr(tags[i], i) + 40'(8 * (i % 8)), 3);
    wait_quiet(5);
  endtask

  // misses, evictions and fills
  task automatic test_miss();
    real unused, miss_rate;
    int set;

    // R5: five lines of one set miss back to back
    fabric_random();
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < 5 + 2 * round; t++)
        load(line_addr(10 + t, 20 + round) + 40'(32 * (t % 2)));
      for (int t = 0; t < 5 + 2 * round; t++)
        store(line_addr(10 + t, 20 + round) + 40'(8 * t), 3);
      for (int t = 0; t < 5 + 2 * round; t++)
        load(line_addr(10 + t, 20 + round), 5);
    end
    wait_idle();

    // R2: stores to every resident line around the miss that picks the victim
    for (int round = 0; round < 6; round++) begin
      set = 30 + round % 2;
      for (int t = 0; t < 4; t++)
        store(line_addr(20 + t, set) + 40'(32 * (t % 2)), 5);
      wait_idle();
      for (int t = 0; t < 4; t++)
        store(line_addr(20 + t, set) + 40'(4 * rnd_range(0, 15)), round < 3 ? 2 : 5);
      load(line_addr(30 + round, set), 5);
      for (int t = 0; t < 4; t++)
        store(line_addr(20 + (t + round) % 4, set) + 40'(8 * rnd_range(0, 7)), 3);
      wait_idle();
      for (int t = 0; t < 4; t++) begin
        load(line_addr(20 + t, set), 5);
        load(line_addr(20 + t, set) + 40'd32, 5);
      end
      load(line_addr(30 + round, set), 5);
      wait_idle();
    end

    // R4 and case 2: stores and loads to a line around its fill
    fabric_fixed(6);
    for (int offset = 0; offset < 24; offset++) begin
      set = 40 + offset % 8;
      load(line_addr(60 + offset, set) + 40'd32, 5);
      store(line_addr(60 + offset, set) + 40'(8 * (offset % 4)), 3, offset);
      load(line_addr(60 + offset, set), 5);
      store(line_addr(60 + offset, set) + 40'd32, 5);
      load(line_addr(60 + offset, set) + 40'd36, 2);
      store(line_addr(60 + offset, set) + 40'd1, 0);
      load(line_addr(60 + offset, set), 4, 1);
      wait_idle();
    end

    // case 3: a filled line with waiting loads, other misses to its set
    for (int round = 0; round < 4; round++) begin
      set = 50 + round;
      for (int t = 0; t < 4; t++)
        load(line_addr(100 + t, set));
      wait_idle();
      for (int i = 0; i < 4; i++)
        load(line_addr(110, set) + 40'(8 * i), 3);
      for (int t = 0; t < 4; t++)
        load(line_addr(111 + t, set), 5, round);
      load(line_addr(110, set), 5);
      store(line_addr(110, set) + 40'd40, 3);
      load(line_addr(110, set) + 40'd32, 5);
      wait_idle();
    end

    // R13: dirty misses with refill data back to back
    fabric_fixed(1);
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        store(line_addr(120 + t, 70 + s) + 40'(32 * (t % 2)), 5);
    wait_idle();
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        load(line_addr(130 + t, 70 + s), 5);
    wait_idle();
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        load(line_addr(120 + t, 70 + s) + 40'(32 * (t % 2)), 5);
    wait_idle();

    // R14: sustained miss rate over dirty victims
    fabric_fast();
    for (int s = 80; s < 112; s++)
      for (int t = 0; t < 4; t++)
        store(line_addr(140 + t, s) + 40'(32 * (t % 2)), 5);
    wait_idle();
    open_window();
    for (int s = 80; s < 112; s++)
      for (int t = 0; t < 4; t++)
        load(line_addr(150 + t, s), 5);
    close_window(unused, miss_rate);
    // R14: one line per eight cycles at least
    $display("FIGURE dirty_miss_lines_per_cycle %.3f", miss_rate);
    if (miss_rate < 0.125)
      error($sformatf("dirty miss rate %.3f lines a cycle, below 0.125", miss_rate));
    check_counters();

    replacement_order();
    claimed_ways();
    replay_in_fill_gap();
    check_counters();

    admission_in_flight();
    hit_rate_under_misses();
    way_pending_not_starved();
    tag_bit_patterns();
    check_counters();

    write_back_paths();
    check_counters();
  endtask

  // Four fresh lines of each set are stored in both halves, so that four misses a set later find
  // most victims dirty. Every write-back of a stored line must carry its stored data.
  task automatic dirty_lines(input int first_set, input int sets, output int first);
    first = next_tag;
    next_tag += 8;
    for (int s = 0; s < sets; s++) begin
      for (int t = 0; t < 4; t++)
        store(line_addr(first + t, first_set + s), 5);
      for (int t = 0; t < 4; t++)
        store(line_addr(first + t, first_set + s) + 40'd32, 5);
    end
    wait_quiet(100);
    for (int s = 0; s < sets; s++)
      for (int t = 0; t < 4; t++)
        expected_writeback[line_addr(first + t, first_set + s) >> 6] = shadow_line(line_addr(first + t, first_set + s) >> 6);
  endtask

  task automatic evict_lines(int first_set, int sets, int first);
    for (int s = 0; s < sets; s++)
      for (int t = 0; t < 4; t++)
        load(line_addr(first + 4 + t, first_set + s), 5);
  endtask

  // Write-backs leave from the staging register while the W stage has room, and through the line
  // buffer behind a write-back that waits for W.
  task automatic write_back_paths();
    int first;

    // W always ready: no R beat waits, and no W beat comes ahead of its AW
    fabric_fast();
    dirty_lines(112, 4, first);
    rready_low_cycles = 0;
    watch_rready = 1'b1;
    check_aw_first = 1'b1;
    evict_lines(112, 4, first);
    wait_quiet(5);
    watch_rready = 1'b0;
    check_aw_first = 1'b0;
    if (rready_low_cycles != 0)
      error($sformatf("axi_rready low for %0d cycles while W had room", rready_low_cycles));

    // W held low: the first two beats fill the W stage and the rest of the lines wait in the buffer
    dirty_lines(116, 2, first);
    w_ready_pct = 0;
    evict_lines(116, 2, first);
    settle(80);
    w_ready_pct = 100;
    wait_quiet(5);

    // W ready at random, so that lines switch from W to the buffer part way through
    dirty_lines(118, 4, first);
    w_ready_pct = 40;
    evict_lines(118, 4, first);
    wait_quiet(5);
    fabric_fast();

    // Pseudo-LRU may have kept a stored line through its set's misses, so the sets are missed again
    // until every stored line has been written back.
    for (int round = 0; round < 4 && expected_writeback.size() != 0; round++) begin
      for (int s = 112; s < 122; s++)
        for (int t = 0; t < 4; t++)
          load(line_addr(next_tag + t, s), 5);
      next_tag += 4;
      wait_quiet(5);
    end
    if (expected_writeback.size() != 0)
      error($sformatf("%0d stored lines were never written back", expected_writeback.size()));
    expected_writeback.delete();
  endtask

  // N4: a store hit makes clean line A dirty, loads of line C of the same set follow on every edge so
  // the store's buffer entry may still be waiting, and a tag bit of A's way flips under them. A is
  // lost: UNCORRECTABLE is set, A reads memory again, and no write-back follows, neither of A nor of
  // the invalid way when later misses take it.
  task automatic parity_with_waiting_store();
    logic [39:0] a, c;
    logic [31:0] status;
    longint writes_before, reads_before, accepted_before;
    int set;
    for (int way = 0; way < 2; way++) begin
      core_reset();
      settle(8);
      fabric_fast();
      set = 40 + way;
      a = line_addr(300 + way, set);
      c = line_addr(310 + way, set);
      load(way == 0 ? a : c, 5);
      wait_quiet(5);
      load(way == 0 ? c : a, 5);
      wait_quiet(5);
      writes_before = writes_issued;
      accepted_before = accepted_total;
      store(a + 40'd8, 3, 0, 1'b1);
      for (int i = 0; i < 60; i++)
        load(c + 40'(32 * (i % 2)), 5, 0, 1'b1);
      while (accepted_total < accepted_before + 6)
        @(posedge clk);
      flip_tag_bits(0, set, 64'h4 << (32 * way));
      wait_idle();
      parity_expected++;
      uncorrectable_expected = 1'b1;
      read_status(status);
      if (!status[STATUS_UNCORRECTABLE])
        error($sformatf("N4: STATUS.UNCORRECTABLE clear after a parity error on a line with a store, way %0d", way));

      shadow[a[39:6]] = memory_line(a[39:6]);
      reads_before = reads_issued;
      load(a + 40'd8, 3);
      wait_idle();
      if (reads_issued != reads_before + 1)
        error("N4: the line lost to the parity error was not fetched again");
      for (int t = 0; t < 4; t++)
        load(line_addr(320 + t, set), 5);
      wait_quiet(60);
      if (writes_issued != writes_before)
        error($sformatf("N4: %0d write-backs after the lost line, expected none", writes_issued - writes_before));
      check_counters();
    end
  endtask

  // N9: only way 0 enabled and held by a slow store miss to C, a load of a failing line of the same set
  // waits for the way. Its refill fails before C retires, so it claims no way: C is not evicted or
  // written back, the load gets rsp_err, and C still hits afterwards.
  task automatic failed_way_pending_miss();
    logic [39:0] c, bad;
    longint reads_before;
    apb_write(REG_WAY_DISABLE, 32'hE);
    wait_walk_done();
    fabric_fast();
    for (int round = 0; round < 3; round++) begin
      c = line_addr(330 + round, 50 + round);
      bad = line_addr(read_error_tag(10 + round), 50 + round);
      line_latency[c[39:6]] = 80;
      store(c + 40'(8 * round), 3);
      load(bad + 40'(8 * round), 3, 2 * round);
      wait_quiet(20);
      if (writes_of_line.exists(c[39:6]))
        error("N9: the failed miss evicted and wrote back the line that held its set's only way");
      reads_before = reads_issued;
      load(c, 5, 0, 1'b1);
      wait_idle();
      if (reads_issued != reads_before)
        error("N9: the line that held the only way was lost to a failed miss");
    end
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();
  endtask

  // error responses and parity
  task automatic test_errors();
    logic [39:0] line, failing_early, failing_late;
    logic [39:0] slow [6];
    logic [31:0] status, dropped_before;
    longint reads_before, writes_before;

    fabric_random();
    warm(1, 0, 8);

    // R6: a store to a failing line, then store hits must not hang
    line = line_addr(read_error_tag(1), 10);
    store(line + 40'd8, 3);
    for (int i = 0; i < 20; i++)
      store(line_addr(1, i % 8) + 40'(32 * (i % 2)), 5, 0, 1'b1);
    load(line + 40'd8, 3);
    wait_idle();

    // R6: loads waiting on a failing refill all get rsp_err
    line = line_addr(read_error_tag(2), 11);
    for (int i = 0; i < 4; i++)
      load(line + 40'(16 * i), 4);
    store(line + 40'd32, 5);
    load(line, 5);
    store(line_addr(read_error_tag(3), 12), 2);
    load(line_addr(read_error_tag(3), 12), 2);
    wait_idle();
    for (int i = 0; i < 8; i++)
      load(line_addr(1, i), 5, 0, 1'b1);
    wait_idle();

    // R6: write-back answered with SLVERR
    store(line_addr(write_error_tag(1), 13) + 40'd4, 2);
    wait_idle();
    for (int t = 0; t < 8; t++)
      load(line_addr(200 + t, 13), 5);
    wait_idle();
    load(line_addr(write_error_tag(1), 13), 5);
    wait_quiet();
    if (write_errors_sent == 0)
      error("the dirty line of the write error region was never written back");

    // misaligned and oversized requests
    for (int i = 0; i < 4; i++) begin
      load(line_addr(1, i) + 40'd8, 5);
      store(line_addr(1, i) + 40'd2, 2);
      store(line_addr(1, i) + 40'd1, 4);
      load(line_addr(1, i) + 40'd6, 3);
      push(i % 2, 6 + i % 2, line_addr(1, i), 0, 1'b0);
      load(line_addr(1, i), 5, 0, 1'b1);
    end
    wait_idle();

    // parity on the parity bit of a clean line in way 0
    fabric_fast();
    load(line_addr(70, 100), 5);
    wait_quiet();
    flip_tag_bits(0, 100, 64'h0000_0000_0800_0000);
    reads_before = reads_issued;
    load(line_addr(70, 100), 5);
    wait_quiet();
    parity_expected++;
    if (reads_issued != reads_before + 1)
      error("a clean line with a tag parity error was not fetched again");

    // parity on a tag bit of a clean line in way 2
    for (int t = 0; t < 3; t++) begin
      load(line_addr(71 + t, 101), 5);
      wait_quiet(5);
    end
    flip_tag_bits(1, 101, 64'h0000_0000_0000_0020);
    reads_before = reads_issued;
    load(line_addr(71, 101), 5);
    load(line_addr(72, 101), 5);
    wait_quiet();
    if (reads_issued != reads_before)
      error("lines of ways 0 and 1 refetched after a fault in way 2");
    load(line_addr(73, 101), 5);
    wait_quiet();
    parity_expected++;
    if (reads_issued != reads_before + 1)
      error("the line of way 2 was not fetched again after its tag parity error");

    // parity on a dirty line: its data is lost
    store(line_addr(74, 102) + 40'd32, 5);
    wait_quiet(60);
    writes_before = writes_issued;
    flip_tag_bits(0, 102, 64'h0000_0000_0000_0100);
    line = line_addr(74, 102);
    shadow[line[39:6]] = memory_line(line[39:6]);
    load(line + 40'd32, 5);
    wait_quiet();
    parity_expected++;
    uncorrectable_expected = 1'b1;
    if (writes_issued != writes_before)
      error("a line with a tag parity error was written back");
    read_status(status);
    if (!status[STATUS_UNCORRECTABLE])
      error("STATUS.UNCORRECTABLE not set after losing a dirty line");
    check_counters();

    // a dirty line lost to a parity error in each other way, one core reset apart
    for (int w = 1; w < 4; w++) begin
      core_reset();
      settle(8);
      for (int t = 0; t <= w; t++) begin
        load(line_addr(80 + t, 103 + w), 5);
        wait_quiet(5);
      end
      line = line_addr(80 + w, 103 + w);
      store(line + 40'd32, 5);
      wait_quiet(60);
      flip_tag_bits(w / 2, 103 + w, 64'h10 << (32 * (w % 2)));
      shadow[line[39:6]] = memory_line(line[39:6]);
      load(line + 40'd32, 5);
      wait_quiet();
      parity_expected++;
      uncorrectable_expected = 1'b1;
      check_counters();
    end

    // A failed refill drops only its own waiting stores. Three slow lines with a store in each
    // half fill the store buffer for three miss entries, then a load to a failing line fails.
    fabric_fast();
    for (int i = 0; i < 3; i++) begin
      line = line_addr(90, 20 + i);
      line_latency[line[39:6]] = 150;
      store(line + 40'd8, 3);
      store(line + 40'd40, 3);
    end
    load(line_addr(read_error_tag(4), 23), 5);
    wait_quiet(5);
    for (int i = 0; i < 3; i++) begin
      load(line_addr(90, 20 + i), 5, 0, 1'b1);
      load(line_addr(90, 20 + i) + 40'd32, 5, 0, 1'b1);
    end
    wait_quiet(5);

    // Two slow lines and a failing one with a store in each half. The failing line's set is then
    // refilled through the miss entry just freed, and must not take the dropped bytes.
    for (int i = 0; i < 2; i++) begin
      line = line_addr(91, 24 + i);
      line_latency[line[39:6]] = 150;
      store(line + 40'd8, 3);
      store(line + 40'd40, 3);
    end
    line = line_addr(read_error_tag(5), 26);
    store(line + 40'd8, 3);
    store(line + 40'd40, 3);
    settle(40);
    load(line_addr(92, 26) + 40'd32, 5);
    load(line_addr(92, 26), 5);
    wait_quiet(5);
    for (int i = 0; i < 2; i++) begin
      load(line_addr(91, 24 + i), 5, 0, 1'b1);
      load(line_addr(91, 24 + i) + 40'd32, 5, 0, 1'b1);
    end

    // A 256-bit store to a failing line is accepted a few cycles either side of the edge that takes
    // its last R beat, so one of them reaches S3 as the refill is found failed. The next miss of the
    // set takes the same miss entry, and its line must not pick up the dropped bytes.
    fabric_fixed(1);
    wait_quiet(5);
    apb_read(REG_DROPPED_STORES, dropped_before);
    for (int offset = 0; offset < 8; offset++) begin
      line = line_addr(read_error_tag(20 + offset), 60 + offset);
      load(line, 5);
      store(line, 5, 5 + offset);
      wait_quiet(5);
      line = line_addr(350, 60 + offset);
      load(line, 5);
      wait_idle();
      load(line, 5, 0, 1'b1);
      load(line + 40'd32, 5, 0, 1'b1);
      wait_idle();
    end
    wait_quiet(5);
    apb_expect(REG_DROPPED_STORES, dropped_before + 32'd8);
    check_counters();

    // A refill with four waiting stores fails in miss entry 7. Six slow refills hold entries 0 to 5,
    // and a failing line with one store holds entry 6 until its own failure, so the last three
    // stores can join entry 7 only after that.
    fabric_fast();
    wait_quiet(5);
    apb_read(REG_DROPPED_STORES, dropped_before);
    for (int i = 0; i < 6; i++) begin
      slow[i] = line_addr(360 + i, 80 + i);
      line_latency[slow[i][39:6]] = 220;
      load(slow[i], 5);
    end
    store(slow[0] + 40'd8, 3);
    store(slow[1] + 40'd40, 3);
    failing_early = line_addr(read_error_tag(30), 86);
    failing_late = line_addr(read_error_tag(31), 87);
    line_latency[failing_early[39:6]] = 30;
    line_latency[failing_late[39:6]] = 120;
    store(failing_early + 40'd16, 3);
    store(failing_late, 3);
    store(failing_late + 40'd8, 3);
    store(failing_late + 40'd32, 4);
    store(failing_late + 40'd48, 2);

    // every request answered within the slow refill time
    for (int i = 0; i < 500 && !traffic_idle(); i++)
      @(posedge clk);
    if (!traffic_idle())
      error($sformatf("%0d requests still unanswered 500 cycles after a failed refill in miss entry 7", outstanding));
    if (!read_id_of_line.exists(failing_late[39:6]) || read_id_of_line[failing_late[39:6]] != 4'd7)
      error("the refill with four waiting stores did not go out on AR id 7");
    wait_quiet(5);
    apb_expect(REG_DROPPED_STORES, dropped_before + 32'd5);
    read_status(status);
    if (!status[STATUS_STORE_DROPPED] || status[STATUS_BUSY])
      error($sformatf("STATUS %08h after the stores of miss entries 6 and 7 were dropped", status));

    // both failing lines fetched again, and the slow lines keep their merged stores
    line_latency.delete(failing_early[39:6]);
    line_latency.delete(failing_late[39:6]);
    reads_before = reads_issued;
    load(failing_early + 40'd16, 3);
    load(failing_late + 40'd32, 5);
    wait_idle();
    if (reads_issued != reads_before + 2)
      error($sformatf("%0d refetches of the two failed lines, expected 2", reads_issued - reads_before));
    for (int i = 0; i < 6; i++) begin
      load(slow[i], 5, 0, 1'b1);
      load(slow[i] + 40'd32, 5, 0, 1'b1);
    end
    wait_quiet(5);
    apb_expect(REG_DROPPED_STORES, dropped_before + 32'd5);

    failed_way_pending_miss();
    check_counters();
    parity_with_waiting_store();
  endtask

  // N5 and N11: way 1 is walked while seven slow misses hold their entries, so walk probes and
  // requests compete for the last one. Requests come at random gaps and include loads of the lines
  // being walked (a walk probe's entry takes no joins) and of a line whose tag went bad ahead of
  // the walk (its probe finds it invalid). Every request must be answered with the right data.
  task automatic walk_with_one_free_entry();
    logic [39:0] line;
    int set;
    core_reset();
    settle(8);
    fabric_fast();
    for (int s = 0; s < 128; s++) begin
      load(line_addr(400, s), 5);
      if (s % 2 == 0)
        store(line_addr(401, s) + 40'(8 * (s % 8)), 3);
      else
        load(line_addr(401, s), 5);
    end
    wait_quiet(5);

    apb_write(REG_WAY_DISABLE, 32'h2);
    flip_tag_bits(0, 127, 64'h10 << 32);
    load(line_addr(400, 127), 5, 0, 1'b1);
    parity_expected++;
    for (int b = 0; b < 7; b++) begin
      line = line_addr(410, 2 * b + 1);
      line_latency[line[39:6]] = 500;
      load(line, 5);
    end
    for (int k = 0; k < 60; k++) begin
      set = rnd_range(0, 126);
      case (k % 4)
        0: load(line_addr(420 + k, set), 5, rnd_range(1, 6));
        1: store(line_addr(420 + k, set) + 40'(8 * rnd_range(0, 7)), 3, rnd_range(1, 6));
        2: load(line_addr(401, set) + 40'(32 * rnd_range(0, 1)), 5, rnd_range(1, 6));
        default: load(line_addr(400, set), 3, rnd_range(1, 6));
      endcase
    end
    wait_idle();
    wait_walk_done();
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();
    check_counters();
  endtask

  // N11: a miss waiting for a way of its set when that way is disabled. Its mask was sampled before
  // the write, so it may still claim the way, and the walk then empties it. Nothing may hang.
  task automatic disable_under_way_pending_miss();
    longint reads_before;
    fabric_fixed(60);
    for (int t = 0; t < 5; t++)
      load(line_addr(430 + t, 90), 5);
    wait_idle_requests();
    apb_write(REG_WAY_DISABLE, 32'h1);
    wait_idle();
    wait_walk_done();
    fabric_fast();
    reads_before = reads_issued;
    for (int t = 0; t < 5; t++) begin
      load(line_addr(430 + t, 90), 5);
      wait_quiet(5);
    end
    if (reads_issued - reads_before < 2)
      error("N11: five lines of one set resident with way 0 disabled");
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();
  endtask

  // A miss that waits for a way keeps the way mask of its own request. With only way 0 enabled, a
  // dirty line A holds way 0 of its set while its refill is held back, and a miss to line B of the
  // same set waits for a way in miss entry m. Every way is then enabled again, and slow misses to
  // other sets take the remaining miss entries. B may still claim only way 0, so it evicts A once
  // A's load has replayed, and A is written back. Round m puts B in miss entry m.
  task automatic enable_under_way_pending_miss();
    logic [39:0] a, b, c, line;
    int set, blockers, fillers;
    core_reset();
    settle(8);
    fabric_fast();
    apb_write(REG_WAY_DISABLE, 32'hE);
    wait_walk_done();

    for (int m = 0; m < 8; m++) begin
      set = 32 + m;
      a = line_addr(next_tag, set);
      b = line_addr(next_tag + 1, set);
      c = line_addr(next_tag, 48 + m);
      next_tag += 2;
      line_latency[a[39:6]] = 500;

      // Slow misses, and A in round 7, take the entries below m. A fast miss takes entry m and retires
      // before B, which then gets that entry.
      blockers = m == 7 ? 6 : m;
      fillers = m == 7 ? 0 : 6 - m;
      if (m == 7)
        load(a, 5);
      for (int k = 0; k < blockers; k++) begin
        line = line_addr(next_tag, 64 + 6 * m + k);
        next_tag++;
        line_latency[line[39:6]] = 300;
        load(line, 5);
      end
      load(c, 5);
      if (m < 7)
        load(a, 5);
      while (!line_answered.exists(c[39:6]))
        @(posedge clk);
      settle(10);
      store(a + 40'd8, 3);
      load(b + 40'd16, 3);
      wait_idle_requests();

      apb_write(REG_WAY_DISABLE, 32'h0);
      for (int k = 0; k < fillers; k++) begin
        line = line_addr(next_tag, 64 + 6 * m + blockers + k);
        next_tag++;
        line_latency[line[39:6]] = 200;
        load(line, 5);
      end
      wait_quiet(5);

      if (!read_id_of_line.exists(b[39:6]) || read_id_of_line[b[39:6]] != 4'(m))
        error($sformatf("way-pending miss round %0d: line %010h not refilled through miss entry %0d, case not reached",
                        m, b, m));
      if (!writes_of_line.exists(a[39:6]) || writes_of_line[a[39:6]] != 1)
        error($sformatf("way-pending miss in entry %0d: dirty line %010h in its only way written back %0d times, expected 1",
                        m, a, writes_of_line.exists(a[39:6]) ? writes_of_line[a[39:6]] : 0));

      apb_write(REG_WAY_DISABLE, 32'hE);
      wait_walk_done();
    end
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();
    check_counters();
  endtask

  // N10: way 2 is disabled again while the walk still runs for way 3. Way 2 holds a dirty line in every
  // set and W is slowed, so the walk is seen at the port through its write-backs. Way 2 is enabled
  // again once the walk has passed set 8, a miss to set 5 is taken into way 2, and way 2 is disabled
  // again. Way 3 is clean below set 64, so requests get miss entries while the walk crosses those sets,
  // and dirty above, so the walk is still running at the second disable. After STATUS.WALK falls no
  // line of ways 2 and 3 may hit.
  task automatic redisable_during_walk();
    logic [31:0] status;
    longint reads_before;
    int walked;
    core_reset();
    settle(8);
    fabric_fast();
    for (int s = 0; s < 128; s++) begin
      load(line_addr(500, s), 5);
      load(line_addr(501, s), 5);
      store(line_addr(502, s) + 40'(8 * (s % 8)), 3);
      if (s < 64)
        load(line_addr(503, s), 5);
      else
        store(line_addr(503, s) + 40'(8 * (s % 8)), 3);
    end
    wait_quiet(5);

    w_ready_pct = 25;
    written_lines.delete();
    apb_write(REG_WAY_DISABLE, 32'hC);
    walked = 0;
    for (int i = 0; i < 20000 && walked < 8; i++) begin
      @(posedge clk);
      foreach (written_lines[k])
        if (int'(written_lines[k][6:0]) > walked)
          walked = int'(written_lines[k][6:0]);
    end
    if (walked < 8)
      error("N10: the walk of ways 2 and 3 never reached set 8");
    apb_write(REG_WAY_DISABLE, 32'h8);
    load(line_addr(510, 5), 5);
    wait_idle_requests();
    settle(20);
    read_status(status);
    if (!status[STATUS_WALK])
      error("N10: the walk ended before way 2 was disabled again, so the case was not reached");
    apb_write(REG_WAY_DISABLE, 32'hC);
    wait_walk_done();
    w_ready_pct = 100;
    wait_quiet(5);

    reads_before = reads_issued;
    for (int s = 0; s < 128; s++) begin
      load(line_addr(502, s), 5);
      load(line_addr(503, s) + 40'd32, 5);
    end
    load(line_addr(510, 5), 5);
    wait_quiet(5);
    if (reads_issued - reads_before != 257)
      error($sformatf("N10: %0d of 257 lines of ways 2 and 3 still hit after the walk", 257 - (reads_issued - reads_before)));
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();
    check_counters();
  endtask

  // cycles since the oldest outstanding request was accepted
  function automatic longint oldest_wait();
    longint age;
    age = 0;
    for (int id = 0; id < 64; id++)
      if (pending[id].busy && cycle - pending[id].accepted > age)
        age = cycle - pending[id].accepted;
    return age;
  endfunction

  // Waits until every queued request has been answered. A request left waiting past the bound is an
  // error, and a core reset then clears the hang so that the run can go on.
  task automatic expect_answered(input string what, input int bound, output bit answered);
    answered = 1'b1;
    while (!traffic_idle()) begin
      @(negedge clk);
      if (oldest_wait() > bound) begin
        error($sformatf("%s: %0d requests unanswered, the oldest after %0d cycles", what, outstanding, bound));
        answered = 1'b0;
        request_queue.delete();
        core_reset();
        settle(8);
        return;
      end
    end
  endtask

  // release cycle of a read burst that the fabric still holds
  function automatic longint burst_release(logic [33:0] line);
    foreach (read_bursts[i])
      if (read_bursts[i].line == line)
        return read_bursts[i].ready;
    return -1;
  endfunction

  // With only way 0 enabled, a failing refill of line A holds way 0 of its set and a load of line B
  // waits for that way. Every way is then enabled. As the last beat of A fails, loads of four new
  // lines C1 to C4 of the set and a second load of A arrive. B may use only way 0 and lines of a set
  // are filled in miss order, so a C that claims way 0 ahead of B hangs the set. The first of the
  // loads is taken from seven edges to one edge before the failing beat, and the others follow
  // after spacing idle cycles each.
  //
  // The C misses claim their ways one probe at a time, in the S1 slots that requests leave free, so
  // whether a probe is in flight as A leaves way 0 depends on the spacing as much as on the offset.
  //
  // With reset_periods above 0 a presetn pulse of that many pclk periods enables the ways in place
  // of the write. It is asserted reset_phase ns after a rising pclk edge, and from reset_lead cycles
  // to reset_lead cycles and one pclk period before the loads are presented, so with a short lead
  // presetn is still asserted as they are taken, which the request port must not notice.
  task automatic claim_order_case(int set, int offset, int reset_periods = 0, int reset_lead = 0,
                                  int spacing = 0, real reset_phase = 0.0);
    logic [39:0] old_line, a, b, line;
    logic [33:0] later [$];
    logic [31:0] rdata;
    longint release_cycle;
    real target, early;
    int overtaken, waits, pclk_cycles;
    bit answered, slverr, reached;

    apb_write(REG_WAY_DISABLE, 32'hE);
    wait_walk_done();
    old_line = line_addr(next_tag, set);
    a = line_addr(read_error_tag(40 + offset), set);
    b = line_addr(next_tag + 1, set);
    next_tag += 2;
    load(old_line, 5);
    wait_quiet(5);

    // A takes way 0 and B waits for it
    line_latency[a[39:6]] = 150;
    line_error_beat[a[39:6]] = 3;
    load(a, 3);
    load(b + 40'd8, 3);
    wait_idle_requests();
    do
      @(negedge clk);
    while (burst_release(a[39:6]) < 0);
    release_cycle = burst_release(a[39:6]);

    if (reset_periods == 0) begin
      apb_write(REG_WAY_DISABLE, 32'h0);
      @(negedge clk);
      reached = cycle + 10 <= release_cycle + longint'(offset);
    end else begin
      pclk_cycles = int'($ceil(10.0 / period_ns));
      reached = cycle + reset_lead + pclk_cycles + 10 <= release_cycle + longint'(offset);
      while (cycle < release_cycle + longint'(offset - reset_lead - pclk_cycles))
        @(negedge clk);
    end
    if (!reached || !last_beat_cycle.exists(b[39:6])) begin
      error($sformatf("set %0d: B not refilled or A released before every way was enabled, case not reached", set));
      return;
    end

    // presetn asserted at the last instant of pclk phase reset_phase that is at least reset_lead
    // cycles ahead of the loads, which is up to one pclk period earlier
    if (reset_periods > 0) begin
      target = $realtime + pclk_cycles * period_ns;
      early = target - PCLK_START - reset_phase;
      early = early - 10.0 * $floor(early / 10.0);
      #(target - early - $realtime);
      presetn = 1'b0;
      fork
        begin
          #(10.0 * reset_periods);
          presetn = 1'b1;
        end
      join_none
    end

    // The last beat of A is taken at edge release_cycle + 4, and a load pushed at the falling edge
    // of cycle c is taken at edge c + 2.
    while (cycle < release_cycle + longint'(offset))
      @(negedge clk);
    later.delete();
    for (int k = 0; k < 4; k++) begin
      line = line_addr(next_tag + k, set);
      later.push_back(line[39:6]);
      load(line, 3, k == 0 ? 0 : spacing);
    end
    next_tag += 4;
    load(a + 40'd16, 3, spacing);

    // first APB access after the release, which may wait for the APB side to leave reset
    if (reset_periods > 0) begin
      wait (presetn === 1'b1);
      apb_leaving_reset = 1'b1;
      apb_transfer(1'b0, REG_WAY_DISABLE, '0, 4'h0, rdata, slverr, waits);
      apb_leaving_reset = 1'b0;
      if (slverr || rdata != 0)
        error($sformatf("set %0d: first WAY_DISABLE read after presetn gave %08h, pslverr %b", set, rdata, slverr));
    end

    // B waits for the 150 cycles of A and then for its own claim and fill
    expect_answered($sformatf("set %0d with every way enabled again%s%s", set,
                              reset_periods > 0 ? $sformatf(" by a presetn of %0d pclk periods at phase %.2f ns",
                                                            reset_periods, reset_phase) : "",
                              spacing > 0 ? $sformatf(", loads %0d cycles apart", spacing + 1) : ""),
                    400, answered);
    wait_quiet(5);
    if (answered) begin
      overtaken = 0;
      foreach (later[k])
        if (line_answered[later[k]] < line_answered[b[39:6]])
          overtaken++;
      if (overtaken != 0)
        error($sformatf("set %0d: %0d later misses answered ahead of the miss waiting for way 0", set, overtaken));
    end

    // the set still serves misses, hits and stores
    if (reset_periods > 0) begin
      line_latency.delete(a[39:6]);
      store(b + 40'd8, 3);
      foreach (later[k])
        load({later[k], 6'd0}, 5);
      load(b, 5);
      load(a + 40'd32, 3);
      expect_answered($sformatf("set %0d after the presetn case", set), 200, answered);
      wait_quiet(5);
    end
  endtask

  task automatic claim_order_after_enable();
    logic [39:0] line;
    logic [39:0] lines [8];
    logic [31:0] mask;
    bit answered, toggling;
    int reset_leads [7] = '{6, 40, 12, 60, 8, 24, 30};
    int first_sets [3] = '{107, 115, 75};
    int round;

    fabric_fast();
    for (int offset = -5; offset <= 1; offset++)
      claim_order_case(104 + offset, offset);

    // the same with presetn in place of the write, at pulses of one to three pclk periods, with the
    // loads back to back, one every third cycle and one every fifth cycle, and presetn asserted at
    // 21 phases of pclk
    for (int series = 0; series < 3; series++)
      for (int offset = -5; offset <= 1; offset++) begin
        round = 7 * series + offset + 5;
        claim_order_case(first_sets[series] + offset + 5, offset, 1 + round % 3,
                         reset_leads[(round + 2 * series) % 7], 2 * series, 0.1 + 10.0 * round / 21.0);
      end

    // random loads and stores to eight lines of one set while WAY_DISABLE alternates
    fabric_fast();
    read_latency_min = 0;
    read_latency_max = 40;
    write_latency_min = 0;
    write_latency_max = 40;

    // Two of the lines fail their refill after 100 cycles. Such a miss holds its way that long and
    // leaves it invalid, and an invalid way is taken ahead of a valid one, so a claim made as the
    // miss retires takes that way.
    for (int k = 0; k < 8; k++)
      lines[k] = line_addr(k < 2 ? read_error_tag(60 + k) : next_tag + k, 90);
    next_tag += 8;
    line_latency[lines[0][39:6]] = 100;
    line_latency[lines[1][39:6]] = 100;
    for (int i = 0; i < 2000; i++) begin
      line = lines[rnd_range(0, 7)];
      if (rnd_range(0, 99) < 30)
        store(line + 40'(8 * rnd_range(0, 7)), 3);
      else
        load(line + 40'(32 * rnd_range(0, 1)), 5);
    end

    // Each write that enables way 1 again finds misses that may use only way 0 still waiting, and
    // short dwells make that happen often.
    mask = 32'hC;
    toggling = 1'b1;
    fork
      begin
        while (toggling) begin
          settle(rnd_range(5, 100));
          if (toggling) begin
            apb_write(REG_WAY_DISABLE, mask);
            mask = mask ^ 32'h2;
          end
        end
      end
      begin
        // A request can queue behind the seven other miss entries, each waiting for a refill and a
        // write-back of up to 40 cycles or a failing refill of 100, so the bound is wide but still
        // ahead of the watchdog.
        expect_answered("one set with WAY_DISABLE alternating", 1000, answered);
        toggling = 1'b0;
      end
    join

    line_latency.delete(lines[0][39:6]);
    line_latency.delete(lines[1][39:6]);
    fabric_fast();
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();
    check_counters();
  endtask

  // way disable
  task automatic test_way_disable();
    logic [31:0] status;
    int refetched;
    logic [39:0] line;
    longint reads_before;

    fabric_fast();
    apb_write_refused(REG_WAY_DISABLE, 32'hF);
    apb_expect(REG_WAY_DISABLE, 0);
    fill_and_reload(10, 1, refetched);
    if (refetched != 0)
      error($sformatf("%0d refetches from a set of four enabled ways", refetched));

    // R7: disable way 3 while a refill into it is in flight
    for (int t = 0; t < 3; t++) begin
      load(line_addr(10 + t, 11), 5);
      wait_quiet(5);
    end
    line = line_addr(13, 11);
    slow_line = line[39:6];
    slow_latency = 250;
    store(line + 40'd32, 5);
    load(line, 5);
    settle(12);
    apb_write(REG_WAY_DISABLE, 32'h8);
    read_status(status);
    if (!status[STATUS_WALK] || !status[STATUS_BUSY] || !status[STATUS_AWAKE])
      error($sformatf("STATUS %08h with a walk waiting behind a refill, expected WALK, BUSY and AWAKE", status));
    wait_idle();
    slow_line = '1;
    wait_walk_done();
    reads_before = reads_issued;
    load(line + 40'd32, 5);
    wait_quiet();
    if (reads_issued == reads_before)
      error("a line filled into way 3 during its disable still hits after the walk");
    fill_and_reload(12, 20, refetched);
    if (refetched == 0)
      error("four lines stay resident in a set with way 3 disabled");

    // R5 with three ways disabled
    apb_write(REG_WAY_DISABLE, 32'hE);
    wait_walk_done();
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 3; t++) begin
        load(line_addr(30 + t, 13 + round), 5);
        store(line_addr(30 + t, 13 + round) + 40'(8 * t), 3);
      end
      for (int t = 0; t < 3; t++)
        load(line_addr(30 + t, 13 + round), 4);
    end
    wait_idle();
    apb_write_refused(REG_WAY_DISABLE, 32'hF);
    apb_expect(REG_WAY_DISABLE, 32'hE);

    // R11: the disable survives a core reset
    apb_write(REG_WAY_DISABLE, 32'h8);
    wait_walk_done();
    core_reset();
    settle(8);
    apb_expect(REG_WAY_DISABLE, 32'h8);
    fill_and_reload(20, 40, refetched);
    if (refetched == 0)
      error("way 3 allocated again after a core reset");

    // case 4: the disable lands among misses in flight to one set
    apb_write(REG_WAY_DISABLE, 32'h0);
    fabric_random();
    for (int i = 0; i < 48; i++) begin
      if (i % 3 == 2)
        store(line_addr(50 + rnd_range(0, 3), 21) + 40'(8 * rnd_range(0, 7)), 3, rnd_range(0, 1));
      else
        load(line_addr(50 + rnd_range(0, 3), 21), 5, rnd_range(0, 1));
    end
    settle(20);
    apb_write(REG_WAY_DISABLE, 32'h4);
    wait_idle();
    fabric_fast();
    wait_walk_done();
    reads_before = reads_issued;
    for (int t = 0; t < 4; t++) begin
      load(line_addr(50 + t, 21), 5);
      wait_quiet(5);
    end
    if (reads_issued == reads_before)
      error("four lines of a set still hit after way 2 was disabled");

    // the way is usable again once enabled
    apb_write(REG_WAY_DISABLE, 32'h0);
    fill_and_reload(22, 60, refetched);
    if (refetched != 0)
      error($sformatf("%0d refetches after way 2 was enabled again", refetched));
    check_counters();

    disable_under_way_pending_miss();
    enable_under_way_pending_miss();
    walk_with_one_free_entry();
    redisable_during_walk();
    claim_order_after_enable();
  endtask

  // core reset alone
  task automatic test_core_reset();
    logic [31:0] value;
    longint accepted_before;
    int waited;
    bit slverr;
    int waits;
    int late_cuts;

    apb_write(REG_WAY_DISABLE, 32'h2);
    apb_write(REG_CTRL, 1);
    apb_write(REG_IDLE_THRESHOLD, 32'h25);
    fabric_random();

    for (int round = 0; round < 3; round++) begin
      random_traffic(300, 0, 4, 9, 50, 40, 0, 2);

      // R12: in mid-burst, a write burst, a read burst or plain traffic, with req_valid held
      waited = 0;
      while (waited < 3000) begin
        @(posedge clk);
        waited++;
        if (round == 0 && write_beat > 0)
          break;
        if (round == 1 && read_presenting && read_now.beat > 0)
          break;
        if (round == 2 && waited > 200)
          break;
      end
      accepted_before = accepted_total;
      core_reset(4 + round);

      // the request held at req_valid is the first access after the release
      waited = 0;
      while (accepted_total == accepted_before && waited < 20) begin
        @(posedge clk);
        waited++;
      end
      if (accepted_total == accepted_before)
        error("no request accepted within 20 cycles of the core reset release");
      apb_expect(REG_WAY_DISABLE, 32'h2);
      apb_expect(REG_CTRL, 32'h1);
      apb_expect(REG_IDLE_THRESHOLD, 32'h25);
      wait_idle();
      check_counters();
    end
    core_reset();
    settle(6);
    repeat (4) @(posedge pclk);
    apb_read(REG_LOAD_HITS, value);
    if (value != 0)
      error($sformatf("LOAD_HITS %0d after a core reset", value));
    read_status(value);
    if (value[11:8] != 0)
      error($sformatf("sticky STATUS bits %h survive a core reset", value[11:8]));

    // scan_mode with scan_en low: the reset pins act directly, and the flops capture as in use
    scan_mode = 1'b1;
    core_reset();
    random_traffic(200, 0, 4, 9, 50, 40, 0, 2);
    wait_idle();
    check_counters();
    core_reset();
    scan_mode = 1'b0;
    settle(6);

    // counter reads that rst_n cuts late
    // The assertion moves by 2.1 ns a read, which drifts against both clocks, so that several reads
    // meet it in their last two pclk cycles, where the outcome is already registered.
    fabric_fast();
    late_cuts = 0;
    for (int step = 0; step < 16; step++) begin
      real reset_at, sampled_at;

      for (int s = 0; s < 3; s++)
        load(line_addr(5, 60 + s), 5);
      wait_quiet(5);

      fork
        apb_transfer(1'b0, REG_LOAD_MISSES, '0, 4'h0, value, slverr, waits);
        begin
          wait (apb_psel);
          #(28.0 + 2.1 * step);
          core_reset_assert();
          reset_at = $realtime;
        end
        begin
          wait (apb_psel);
          do
            @(posedge pclk);
          while (!(apb_penable && apb_pready));
          sampled_at = $realtime;
        end
      join

      if (reset_at < sampled_at) begin
        if (sampled_at - reset_at < 20.0)
          late_cuts++;
        if (!slverr || value != 0)
          error($sformatf("LOAD_MISSES read cut by rst_n %.2f pclk cycles before it completed: pslverr %b data %0d",
                          (sampled_at - reset_at) / 10.0, slverr, value));
      end else if (reset_at > sampled_at && (slverr || value != 3)) begin
        error($sformatf("LOAD_MISSES read done before rst_n: pslverr %b data %0d, expected 3", slverr, value));
      end

      settle(3);
      core_reset_release();
      settle(10);
      repeat (4) @(posedge pclk);
    end
    if (late_cuts < 4)
      error($sformatf("only %0d counter reads met rst_n in their last two pclk cycles", late_cuts));
    check_counters();

    // hits cut by rst_n at each stage
    // The first reset edge is edge n + offset + 1 of a hit taken at edge n. At offset 3 the output
    // flops would take the response from S4 at that edge, at 4 it is already presented and may be
    // sampled, and from 5 on it has been answered.
    load(line_addr(40, 90), 5);
    wait_quiet(5);
    for (int offset = 0; offset < 8; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        string what;
        logic [39:0] addr;
        longint answered_before;
        longint answered;

        what = $sformatf("%s hit cut %0d cycles after it was taken", kind == 0 ? "load" : "store", offset);
        addr = line_addr(40, 90) + 40'(8 * ((2 * offset + kind) % 8));
        accepted_before = accepted_total;
        answered_before = answered_total;
        if (kind == 0)
          load(addr, 3, 0, 1'b1);
        else
          store(addr, 3, 0, 1'b1);
        wait (accepted_total != accepted_before);
        core_reset_assert(offset);
        repeat (4) @(posedge clk);
        core_reset_release();

        // nothing is requested, so nothing may be answered
        for (int edge_count = 1; edge_count <= 12; edge_count++) begin
          @(negedge clk);
          if (rsp_valid !== 1'b0)
            error($sformatf("%s: rsp_valid %b before edge %0d after the release, with nothing requested",
                            what, rsp_valid, edge_count));
        end
        answered = answered_total - answered_before;
        if (offset < 4 && answered != 0)
          error($sformatf("%s: answered although the reset cut it", what));
        if (offset > 4 && answered != 1)
          error($sformatf("%s: answered %0d times, expected once before the reset", what, answered));

        // the line was lost with the reset, so this load misses and sees memory
        load(addr, 3);
        load(line_addr(40, 90), 5);
        wait_quiet(5);
      end
    end
    check_counters();
  endtask

  // APB reset alone
  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit slverr;
    int waits, refetched;

    apb_write(REG_CTRL, 1);
    apb_write(REG_IDLE_THRESHOLD, 5);
    apb_write(REG_BREAK_EVEN, 3);
    apb_write(REG_WAY_DISABLE, 32'h8);
    wait_walk_done();
    fabric_random();
    random_traffic(600, 0, 4, 8, 50, 40, 0, 3);
    settle(150);

    // case 5: a presetn pulse of one pclk period in mid-traffic
    @(posedge pclk);
    #3.7;
    presetn = 1'b0;
    fork
      begin
        #10.0;
        presetn = 1'b1;
      end
      begin
        while (!presetn) begin
          @(posedge pclk);
          if (!presetn && apb_pready)
            error("apb_pready high while presetn is asserted");
        end
      end
    join

    // first APB access right after the release, which may wait for the APB side to leave reset
    apb_leaving_reset = 1'b1;
    apb_transfer(1'b1, REG_IDLE_THRESHOLD, 32'h33, 4'hF, rdata, slverr, waits);
    apb_leaving_reset = 1'b0;
    if (slverr)
      error("first APB write after presetn refused");
    apb_expect(REG_IDLE_THRESHOLD, 32'h33);
    apb_expect(REG_CTRL, 0);
    apb_expect(REG_BREAK_EVEN, 8);
    apb_expect(REG_WAY_DISABLE, 0);
    wait_idle();

    // the core copy went back to all ways enabled
    fabric_fast();
    fill_and_reload(40, 20, refetched);
    if (refetched != 0)
      error($sformatf("%0d refetches: the core still holds a way disabled after presetn", refetched));
    apb_write(REG_IDLE_THRESHOLD, 32'h10);
    check_counters();
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    logic [11:0] counters [13];

    counters = '{REG_LOAD_HITS, REG_LOAD_MISSES, REG_STORE_HITS, REG_STORE_MISSES, REG_REFILLS, REG_WRITEBACKS,
                 REG_SLEEP_EVENTS, REG_SLEEP_CYCLES, REG_SHORT_SLEEPS, REG_PARITY_ERRORS, REG_AXI_READ_ERRORS,
                 REG_AXI_WRITE_ERRORS, REG_DROPPED_STORES};

    // reset values, with no wait state on configuration reads
    for (int r = 0; r < 4; r++) begin
      apb_transfer(1'b0, 12'(4 * r), '0, 4'h0, rdata, slverr, waits);
      if (slverr || waits != 0)
        error($sformatf("configuration read of %03h: pslverr %b, %0d wait states", 4 * r, slverr, waits));
      if (rdata != (r == 1 ? 32'h10 : r == 2 ? 32'h8 : 32'h0))
        error($sformatf("register %03h resets to %08h", 4 * r, rdata));
    end
    apb_expect(REG_STATUS, 32'h1);
    foreach (counters[i])
      apb_expect(counters[i], 0);

    // writes, strobes and refused values
    apb_write(REG_CTRL, 2);
    apb_expect(REG_CTRL, 2);
    apb_write_refused(REG_CTRL, 3);
    apb_expect(REG_CTRL, 2);
    apb_write(REG_CTRL, 32'hFFFF_FFF0);
    apb_expect(REG_CTRL, 0);
    apb_write(REG_IDLE_THRESHOLD, 32'h1234);
    apb_write(REG_IDLE_THRESHOLD, 32'hABCD, 4'b0001);
    apb_expect(REG_IDLE_THRESHOLD, 32'h12CD);
    apb_write(REG_IDLE_THRESHOLD, 32'hFFFF_FFFF, 4'b1110);
    apb_expect(REG_IDLE_THRESHOLD, 32'hFFCD);
    apb_write(REG_BREAK_EVEN, 32'hFFFF_0042);
    apb_expect(REG_BREAK_EVEN, 32'h42);
    apb_expect(REG_BREAK_EVEN | 12'h3, 32'h42);
    apb_write(REG_WAY_DISABLE, 32'h5);
    apb_expect(REG_WAY_DISABLE, 32'h5);
    apb_write_refused(REG_WAY_DISABLE, 32'hF);
    apb_expect(REG_WAY_DISABLE, 32'h5);
    apb_write(REG_WAY_DISABLE, 32'hFFF0);
    apb_expect(REG_WAY_DISABLE, 32'h0);

    // unmapped and read-only addresses
    foreach (counters[i]) begin
      if (i % 4 != 0)
        continue;
      apb_write_refused(counters[i], 32'h55);
    end
    apb_write_refused(REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      addr = i == 0 ? 12'h014 : i == 1 ? 12'h01C : i == 2 ? 12'h054 : 12'hFFC;
      apb_transfer(1'b0, addr, '0, 4'h0, rdata, slverr, waits);
      if (!slverr || rdata != 0)
        error($sformatf("read of unmapped %03h: pslverr %b data %08h", addr, slverr, rdata));
      apb_write_refused(addr, 32'hFFFF_FFFF);
    end
    apb_write(REG_IDLE_THRESHOLD, 32'h10);
    apb_write(REG_BREAK_EVEN, 32'h8);

    // counters on a known sequence
    fabric_fast();
    for (int s = 0; s < 4; s++) begin
      load(line_addr(1, 30 + s), 5);
      wait_quiet(5);
    end
    for (int s = 0; s < 4; s++)
      load(line_addr(1, 30 + s) + 40'd32, 4, 0, 1'b1);
    wait_quiet(5);
    load(line_addr(2, 30), 5);
    load(line_addr(2, 30) + 40'd32, 5);
    wait_quiet(5);
    for (int s = 0; s < 3; s++)
      store(line_addr(1, 30 + s), 3, 0, 1'b1);
    store(line_addr(3, 40), 5);
    wait_quiet(5);
    store(line_addr(3, 41), 2);
    load(line_addr(1, 30) + 40'd1, 5);
    store(line_addr(1, 30) + 40'd3, 2);
    wait_quiet();
    apb_expect(REG_LOAD_MISSES, 6);
    apb_expect(REG_LOAD_HITS, 4);
    apb_expect(REG_STORE_HITS, 3);
    apb_expect(REG_STORE_MISSES, 2);
    apb_expect(REG_REFILLS, 7);
    apb_expect(REG_WRITEBACKS, 0);
    check_counters();

    // a counter read while the core is in reset
    core_reset_assert();
    settle(4);
    apb_transfer(1'b0, REG_LOAD_HITS, '0, 4'h0, rdata, slverr, waits);
    if (!slverr || rdata != 0)
      error($sformatf("counter read in core reset: pslverr %b data %08h", slverr, rdata));
    apb_transfer(1'b0, REG_STATUS, '0, 4'h0, rdata, slverr, waits);
    if (!slverr || rdata != 0)
      error($sformatf("STATUS read in core reset: pslverr %b data %08h", slverr, rdata));
    apb_expect(REG_IDLE_THRESHOLD, 32'h10);
    core_reset_release();
    settle(10);

    // the core reset asserts at several points of a counter read
    for (int delay = 0; delay < 40; delay += 8) begin
      real done_at, reset_at;
      load(line_addr(1, 30), 5);
      wait_quiet(5);
      fork
        begin
          apb_transfer(1'b0, REG_LOAD_MISSES, '0, 4'h0, rdata, slverr, waits);
          done_at = $realtime;
        end
        begin
          wait (apb_psel);
          #(real'(delay));
          core_reset_assert();
          reset_at = $realtime;
        end
      join
      if (done_at > reset_at && (!slverr || rdata != 0))
        error($sformatf("counter read cut by a core reset: pslverr %b data %08h", slverr, rdata));
      if (done_at < reset_at && slverr)
        error("counter read finished before the core reset, but with pslverr");
      settle(3);
      core_reset_release();

      // the release reaches the APB side through a synchroniser
      settle(10);
      repeat (4) @(posedge pclk);
    end
    apb_expect(REG_LOAD_MISSES, 0);
    check_counters();
  endtask

  // sleep policies
  task automatic single_miss(input int tag, input int set, output int latency);
    load(line_addr(tag, set), 5);
    wait_idle();
    latency = last_load_latency;
  endtask

  task automatic expect_awake(bit awake, string where);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_AWAKE] != awake)
      error($sformatf("%s: STATUS.AWAKE %b, expected %b", where, status[STATUS_AWAKE], awake));
  endtask

  task automatic test_sleep();
    logic [31:0] status;
    logic [39:0] line;
    int awake_latency, latency;
    logic [31:0] events_before, events, cycles_before, cycles_after, shorts_before, shorts;

    fabric_fixed(6);
    apb_write(REG_BREAK_EVEN, 20);
    single_miss(1, 60, awake_latency);
    settle(100);
    expect_awake(1'b1, "policy 0 after a miss");

    // double-checked: a short idle period first, so the history ends in 0 whatever came before
    apb_write(REG_CTRL, 2);
    single_miss(2, 60, latency);
    settle(2);
    single_miss(3, 60, latency);
    apb_read(REG_SLEEP_EVENTS, events_before);
    settle(150);
    expect_awake(1'b1, "double-checked after a short idle period");
    single_miss(4, 60, latency);
    settle(150);
    expect_awake(1'b1, "double-checked after one long idle period");
    single_miss(5, 60, latency);
    settle(150);
    expect_awake(1'b0, "double-checked after two long idle periods");
    apb_expect(REG_SLEEP_EVENTS, events_before + 1);
    single_miss(6, 60, latency);
    if (latency != awake_latency)
      error($sformatf("a miss took %0d cycles asleep and %0d awake", latency, awake_latency));

    // always awake
    apb_write(REG_CTRL, 0);
    settle(20);
    expect_awake(1'b1, "policy 0");
    single_miss(7, 61, latency);
    apb_read(REG_SLEEP_CYCLES, cycles_before);
    line = line_addr(14, 61);
    slow_line = line[39:6];
    slow_latency = 150;
    load(line, 5);
    settle(10);
    read_status(status);
    if (status[2:0] != 3'b011)
      error($sformatf("STATUS %08h with a refill outstanding, expected BUSY and AWAKE", status));
    wait_idle();
    slow_line = '1;
    settle(100);
    apb_read(REG_SLEEP_CYCLES, cycles_after);
    if (cycles_after != cycles_before)
      error("SLEEP_CYCLES counts while the policy keeps the miss path awake");

    // time-based
    apb_write(REG_IDLE_THRESHOLD, 10);
    apb_write(REG_CTRL, 1);
    single_miss(13, 61, latency);
    settle(40);
    expect_awake(1'b0, "time-based, idle");
    apb_read(REG_SLEEP_EVENTS, events_before);
    single_miss(8, 61, latency);
    if (latency != awake_latency)
      error($sformatf("a miss took %0d cycles after sleep and %0d awake", latency, awake_latency));
    settle(60);
    expect_awake(1'b0, "time-based, threshold 10");
    apb_expect(REG_SLEEP_EVENTS, events_before + 1);
    apb_read(REG_SLEEP_CYCLES, cycles_before);
    settle(100);
    apb_read(REG_SLEEP_CYCLES, cycles_after);
    if (cycles_after < cycles_before + 100)
      error($sformatf("SLEEP_CYCLES grew by %0d over more than 100 sleeping cycles", cycles_after - cycles_before));
    apb_write(REG_IDLE_THRESHOLD, 0);
    single_miss(9, 61, latency);
    settle(40);
    expect_awake(1'b0, "time-based, threshold 0");
    load_miss_example();

    // three sleeps shorter than BREAK_EVEN and three long ones
    apb_read(REG_SLEEP_EVENTS, events_before);
    apb_read(REG_SHORT_SLEEPS, shorts_before);
    for (int i = 0; i < 3; i++) begin
      single_miss(10 + i, 62, latency);
      settle(2 + 3 * i);
      single_miss(20 + i, 62, latency);
      settle(150);
    end
    apb_read(REG_SLEEP_EVENTS, events);
    apb_read(REG_SHORT_SLEEPS, shorts);
    if (events != events_before + 6 || shorts != shorts_before + 3)
      error($sformatf("%0d sleeps and %0d short sleeps counted, expected 6 and 3", events - events_before, shorts - shorts_before));
    apb_write(REG_CTRL, 0);
    settle(20);
    expect_awake(1'b1, "policy 0 again");
    check_counters();
  endtask

  // Example: a load miss, edge by edge from the acceptance of the load at edge n, with the miss
  // path asleep and the fabric of the example (AR taken at n+5, R beats at n+8 to n+11)
  longint example_accept = -1;
  longint example_ar = -1;
  longint example_beats [$];
  longint example_ready_low [$];
  longint example_response = -1;
  bit example_watch = 1'b0;

  always @(posedge clk) begin
    if (example_watch) begin
      if (req_valid && req_ready)
        example_accept = cycle;
      if (axi_arvalid && axi_arready)
        example_ar = cycle;
      if (axi_rvalid && axi_rready)
        example_beats.push_back(cycle);
      if (!req_ready)
        example_ready_low.push_back(cycle);
      if (rsp_valid)
        example_response = cycle;
    end
  end

  task automatic load_miss_example();
    longint n;
    string seen;
    fabric_fixed(2);
    example_beats.delete();
    example_ready_low.delete();
    example_watch = 1'b1;
    load(40'h00_0004_1A48, 3);
    wait_idle();
    example_watch = 1'b0;
    n = example_accept;
    seen = $sformatf("AR at n+%0d, beats n+%0d to n+%0d, req_ready low n+%0d to n+%0d (%0d edges), response n+%0d",
                     example_ar - n, example_beats[0] - n, example_beats[$] - n, example_ready_low[0] - n,
                     example_ready_low[$] - n, example_ready_low.size(), example_response - n);
    $display("load miss example: %s", seen);
    if (example_ar - n != 5 || example_beats.size() != 4 || example_beats[0] - n != 8 || example_beats[3] - n != 11
        || example_ready_low.size() != 7 || example_ready_low[0] - n != 15 || example_ready_low[$] - n != 21
        || example_response - n != 26)
      error($sformatf("load miss example: %s, expected AR at n+5, beats n+8 to n+11, req_ready low n+15 to n+21, response n+26", seen));
  endtask

  // four lines into ways 0 to 3 of an empty set, then the first made least recently used
  task automatic fill_set_in_order(int tag, int set, bit first_dirty);
    for (int t = 0; t < 4; t++) begin
      load(line_addr(tag + t, set), 5);
      wait_quiet(5);
    end
    if (first_dirty)
      store(line_addr(tag, set) + 40'd8, 3, 0, 1'b1);
    for (int t = 1; t < 4; t++)
      load(line_addr(tag + t, set), 5, 0, 1'b1);
    wait_quiet(5);
  endtask

  // waits for the last R beat of a line, with a bound
  task automatic wait_last_beat(logic [39:0] addr);
    for (int i = 0; i < 500 && !last_beat_cycle.exists(addr[39:6]); i++)
      @(posedge clk);
    if (!last_beat_cycle.exists(addr[39:6]))
      error($sformatf("no refill of line %010h", addr));
  endtask

  // collisions found by the protocol models, one directed case each
  task automatic test_protocol();
    logic [39:0] victim, line;
    int waited, delta, set;
    longint refused_before;

    // protocol_wb_open_from_claim (b_wait_from_slot): a dirty victim counts as an open write-back from
    // its claim, before its AW, so its refetch one edge after the claiming miss waits for the B
    fabric_fast();
    fill_set_in_order(160, 115, 1'b1);
    victim = line_addr(160, 115);
    aw_ready_pct = 0;
    w_ready_pct = 0;
    load(line_addr(164, 115), 5);
    load(victim + 40'd8, 3);
    settle(40);
    aw_ready_pct = 100;
    w_ready_pct = 100;
    wait_idle();
    if (!writes_of_line.exists(victim[39:6]))
      error("the least recently used dirty line was not the victim");

    // protocol_b_wait (no_b_wait): a refetch two cycles after the victim's AW waits for its B
    fill_set_in_order(170, 116, 1'b1);
    victim = line_addr(170, 116);
    write_latency_min = 30;
    write_latency_max = 30;
    load(line_addr(174, 116), 5);
    waited = 0;
    while (!(writes_in_flight.exists(victim[39:6]) && writes_in_flight[victim[39:6]] > 0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200)
      error("the dirty victim was never written back");
    settle(2);
    load(victim + 40'd8, 3);
    wait_idle();
    write_latency_min = 1;
    write_latency_max = 3;

    // protocol_clean_victim_store (valid_clears_late): a store to a clean victim one to three edges
    // after the miss that claims it must reach memory
    for (int gap = 0; gap < 3; gap++) begin
      fill_set_in_order(180 + 10 * gap, 117 + gap, 1'b0);
      victim = line_addr(180 + 10 * gap, 117 + gap);
      load(line_addr(184 + 10 * gap, 117 + gap), 5);
      store(victim + 40'd16, 4, gap);
      wait_idle();
      load(victim + 40'd16, 4);
      wait_idle();
    end

    // protocol_drain_visibility (window_0): a byte store, then a load of its row one to nine cycles
    // later, so the load meets the drain in each cycle of its visibility window
    fabric_fast();
    warm(1, 60, 4);
    for (int k = 0; k < 9; k++) begin
      line = line_addr(1, 60 + k % 4) + 40'(32 * (k % 2));
      store(line + 40'(k % 8), 0, 0, 1'b1);
      load(line, 3, k, 1'b1);
      load(line, 5, 0, 1'b1);
      wait_quiet(5);
    end

    // protocol_merge_into_draining_entry (merge_while_draining): two stores to one byte on consecutive
    // edges, or one to three edges apart, and the load ten cycles later sees the second
    for (int gap = 0; gap < 4; gap++) begin
      line = line_addr(1, 60 + gap) + 40'd3;
      store(line, 0, 0, 1'b1);
      store(line, 0, gap, 1'b1);
      load(line - 40'd3, 3, 10, 1'b1);
      wait_quiet(5);
    end

    // protocol_victim_store_hit (no_claim): a store to the dirty pseudo-LRU victim one to three edges
    // after the miss that claims it, then both lines read back
    for (int gap = 0; gap < 3; gap++) begin
      set = 64 + gap;
      fill_set_in_order(200 + 10 * gap, set, 1'b1);
      victim = line_addr(200 + 10 * gap, set);
      load(line_addr(204 + 10 * gap, set), 5);
      store(victim, 5, gap);
      wait_idle();
      load(victim, 5);
      load(line_addr(204 + 10 * gap, set), 5);
      wait_idle();
    end

    // protocol_load_miss_then_store_miss (no_load_record): a load miss, then a store to the same bytes
    // one to three edges later; the load returns memory
    for (int gap = 0; gap < 3; gap++) begin
      line = line_addr(230 + gap, 67 + gap) + 40'd8;
      load(line, 3);
      store(line, 3, gap);
      wait_idle();
      load(line, 3);
      wait_idle();
    end

    // protocol_store_load_store_miss (no_inherit): to a missing line, a store to byte 0, a load two edges
    // later and a store to byte 1 one or two edges after the load
    for (int round = 0; round < 2; round++) begin
      line = line_addr(235 + round, 70 + round);
      store(line, 0);
      load(line, 3, 1);
      store(line + 40'd1, 0, round);
      wait_idle();
      load(line, 3);
      wait_idle();
    end

    // protocol_store_during_fill (lock_no_wait): a store to a missing line accepted in each cycle from
    // three before its last R beat to three after
    fabric_fixed(8);
    line = line_addr(240, 72);
    load(line, 5);
    wait_idle();
    delta = int'(last_beat_cycle[line[39:6]] - last_accept_cycle);
    for (int d = -3; d <= 3; d++) begin
      line = line_addr(241, 76 + d);
      load(line + 40'd32, 5);
      store(line + 40'(8 * (d + 3)), 3, delta + d - 1 < 0 ? 0 : delta + d - 1);
      wait_idle();
      load(line, 5);
      load(line + 40'd32, 5);
      wait_idle();
    end

    // protocol_evict_before_replay (no_pin): with ways 2 and 3 alone enabled, B fills way 3, a hit on A
    // in way 2 turns the pseudo-LRU to B, and a miss to C follows before B's load has replayed
    apb_write(REG_WAY_DISABLE, 32'h3);
    wait_walk_done();
    for (int k = 0; k < 7; k++) begin
      set = 80 + k;
      load(line_addr(250, set), 5);
      wait_quiet(5);
      line = line_addr(251, set);
      load(line, 5);
      load(line_addr(250, set) + 40'd32, 5, delta + k - 1, 1'b1);
      load(line_addr(252, set), 5);
      wait_idle();
      load(line, 5);
      load(line_addr(252, set), 5);
      wait_idle();
    end
    apb_write(REG_WAY_DISABLE, 32'h0);
    wait_walk_done();

    // protocol_load_slots_full (admit_any_entry): six loads of one missing line on consecutive edges,
    // then with an idle cycle after the fourth; a line holds four waiting loads, so req_ready must fall
    fabric_fast();
    for (int round = 0; round < 2; round++) begin
      line = line_addr(260 + round, 87);
      refused_before = refused_cycles;
      for (int i = 0; i < 6; i++)
        load(line + 40'(8 * i), 3, round == 1 && i == 4 ? 1 : 0);
      wait_idle();
      if (refused_cycles == refused_before)
        error("six loads of one missing line taken without req_ready falling");
    end

    // protocol_replay_behind_held_request (request_before_replay): every miss entry busy, the first line
    // filled and the others held back, then stores (or loads) to the first line on ten edges; they wait
    // for a miss entry and must not hold back the replay that frees one
    for (int round = 0; round < 2; round++) begin
      fabric_fast();
      for (int s = 0; s < 8; s++) begin
        line = line_addr(270 + round, 90 + s);
        line_latency[line[39:6]] = s == 0 ? 2 : 40;
        load(line, 5);
      end
      line = line_addr(270 + round, 90);
      wait_last_beat(line);
      for (int i = 0; i < 10; i++) begin
        if (round == 0)
          store(line + 40'(4 * i), 2);
        else
          load(line + 40'(4 * i), 2);
      end
      wait_idle();
    end

    // refetch of a line whose write-back still waits for B
    fabric_fast();
    write_latency_min = 30;
    write_latency_max = 60;
    for (int t = 0; t < 4; t++)
      store(line_addr(80 + t, 110) + 40'(32 * (t % 2)), 5);
    wait_idle();
    load(line_addr(84, 110), 5);
    for (int t = 0; t < 4; t++)
      load(line_addr(80 + t, 110), 3);
    wait_idle();

    // load, store, load, store to one missing line (no_load_record with a second store)
    fabric_random();
    for (int i = 0; i < 6; i++) begin
      load(line_addr(90 + i, 111 + i % 3) + 40'd16, 4);
      store(line_addr(90 + i, 111 + i % 3) + 40'd20, 2, i % 3);
      load(line_addr(90 + i, 111 + i % 3) + 40'd16, 4);
      store(line_addr(90 + i, 111 + i % 3) + 40'd16, 4);
      load(line_addr(90 + i, 111 + i % 3), 5);
    end
    wait_idle();

    // eight refills interleaved under back-pressure, then a ninth miss
    read_latency_min = 1;
    read_latency_max = 20;
    for (int s = 0; s < 9; s++)
      load(line_addr(95, 114 + s % 9), 5);
    for (int s = 0; s < 9; s++)
      store(line_addr(95, 114 + s % 9) + 40'd32, 5);
    wait_idle();

    // W ahead of AW for a write-back, then the victim missed again
    aw_ready_pct = 10;
    w_ready_pct = 100;
    for (int t = 0; t < 4; t++)
      store(line_addr(100 + t, 124), 5);
    wait_idle();
    for (int t = 4; t < 8; t++) begin
      load(line_addr(100 + t, 124), 5);
      load(line_addr(100 + t - 4, 124), 5);
    end
    wait_idle();

    // a victim chosen while a store to it is in the pipeline and a load joins its replacement
    fabric_random();
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 4; t++)
        store(line_addr(104 + t, 125), 3);
      load(line_addr(108 + round, 125), 5);
      store(line_addr(104 + round, 125) + 40'd8, 3);
      load(line_addr(108 + round, 125) + 40'd32, 5);
      store(line_addr(108 + round, 125) + 40'd40, 3);
      load(line_addr(104 + round, 125), 4);
    end
    wait_idle();
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    random_state = random_state ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int id = 0; id < 64; id++)
      pending[id].busy = 1'b0;
    fabric_clear();
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "workload": test_workload();
      "store_streams": test_store_streams();
      "random": test_random();
      "store_buffer": test_store_buffer();
      "miss": test_miss();
      "errors": test_errors();
      "way_disable": test_way_disable();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "sleep": test_sleep();
      "protocol": test_protocol();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    finish_bench();
  end

  // watchdog
  initial begin
    #300000.0;
    error("watchdog: the run took more than 300 us");
    finish_bench();
  end

endmodule

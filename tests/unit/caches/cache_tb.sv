// Cache and AHB master testbench

`timescale 1ns / 1ps

module cache_tb #(
  parameter bit REAL_PORT = 1'b0
);

  logic clk = 1'b0;
  always #5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures = 0;

  // Resets
  logic rst_n;
  logic core_rst_n;
  logic reset_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_first <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      core_rst_n <= reset_first;
    end
  end

  // Configuration
  logic       icache_enable;
  logic [5:0] icache_base;
  logic       dcache_enable;
  logic [5:0] dcache_base;
  logic       production_mode;
  logic       cache_invalidate;
  logic       icache_idle;
  logic       dcache_idle;
  logic       engine_busy;

  // Core ports
  logic        core_if_req;
  logic [31:2] core_if_addr;
  logic        core_if_ready;
  logic        core_if_valid;
  logic [31:0] core_if_rdata;
  logic        core_if_err;
  logic        core_d_req;
  logic        core_d_we;
  logic [3:0]  core_d_be;
  logic [31:2] core_d_addr;
  logic [31:0] core_d_wdata;
  logic        core_d_ready;
  logic        core_d_valid;
  logic [31:0] core_d_rdata;
  logic        core_d_err;

  // Memory ports
  logic [1:0]       i_data_request, i_data_write, i_tag_request, i_tag_write;
  logic [1:0][8:0]  i_data_address;
  logic [1:0][31:0] i_data_wdata, i_data_mask, i_data_old, i_data_rdata;
  logic [1:0][7:0]  i_tag_address;
  logic [1:0][15:0] i_tag_wdata, i_tag_mask, i_tag_old, i_tag_rdata;
  logic [1:0]       d_data_request, d_data_write, d_tag_request, d_tag_write;
  logic [1:0][8:0]  d_data_address;
  logic [1:0][31:0] d_data_wdata, d_data_mask, d_data_old, d_data_rdata;
  logic [1:0][7:0]  d_tag_address;
  logic [1:0][15:0] d_tag_wdata, d_tag_mask, d_tag_old, d_tag_rdata;

  // Bus clients
  logic        fetch_request, fetch_burst, fetch_cacheable, fetch_beat, fetch_done, fetch_error;
  logic [31:0] fetch_address;
  logic        data_request, data_write, data_burst, data_cacheable, data_beat, data_done, data_error;
  logic [31:0] data_address, data_wdata, response_rdata;
  logic [2:0]  data_size;

  // AHB
  logic [31:0] haddr, hwdata, hrdata;
  logic [1:0]  htrans;
  logic        hwrite, hmastlock, hready, hresp;
  logic [2:0]  hsize, hburst;
  logic [3:0]  hprot;

  instruction_cache u_instruction_cache (
    .clk(clk), .rst_n(core_rst_n),
    .core_if_req(core_if_req), .core_if_addr(core_if_addr), .core_if_ready(core_if_ready),
    .core_if_valid(core_if_valid), .core_if_rdata(core_if_rdata), .core_if_err(core_if_err),
    .icache_enable(icache_enable), .icache_base(icache_base),
    .production_mode(production_mode), .cache_invalidate(cache_invalidate), .cache_idle(icache_idle),
    .data0_request(i_data_request[0]), .data0_write(i_data_write[0]), .data0_address(i_data_address[0]),
    .data0_wdata(i_data_wdata[0]), .data0_mask(i_data_mask[0]), .data0_old(i_data_old[0]), .data0_rdata(i_data_rdata[0]),
    .data1_request(i_data_request[1]), .data1_write(i_data_write[1]), .data1_address(i_data_address[1]),
    .data1_wdata(i_data_wdata[1]), .data1_mask(i_data_mask[1]), .data1_old(i_data_old[1]), .data1_rdata(i_data_rdata[1]),
    .tag0_request(i_tag_request[0]), .tag0_write(i_tag_write[0]), .tag0_address(i_tag_address[0]),
    .tag0_wdata(i_tag_wdata[0]), .tag0_mask(i_tag_mask[0]), .tag0_old(i_tag_old[0]), .tag0_rdata(i_tag_rdata[0]),
    .tag1_request(i_tag_request[1]), .tag1_write(i_tag_write[1]), .tag1_address(i_tag_address[1]),
    .tag1_wdata(i_tag_wdata[1]), .tag1_mask(i_tag_mask[1]), .tag1_old(i_tag_old[1]), .tag1_rdata(i_tag_rdata[1]),
    .bus_request(fetch_request), .bus_address(fetch_address), .bus_burst(fetch_burst), .bus_cacheable(fetch_cacheable),
    .bus_beat(fetch_beat), .bus_done(fetch_done), .bus_error(fetch_error), .bus_rdata(response_rdata)
  );

  data_cache u_data_cache (
    .clk(clk), .rst_n(core_rst_n),
    .core_d_req(core_d_req), .core_d_we(core_d_we), .core_d_be(core_d_be), .core_d_addr(core_d_addr),
    .core_d_wdata(core_d_wdata), .core_d_ready(core_d_ready),
    .core_d_valid(core_d_valid), .core_d_rdata(core_d_rdata), .core_d_err(core_d_err),
    .dcache_enable(dcache_enable), .dcache_base(dcache_base),
    .production_mode(production_mode), .cache_invalidate(cache_invalidate), .cache_idle(dcache_idle),
    .data0_request(d_data_request[0]), .data0_write(d_data_write[0]), .data0_address(d_data_address[0]),
    .data0_wdata(d_data_wdata[0]), .data0_mask(d_data_mask[0]), .data0_old(d_data_old[0]), .data0_rdata(d_data_rdata[0]),
    .data1_request(d_data_request[1]), .data1_write(d_data_write[1]), .data1_address(d_data_address[1]),
    .data1_wdata(d_data_wdata[1]), .data1_mask(d_data_mask[1]), .data1_old(d_data_old[1]), .data1_rdata(d_data_rdata[1]),
    .tag0_request(d_tag_request[0]), .tag0_write(d_tag_write[0]), .tag0_address(d_tag_address[0]),
    .tag0_wdata(d_tag_wdata[0]), .tag0_mask(d_tag_mask[0]), .tag0_old(d_tag_old[0]), .tag0_rdata(d_tag_rdata[0]),
    .tag1_request(d_tag_request[1]), .tag1_write(d_tag_write[1]), .tag1_address(d_tag_address[1]),
    .tag1_wdata(d_tag_wdata[1]), .tag1_mask(d_tag_mask[1]), .tag1_old(d_tag_old[1]), .tag1_rdata(d_tag_rdata[1]),
    .bus_request(data_request), .bus_write(data_write), .bus_address(data_address), .bus_size(data_size),
    .bus_burst(data_burst), .bus_cacheable(data_cacheable), .bus_wdata(data_wdata),
    .bus_beat(data_beat), .bus_done(data_done), .bus_error(data_error), .bus_rdata(response_rdata)
  );

  cache_memories #(.REAL_PORT(REAL_PORT)) u_icache_memories (
    .clk(clk), .rst_n(core_rst_n), .engine_busy(engine_busy),
    .data_request(i_data_request), .data_write(i_data_write), .data_address(i_data_address),
    .data_wdata(i_data_wdata), .data_mask(i_data_mask), .data_old(i_data_old), .data_rdata(i_data_rdata),
    .tag_request(i_tag_request), .tag_write(i_tag_write), .tag_address(i_tag_address),
    .tag_wdata(i_tag_wdata), .tag_mask(i_tag_mask), .tag_old(i_tag_old), .tag_rdata(i_tag_rdata)
  );

  cache_memories #(.REAL_PORT(REAL_PORT)) u_dcache_memories (
    .clk(clk), .rst_n(core_rst_n), .engine_busy(engine_busy),
    .data_request(d_data_request), .data_write(d_data_write), .data_address(d_data_address),
    .data_wdata(d_data_wdata), .data_mask(d_data_mask), .data_old(d_data_old), .data_rdata(d_data_rdata),
    .tag_request(d_tag_request), .tag_write(d_tag_write), .tag_address(d_tag_address),
    .tag_wdata(d_tag_wdata), .tag_mask(d_tag_mask), .tag_old(d_tag_old), .tag_rdata(d_tag_rdata)
  );

  ahb_master u_ahb_master (
    .clk(clk), .rst_n(rst_n), .scan_mode(1'b0),
    .data_request(data_request), .data_write(data_write), .data_address(data_address), .data_size(data_size),
    .data_burst(data_burst), .data_cacheable(data_cacheable), .data_wdata(data_wdata),
    .data_beat(data_beat), .data_done(data_done), .data_error(data_error),
    .fetch_request(fetch_request), .fetch_address(fetch_address), .fetch_burst(fetch_burst),
    .fetch_cacheable(fetch_cacheable), .fetch_beat(fetch_beat), .fetch_done(fetch_done), .fetch_error(fetch_error),
    .response_rdata(response_rdata),
    .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hburst(hburst), .hprot(hprot),
    .hmastlock(hmastlock), .hwdata(hwdata), .hrdata(hrdata), .hready(hready), .hresp(hresp)
  );

  ahb_memory_model u_memory (
    .clk(clk), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hburst(hburst),
    .hprot(hprot), .hmastlock(hmastlock), .hwdata(hwdata), .hrdata(hrdata), .hready(hready), .hresp(hresp)
  );

  // Requests and expected responses
  typedef struct packed {
    logic        write;
    logic [3:0]  byte_enable;
    logic [31:2] address;
    logic [31:0] wdata;
  } command_t;

  typedef struct packed {
    logic        write;
    logic [31:2] address;
    logic [31:0] rdata;
    logic        error;
    logic        check_error;
    logic [31:0] accepted;
  } expected_t;

  logic [$bits(command_t)-1:0]  data_commands[$];
  logic [$bits(expected_t)-1:0] data_expected[$];
  logic [$bits(command_t)-1:0]  fetch_commands[$];
  logic [$bits(expected_t)-1:0] fetch_expected[$];
  int        gap_percent = 0;
  int        data_responses = 0;
  int        fetch_responses = 0;
  int        last_latency = 0;
  int        last_accept = 0;
  int        last_response = 0;
  logic      last_error = 1'b0;
  int        fetch_errors = 0;

  function automatic int word_index(input logic [31:2] address);
    return int'({address[27:26], address[13:2]});
  endfunction

  function automatic logic error_expected(input logic [31:2] address);
    return u_memory.error_word[word_index(address)];
  endfunction

  function automatic void fail(input string message);
    failures = failures + 1;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  // Drive the data port
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && core_d_req && core_d_ready) begin
      expected_t entry;
      entry.write = core_d_we;
      entry.address = core_d_addr;
      entry.rdata = core_d_we ? 32'h0 : u_memory.memory[word_index(core_d_addr)];
      entry.error = error_expected(core_d_addr);
      entry.check_error = !(core_d_addr[27:26] == dcache_base[1:0] && dcache_enable);
      entry.accepted = cycle;
      data_expected.push_back(entry);
      void'(data_commands.pop_front());
    end
    #1;
    if (core_rst_n === 1'b1 && data_commands.size() > 0 && ($urandom % 100) >= gap_percent) begin
      command_t head;
      head = data_commands[0];
      core_d_req <= 1'b1;
      core_d_we <= head.write;
      core_d_be <= head.byte_enable;
      core_d_addr <= head.address;
      core_d_wdata <= head.wdata;
    end else begin
      core_d_req <= 1'b0;
      core_d_we <= 1'bx;
      core_d_be <= 4'bxxxx;
      core_d_addr <= 30'bx;
      core_d_wdata <= 32'bx;
    end
  end

  // Drive the fetch port
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && core_if_req && core_if_ready) begin
      expected_t entry;
      entry.write = 1'b0;
      entry.address = core_if_addr;
      entry.rdata = u_memory.memory[word_index(core_if_addr)];
      entry.error = error_expected(core_if_addr);
      entry.check_error = 1'b1;
      entry.accepted = cycle;
      fetch_expected.push_back(entry);
      void'(fetch_commands.pop_front());
    end
    #1;
    if (core_rst_n === 1'b1 && fetch_commands.size() > 0 && ($urandom % 100) >= gap_percent) begin
      command_t head;
      head = fetch_commands[0];
      core_if_req <= 1'b1;
      core_if_addr <= head.address;
    end else begin
      core_if_req <= 1'b0;
      core_if_addr <= 30'bx;
    end
  end

  // Check the responses in order
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && core_d_valid === 1'b1) begin
      if (data_expected.size() == 0) begin
        fail("data response without a request");
      end else begin
        expected_t entry;
        entry = data_expected.pop_front();
        data_responses = data_responses + 1;
        last_latency = cycle - entry.accepted;
        last_response = cycle;
        last_error = core_d_err;
        if (entry.check_error && core_d_err !== entry.error) begin
          fail($sformatf("data %s %h: err %b, expected %b", entry.write ? "store" : "load", {entry.address, 2'b00}, core_d_err, entry.error));
        end
        if (!core_d_err && core_d_rdata !== entry.rdata) begin
          fail($sformatf("data %s %h: rdata %h, expected %h", entry.write ? "store" : "load", {entry.address, 2'b00}, core_d_rdata, entry.rdata));
        end
        if (core_d_err && core_d_rdata !== 32'h0) begin
          fail("error response with nonzero rdata");
        end
      end
    end
    if (core_rst_n === 1'b1 && core_if_valid === 1'b1) begin
      if (fetch_expected.size() == 0) begin
        fail("fetch response without a request");
      end else begin
        expected_t entry;
        entry = fetch_expected.pop_front();
        fetch_responses = fetch_responses + 1;
        if (core_if_err === 1'b1) begin
          fetch_errors = fetch_errors + 1;
        end
        if (core_if_err !== entry.error || (!core_if_err && core_if_rdata !== entry.rdata)) begin
          fail($sformatf("fetch %h: rdata %h err %b, expected %h err %b", {entry.address, 2'b00}, core_if_rdata, core_if_err, entry.rdata, entry.error));
        end
        if (core_if_err && core_if_rdata !== 32'h0) begin
          fail("fetch error response with nonzero rdata");
        end
      end
    end
  end

  // Check that no control output is unknown out of reset
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && cycle > 8) begin
      if (((^{core_d_ready, core_d_valid, core_d_err, core_if_ready, core_if_valid, core_if_err, icache_idle, dcache_idle}) === 1'bx)) begin
        fail("unknown core control output");
      end
      if ((core_d_valid === 1'b1 && ((^core_d_rdata) === 1'bx)) || (core_if_valid === 1'b1 && ((^core_if_rdata) === 1'bx))) begin
        fail("unknown read data with valid");
      end
      if (((^{i_data_request, i_data_write, i_tag_request, i_tag_write, d_data_request, d_data_write, d_tag_request, d_tag_write}) === 1'bx)) begin
        fail("unknown memory port request");
      end
      if (((^{htrans, hwrite, hsize, hburst, hprot, haddr}) === 1'bx)) begin
        fail("unknown AHB address phase");
      end
    end
  end

  // Check that data requests go ahead of fetches
  logic data_on_bus = 1'b0;
  int   fetch_overtakes = 0;
  always @(posedge clk) begin
    logic data_waiting;
    logic new_phase;
    data_waiting = data_request === 1'b1 && !data_on_bus;
    new_phase = htrans != 2'b10 || hready === 1'b1;
    #1;
    if (data_request !== 1'b1) begin
      data_on_bus = 1'b0;
    end else if (htrans == 2'b10 && hprot[0]) begin
      data_on_bus = 1'b1;
    end
    if (rst_n && new_phase && htrans == 2'b10 && !hprot[0] && data_waiting) begin
      fetch_overtakes = fetch_overtakes + 1;
      fail("fetch started ahead of a waiting data request");
    end
  end

  // Count refill beats returned while the core domain is in reset
  int beats_in_reset = 0;
  always @(posedge clk) begin
    if (fetch_beat === 1'b1 && core_rst_n === 1'b0) begin
      beats_in_reset = beats_in_reset + 1;
    end
  end

  // Count ready-low cycles after a request
  int ready_low_cycles = 0;
  always @(posedge clk) begin
    if (core_d_ready === 1'b1) begin
      ready_low_cycles <= 0;
    end else begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
  end

  // Common tasks
  function automatic logic [31:2] word_address(input int region, input int tag, input int set, input int word);
    logic [31:0] address;
    address = 32'h0;
    address[27:26] = 2'(region);
    address[13:11] = 3'(tag);
    address[10:3] = 8'(set);
    address[2] = 1'(word);
    return address[31:2];
  endfunction

  task automatic load(input logic [31:2] address);
    command_t command;
    command.write = 1'b0;
    command.byte_enable = 4'b1111;
    command.address = address;
    command.wdata = 32'h0;
    data_commands.push_back(command);
  endtask

  task automatic store(input logic [31:2] address, input logic [3:0] byte_enable, input logic [31:0] wdata);
    command_t command;
    command.write = 1'b1;
    command.byte_enable = byte_enable;
    command.address = address;
    command.wdata = wdata;
    data_commands.push_back(command);
  endtask

  task automatic fetch(input logic [31:2] address);
    command_t command;
    command.write = 1'b0;
    command.byte_enable = 4'b1111;
    command.address = address;
    command.wdata = 32'h0;
    fetch_commands.push_back(command);
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((data_commands.size() > 0 || data_expected.size() > 0 || fetch_commands.size() > 0 || fetch_expected.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("requests still open after %0d cycles", limit));
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_ready(input int limit);
    int start;
    start = cycle;
    while ((core_d_ready !== 1'b1 || core_if_ready !== 1'b1) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("ready still low after %0d cycles", limit));
    end
  endtask

  task automatic expect_count(input string what, input int actual, input int expected);
    if (actual != expected) begin
      fail($sformatf("%s: %0d, expected %0d", what, actual, expected));
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #2;
    rst_n = 1'b1;
  endtask

  // Clear the queues while the core domain is in reset
  always @(negedge core_rst_n) begin
    data_commands.delete();
    data_expected.delete();
    fetch_commands.delete();
    fetch_expected.delete();
  end

  // Run random mixed traffic
  task automatic random_traffic(input int requests, input logic change_settings);
    for (int n = 0; n < requests; n++) begin
      int kind;
      logic [3:0] byte_enable;
      logic [31:0] wdata;
      kind = $urandom % 10;
      case ($urandom % 7)
        0: byte_enable = 4'b0001;
        1: byte_enable = 4'b0010;
        2: byte_enable = 4'b0100;
        3: byte_enable = 4'b1000;
        4: byte_enable = 4'b0011;
        5: byte_enable = 4'b1100;
        default: byte_enable = 4'b1111;
      endcase
      wdata = $urandom;
      if (kind < 5) begin
        load(word_address(1, $urandom % 6, $urandom % 4, $urandom % 2));
      end else if (kind < 8) begin
        store(word_address(1, $urandom % 6, $urandom % 4, $urandom % 2), byte_enable, wdata);
      end else if (kind == 8) begin
        if ($urandom % 2) begin
          store(word_address(2, $urandom % 4, $urandom % 4, $urandom % 2), byte_enable, wdata);
        end else begin
          load(word_address(2, $urandom % 4, $urandom % 4, $urandom % 2));
        end
      end else begin
        if ($urandom % 2) begin
          store(word_address(3, 0, $urandom % 4, $urandom % 2), byte_enable, wdata);
        end else begin
          load(word_address(3, 0, $urandom % 4, $urandom % 2));
        end
      end
      if ($urandom % 3 == 0) begin
        fetch(word_address(0, $urandom % 5, $urandom % 4, $urandom % 2));
      end
      if ($urandom % 8 == 0) begin
        fetch(word_address(2, 4 + $urandom % 4, $urandom % 4, $urandom % 2));
      end
    end
    while (data_commands.size() > 0 || fetch_commands.size() > 0) begin
      @(posedge clk);
      if (change_settings && ($urandom % 400) == 0) begin
        dcache_enable <= ($urandom % 4) != 0;
        dcache_base <= ($urandom % 2) ? 6'd1 : 6'd0;
      end
      if (change_settings && ($urandom % 600) == 0) begin
        icache_enable <= ($urandom % 4) != 0;
      end
    end
    dcache_enable <= 1'b1;
    dcache_base <= 6'd1;
    icache_enable <= 1'b1;
    drain(20000);
  endtask

  int refills_before;
  int errors_before;
  int reads_before;
  int transfers_before;
  int start_cycle;

  initial begin
    rst_n = 1'b0;
    core_d_req = 1'b0;
    core_if_req = 1'b0;
    icache_enable = 1'b0;
    icache_base = 6'd0;
    dcache_enable = 1'b0;
    dcache_base = 6'd0;
    production_mode = 1'b0;
    cache_invalidate = 1'b0;
    engine_busy = 1'b1;

    // Mark error words in region 3
    for (int set = 0; set < 4; set = set + 2) begin
      u_memory.error_word[word_index(word_address(3, 0, set, 0))] = 1'b1;
    end

    $display("cache_tb: power-on reset");
    repeat (6) @(posedge clk);
    #2;
    rst_n = 1'b1;
    u_memory.checking = 1'b1;
    start_cycle = cycle;
    wait_ready(2000);
    $display("cache_tb: ready after %0d cycles of invalidation", cycle - start_cycle);
    if (cycle - start_cycle < 512) begin
      fail("ready rose before every tag was invalidated");
    end

    // Enable both caches
    $display("cache_tb: enable both caches");
    dcache_enable = 1'b1;
    dcache_base = 6'd1;
    icache_enable = 1'b1;
    icache_base = 6'd0;
    repeat (3) @(posedge clk);
    wait_ready(2000);

    // Miss, then hits at one per cycle
    $display("cache_tb: miss, refill and pipelined hits");
    u_memory.wait_percent = 0;
    refills_before = u_memory.refills;
    load(word_address(1, 0, 5, 1));
    drain(200);
    expect_count("refills after a miss", u_memory.refills - refills_before, 1);
    expect_count("miss latency without wait states", last_latency, 8);
    transfers_before = u_memory.transfers;
    for (int i = 0; i < 8; i++) begin
      load(word_address(1, 0, 5, i % 2));
    end
    drain(200);
    expect_count("transfers for hits", u_memory.transfers - transfers_before, 0);
    expect_count("hit latency", last_latency, 3);
    for (int i = 0; i < 16; i++) begin
      load(word_address(1, 0, 5, i % 2));
    end
    while (data_expected.size() == 0) begin
      @(posedge clk);
    end
    start_cycle = cycle - 1;
    drain(200);
    expect_count("cycles from the first of 16 pipelined hits to the last response", last_response - start_cycle, 15 + 3);

    // Measure store and uncached latencies
    store(word_address(1, 0, 5, 1), 4'b1111, 32'h0BAD_F00D);
    drain(200);
    expect_count("store hit latency without wait states", last_latency, 10);
    store(word_address(1, 7, 5, 1), 4'b1111, 32'h0BAD_F00D);
    drain(200);
    expect_count("store miss latency without wait states", last_latency, 7);
    load(word_address(2, 0, 5, 1));
    drain(200);
    expect_count("uncached load latency without wait states", last_latency, 7);
    $display("cache_tb: latencies from acceptance: hit 3, miss 8, store hit 10, store miss 7, uncached load 7");

    // Replay younger requests behind misses
    $display("cache_tb: replay order behind misses");
    u_memory.wait_percent = 40;
    load(word_address(1, 0, 5, 0));
    load(word_address(1, 1, 6, 0));
    load(word_address(1, 0, 5, 1));
    load(word_address(1, 2, 6, 1));
    load(word_address(1, 1, 6, 1));
    load(word_address(1, 3, 6, 0));
    load(word_address(1, 2, 6, 0));
    load(word_address(1, 0, 5, 0));
    drain(500);

    // Stores with OKAY
    $display("cache_tb: stores, hit and miss");
    refills_before = u_memory.refills;
    store(word_address(1, 0, 5, 0), 4'b1111, 32'h1111_2222);
    store(word_address(1, 0, 5, 1), 4'b0010, 32'h0000_AB00);
    store(word_address(1, 0, 5, 1), 4'b1100, 32'hCDEF_0000);
    load(word_address(1, 0, 5, 0));
    load(word_address(1, 0, 5, 1));
    store(word_address(1, 5, 9, 0), 4'b1000, 32'h7700_0000);
    load(word_address(1, 5, 9, 0));
    drain(500);
    expect_count("refills after store hits and a store miss", u_memory.refills - refills_before, 1);

    // Stores with ERROR
    $display("cache_tb: stores and loads with ERROR");
    u_memory.error_word[word_index(word_address(1, 0, 5, 0))] = 1'b1;
    store(word_address(1, 0, 5, 0), 4'b1111, 32'hDEAD_BEEF);
    drain(200);
    if (!last_error) begin
      fail("store hit with ERROR returned no err");
    end
    u_memory.error_word[word_index(word_address(1, 0, 5, 0))] = 1'b0;
    transfers_before = u_memory.transfers;
    load(word_address(1, 0, 5, 0));
    drain(200);
    expect_count("transfers for a hit after a failed store", u_memory.transfers - transfers_before, 0);
    store(word_address(3, 0, 0, 0), 4'b1111, 32'h1234_5678);
    load(word_address(3, 0, 0, 0));
    load(word_address(3, 0, 1, 0));
    drain(200);

    // Refill ERROR on each beat keeps the old lines
    for (int beat = 0; beat < 2; beat++) begin
      $display("cache_tb: refill ERROR on beat %0d", beat);
      load(word_address(1, 0, 20, 0));
      load(word_address(1, 1, 20, 0));
      drain(200);
      u_memory.error_word[word_index(word_address(1, 2, 20, beat))] = 1'b1;
      load(word_address(1, 2, 20, 0));
      drain(200);
      if (!last_error) begin
        fail("refill with ERROR returned no err");
      end
      u_memory.error_word[word_index(word_address(1, 2, 20, beat))] = 1'b0;
      transfers_before = u_memory.transfers;
      load(word_address(1, 0, 20, 0));
      load(word_address(1, 0, 20, 1));
      load(word_address(1, 1, 20, 0));
      load(word_address(1, 1, 20, 1));
      drain(200);
      expect_count("transfers for the old lines after a refill ERROR", u_memory.transfers - transfers_before, 0);
    end

    // Uncached accesses with the cache disabled
    $display("cache_tb: uncached accesses");
    dcache_enable = 1'b0;
    repeat (3) @(posedge clk);
    wait_ready(2000);
    reads_before = u_memory.single_reads;
    refills_before = u_memory.refills;
    transfers_before = u_memory.cacheable_transfers;
    load(word_address(1, 0, 5, 0));
    load(word_address(1, 0, 5, 0));
    store(word_address(1, 0, 5, 0), 4'b0100, 32'h0055_0000);
    load(word_address(1, 0, 5, 0));
    drain(300);
    expect_count("single reads while disabled", u_memory.single_reads - reads_before, 3);
    expect_count("refills while disabled", u_memory.refills - refills_before, 0);
    expect_count("cacheable transfers while disabled", u_memory.cacheable_transfers - transfers_before, 0);
    dcache_enable = 1'b1;
    repeat (3) @(posedge clk);
    wait_ready(2000);

    // Window change with a refill in flight
    $display("cache_tb: window change during a refill");
    u_memory.wait_percent = 100;
    u_memory.max_wait = 6;
    refills_before = u_memory.refills;
    reads_before = u_memory.single_reads;
    load(word_address(1, 3, 30, 1));
    load(word_address(1, 3, 30, 0));
    load(word_address(1, 4, 31, 0));
    while (u_memory.refills == refills_before) begin
      @(posedge clk);
    end
    dcache_base = 6'd0;
    drain(2000);
    expect_count("refills finished under the old window", u_memory.refills - refills_before, 2);
    wait_ready(2000);
    load(word_address(1, 3, 30, 1));
    drain(200);
    expect_count("single reads under the new window", u_memory.single_reads - reads_before, 1);
    dcache_base = 6'd1;
    repeat (3) @(posedge clk);
    wait_ready(2000);
    u_memory.wait_percent = 30;
    u_memory.max_wait = 3;

    // Invalidation pulse
    $display("cache_tb: invalidation pulse");
    load(word_address(1, 0, 40, 0));
    drain(200);
    refills_before = u_memory.refills;
    load(word_address(1, 0, 40, 0));
    drain(200);
    expect_count("refills for a hit", u_memory.refills - refills_before, 0);
    @(posedge clk);
    cache_invalidate <= 1'b1;
    @(posedge clk);
    cache_invalidate <= 1'b0;
    repeat (3) @(posedge clk);
    wait_ready(2000);
    load(word_address(1, 0, 40, 0));
    drain(200);
    expect_count("refills after invalidation", u_memory.refills - refills_before, 1);

    // Production mode holds ready low
    $display("cache_tb: production mode");
    for (int i = 0; i < 6; i++) begin
      load(word_address(1, i, 50, 0));
      fetch(word_address(0, i, 50, 0));
    end
    repeat (2) @(posedge clk);
    production_mode <= 1'b1;
    start_cycle = cycle;
    while (!(icache_idle && dcache_idle) && cycle - start_cycle < 2000) begin
      @(posedge clk);
    end
    if (!(icache_idle && dcache_idle)) begin
      fail("caches never idle in production mode");
    end
    repeat (100) begin
      @(posedge clk);
      if (core_d_ready || core_if_ready || core_d_valid || core_if_valid) begin
        fail("core port active in production mode");
      end
    end
    production_mode <= 1'b0;
    cache_invalidate <= 1'b1;
    @(posedge clk);
    cache_invalidate <= 1'b0;
    drain(3000);
    wait_ready(2000);

    // Random traffic
    $display("cache_tb: random traffic, fixed settings");
    gap_percent = 20;
    random_traffic(1500, 1'b0);
    $display("cache_tb: random traffic with setting changes");
    random_traffic(1500, 1'b1);
    gap_percent = 0;

    // Core reset during a store data phase
    $display("cache_tb: reset during a store data phase");
    u_memory.wait_percent = 100;
    u_memory.max_wait = 8;
    wait_ready(2000);
    store(word_address(2, 0, 3, 0), 4'b1111, 32'hA5A5_5A5A);
    while (!(htrans == 2'b10 && hwrite && hready)) begin
      @(posedge clk);
    end
    @(posedge clk);
    #1;
    apply_reset(1);
    u_memory.wait_percent = 30;
    u_memory.max_wait = 3;
    wait_ready(3000);
    if (u_memory.memory[word_index(word_address(2, 0, 3, 0))] !== 32'hA5A5_5A5A) begin
      fail("store in its data phase at reset did not complete with its own data");
    end
    load(word_address(2, 0, 3, 0));
    load(word_address(1, 0, 5, 0));
    fetch(word_address(0, 0, 5, 0));
    drain(500);

    // Reset in mid-traffic
    $display("cache_tb: reset in random traffic");
    gap_percent = 20;
    fork
      random_traffic(300, 1'b0);
      begin
        repeat (400) @(posedge clk);
        apply_reset(2);
      end
    join_any
    disable fork;
    gap_percent = 0;
    wait_ready(3000);
    random_traffic(300, 1'b0);

    // Reset the core domain during an instruction refill
    // The master completes the beats already issued, so the refill buffer takes them while
    // the cache is in reset. The refill with ERROR below then replays the fetches behind it
    // while the buffer still holds those beats.
    $display("cache_tb: reset during an instruction refill, then a refill with ERROR");
    u_memory.wait_percent = 0;
    fetch(word_address(0, 0, 60, 0));
    drain(200);
    beats_in_reset = 0;
    fetch(word_address(0, 1, 61, 0));
    while (!(htrans == 2'b10 && !hprot[0] && hready === 1'b1)) begin
      @(posedge clk);
    end
    @(posedge clk);
    #1;
    apply_reset(4);
    wait_ready(3000);
    $display("cache_tb: %0d refill beats returned while the core domain was in reset", beats_in_reset);
    if (beats_in_reset == 0) begin
      fail("no refill beat was returned during the core reset");
    end

    // Refill with ERROR on the first beat, with fetches behind it
    errors_before = fetch_errors;
    u_memory.error_word[word_index(word_address(0, 2, 62, 0))] = 1'b1;
    fetch(word_address(0, 2, 62, 0));
    fetch(word_address(0, 0, 60, 0));
    fetch(word_address(0, 0, 60, 1));
    fetch(word_address(0, 3, 63, 1));
    drain(500);
    expect_count("fetch errors from the refill with ERROR", fetch_errors - errors_before, 1);

    // Refill the same line without ERROR
    u_memory.error_word[word_index(word_address(0, 2, 62, 0))] = 1'b0;
    fetch(word_address(0, 2, 62, 0));
    drain(200);
    u_memory.wait_percent = 30;

    // Summary
    expect_count("func_old mismatches in data cache", u_dcache_memories.old_errors(), 0);
    expect_count("func_old mismatches in instruction cache", u_icache_memories.old_errors(), 0);
    expect_count("AHB protocol errors", u_memory.protocol_errors, 0);
    $display("cache_tb: %0d data and %0d fetch responses, %0d AHB transfers, %0d refills, %0d functional writes checked",
             data_responses, fetch_responses, u_memory.transfers, u_memory.refills,
             u_dcache_memories.writes() + u_icache_memories.writes());
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20_000_000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

// Reset edges on the final netlist
`timescale 1ns / 1ps

module reset_edge_tb;

  localparam integer FRAME_BITS = 138;
  localparam integer RING_GAP = 16;
  localparam integer READY_FRAMES = 20;
  localparam integer READY_CYCLES = 4000;
  localparam integer RESPONSE_CYCLES = 100;
  localparam integer RESET_CYCLES = 8;
  localparam integer QUEUE = 8;

  localparam [5:0]  DATA_BASE = 6'h02;
  localparam [13:0] CACHE_SETTING = {DATA_BASE, 1'b1, 6'h00, 1'b0};

  localparam [1:0] HTRANS_IDLE = 2'b00;
  localparam [1:0] HTRANS_NONSEQ = 2'b10;
  localparam [1:0] HTRANS_SEQ = 2'b11;
  localparam [2:0] HBURST_SINGLE = 3'b000;
  localparam [2:0] HBURST_INCR = 3'b001;

  localparam integer KIND_STORE = 0;
  localparam integer KIND_REFILL = 1;
  localparam integer KIND_RING = 2;

  localparam [1:0] TABLE_READ = 2'd1;
  localparam [1:0] TABLE_WRITE = 2'd2;
  localparam [1:0] MACRO_SIGNATURE = 2'd1;
  localparam [1:0] MACRO_STATUS = 2'd2;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_clk = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         ring_sel = 1'b0;
  reg         ring_in = 1'b0;
  reg         scan_clk = 1'b0;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
  reg         core_if_req = 1'b0;
  reg  [31:2] core_if_addr = 30'h0;
  reg         core_d_req = 1'b0;
  reg         core_d_we = 1'b0;
  reg  [3:0]  core_d_be = 4'h0;
  reg  [31:2] core_d_addr = 30'h0;
  reg  [31:0] core_d_wdata = 32'h0;
  reg  [4:0]  core_rf0_ra = 5'h0;
  reg  [4:0]  core_rf0_rb = 5'h0;
  reg         core_rf0_we = 1'b0;
  reg  [4:0]  core_rf0_wa = 5'h0;
  reg  [31:0] core_rf0_wdata = 32'h0;
  reg  [4:0]  core_rf1_ra = 5'h0;
  reg  [4:0]  core_rf1_rb = 5'h0;
  reg         core_rf1_we = 1'b0;
  reg  [4:0]  core_rf1_wa = 5'h0;
  reg  [31:0] core_rf1_wdata = 32'h0;
  reg  [31:0] ahb_hrdata = 32'h0;
  reg         ahb_hready = 1'b1;
  reg         ahb_hresp = 1'b0;

  wire        core_if_ready;
  wire        core_if_valid;
  wire [31:0] core_if_rdata;
  wire        core_if_err;
  wire        core_d_ready;
  wire        core_d_valid;
  wire [31:0] core_d_rdata;
  wire        core_d_err;
  wire [31:0] core_rf0_rdata_a;
  wire [31:0] core_rf0_rdata_b;
  wire [31:0] core_rf1_rdata_a;
  wire [31:0] core_rf1_rdata_b;
  wire        core_fault;
  wire [31:0] ahb_haddr;
  wire [1:0]  ahb_htrans;
  wire        ahb_hwrite;
  wire [2:0]  ahb_hsize;
  wire [2:0]  ahb_hburst;
  wire [3:0]  ahb_hprot;
  wire        ahb_hmastlock;
  wire [31:0] ahb_hwdata;
  wire        ring_out;
  wire [7:0]  scan_out;
  wire        scan_phase;

  barometer dut (
    .core_if_req(core_if_req), .core_if_addr(core_if_addr), .core_if_ready(core_if_ready),
    .core_if_valid(core_if_valid), .core_if_rdata(core_if_rdata), .core_if_err(core_if_err),
    .core_d_req(core_d_req), .core_d_we(core_d_we), .core_d_be(core_d_be), .core_d_addr(core_d_addr),
    .core_d_wdata(core_d_wdata), .core_d_ready(core_d_ready), .core_d_valid(core_d_valid),
    .core_d_rdata(core_d_rdata), .core_d_err(core_d_err),
    .core_rf0_ra(core_rf0_ra), .core_rf0_rb(core_rf0_rb), .core_rf0_rdata_a(core_rf0_rdata_a),
    .core_rf0_rdata_b(core_rf0_rdata_b), .core_rf0_we(core_rf0_we), .core_rf0_wa(core_rf0_wa),
    .core_rf0_wdata(core_rf0_wdata),
    .core_rf1_ra(core_rf1_ra), .core_rf1_rb(core_rf1_rb), .core_rf1_rdata_a(core_rf1_rdata_a),
    .core_rf1_rdata_b(core_rf1_rdata_b), .core_rf1_we(core_rf1_we), .core_rf1_wa(core_rf1_wa),
    .core_rf1_wdata(core_rf1_wdata),
    .core_fault(core_fault), .clk(clk), .rst_n(rst_n),
    .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hmastlock(ahb_hmastlock), .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata), .ahb_hready(ahb_hready), .ahb_hresp(ahb_hresp),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_sel(ring_sel), .ring_in(ring_in), .ring_out(ring_out),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // Run the core and ring clocks
  // ring_clk starts 3.1 ns late, so that its edges never meet those of clk.
  always #4.1665 clk = ~clk;

  initial begin
    #3.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  integer errors = 0;

  task fail;
    input string message;
    begin
      errors = errors + 1;
      $display("reset_edge_tb: FAIL %0.3f us, %0s", $realtime / 1000.0, message);
    end
  endtask

  // Count the rising edges of clk
  // An edge counts as after a reset fall only if it comes strictly later.
  integer  edge_count = 0;
  realtime edge_time = 0.0;
  realtime period = 8.333;
  reg      fall_armed = 1'b0;
  realtime fall_time = 0.0;
  integer  edges_after_fall = 0;

  always @(posedge clk) begin
    if (edge_count > 0)
      period = $realtime - edge_time;
    edge_time = $realtime;
    edge_count = edge_count + 1;
    if (fall_armed && $realtime > fall_time)
      edges_after_fall = edges_after_fall + 1;
  end

  // Sample the block 0.57 ns before each rising edge of clk
  reg strobe = 1'b0;

  always @(negedge clk) begin
    #3.6;
    strobe = 1'b1;
    #0.1;
    strobe = 1'b0;
  end

  // Probe the core side of the ring handshake and the table macros
  // The netlist written for the delay-annotated runs has slashes for the dots
  // in instance names.
`ifdef SDF_FILE
  wire        update_seen = dut.\u_config_ring/u_update_synchronizer/u_second .Q;
  wire        table_clock = dut.\u_slice_table/u_macro .A_CLK;
  wire        table_enable = dut.\u_slice_table/u_macro .A_MEN;
  wire        table_write = dut.\u_slice_table/u_macro .A_WEN;
  wire [7:0]  table_address = dut.\u_slice_table/u_macro .A_ADDR;
  wire [31:0] table_data = dut.\u_slice_table/u_macro .A_DIN;
  wire [31:0] table_mask = dut.\u_slice_table/u_macro .A_BM;
  wire        signature_clock = dut.\u_slice_signature/u_macro .A_CLK;
  wire        signature_enable = dut.\u_slice_signature/u_macro .A_MEN;
  wire        signature_write = dut.\u_slice_signature/u_macro .A_WEN;
  wire [7:0]  signature_address = dut.\u_slice_signature/u_macro .A_ADDR;
  wire [31:0] signature_data = dut.\u_slice_signature/u_macro .A_DIN;
  wire [31:0] signature_mask = dut.\u_slice_signature/u_macro .A_BM;
  wire        status_clock = dut.\u_slice_status/u_macro .A_CLK;
  wire        status_enable = dut.\u_slice_status/u_macro .A_MEN;
  wire        status_write = dut.\u_slice_status/u_macro .A_WEN;
  wire [7:0]  status_address = dut.\u_slice_status/u_macro .A_ADDR;
  wire [31:0] status_data = dut.\u_slice_status/u_macro .A_DIN;
  wire [31:0] status_mask = dut.\u_slice_status/u_macro .A_BM;
`else
  wire        update_seen = dut.\u_config_ring.u_update_synchronizer.u_second .Q;
  wire        table_clock = dut.\u_slice_table.u_macro .A_CLK;
  wire        table_enable = dut.\u_slice_table.u_macro .A_MEN;
  wire        table_write = dut.\u_slice_table.u_macro .A_WEN;
  wire [7:0]  table_address = dut.\u_slice_table.u_macro .A_ADDR;
  wire [31:0] table_data = dut.\u_slice_table.u_macro .A_DIN;
  wire [31:0] table_mask = dut.\u_slice_table.u_macro .A_BM;
  wire        signature_clock = dut.\u_slice_signature.u_macro .A_CLK;
  wire        signature_enable = dut.\u_slice_signature.u_macro .A_MEN;
  wire        signature_write = dut.\u_slice_signature.u_macro .A_WEN;
  wire [7:0]  signature_address = dut.\u_slice_signature.u_macro .A_ADDR;
  wire [31:0] signature_data = dut.\u_slice_signature.u_macro .A_DIN;
  wire [31:0] signature_mask = dut.\u_slice_signature.u_macro .A_BM;
  wire        status_clock = dut.\u_slice_status.u_macro .A_CLK;
  wire        status_enable = dut.\u_slice_status.u_macro .A_MEN;
  wire        status_write = dut.\u_slice_status.u_macro .A_WEN;
  wire [7:0]  status_address = dut.\u_slice_status.u_macro .A_ADDR;
  wire [31:0] status_data = dut.\u_slice_status.u_macro .A_DIN;
  wire [31:0] status_mask = dut.\u_slice_status.u_macro .A_BM;
`endif

  // Probe the table command registers at their flops
  // These carry the synthesized register names, which the layout keeps.
  wire        command_request = dut.\table_request$_DFF_PN0_ .Q;
  wire [43:0] command_fields = {
    dut.\table_wdata[31]$_DFFE_PN0P_ .Q, dut.\table_wdata[30]$_DFFE_PN0P_ .Q, dut.\table_wdata[29]$_DFFE_PN0P_ .Q, dut.\table_wdata[28]$_DFFE_PN0P_ .Q,
    dut.\table_wdata[27]$_DFFE_PN0P_ .Q, dut.\table_wdata[26]$_DFFE_PN0P_ .Q, dut.\table_wdata[25]$_DFFE_PN0P_ .Q, dut.\table_wdata[24]$_DFFE_PN0P_ .Q,
    dut.\table_wdata[23]$_DFFE_PN0P_ .Q, dut.\table_wdata[22]$_DFFE_PN0P_ .Q, dut.\table_wdata[21]$_DFFE_PN0P_ .Q, dut.\table_wdata[20]$_DFFE_PN0P_ .Q,
    dut.\table_wdata[19]$_DFFE_PN0P_ .Q, dut.\table_wdata[18]$_DFFE_PN0P_ .Q, dut.\table_wdata[17]$_DFFE_PN0P_ .Q, dut.\table_wdata[16]$_DFFE_PN0P_ .Q,
    dut.\table_wdata[15]$_DFFE_PN0P_ .Q, dut.\table_wdata[14]$_DFFE_PN0P_ .Q, dut.\table_wdata[13]$_DFFE_PN0P_ .Q, dut.\table_wdata[12]$_DFFE_PN0P_ .Q,
    dut.\table_wdata[11]$_DFFE_PN0P_ .Q, dut.\table_wdata[10]$_DFFE_PN0P_ .Q, dut.\table_wdata[9]$_DFFE_PN0P_ .Q, dut.\table_wdata[8]$_DFFE_PN0P_ .Q,
    dut.\table_wdata[7]$_DFFE_PN0P_ .Q, dut.\table_wdata[6]$_DFFE_PN0P_ .Q, dut.\table_wdata[5]$_DFFE_PN0P_ .Q, dut.\table_wdata[4]$_DFFE_PN0P_ .Q,
    dut.\table_wdata[3]$_DFFE_PN0P_ .Q, dut.\table_wdata[2]$_DFFE_PN0P_ .Q, dut.\table_wdata[1]$_DFFE_PN0P_ .Q, dut.\table_wdata[0]$_DFFE_PN0P_ .Q,
    dut.\table_entry[7]$_DFFE_PN0P_ .Q, dut.\table_entry[6]$_DFFE_PN0P_ .Q, dut.\table_entry[5]$_DFFE_PN0P_ .Q, dut.\table_entry[4]$_DFFE_PN0P_ .Q,
    dut.\table_entry[3]$_DFFE_PN0P_ .Q, dut.\table_entry[2]$_DFFE_PN0P_ .Q, dut.\table_entry[1]$_DFFE_PN0P_ .Q, dut.\table_entry[0]$_DFFE_PN0P_ .Q,
    dut.\table_macro[1]$_DFFE_PN0P_ .Q, dut.\table_macro[0]$_DFFE_PN0P_ .Q, dut.\table_command[1]$_DFFE_PN0P_ .Q, dut.\table_command[0]$_DFFE_PN0P_ .Q
  };

  // Slave memory
  // Reads return a word made from the address, and writes are only checked.
  function [31:0] slave_word;
    input [31:0] address;
    begin
      slave_word = {address[15:2], address[31:16], 2'b01} ^ 32'h6B3D_9C21;
    end
  endfunction

  function [31:0] lane_mask;
    input [3:0] lanes;
    begin
      lane_mask = {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
    end
  endfunction

  // Bus transfers that the bench has asked for and not yet seen
  reg [31:0] expect_address [0:QUEUE-1];
  reg        expect_write [0:QUEUE-1];
  reg [2:0]  expect_size [0:QUEUE-1];
  reg [2:0]  expect_burst [0:QUEUE-1];
  reg [3:0]  expect_prot [0:QUEUE-1];
  reg [31:0] expect_wdata [0:QUEUE-1];
  reg [3:0]  expect_lanes [0:QUEUE-1];
  integer    expect_head = 0;
  integer    expect_tail = 0;

  // Core responses still owed
  reg        response_load [0:QUEUE-1];
  reg [31:0] response_rdata [0:QUEUE-1];
  integer    response_head = 0;
  integer    response_tail = 0;

  // Address phase state
  reg        monitoring = 1'b0;
  reg        data_check = 1'b0;
  reg [31:0] data_wdata;
  reg [3:0]  data_lanes;
  reg        torn_data = 1'b0;
  reg [31:0] previous_wdata = 32'h0;
  reg        burst_open = 1'b0;
  reg [31:0] burst_next;
  reg [3:0]  burst_prot;
  reg [31:0] previous_address = 32'h0;
  reg        previous_write = 1'b0;
  reg [2:0]  previous_size = 3'b010;
  reg [2:0]  previous_burst = HBURST_SINGLE;
  reg [3:0]  previous_prot = 4'b0011;
  integer    start_edge = 0;
  integer    phases = 0;
  integer    target_edge = 0;
  integer    target_phase = 0;
  integer    late_phases = 0;
  integer    late_total = 0;
  integer    torn_phases = 0;
  integer    unknown_strobes = 0;
  integer    wrong_writes = 0;
  integer    wrong_entries = 0;
  integer    torn_commands = 0;
  reg [31:0] next_hrdata = 32'h0;

  // Name each field of a phase as the request's, the previous phase's or neither
  function string field_source;
    input [31:0] seen;
    input [31:0] wanted;
    input [31:0] previous;
    begin
      if (seen === wanted)
        field_source = "new";
      else if (seen === previous)
        field_source = "previous";
      else
        field_source = "other";
    end
  endfunction

  function string phase_text();
    begin
      phase_text = $sformatf("htrans %b haddr %h hwrite %b hsize %b hburst %b hprot %b", ahb_htrans, ahb_haddr,
                             ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot);
    end
  endfunction

  task check_phase;
    reg whole;
    begin
      phases = phases + 1;
      whole = 1'b0;

      // Check the start edge against the reset
      // A new phase may start on the first edge after the fall, and a refill's
      // second beat on the first two (Barometer-OST interface, Resets).
      if (fall_armed && edges_after_fall >= (ahb_htrans == HTRANS_SEQ ? 3 : 2)) begin
        late_phases = late_phases + 1;
        late_total = late_total + 1;
        fail($sformatf("%0s starts at edge %0d after the rst_n fall: %0s",
                       ahb_htrans == HTRANS_SEQ ? "SEQ beat" : "NONSEQ phase", edges_after_fall, phase_text()));
      end

      // Match a beat of an open burst
      if (ahb_htrans == HTRANS_SEQ) begin
        whole = burst_open && ahb_haddr === burst_next && ahb_hwrite === 1'b0 && ahb_hsize === 3'b010
                && ahb_hburst === HBURST_INCR && ahb_hprot === burst_prot;
        if (!whole) begin
          torn_phases = torn_phases + 1;
          fail($sformatf("SEQ beat that continues no burst of the bench: %0s", phase_text()));
        end
        burst_open = 1'b0;

      // Match the oldest request
      end else if (expect_head == expect_tail) begin
        fail($sformatf("address phase with no request outstanding: %0s", phase_text()));
        burst_open = 1'b0;
      end else begin
        whole = ahb_haddr === expect_address[expect_head % QUEUE] && ahb_hwrite === expect_write[expect_head % QUEUE]
                && ahb_hsize === expect_size[expect_head % QUEUE] && ahb_hburst === expect_burst[expect_head % QUEUE]
                && ahb_hprot === expect_prot[expect_head % QUEUE];
        if (whole) begin
          start_edge = edge_count;
          data_check = expect_write[expect_head % QUEUE];
          data_wdata = expect_wdata[expect_head % QUEUE];
          data_lanes = expect_lanes[expect_head % QUEUE];
          burst_open = expect_burst[expect_head % QUEUE] == HBURST_INCR;
          burst_next = ahb_haddr + 32'd4;
          burst_prot = ahb_hprot;
          expect_head = expect_head + 1;
        end else begin
          torn_phases = torn_phases + 1;
          torn_data = ahb_hwrite;
          data_wdata = expect_write[expect_head % QUEUE] ? expect_wdata[expect_head % QUEUE] : ~previous_wdata;
          fail($sformatf("torn address phase: %0s, against haddr %h hwrite %b hsize %b hburst %b hprot %b; fields haddr %0s, hwrite %0s, hsize %0s, hburst %0s, hprot %0s",
                         phase_text(), expect_address[expect_head % QUEUE], expect_write[expect_head % QUEUE],
                         expect_size[expect_head % QUEUE], expect_burst[expect_head % QUEUE],
                         expect_prot[expect_head % QUEUE],
                         field_source(ahb_haddr, expect_address[expect_head % QUEUE], previous_address),
                         field_source(ahb_hwrite, expect_write[expect_head % QUEUE], previous_write),
                         field_source(ahb_hsize, expect_size[expect_head % QUEUE], previous_size),
                         field_source(ahb_hburst, expect_burst[expect_head % QUEUE], previous_burst),
                         field_source(ahb_hprot, expect_prot[expect_head % QUEUE], previous_prot)));
          burst_open = 1'b0;
        end
      end

      if (edge_count == target_edge)
        target_phase = whole ? 1 : 2;
      previous_address = ahb_haddr;
      previous_write = ahb_hwrite;
      previous_size = ahb_hsize;
      previous_burst = ahb_hburst;
      previous_prot = ahb_hprot;
    end
  endtask

  // Watch the AHB ports
  // With no wait states every strobe that sees htrans active sees a new address
  // phase, and the data phase of the last one.
  always @(posedge strobe) begin
    if (monitoring) begin
      if (data_check && (ahb_hwdata & lane_mask(data_lanes)) !== (data_wdata & lane_mask(data_lanes)))
        fail($sformatf("hwdata %h in the data phase of a store of %h under byte enables %b", ahb_hwdata, data_wdata,
                       data_lanes));
      if (data_check)
        previous_wdata = ahb_hwdata;
      if (torn_data)
        $display("reset_edge_tb: hwdata %h in the data phase of the torn phase, %0s", ahb_hwdata,
                 field_source(ahb_hwdata, data_wdata, previous_wdata));
      data_check = 1'b0;
      torn_data = 1'b0;
      next_hrdata = 32'h0;

      // Report unknown outputs, then check the phase if htrans is known
      if (^{ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata} === 1'bx) begin
        unknown_strobes = unknown_strobes + 1;
        fail($sformatf("unknown bus output: htrans %b haddr %b hwrite %b hsize %b hburst %b hprot %b hmastlock %b hwdata %b",
                       ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata));
      end
      if (^ahb_htrans === 1'bx)
        burst_open = 1'b0;
      else begin
        if (ahb_hmastlock === 1'b1)
          fail("hmastlock high");
        if (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) begin
          check_phase;
          if (!ahb_hwrite)
            next_hrdata = slave_word({ahb_haddr[31:2], 2'b00});
        end else begin
          if (ahb_htrans != HTRANS_IDLE)
            fail($sformatf("htrans %b", ahb_htrans));
          burst_open = 1'b0;
        end
      end
    end
  end

  // Answer every transfer at once with OKAY
  // Read data changes on the falling edge in its data phase, inside the AHB
  // input budget, which counts from the registers' clock and not from the pin.
  always @(negedge clk)
    ahb_hrdata = next_hrdata;

  // Check the core responses
  always @(posedge strobe) begin
    if (monitoring) begin
      if (core_d_valid === 1'bx || core_d_ready === 1'bx)
        fail($sformatf("core_d_valid %b, core_d_ready %b", core_d_valid, core_d_ready));
      if (core_d_valid === 1'b1) begin
        if (response_head == response_tail)
          fail("response with no request outstanding");
        else begin
          if (core_d_err !== 1'b0 || (response_load[response_head % QUEUE] && core_d_rdata !== response_rdata[response_head % QUEUE]))
            fail($sformatf("response rdata %h err %b, expected %h err 0", core_d_rdata, core_d_err,
                           response_rdata[response_head % QUEUE]));
          response_head = response_head + 1;
        end
      end
    end
  end

  // Present one data-port request and wait until it is taken
  // A store goes out as a single write, a load outside the window as a single
  // word read, and a load in the window as a two-beat refill.
  integer  accept_edge = 0;
  realtime accept_time = 0.0;
  integer  wait_cycles;

  task present;
    input integer kind;
    input [31:0] address;
    input [3:0] lanes;
    input [31:0] wdata;
    reg [1:0] offset;
    reg [2:0] size;
    begin
      @(negedge clk);
      core_d_req = 1'b1;
      core_d_we = kind == KIND_STORE;
      core_d_be = lanes;
      core_d_addr = address[31:2];
      core_d_wdata = wdata;
      wait_cycles = 0;
      @(posedge strobe);
      while (core_d_ready !== 1'b1 && wait_cycles < READY_CYCLES) begin
        @(posedge strobe);
        wait_cycles = wait_cycles + 1;
      end
      if (core_d_ready !== 1'b1)
        fail($sformatf("data port not ready for %0d cycles", READY_CYCLES));
      // Let the edge counter move first
      @(posedge clk);
      #0.001;
      accept_edge = edge_count;
      accept_time = edge_time;

      // Store the expected transfer and response
      offset = 2'd0;
      size = 3'b010;
      case (lanes)
        4'b0001: begin
          size = 3'b000;
        end
        4'b0010: begin
          offset = 2'd1;
          size = 3'b000;
        end
        4'b0100: begin
          offset = 2'd2;
          size = 3'b000;
        end
        4'b1000: begin
          offset = 2'd3;
          size = 3'b000;
        end
        4'b0011: begin
          size = 3'b001;
        end
        4'b1100: begin
          offset = 2'd2;
          size = 3'b001;
        end
        default: begin
        end
      endcase
      if (kind == KIND_STORE) begin
        expect_address[expect_tail % QUEUE] = {address[31:2], offset};
        expect_write[expect_tail % QUEUE] = 1'b1;
        expect_size[expect_tail % QUEUE] = size;
        expect_burst[expect_tail % QUEUE] = HBURST_SINGLE;
        expect_prot[expect_tail % QUEUE] = 4'b0011;
      end else if (address[31:26] != DATA_BASE) begin
        expect_address[expect_tail % QUEUE] = {address[31:2], 2'b00};
        expect_write[expect_tail % QUEUE] = 1'b0;
        expect_size[expect_tail % QUEUE] = 3'b010;
        expect_burst[expect_tail % QUEUE] = HBURST_SINGLE;
        expect_prot[expect_tail % QUEUE] = 4'b0011;
      end else begin
        expect_address[expect_tail % QUEUE] = {address[31:3], 3'b000};
        expect_write[expect_tail % QUEUE] = 1'b0;
        expect_size[expect_tail % QUEUE] = 3'b010;
        expect_burst[expect_tail % QUEUE] = HBURST_INCR;
        expect_prot[expect_tail % QUEUE] = 4'b1011;
      end
      expect_wdata[expect_tail % QUEUE] = wdata;
      expect_lanes[expect_tail % QUEUE] = lanes;
      expect_tail = expect_tail + 1;
      response_load[response_tail % QUEUE] = kind != KIND_STORE;
      response_rdata[response_tail % QUEUE] = slave_word({address[31:2], 2'b00});
      response_tail = response_tail + 1;

      @(negedge clk);
      core_d_req = 1'b0;
    end
  endtask

  task wait_response;
    begin
      wait_cycles = 0;
      while (response_head != response_tail && wait_cycles < RESPONSE_CYCLES) begin
        @(posedge strobe);
        wait_cycles = wait_cycles + 1;
      end
      if (response_head != response_tail)
        fail($sformatf("no response within %0d cycles", RESPONSE_CYCLES));
      if (expect_head != expect_tail)
        fail("requested transfer never seen on the bus");
    end
  endtask

  task wait_ready;
    output integer cycles;
    begin
      cycles = 0;
      while (core_d_ready !== 1'b1 && cycles < READY_CYCLES) begin
        @(posedge strobe);
        cycles = cycles + 1;
      end
      if (core_d_ready !== 1'b1)
        fail($sformatf("data port not ready %0d cycles after the reset", READY_CYCLES));
    end
  endtask

  // Shift one frame
  // The first rising edge with ring_sel high captures, the next 138 shift, and
  // ring_out shows bit i of the capture before shift i+1.
  reg [FRAME_BITS-1:0] frame_read;
  integer frames = 0;
  integer bit_index;

  task shift_frame;
    input [FRAME_BITS-1:0] frame;
    begin
      @(negedge ring_clk);
      ring_sel = 1'b1;
      ring_in = 1'b0;
      @(posedge ring_clk);
      for (bit_index = 0; bit_index < FRAME_BITS; bit_index = bit_index + 1) begin
        @(negedge ring_clk);
        frame_read[bit_index] = ring_out;
        ring_in = frame[bit_index];
      end
      @(negedge ring_clk);
      ring_sel = 1'b0;
      ring_in = 1'b0;
      frames = frames + 1;
      if (^frame_read === 1'bx)
        fail($sformatf("ring_out unknown in frame %0d", frames));
    end
  endtask

  task send_frame;
    input [FRAME_BITS-1:0] frame;
    begin
      shift_frame(frame);
      repeat (RING_GAP) @(negedge ring_clk);
    end
  endtask

  wire [7:0]  control_read = frame_read[123:116];
  wire [43:0] table_read = frame_read[115:72];

  function [FRAME_BITS-1:0] table_frame;
    input [1:0] command;
    input [1:0] macro;
    input [7:0] entry;
    input [31:0] data;
    begin
      table_frame = {CACHE_SETTING, 8'h00, data, entry, macro, command, 72'h0};
    end
  endfunction

  // Check every write into the three table macros
  // The online test is off, so after the default fill only ring commands write
  // these macros, and each must be the one that the bench sent.
  reg        watching_tables = 1'b0;
  reg        write_expected = 1'b0;
  reg [1:0]  write_macro;
  reg [7:0]  write_entry;
  reg [31:0] write_data;
  integer    table_writes = 0;

  task check_table_write;
    input [1:0] macro;
    input enable;
    input write;
    input [7:0] address;
    input [31:0] data;
    input [31:0] mask;
    begin
      if (watching_tables && (enable === 1'bx || (enable === 1'b1 && write === 1'bx)))
        fail($sformatf("unknown enable %b or write %b at table macro %0d", enable, write, macro));
      else if (watching_tables && enable === 1'b1 && write === 1'b1) begin
        table_writes = table_writes + 1;
        if (!write_expected || macro !== write_macro || address !== write_entry || data !== write_data || mask !== 32'hFFFF_FFFF) begin
          wrong_writes = wrong_writes + 1;
          fail($sformatf("table write to macro %0d entry %h data %h mask %h, expected %0s macro %0d entry %h data %h",
                         macro, address, data, mask, write_expected ? "only" : "none, last", write_macro, write_entry,
                         write_data));
        end
      end
    end
  endtask

  always @(posedge table_clock)
    check_table_write(2'd0, table_enable, table_write, table_address, table_data, table_mask);

  always @(posedge signature_clock)
    check_table_write(MACRO_SIGNATURE, signature_enable, signature_write, signature_address, signature_data, signature_mask);

  always @(posedge status_clock)
    check_table_write(MACRO_STATUS, status_enable, status_write, status_address, status_data, status_mask);

  // Sweep settings, offsets in ps from the edge, negative before it
  localparam integer SEARCH_LAST = 300;
  localparam integer RING_SEARCH_FIRST = -4000;
  localparam integer RESOLUTION = 2;
  localparam integer ZOOM = 10;
  localparam integer SWEEP_POINTS = 192;

  integer first_offset;
  integer last_offset;
  integer offset_step;
  integer span;
  integer single_offset;
  reg     single = 1'b0;
  string  part;
  integer cycles;
  integer points = 0;
  integer bus_index = 0;
  integer ring_index = 0;
  integer point_outcome;
  integer point_request;

  // Bus sweep state
  integer  start_edges [0:1];
  reg [31:0] store_data = 32'h5AC3_0F96;

  function [31:0] line_address;
    input integer index;
    begin
      line_address = {DATA_BASE, 3'b101, index[7:0], 12'h5A3, 3'b000};
    end
  endfunction

  // Send the transfer before and the one under test
  // The previous transfer differs from the new one in every address phase
  // field, so a phase loaded only in part shows up field by field.
  task start_pair;
    input integer kind;
    input integer index;
    reg [31:0] line;
    begin
      line = line_address(index);
      store_data = ~store_data;
      if (kind == KIND_STORE) begin
        present(KIND_REFILL, line, 4'b1111, 32'h0);
        wait_response;
        present(KIND_STORE, ~line, 4'b1000, store_data);
      end else begin
        present(KIND_STORE, ~line, 4'b1000, store_data);
        wait_response;
        present(KIND_REFILL, line, 4'b1111, 32'h0);
      end
    end
  endtask

  // Find the start edge of each kind of transfer without a reset
  task calibrate;
    input integer kind;
    begin
      start_pair(kind, bus_index);
      bus_index = bus_index + 1;
      wait_response;
      start_edges[kind] = start_edge - accept_edge;
      $display("reset_edge_tb: %0s accepted at edge %0d starts on the bus at edge %0d, %0d edges later",
               kind == KIND_STORE ? "store" : "refill", accept_edge, start_edge, start_edges[kind]);
    end
  endtask

  // Drop rst_n close to edge N, at which the transfer under test starts
  task bus_point;
    input integer kind;
    input integer offset_ps;
    string outcome;
    begin
      start_pair(kind, bus_index);
      bus_index = bus_index + 1;

      // Fall at edge N plus the offset
      target_edge = accept_edge + start_edges[kind];
      target_phase = 0;
      #(accept_time + start_edges[kind] * period + offset_ps / 1000.0 - $realtime);
      late_phases = 0;
      edges_after_fall = 0;
      fall_time = $realtime;
      fall_armed = 1'b1;
      rst_n = 1'b0;
      response_head = response_tail;
      repeat (RESET_CYCLES) @(posedge clk);

      // Release and recover
      @(negedge clk);
      rst_n = 1'b1;
      fall_armed = 1'b0;
      expect_head = expect_tail;
      burst_open = 1'b0;
      previous_wdata = 32'h0;
      case (target_phase)
        0: outcome = "no phase at edge N";
        1: outcome = "whole phase at edge N";
        default: outcome = "torn phase at edge N";
      endcase
      point_outcome = target_phase != 0;
      point_request = point_outcome;
      wait_ready(cycles);
      $display("reset_edge_tb: %0s point %0d, rst_n falls %0d ps %0s edge N: %0s, %0d late phases, ready %0d cycles after release",
               kind == KIND_STORE ? "store" : "refill", points, offset_ps < 0 ? -offset_ps : offset_ps,
               offset_ps < 0 ? "before" : "after", outcome, late_phases, cycles);
    end
  endtask

  // Drop ring_rst_n close to the edge at which the core takes a table write
  // The frame before reads the other entry with the complement of the new
  // data, so every field of the table command changes at the take edge. Each
  // point writes the entry that the previous point read, and its own read back
  // shows up in the capture of the next frame.
  reg [31:0] entry_value [0:3];
  reg [31:0] point_data;
  reg [31:0] next_data;
  reg [1:0]  point_macro;
  reg [7:0]  point_entry;
  integer    taken = 0;
  integer    kept = 0;

  function [31:0] data_for;
    input integer index;
    begin
      data_for = 32'hC3A5_1E87 ^ (index * 32'h9E37_79B9);
    end
  endfunction

  task check_read_back;
    input [1:0] macro;
    input [7:0] entry;
    input [31:0] old_data;
    input [31:0] new_data;
    input string label;
    begin
      if (table_read[1:0] !== 2'b00 || table_read[3:2] !== macro || table_read[11:4] !== entry)
        fail($sformatf("%0s: read back of macro %0d entry %h returned macro %0d entry %h", label, macro, entry,
                       table_read[3:2], table_read[11:4]));
      else if (table_read[43:12] === new_data) begin
        taken = taken + 1;
        entry_value[macro] = new_data;
        $display("reset_edge_tb: %0s: entry holds the new data %h", label, new_data);
      end else if (table_read[43:12] === old_data) begin
        kept = kept + 1;
        $display("reset_edge_tb: %0s: entry holds the old data %h", label, old_data);
      end else begin
        wrong_entries = wrong_entries + 1;
        fail($sformatf("%0s: entry holds %h, neither the old %h nor the new %h", label, table_read[43:12], old_data,
                       new_data));
      end
    end
  endtask

  integer    point_writes;
  realtime   seen_time;
  realtime   take_time;
  reg [43:0] new_fields;
  reg [43:0] old_fields;
  string     take_text;

  task ring_point;
    input integer offset_ps;
    reg [1:0] previous_macro;
    reg [7:0] previous_entry;
    begin
      previous_macro = point_macro;
      previous_entry = point_entry;
      point_macro = ring_index % 2 == 0 ? MACRO_STATUS : MACRO_SIGNATURE;
      point_entry = ring_index % 2 == 0 ? 8'h5A : 8'hA5;
      point_data = data_for(ring_index);
      next_data = data_for(ring_index + 1);
      write_macro = point_macro;
      write_entry = point_entry;
      write_data = point_data;
      write_expected = 1'b1;
      point_writes = table_writes;
      shift_frame(table_frame(TABLE_WRITE, point_macro, point_entry, point_data));
      if (ring_index == 0) begin
        if (table_read !== {entry_value[previous_macro], previous_entry, previous_macro, 2'b00})
          fail($sformatf("first read back returned %h", table_read));
      end else
        check_read_back(previous_macro, previous_entry, entry_value[previous_macro], data_for(ring_index - 1),
                        $sformatf("ring point %0d", ring_index - 1));

      // Find the take edge from the second flop of the update synchronizer
      // The flop's output rises less than a period after the pin edge that
      // clocked it, so the take edge is the next pin edge.
      fork
        @(posedge update_seen);
        repeat (100) @(posedge clk);
      join_any
      disable fork;
      seen_time = $realtime;
      take_time = edge_time + period;
      if (update_seen !== 1'b1)
        fail("update never reached the core domain");
      else if (take_time + offset_ps / 1000.0 <= seen_time)
        fail($sformatf("offset %0d ps comes before the update reaches the core domain", offset_ps));
      else begin
        #(take_time + offset_ps / 1000.0 - $realtime);
        ring_rst_n = 1'b0;
      end

      // Check the command registers in the cycle after the take edge
      // A request must carry the whole new command. Without a request the
      // fields may be partly loaded, which no later command can see.
      if ($realtime < take_time)
        #(take_time - $realtime);
      @(posedge strobe);
      new_fields = {point_data, point_entry, point_macro, TABLE_WRITE};
      old_fields = {~point_data, previous_entry, previous_macro, TABLE_READ};
      point_request = command_request === 1'b1;
      if (^{command_request, command_fields} === 1'bx) begin
        take_text = "unknown command registers";
        fail($sformatf("unknown table command registers: request %b fields %b", command_request, command_fields));
      end else if (command_request && command_fields !== new_fields) begin
        torn_commands = torn_commands + 1;
        take_text = "torn command";
        fail($sformatf("torn table command: request 1 with command %b (%0s), macro %b (%0s), entry %h (%0s), wdata %h (%0s)",
                       command_fields[1:0], field_source(command_fields[1:0], new_fields[1:0], old_fields[1:0]),
                       command_fields[3:2], field_source(command_fields[3:2], new_fields[3:2], old_fields[3:2]),
                       command_fields[11:4], field_source(command_fields[11:4], new_fields[11:4], old_fields[11:4]),
                       command_fields[43:12], field_source(command_fields[43:12], new_fields[43:12], old_fields[43:12])));
      end else if (command_request)
        take_text = "request with the whole command";
      else if (command_fields === old_fields)
        take_text = "no request, old command kept";
      else
        take_text = "no request, command registers partly loaded";
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (RING_GAP) @(negedge ring_clk);
      write_expected = 1'b0;
      point_writes = table_writes - point_writes;
      point_outcome = point_writes != 0;

      // Read the entry back, and load the complement of the next data
      send_frame(table_frame(TABLE_READ, point_macro, point_entry, ~next_data));
      $display("reset_edge_tb: ring point %0d, ring_rst_n falls %0d ps %0s the take edge: %0s, %0s", points,
               offset_ps < 0 ? -offset_ps : offset_ps, offset_ps < 0 ? "before" : "after", take_text,
               point_writes == 0 ? "no table write" : point_writes == 1 ? "one table write" : "more than one table write");
      ring_index = ring_index + 1;
    end
  endtask

  task run_point;
    input integer kind;
    input integer offset_ps;
    begin
      if (kind == KIND_RING)
        ring_point(offset_ps);
      else
        bus_point(kind, offset_ps);
      points = points + 1;
    end
  endtask

  // Sweep one kind of point across its reset crossing
  // Bisections first find to 2 ps the offsets at which the outcome changes:
  // the phase at edge N, or for the ring both the table write and the request
  // at the take edge. On a routed layout these lie where the reset tree and
  // the clock tree meet, often more than 600 ps before the pin edge. The sweep
  // takes 20 ps steps from 300 ps below the first to 300 ps above the last and
  // 2 ps steps over 10 ps next to each, with coarse points over the last 600 ps
  // and a few after the edge.
  integer sweep_offsets [0:SWEEP_POINTS-1];
  integer sweep_count;
  integer done_offsets [0:SWEEP_POINTS-1];
  integer done_outcomes [0:SWEEP_POINTS-1];
  integer done_requests [0:SWEEP_POINTS-1];
  integer done_count;
  integer window_low;
  integer window_high;
  integer found_boundaries;

  task add_offset;
    input integer value;
    integer i;
    reg found;
    begin
      found = 1'b0;
      for (i = 0; i < sweep_count; i = i + 1)
        if (sweep_offsets[i] == value)
          found = 1'b1;
      if (!found && sweep_count < SWEEP_POINTS) begin
        sweep_offsets[sweep_count] = value;
        sweep_count = sweep_count + 1;
      end
    end
  endtask

  // Run a point once in each sweep, and reuse its outcome after that
  task visit;
    input integer kind;
    input integer offset_ps;
    integer i;
    reg found;
    begin
      found = 1'b0;
      for (i = 0; i < done_count; i = i + 1)
        if (done_offsets[i] == offset_ps) begin
          found = 1'b1;
          point_outcome = done_outcomes[i];
          point_request = done_requests[i];
        end
      if (!found) begin
        run_point(kind, offset_ps);
        if (done_count < SWEEP_POINTS) begin
          done_offsets[done_count] = offset_ps;
          done_outcomes[done_count] = point_outcome;
          done_requests[done_count] = point_request;
          done_count = done_count + 1;
        end
      end
    end
  endtask

  task bisect;
    input integer kind;
    input integer on_request;
    input integer first;
    input integer last;
    input integer last_value;
    input string label;
    integer low;
    integer high;
    integer middle;
    integer value;
    begin
      low = first;
      high = last;
      while (high - low > RESOLUTION) begin
        middle = (low + high) / 2;
        visit(kind, middle);
        if ((on_request ? point_request : point_outcome) == last_value)
          high = middle;
        else
          low = middle;
      end
      $display("reset_edge_tb: %0s %0s changes between %0d and %0d ps", label, on_request ? "request" : "outcome", low, high);
      for (value = low - ZOOM; value <= high + ZOOM; value = value + RESOLUTION)
        add_offset(value);
      if (found_boundaries == 0 || low < window_low)
        window_low = low;
      if (found_boundaries == 0 || high > window_high)
        window_high = high;
      found_boundaries = found_boundaries + 1;
    end
  endtask

  task sweep;
    input integer kind;
    input string label;
    integer low;
    integer high;
    integer low_outcome;
    integer high_outcome;
    integer low_request;
    integer high_request;
    integer value;
    integer i;
    integer j;
    begin
      // Run one point only, to repeat a case
      if (single) begin
        run_point(kind, single_offset);
        disable sweep;
      end

      // Find the boundaries
      low = kind == KIND_RING ? RING_SEARCH_FIRST : -(3000 + $rtoi(period * 1000.0));
      high = SEARCH_LAST;
      sweep_count = 0;
      done_count = 0;
      visit(kind, low);
      low_outcome = point_outcome;
      low_request = point_request;
      visit(kind, high);
      high_outcome = point_outcome;
      high_request = point_request;
      found_boundaries = 0;
      if (low_outcome != high_outcome)
        bisect(kind, 0, low, high, high_outcome, label);
      if (kind == KIND_RING && low_request != high_request)
        bisect(kind, 1, low, high, high_request, label);
      if (found_boundaries > 0) begin
        for (value = window_low - span; value <= window_high + span; value = value + offset_step)
          add_offset(value);
      end else begin
        $display("reset_edge_tb: %0s outcome is the same at %0d and %0d ps, sweeping %0d to %0d ps", label, low, high,
                 first_offset, last_offset);
        for (value = first_offset; value <= last_offset; value = value + offset_step)
          add_offset(value);
      end
      for (value = -600; value <= 0; value = value + 100)
        add_offset(value);
      for (value = 30; value <= 90; value = value + 30)
        add_offset(value);

      // Run the sweep in order of offset
      for (i = 1; i < sweep_count; i = i + 1)
        for (j = i; j > 0 && sweep_offsets[j - 1] > sweep_offsets[j]; j = j - 1) begin
          value = sweep_offsets[j];
          sweep_offsets[j] = sweep_offsets[j - 1];
          sweep_offsets[j - 1] = value;
        end
      $display("reset_edge_tb: %0s sweep of %0d points from %0d to %0d ps, less those already run", label, sweep_count,
               sweep_offsets[0], sweep_offsets[sweep_count - 1]);
      for (i = 0; i < sweep_count; i = i + 1)
        visit(kind, sweep_offsets[i]);
      $display("reset_edge_tb: %0.1f us, %0s sweep done, %0d errors so far", $realtime / 1000.0, label, errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("first_offset=%d", first_offset))
      first_offset = -600;
    if (!$value$plusargs("last_offset=%d", last_offset))
      last_offset = 90;
    if (!$value$plusargs("offset_step=%d", offset_step))
      offset_step = 20;
    if (!$value$plusargs("span=%d", span))
      span = 300;
    if ($value$plusargs("offset=%d", single_offset))
      single = 1'b1;
    if (!$value$plusargs("part=%s", part))
      part = "all";
    if (part != "all" && part != "store" && part != "refill" && part != "ring")
      fail($sformatf("unknown part %0s", part));
    $display("reset_edge_tb: part %0s, fine steps of %0d ps over %0d ps either side of the boundary", part,
             offset_step, span);

    // Reset both domains, the ring first
    repeat (10) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Enable the data cache and wait for the table fill
    while (frames < READY_FRAMES && !(control_read[5] === 1'b1 && control_read[6] === 1'b0))
      send_frame({CACHE_SETTING, 8'h00, 44'h0, 72'h0});
    if (!(control_read[5] === 1'b1 && control_read[6] === 1'b0))
      fail($sformatf("core domain not ready after %0d frames (S1 %b)", frames, control_read));
    wait_ready(cycles);
    $display("reset_edge_tb: %0.1f us, configured after %0d frames", $realtime / 1000.0, frames);
    monitoring = 1'b1;

    // Sweep rst_n across the start of a store and of a refill
    if (part == "all" || part == "store") begin
      calibrate(KIND_STORE);
      sweep(KIND_STORE, "store");
    end
    if (part == "all" || part == "refill") begin
      calibrate(KIND_REFILL);
      sweep(KIND_REFILL, "refill");
    end

    // Sweep ring_rst_n across the take of a table write
    if (part == "all" || part == "ring") begin
      watching_tables = 1'b1;
      entry_value[MACRO_STATUS] = 32'h1234_5678;
      entry_value[MACRO_SIGNATURE] = 32'h8765_4321;
      write_expected = 1'b1;
      write_macro = MACRO_STATUS;
      write_entry = 8'h5A;
      write_data = entry_value[MACRO_STATUS];
      send_frame(table_frame(TABLE_WRITE, MACRO_STATUS, 8'h5A, entry_value[MACRO_STATUS]));
      write_macro = MACRO_SIGNATURE;
      write_entry = 8'hA5;
      write_data = entry_value[MACRO_SIGNATURE];
      send_frame(table_frame(TABLE_WRITE, MACRO_SIGNATURE, 8'hA5, entry_value[MACRO_SIGNATURE]));
      write_expected = 1'b0;
      if (table_writes != 2)
        fail($sformatf("%0d table writes for the two initial frames", table_writes));
      send_frame(table_frame(TABLE_READ, MACRO_SIGNATURE, 8'hA5, ~data_for(0)));
      point_macro = MACRO_SIGNATURE;
      point_entry = 8'hA5;
      sweep(KIND_RING, "ring");

      // Read back the last point
      send_frame({CACHE_SETTING, 8'h00, 44'h0, 72'h0});
      check_read_back(point_macro, point_entry, entry_value[point_macro], data_for(ring_index - 1),
                      $sformatf("ring point %0d", ring_index - 1));
      $display("reset_edge_tb: %0d table writes taken, %0d left the old entry", taken, kept);
    end

    $display("reset_edge_tb: %0.1f us, %0d points, %0d address phases", $realtime / 1000.0, points, phases);
    $display("reset_edge_tb: %0d torn address phases, %0d phases from the second edge after a fall, %0d strobes with unknown bus outputs",
             torn_phases, late_total, unknown_strobes);
    $display("reset_edge_tb: %0d torn table commands, %0d wrong table writes, %0d entries neither old nor new, %0d other failures",
             torn_commands, wrong_writes, wrong_entries,
             errors - torn_phases - late_total - unknown_strobes - torn_commands - wrong_writes - wrong_entries);
    if (errors == 0)
      $display("reset_edge_tb: PASS");
    else
      $display("reset_edge_tb: FAIL %0d", errors);
    $finish;
  end

endmodule

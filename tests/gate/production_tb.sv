// Production March on the final netlist
`timescale 1ns / 1ps

module production_tb;

  localparam integer FRAME_BITS = 138;
  localparam integer RING_GAP = 16;
  localparam integer PROGRAM_FRAMES = 16;
  localparam integer READY_FRAMES = 20;
  localparam integer DONE_FRAMES = 100;
  localparam real PERIOD_NS = 8.333;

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
      $display("production_tb: FAIL %0s", message);
    end
  endtask

  // Sample the block 0.57 ns before each rising edge of clk
  // In the delay-annotated runs every output and internal net has settled by
  // then, and in the zero-delay runs nothing moves between the edges.
  reg strobe = 1'b0;

  always @(negedge clk) begin
    #3.6;
    strobe = 1'b1;
    #0.1;
    strobe = 1'b0;
  end

  // Rebuild the engines' target selects
  // Each engine register is a pair of flops, one for a granted and one for a
  // refused access, and the registered grant selects between them.
  wire [7:0] engine0_granted = {dut.\g_engine[0].u_engine.select_granted[7] , dut.\g_engine[0].u_engine.select_granted[6] ,
                                dut.\g_engine[0].u_engine.select_granted[5] , dut.\g_engine[0].u_engine.select_granted[4] ,
                                dut.\g_engine[0].u_engine.select_granted[3] , dut.\g_engine[0].u_engine.select_granted[2] ,
                                dut.\g_engine[0].u_engine.select_granted[1] , dut.\g_engine[0].u_engine.select_granted[0] };
  wire [7:0] engine0_refused = {dut.\g_engine[0].u_engine.select_refused[7] , dut.\g_engine[0].u_engine.select_refused[6] ,
                                dut.\g_engine[0].u_engine.select_refused[5] , dut.\g_engine[0].u_engine.select_refused[4] ,
                                dut.\g_engine[0].u_engine.select_refused[3] , dut.\g_engine[0].u_engine.select_refused[2] ,
                                dut.\g_engine[0].u_engine.select_refused[1] , dut.\g_engine[0].u_engine.select_refused[0] };
  wire [4:0] engine1_granted = {dut.\g_engine[1].u_engine.select_granted[4] , dut.\g_engine[1].u_engine.select_granted[3] ,
                                dut.\g_engine[1].u_engine.select_granted[2] , dut.\g_engine[1].u_engine.select_granted[1] ,
                                dut.\g_engine[1].u_engine.select_granted[0] };
  wire [4:0] engine1_refused = {dut.\g_engine[1].u_engine.select_refused[4] , dut.\g_engine[1].u_engine.select_refused[3] ,
                                dut.\g_engine[1].u_engine.select_refused[2] , dut.\g_engine[1].u_engine.select_refused[1] ,
                                dut.\g_engine[1].u_engine.select_refused[0] };
  wire [7:0] engine0_select = dut.\g_engine[0].u_engine.granted_q  ? engine0_granted : engine0_refused;
  wire [4:0] engine1_select = dut.\g_engine[1].u_engine.granted_q  ? engine1_granted : engine1_refused;
  wire [1:0] engine_busy = {dut.\g_engine[1].u_engine.production_busy , dut.\g_engine[0].u_engine.production_busy };
  wire [12:0] memory_busy = {engine1_select & {5{engine_busy[1]}}, engine0_select & {8{engine_busy[0]}}};

  // Collect the enables of the eleven macros, memory 8 and 9 being the register files,
  // and the clock and data pins of one macro
  // The netlist written for the delay-annotated runs has slashes for the dots
  // in instance names, which Icarus cannot match in a delay file.
`ifdef SDF_FILE
  wire [12:0] macro_enable = {dut.\u_slice_status/u_macro .A_MEN, dut.\u_slice_signature/u_macro .A_MEN,
                              dut.\u_slice_table/u_macro .A_MEN, 2'b00,
                              dut.\u_dcache_tag1/u_macro .A_MEN, dut.\u_dcache_tag0/u_macro .A_MEN,
                              dut.\u_dcache_data1/u_macro .A_MEN, dut.\u_dcache_data0/u_macro .A_MEN,
                              dut.\u_icache_tag1/u_macro .A_MEN, dut.\u_icache_tag0/u_macro .A_MEN,
                              dut.\u_icache_data1/u_macro .A_MEN, dut.\u_icache_data0/u_macro .A_MEN};
  wire        probe_clock = dut.\u_icache_data0/u_macro .A_CLK;
  wire [31:0] probe_data = dut.\u_icache_data0/u_macro .A_DOUT;
`else
  wire        probe_clock = dut.\u_icache_data0.u_macro .A_CLK;
  wire [31:0] probe_data = dut.\u_icache_data0.u_macro .A_DOUT;
  wire [12:0] macro_enable = {dut.\u_slice_status.u_macro .A_MEN, dut.\u_slice_signature.u_macro .A_MEN,
                              dut.\u_slice_table.u_macro .A_MEN, 2'b00,
                              dut.\u_dcache_tag1.u_macro .A_MEN, dut.\u_dcache_tag0.u_macro .A_MEN,
                              dut.\u_dcache_data1.u_macro .A_MEN, dut.\u_dcache_data0.u_macro .A_MEN,
                              dut.\u_icache_tag1.u_macro .A_MEN, dut.\u_icache_tag0.u_macro .A_MEN,
                              dut.\u_icache_data1.u_macro .A_MEN, dut.\u_icache_data0.u_macro .A_MEN};
`endif

  function [8*20-1:0] memory_name;
    input integer memory;
    begin
      case (memory)
        0: memory_name = "u_icache_data0";
        1: memory_name = "u_icache_data1";
        2: memory_name = "u_icache_tag0";
        3: memory_name = "u_icache_tag1";
        4: memory_name = "u_dcache_data0";
        5: memory_name = "u_dcache_data1";
        6: memory_name = "u_dcache_tag0";
        7: memory_name = "u_dcache_tag1";
        8: memory_name = "u_register_file0";
        9: memory_name = "u_register_file1";
        10: memory_name = "u_slice_table";
        11: memory_name = "u_slice_signature";
        default: memory_name = "u_slice_status";
      endcase
    end
  endfunction

  function integer memory_words;
    input integer memory;
    begin
      if (memory == 0 || memory == 1 || memory == 4 || memory == 5)
        memory_words = 512;
      else if (memory == 8 || memory == 9)
        memory_words = 32;
      else
        memory_words = 256;
    end
  endfunction

  // Count cycles while each engine works on each memory
  integer memory_cycles [0:12];
  integer macro_accesses [0:12];
  integer engine_cycles [0:1];
  integer test_cycles = 0;
  integer counted_cycles = 0;
  reg counting = 1'b0;
  reg [12:0] memory_busy_before = 13'h0;
  integer m;

  task clear_counts;
    begin
      for (m = 0; m < 13; m = m + 1) begin
        memory_cycles[m] = 0;
        macro_accesses[m] = 0;
      end
      engine_cycles[0] = 0;
      engine_cycles[1] = 0;
      test_cycles = 0;
      counted_cycles = 0;
      memory_busy_before = 13'h0;
    end
  endtask

  always @(posedge strobe) begin : count
    integer memory;
    if (counting) begin
      counted_cycles = counted_cycles + 1;
      if (dut.production_busy === 1'b1)
        test_cycles = test_cycles + 1;
      if (engine_busy[0] === 1'b1)
        engine_cycles[0] = engine_cycles[0] + 1;
      if (engine_busy[1] === 1'b1)
        engine_cycles[1] = engine_cycles[1] + 1;
      for (memory = 0; memory < 13; memory = memory + 1) begin
        if (memory_busy[memory] === 1'b1)
          memory_cycles[memory] = memory_cycles[memory] + 1;
        if (memory_busy[memory] === 1'b1 && macro_enable[memory] === 1'b1)
          macro_accesses[memory] = macro_accesses[memory] + 1;
        if (memory_busy_before[memory] === 1'b1 && memory_busy[memory] !== 1'b1)
          $display("production_tb: %0.1f us, engine %0d done with memory %0d (%0s) after %0d cycles",
                   $realtime / 1000.0, memory < 8 ? 0 : 1, memory, memory_name(memory), memory_cycles[memory]);
      end
      memory_busy_before = memory_busy;
    end
  end

  // Measure the clock arrival and the read delay at one macro
  realtime clock_time = 0;
  realtime probe_clock_time = 0;
  real clock_arrival_ns = 0.0;
  real read_delay_ns = 0.0;

  always @(posedge clk)
    clock_time = $realtime;

  always @(posedge probe_clock) begin
    probe_clock_time = $realtime;
    if (counting && probe_clock_time - clock_time > clock_arrival_ns)
      clock_arrival_ns = probe_clock_time - clock_time;
  end

  always @(probe_data) begin
    if (counting && $realtime - probe_clock_time > read_delay_ns)
      read_delay_ns = $realtime - probe_clock_time;
  end

  task report_cycles;
    begin
      $display("production_tb: memory  words  accesses  cycles  time at 120 MHz  instance");
      for (m = 0; m < 13; m = m + 1) begin
        if (m == 8 || m == 9)
          $display("production_tb: %6d  %5d  %8s  %6d  %11.2f us  %0s", m, memory_words(m), "flops",
                   memory_cycles[m], memory_cycles[m] * PERIOD_NS / 1000.0, memory_name(m));
        else
          $display("production_tb: %6d  %5d  %8d  %6d  %11.2f us  %0s", m, memory_words(m), macro_accesses[m],
                   memory_cycles[m], memory_cycles[m] * PERIOD_NS / 1000.0, memory_name(m));
      end
      $display("production_tb: engine 0 busy %0d cycles (%0.2f us), engine 1 busy %0d cycles (%0.2f us)",
               engine_cycles[0], engine_cycles[0] * PERIOD_NS / 1000.0,
               engine_cycles[1], engine_cycles[1] * PERIOD_NS / 1000.0);
      $display("production_tb: production test busy %0d cycles (%0.2f us) from the start command to done",
               test_cycles, test_cycles * PERIOD_NS / 1000.0);
      $display("production_tb: u_icache_data0 clock pin up to %0.3f ns after clk, A_DOUT up to %0.3f ns after it",
               clock_arrival_ns, read_delay_ns);
    end
  endtask

  // Shift one frame
  // The first rising edge with ring_sel high captures, the next 138 shift, and
  // ring_out shows bit i of the capture before shift i+1.
  reg [FRAME_BITS-1:0] frame_read;
  integer frames = 0;
  integer bit_index;

  task send_frame;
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
      repeat (RING_GAP) @(negedge ring_clk);
      frames = frames + 1;
      if (^frame_read === 1'bx)
        fail($sformatf("ring_out unknown in frame %0d", frames));
    end
  endtask

  wire [7:0]  control_read = frame_read[123:116];
  wire [71:0] results_read = frame_read[71:0];

  // Read the ring program
  // Every line that begins with four hex fields is a frame, and the rest are comments.
  reg [3:0]  program_step [0:PROGRAM_FRAMES-1];
  reg [13:0] program_cache [0:PROGRAM_FRAMES-1];
  reg [7:0]  program_control [0:PROGRAM_FRAMES-1];
  reg [43:0] program_table [0:PROGRAM_FRAMES-1];
  integer program_frames = 0;
  string program_file;

  task read_program;
    integer file;
    integer fields;
    string text;
    reg [43:0] step_field;
    reg [43:0] cache_field;
    reg [43:0] control_field;
    reg [43:0] table_field;
    begin
      file = $fopen(program_file, "r");
      if (file == 0)
        fail($sformatf("cannot open %0s", program_file));
      else begin
        while (!$feof(file) && program_frames < PROGRAM_FRAMES) begin
          if ($fgets(text, file) != 0) begin
            fields = $sscanf(text, "%h %h %h %h", step_field, cache_field, control_field, table_field);
            if (fields == 4) begin
              program_step[program_frames] = step_field[3:0];
              program_cache[program_frames] = cache_field[13:0];
              program_control[program_frames] = control_field[7:0];
              program_table[program_frames] = table_field;
              program_frames = program_frames + 1;
            end
          end
        end
        $fclose(file);
      end
      $display("production_tb: %0d frames read from %0s", program_frames, program_file);
    end
  endtask

  // Run the ring program
  reg       result_failed;
  reg [3:0] result_memory;
  reg [8:0] result_address;
  reg [4:0] result_bit;
  integer line;
  integer polls;
  reg [3:0] step;
  reg [FRAME_BITS-1:0] frame;
  reg busy_seen;
  reg finished;

  task run_program;
    begin
      result_failed = 1'b1;
      result_memory = 4'hF;
      result_address = 9'h1FF;
      result_bit = 5'h1F;
      clear_counts;
      for (line = 0; line < program_frames; line = line + 1) begin
        step = program_step[line];
        frame = {program_cache[line], program_control[line], program_table[line], 72'h0};
        polls = 0;
        finished = 1'b0;
        busy_seen = 1'b0;
        case (step)
          1: begin
            while (!finished && polls < READY_FRAMES) begin
              send_frame(frame);
              polls = polls + 1;
              finished = control_read[5] === 1'b1 && control_read[6] === 1'b0;
            end
            if (finished)
              $display("production_tb: %0.1f us, core domain ready after %0d frames", $realtime / 1000.0, polls);
            else
              fail($sformatf("core domain not ready after %0d frames (S1 0x%02h)", polls, control_read));
          end
          2: begin
            counting = 1'b1;
            send_frame(frame);
            $display("production_tb: %0.1f us, frame %0d sent (S1 0x%02h)", $realtime / 1000.0, line + 1,
                     frame[123:116]);
          end
          3: begin
            while (!finished && polls < DONE_FRAMES) begin
              send_frame(frame);
              polls = polls + 1;
              if (control_read[2] === 1'b1)
                busy_seen = 1'b1;
              finished = control_read[2] === 1'b0 && control_read[3] === 1'b1;
              if (polls % 10 == 0 && !finished)
                $display("production_tb: %0.1f us, %0d frames, production test busy %b", $realtime / 1000.0,
                         polls, control_read[2]);
            end
            counting = 1'b0;
            if (!busy_seen)
              fail("production test never read busy");
            if (!finished)
              fail($sformatf("production test not done after %0d frames (S1 0x%02h)", polls, control_read));
            result_failed = control_read[4];
            result_memory = results_read[52:49];
            result_address = results_read[61:53];
            result_bit = results_read[66:62];
            $display("production_tb: %0.1f us, done after %0d frames: failed %b, memory %0d, address %0d, bit %0d",
                     $realtime / 1000.0, polls, result_failed, result_memory, result_address, result_bit);
          end
          default: fail($sformatf("unknown step %0d in frame %0d of the program", step, line + 1));
        endcase
      end
    end
  endtask

  // Read every register through both core ports
  // Production test leaves every word at zero. Data comes out two cycles after
  // the address, so the check runs two rows behind.
  integer row;

  task check_registers_zero;
    integer wrong;
    begin
      wrong = 0;
      for (row = 0; row < 34; row = row + 1) begin
        @(negedge clk);
        core_rf0_ra = row[4:0];
        core_rf0_rb = 5'd31 - row[4:0];
        core_rf1_ra = row[4:0];
        core_rf1_rb = 5'd31 - row[4:0];
        @(posedge strobe);
        if (row >= 2 && (core_rf0_rdata_a !== 32'h0 || core_rf0_rdata_b !== 32'h0
                         || core_rf1_rdata_a !== 32'h0 || core_rf1_rdata_b !== 32'h0)) begin
          wrong = wrong + 1;
          fail($sformatf("register %0d reads %h %h %h %h after production test", row - 2, core_rf0_rdata_a,
                         core_rf0_rdata_b, core_rf1_rdata_a, core_rf1_rdata_b));
        end
      end
      if (wrong == 0)
        $display("production_tb: every register of both files reads 0 on both ports");
    end
  endtask

  task wait_caches_ready;
    integer cycles;
    begin
      cycles = 0;
      while (cycles < 3000 && !(core_if_ready === 1'b1 && core_d_ready === 1'b1)) begin
        @(posedge strobe);
        cycles = cycles + 1;
      end
      if (core_if_ready === 1'b1 && core_d_ready === 1'b1)
        $display("production_tb: both cache ports ready %0d cycles after done was read", cycles);
      else
        fail("cache ports not ready 3000 cycles after production test");
    end
  endtask

`ifdef BENCH_FAULTS
  // Register-file faults
  // The bench's SRAM models do not reach the register files, which are flops in
  // the netlist, so their faults are forces on the flops' output nets.
  localparam integer REGISTER_NONE = 0;
  localparam integer REGISTER_STUCK = 1;
  localparam integer REGISTER_TRANSITION = 2;
  localparam integer REGISTER_COUPLING = 3;
  integer register_fault = REGISTER_NONE;
  reg transition_held = 1'b0;
  reg victim_forced = 1'b0;

  // Hold the transition victim once it reads 0, so that it can never rise again
  always @(dut.\u_register_file0.g_row[31].stored[0] ) begin
    if (register_fault == REGISTER_TRANSITION && !transition_held
        && dut.\u_register_file0.g_row[31].stored[0]  === 1'b0) begin
      force dut.\u_register_file0.g_row[31].stored[0]  = 1'b0;
      transition_held = 1'b1;
    end
  end

  // Set the coupling victim on each rise of the aggressor, until the victim's row is written
  always @(posedge dut.\u_register_file0.g_row[20].stored[3] ) begin
    if (register_fault == REGISTER_COUPLING) begin
      force dut.\u_register_file0.g_row[11].stored[26]  = 1'b1;
      victim_forced = 1'b1;
    end
  end

  always @(posedge dut.\u_register_file0.g_row[11].stored[26]$_DFF_P_ .CLK) begin
    if (victim_forced) begin
      release dut.\u_register_file0.g_row[11].stored[26] ;
      victim_forced = 1'b0;
    end
  end

  task clear_register_faults;
    begin
      register_fault = REGISTER_NONE;
      release dut.\u_register_file1.g_row[7].stored[30] ;
      release dut.\u_register_file0.g_row[31].stored[0] ;
      release dut.\u_register_file0.g_row[11].stored[26] ;
      transition_held = 1'b0;
      victim_forced = 1'b0;
    end
  endtask

  // Inject one fault and name the report that March C- must give
  string fault_label;
  integer expect_memory;
  integer expect_address;
  integer expect_bit;

  task inject_fault;
    input integer index;
    begin
      case (index)
        0: begin
          fault_label = "stuck-at-0, u_icache_data1 word 300 bit 17";
          bench_faults::inject(bench_faults::FAULT_STUCK_AT, "icache_data1", 300, 17, 1'b0);
          expect_memory = 1; expect_address = 300; expect_bit = 17;
        end
        1: begin
          fault_label = "transition to 1, u_dcache_data0 word 77 bit 5";
          bench_faults::inject(bench_faults::FAULT_TRANSITION, "dcache_data0", 77, 5, 1'b1);
          expect_memory = 4; expect_address = 77; expect_bit = 5;
        end
        2: begin
          fault_label = "coupling, u_dcache_data1 word 401 bit 0 rising sets word 399 bit 31";
          bench_faults::inject_coupling("dcache_data1", 401, 0, 1'b1, 399, 31, 1'b1);
          expect_memory = 5; expect_address = 399; expect_bit = 31;
        end
        3: begin
          fault_label = "stuck-at-1, u_icache_tag1 word 200 bit 15";
          bench_faults::inject(bench_faults::FAULT_STUCK_AT, "icache_tag1", 200, 15, 1'b1);
          expect_memory = 3; expect_address = 200; expect_bit = 15;
        end
        4: begin
          fault_label = "transition to 0, u_dcache_tag0 word 18 bit 9";
          bench_faults::inject(bench_faults::FAULT_TRANSITION, "dcache_tag0", 18, 9, 1'b0);
          expect_memory = 6; expect_address = 18; expect_bit = 9;
        end
        5: begin
          fault_label = "coupling, u_icache_tag0 word 130 bit 14 rising sets word 129 bit 1";
          bench_faults::inject_coupling("icache_tag0", 130, 14, 1'b1, 129, 1, 1'b1);
          expect_memory = 2; expect_address = 129; expect_bit = 1;
        end
        6: begin
          fault_label = "stuck-at-0, u_slice_table word 255 bit 0";
          bench_faults::inject(bench_faults::FAULT_STUCK_AT, "slice_table", 255, 0, 1'b0);
          expect_memory = 10; expect_address = 255; expect_bit = 0;
        end
        7: begin
          fault_label = "transition to 1, u_slice_status word 64 bit 22";
          bench_faults::inject(bench_faults::FAULT_TRANSITION, "slice_status", 64, 22, 1'b1);
          expect_memory = 12; expect_address = 64; expect_bit = 22;
        end
        8: begin
          fault_label = "coupling, u_slice_signature word 3 bit 8 rising sets word 2 bit 7";
          bench_faults::inject_coupling("slice_signature", 3, 8, 1'b1, 2, 7, 1'b1);
          expect_memory = 11; expect_address = 2; expect_bit = 7;
        end
        9: begin
          fault_label = "stuck-at-1, u_register_file1 register 7 bit 30";
          register_fault = REGISTER_STUCK;
          force dut.\u_register_file1.g_row[7].stored[30]  = 1'b1;
          expect_memory = 9; expect_address = 7; expect_bit = 30;
        end
        10: begin
          fault_label = "transition to 1, u_register_file0 register 31 bit 0";
          register_fault = REGISTER_TRANSITION;
          expect_memory = 8; expect_address = 31; expect_bit = 0;
        end
        default: begin
          fault_label = "coupling, u_register_file0 register 20 bit 3 rising sets register 11 bit 26";
          register_fault = REGISTER_COUPLING;
          expect_memory = 8; expect_address = 11; expect_bit = 26;
        end
      endcase
    end
  endtask

  integer fault_index;
  integer detected = 0;
  localparam integer FAULTS = 12;
`endif

  initial begin
    if (!$value$plusargs("program=%s", program_file))
      program_file = "tests/cases/production_march.txt";
    read_program;

    // Reset both domains, the ring first
    $display("production_tb: both resets asserted");
    repeat (10) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("production_tb: resets released");

    // Run the fault-free test
    run_program;
    if (result_failed !== 1'b0 || result_memory !== 4'd0 || result_address !== 9'd0 || result_bit !== 5'd0)
      fail($sformatf("fault-free run reported failed %b, memory %0d, address %0d, bit %0d", result_failed,
                     result_memory, result_address, result_bit));
    report_cycles;
    wait_caches_ready;
    check_registers_zero;

`ifdef BENCH_FAULTS
    // Run the test once for each fault
    for (fault_index = 0; fault_index < FAULTS; fault_index = fault_index + 1) begin
      inject_fault(fault_index);
      $display("production_tb: fault %0d: %0s", fault_index + 1, fault_label);
      run_program;
      if (fault_index < 9 && bench_faults::selections != 1)
        fail($sformatf("fault %0d: target matched %0d macros", fault_index + 1, bench_faults::selections));
      if (result_failed === 1'b1 && result_memory == expect_memory && result_address == expect_address
          && result_bit == expect_bit) begin
        detected = detected + 1;
        $display("production_tb: fault %0d reported as memory %0d, address %0d, bit %0d", fault_index + 1,
                 result_memory, result_address, result_bit);
      end else begin
        fail($sformatf("fault %0d reported failed %b, memory %0d, address %0d, bit %0d, expected %0d %0d %0d",
                       fault_index + 1, result_failed, result_memory, result_address, result_bit,
                       expect_memory, expect_address, expect_bit));
      end
      bench_faults::clear();
      clear_register_faults;
    end
    $display("production_tb: %0d of %0d faults reported", detected, FAULTS);
`endif

    if (errors == 0)
      $display("production_tb: PASS, %0d frames", frames);
    else
      $display("production_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule

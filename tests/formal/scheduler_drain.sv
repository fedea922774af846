// Scheduler drain condition

`define SAME(name) (original.name == mutant.name)

module scheduler_drain
  import barometer_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic fault_clear,
  input  logic production_start,
  input  logic table_request,
  input  logic [1:0] table_command,
  input  logic [1:0] table_macro,
  input  logic [7:0] table_entry,
  input  logic [31:0] table_wdata,
  input  logic icache_idle,
  input  logic dcache_idle,
  input  logic [ENGINES-1:0] engine_slice_busy,
  input  logic [ENGINES-1:0] engine_prediction_done,
  input  logic [ENGINES-1:0] engine_slice_done,
  input  logic [ENGINES*32-1:0] engine_slice_signature,
  input  logic [ENGINES-1:0] engine_slice_failed,
  input  logic [ENGINES*12-1:0] engine_slice_idle_cycles,
  input  logic [ENGINES-1:0] engine_production_busy,
  input  logic [ENGINES-1:0] engine_production_done,
  input  logic [ENGINES-1:0] engine_production_failed,
  input  logic [ENGINES*4-1:0] engine_failed_memory,
  input  logic [ENGINES*9-1:0] engine_failed_address,
  input  logic [ENGINES*5-1:0] engine_failed_bit,
  input  logic [31:0] table_memory_rdata,
  input  logic [31:0] signature_memory_rdata,
  input  logic [31:0] status_memory_rdata
);

  // Codes of the scheduler's production_state_t
  localparam logic [2:0] PRODUCTION_IDLE = 3'd0;
  localparam logic [2:0] PRODUCTION_DRAIN = 3'd1;
  localparam logic [2:0] PRODUCTION_RUN = 3'd2;
  localparam logic [2:0] PRODUCTION_FILL = 3'd3;

  // Outputs of both copies
  logic original_table_response;
  logic mutant_table_response;
  logic [31:0] original_table_rdata;
  logic [31:0] mutant_table_rdata;
  logic original_core_fault;
  logic mutant_core_fault;
  logic original_production_busy;
  logic mutant_production_busy;
  logic original_production_done;
  logic mutant_production_done;
  logic original_production_failed;
  logic mutant_production_failed;
  logic original_table_busy;
  logic mutant_table_busy;
  logic [7:0] original_first_fail_slice;
  logic [7:0] mutant_first_fail_slice;
  logic original_slice_failed;
  logic mutant_slice_failed;
  logic [7:0] original_pass_count;
  logic [7:0] mutant_pass_count;
  logic [19:0] original_last_pass_cycles;
  logic [19:0] mutant_last_pass_cycles;
  logic [11:0] original_max_slice_cycles;
  logic [11:0] mutant_max_slice_cycles;
  logic [3:0] original_failed_memory;
  logic [3:0] mutant_failed_memory;
  logic [8:0] original_failed_address;
  logic [8:0] mutant_failed_address;
  logic [4:0] original_failed_bit;
  logic [4:0] mutant_failed_bit;
  logic original_production_mode;
  logic mutant_production_mode;
  logic original_cache_invalidate;
  logic mutant_cache_invalidate;
  logic [ENGINES-1:0] original_engine_slice_start;
  logic [ENGINES-1:0] mutant_engine_slice_start;
  logic [ENGINES*4-1:0] original_engine_slice_memory;
  logic [ENGINES*4-1:0] mutant_engine_slice_memory;
  logic [ENGINES*9-1:0] original_engine_slice_base;
  logic [ENGINES*9-1:0] mutant_engine_slice_base;
  logic [ENGINES-1:0] original_engine_production_start;
  logic [ENGINES-1:0] mutant_engine_production_start;
  logic original_table_memory_request;
  logic mutant_table_memory_request;
  logic original_table_memory_write;
  logic mutant_table_memory_write;
  logic [7:0] original_table_memory_address;
  logic [7:0] mutant_table_memory_address;
  logic [31:0] original_table_memory_wdata;
  logic [31:0] mutant_table_memory_wdata;
  logic original_signature_memory_request;
  logic mutant_signature_memory_request;
  logic original_signature_memory_write;
  logic mutant_signature_memory_write;
  logic [7:0] original_signature_memory_address;
  logic [7:0] mutant_signature_memory_address;
  logic [31:0] original_signature_memory_wdata;
  logic [31:0] mutant_signature_memory_wdata;
  logic original_status_memory_request;
  logic mutant_status_memory_request;
  logic original_status_memory_write;
  logic mutant_status_memory_write;
  logic [7:0] original_status_memory_address;
  logic [7:0] mutant_status_memory_address;
  logic [31:0] original_status_memory_wdata;
  logic [31:0] mutant_status_memory_wdata;

  test_scheduler #(.ENGINES(ENGINES)) original (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .fault_clear(fault_clear),
    .production_start(production_start),
    .table_request(table_request),
    .table_command(table_command),
    .table_macro(table_macro),
    .table_entry(table_entry),
    .table_wdata(table_wdata),
    .icache_idle(icache_idle),
    .dcache_idle(dcache_idle),
    .engine_slice_busy(engine_slice_busy),
    .engine_prediction_done(engine_prediction_done),
    .engine_slice_done(engine_slice_done),
    .engine_slice_signature(engine_slice_signature),
    .engine_slice_failed(engine_slice_failed),
    .engine_slice_idle_cycles(engine_slice_idle_cycles),
    .engine_production_busy(engine_production_busy),
    .engine_production_done(engine_production_done),
    .engine_production_failed(engine_production_failed),
    .engine_failed_memory(engine_failed_memory),
    .engine_failed_address(engine_failed_address),
    .engine_failed_bit(engine_failed_bit),
    .table_memory_rdata(table_memory_rdata),
    .signature_memory_rdata(signature_memory_rdata),
    .status_memory_rdata(status_memory_rdata),
    .table_response(original_table_response),
    .table_rdata(original_table_rdata),
    .core_fault(original_core_fault),
    .production_busy(original_production_busy),
    .production_done(original_production_done),
    .production_failed(original_production_failed),
    .table_busy(original_table_busy),
    .first_fail_slice(original_first_fail_slice),
    .slice_failed(original_slice_failed),
    .pass_count(original_pass_count),
    .last_pass_cycles(original_last_pass_cycles),
    .max_slice_cycles(original_max_slice_cycles),
    .failed_memory(original_failed_memory),
    .failed_address(original_failed_address),
    .failed_bit(original_failed_bit),
    .production_mode(original_production_mode),
    .cache_invalidate(original_cache_invalidate),
    .engine_slice_start(original_engine_slice_start),
    .engine_slice_memory(original_engine_slice_memory),
    .engine_slice_base(original_engine_slice_base),
    .engine_production_start(original_engine_production_start),
    .table_memory_request(original_table_memory_request),
    .table_memory_write(original_table_memory_write),
    .table_memory_address(original_table_memory_address),
    .table_memory_wdata(original_table_memory_wdata),
    .signature_memory_request(original_signature_memory_request),
    .signature_memory_write(original_signature_memory_write),
    .signature_memory_address(original_signature_memory_address),
    .signature_memory_wdata(original_signature_memory_wdata),
    .status_memory_request(original_status_memory_request),
    .status_memory_write(original_status_memory_write),
    .status_memory_address(original_status_memory_address),
    .status_memory_wdata(original_status_memory_wdata)
  );

  test_scheduler_mutant #(.ENGINES(ENGINES)) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .fault_clear(fault_clear),
    .production_start(production_start),
    .table_request(table_request),
    .table_command(table_command),
    .table_macro(table_macro),
    .table_entry(table_entry),
    .table_wdata(table_wdata),
    .icache_idle(icache_idle),
    .dcache_idle(dcache_idle),
    .engine_slice_busy(engine_slice_busy),
    .engine_prediction_done(engine_prediction_done),
    .engine_slice_done(engine_slice_done),
    .engine_slice_signature(engine_slice_signature),
    .engine_slice_failed(engine_slice_failed),
    .engine_slice_idle_cycles(engine_slice_idle_cycles),
    .engine_production_busy(engine_production_busy),
    .engine_production_done(engine_production_done),
    .engine_production_failed(engine_production_failed),
    .engine_failed_memory(engine_failed_memory),
    .engine_failed_address(engine_failed_address),
    .engine_failed_bit(engine_failed_bit),
    .table_memory_rdata(table_memory_rdata),
    .signature_memory_rdata(signature_memory_rdata),
    .status_memory_rdata(status_memory_rdata),
    .table_response(mutant_table_response),
    .table_rdata(mutant_table_rdata),
    .core_fault(mutant_core_fault),
    .production_busy(mutant_production_busy),
    .production_done(mutant_production_done),
    .production_failed(mutant_production_failed),
    .table_busy(mutant_table_busy),
    .first_fail_slice(mutant_first_fail_slice),
    .slice_failed(mutant_slice_failed),
    .pass_count(mutant_pass_count),
    .last_pass_cycles(mutant_last_pass_cycles),
    .max_slice_cycles(mutant_max_slice_cycles),
    .failed_memory(mutant_failed_memory),
    .failed_address(mutant_failed_address),
    .failed_bit(mutant_failed_bit),
    .production_mode(mutant_production_mode),
    .cache_invalidate(mutant_cache_invalidate),
    .engine_slice_start(mutant_engine_slice_start),
    .engine_slice_memory(mutant_engine_slice_memory),
    .engine_slice_base(mutant_engine_slice_base),
    .engine_production_start(mutant_engine_production_start),
    .table_memory_request(mutant_table_memory_request),
    .table_memory_write(mutant_table_memory_write),
    .table_memory_address(mutant_table_memory_address),
    .table_memory_wdata(mutant_table_memory_wdata),
    .signature_memory_request(mutant_signature_memory_request),
    .signature_memory_write(mutant_signature_memory_write),
    .signature_memory_address(mutant_signature_memory_address),
    .signature_memory_wdata(mutant_signature_memory_wdata),
    .status_memory_request(mutant_status_memory_request),
    .status_memory_write(mutant_status_memory_write),
    .status_memory_address(mutant_status_memory_address),
    .status_memory_wdata(mutant_status_memory_wdata)
  );

  // Mark the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start both copies from one state, in reset
  always @* if (!started) begin
    assume (!rst_n);
    assume (`SAME(cache_invalidate));
    assume (`SAME(core_fault));
    assume (`SAME(current_entry));
    assume (`SAME(engine_production_start));
    assume (`SAME(engine_slice_base));
    assume (`SAME(engine_slice_memory));
    assume (`SAME(engine_slice_start));
    assume (`SAME(failed_address));
    assume (`SAME(failed_bit));
    assume (`SAME(failed_memory));
    assume (`SAME(fill_active));
    assume (`SAME(fill_base));
    assume (`SAME(fill_entry));
    assume (`SAME(fill_memory));
    assume (`SAME(first_fail_slice));
    assume (`SAME(found));
    assume (`SAME(found_base));
    assume (`SAME(found_memory));
    assume (`SAME(last_pass_cycles));
    assume (`SAME(max_slice_cycles));
    assume (`SAME(pass_count));
    assume (`SAME(pass_cycles));
    assume (`SAME(pointer));
    assume (`SAME(production_busy));
    assume (`SAME(production_done));
    assume (`SAME(production_done_mask));
    assume (`SAME(production_failed));
    assume (`SAME(production_mode));
    assume (`SAME(production_state));
    assume (`SAME(reading));
    assume (`SAME(ring_entry));
    assume (`SAME(ring_issue));
    assume (`SAME(ring_issue_read));
    assume (`SAME(ring_macro));
    assume (`SAME(ring_middle));
    assume (`SAME(ring_middle_read));
    assume (`SAME(ring_pending));
    assume (`SAME(ring_read));
    assume (`SAME(ring_result));
    assume (`SAME(ring_result_read));
    assume (`SAME(ring_wdata));
    assume (`SAME(running));
    assume (`SAME(signature_memory_address));
    assume (`SAME(signature_memory_request));
    assume (`SAME(signature_memory_wdata));
    assume (`SAME(signature_memory_write));
    assume (`SAME(signature_pending));
    assume (`SAME(signature_value));
    assume (`SAME(slice_failed));
    assume (`SAME(status_failed));
    assume (`SAME(status_idle_cycles));
    assume (`SAME(status_memory_address));
    assume (`SAME(status_memory_request));
    assume (`SAME(status_memory_wdata));
    assume (`SAME(status_memory_write));
    assume (`SAME(status_pending));
    assume (`SAME(table_memory_address));
    assume (`SAME(table_memory_request));
    assume (`SAME(table_memory_wdata));
    assume (`SAME(table_memory_write));
    assume (`SAME(table_rdata));
    assume (`SAME(table_response));
    assume (`SAME(walk_engine_issue));
    assume (`SAME(walk_engine_middle));
    assume (`SAME(walk_engine_result));
    assume (`SAME(walk_read_issue));
    assume (`SAME(walk_read_middle));
    assume (`SAME(walk_read_result));
    assume (`SAME(wrapped));
  end

  // Count the cycles since the core reset
  logic [9:0] since_reset = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_reset <= '0;
    else if (since_reset != 10'd1023)
      since_reset <= since_reset + 10'd1;
  end

  // Remember recent command pulses and idle caches in production mode
  logic [1:0] command_before = '0;
  logic icache_held = 1'b0;
  logic dcache_held = 1'b0;
  logic icache_released = 1'b0;
  logic dcache_released = 1'b0;

  always_ff @(posedge clk) begin
    command_before <= {command_before[0], table_request | production_start | fault_clear};
    icache_held <= rst_n & icache_idle & original_production_mode;
    dcache_held <= rst_n & dcache_idle & original_production_mode;
    icache_released <= rst_n & icache_held & original_cache_invalidate & !original_production_mode;
    dcache_released <= rst_n & dcache_held & original_cache_invalidate & !original_production_mode;
  end

  // Space the command pulses
  // Each pulse comes from one update of the configuration ring, and the next update needs
  // the whole handshake with the ring domain, so no pulse follows another within two cycles.
  always @* if (command_before != 2'b00) assume (!table_request && !production_start && !fault_clear);

  // Keep both caches busy while they invalidate after the core reset
  always @* if (since_reset < 10'd500) assume (!icache_idle && !dcache_idle);

  // Keep an idle cache idle in production mode, and busy after the invalidation that ends it
  always @* if (rst_n && icache_held) assume (icache_idle);
  always @* if (rst_n && dcache_held) assume (dcache_idle);
  always @* if (rst_n && icache_released) assume (!icache_idle);
  always @* if (rst_n && dcache_released) assume (!dcache_idle);

  // Compare every output
  always @* if (started) begin
    assert (original_table_response == mutant_table_response);
    assert (original_table_rdata == mutant_table_rdata);
    assert (original_core_fault == mutant_core_fault);
    assert (original_production_busy == mutant_production_busy);
    assert (original_production_done == mutant_production_done);
    assert (original_production_failed == mutant_production_failed);
    assert (original_table_busy == mutant_table_busy);
    assert (original_first_fail_slice == mutant_first_fail_slice);
    assert (original_slice_failed == mutant_slice_failed);
    assert (original_pass_count == mutant_pass_count);
    assert (original_last_pass_cycles == mutant_last_pass_cycles);
    assert (original_max_slice_cycles == mutant_max_slice_cycles);
    assert (original_failed_memory == mutant_failed_memory);
    assert (original_failed_address == mutant_failed_address);
    assert (original_failed_bit == mutant_failed_bit);
    assert (original_production_mode == mutant_production_mode);
    assert (original_cache_invalidate == mutant_cache_invalidate);
    assert (original_engine_slice_start == mutant_engine_slice_start);
    assert (original_engine_slice_memory == mutant_engine_slice_memory);
    assert (original_engine_slice_base == mutant_engine_slice_base);
    assert (original_engine_production_start == mutant_engine_production_start);
    assert (original_table_memory_request == mutant_table_memory_request);
    assert (original_table_memory_write == mutant_table_memory_write);
    assert (original_table_memory_address == mutant_table_memory_address);
    assert (original_table_memory_wdata == mutant_table_memory_wdata);
    assert (original_signature_memory_request == mutant_signature_memory_request);
    assert (original_signature_memory_write == mutant_signature_memory_write);
    assert (original_signature_memory_address == mutant_signature_memory_address);
    assert (original_signature_memory_wdata == mutant_signature_memory_wdata);
    assert (original_status_memory_request == mutant_status_memory_request);
    assert (original_status_memory_write == mutant_status_memory_write);
    assert (original_status_memory_address == mutant_status_memory_address);
    assert (original_status_memory_wdata == mutant_status_memory_wdata);
  end

  // Compare the registers that the mutation leaves alone
  always @* if (started) begin
    assert (`SAME(cache_invalidate));
    assert (`SAME(core_fault));
    assert (`SAME(current_entry));
    assert (`SAME(engine_production_start));
    assert (`SAME(engine_slice_base));
    assert (`SAME(engine_slice_memory));
    assert (`SAME(engine_slice_start));
    assert (`SAME(failed_address));
    assert (`SAME(failed_bit));
    assert (`SAME(failed_memory));
    assert (`SAME(fill_active));
    assert (`SAME(fill_base));
    assert (`SAME(fill_entry));
    assert (`SAME(fill_memory));
    assert (`SAME(first_fail_slice));
    assert (`SAME(found));
    assert (`SAME(found_base));
    assert (`SAME(found_memory));
    assert (`SAME(last_pass_cycles));
    assert (`SAME(max_slice_cycles));
    assert (`SAME(pass_count));
    assert (`SAME(pass_cycles));
    assert (`SAME(pointer));
    assert (`SAME(production_busy));
    assert (`SAME(production_done));
    assert (`SAME(production_done_mask));
    assert (`SAME(production_failed));
    assert (`SAME(production_mode));
    assert (`SAME(production_state));
    assert (`SAME(reading));
    assert (`SAME(ring_entry));
    assert (`SAME(ring_issue));
    assert (`SAME(ring_issue_read));
    assert (`SAME(ring_macro));
    assert (`SAME(ring_middle));
    assert (`SAME(ring_middle_read));
    assert (`SAME(ring_pending));
    assert (`SAME(ring_read));
    assert (`SAME(ring_result));
    assert (`SAME(ring_result_read));
    assert (`SAME(ring_wdata));
    assert (`SAME(running));
    assert (`SAME(signature_memory_address));
    assert (`SAME(signature_memory_request));
    assert (`SAME(signature_memory_wdata));
    assert (`SAME(signature_memory_write));
    assert (`SAME(signature_pending));
    assert (`SAME(signature_value));
    assert (`SAME(slice_failed));
    assert (`SAME(status_failed));
    assert (`SAME(status_idle_cycles));
    assert (`SAME(status_memory_address));
    assert (`SAME(status_memory_request));
    assert (`SAME(status_memory_wdata));
    assert (`SAME(status_memory_write));
    assert (`SAME(status_pending));
    assert (`SAME(table_memory_address));
    assert (`SAME(table_memory_request));
    assert (`SAME(table_memory_wdata));
    assert (`SAME(table_memory_write));
    assert (`SAME(table_rdata));
    assert (`SAME(table_response));
    assert (`SAME(walk_engine_issue));
    assert (`SAME(walk_engine_middle));
    assert (`SAME(walk_engine_result));
    assert (`SAME(walk_read_issue));
    assert (`SAME(walk_read_middle));
    assert (`SAME(walk_read_result));
    assert (`SAME(wrapped));
  end

  // Hold the invariants of the original that make the comparison inductive
  always @* if (started) begin
    assert (original.production_state <= PRODUCTION_FILL);
    if (original.production_state == PRODUCTION_IDLE && original.fill_active)
      assert (since_reset == {2'b00, original.fill_entry});
    if (original.production_state == PRODUCTION_DRAIN)
      assert (original.production_mode);
    if (original.production_state == PRODUCTION_RUN || original.production_state == PRODUCTION_FILL)
      assert (icache_held && dcache_held && original.production_mode);
  end

endmodule

`undef SAME

// March engine 0 end flags

`define SAME(name) (original.name == mutant.name)

module engine_end_flag
  import barometer_pkg::*;
#(
  parameter int TARGETS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic slice_start,
  input  logic [3:0] slice_memory,
  input  logic [8:0] slice_base,
  input  logic production_start,
  input  logic [TARGETS-1:0] test_grant,
  input  logic [TARGETS*32-1:0] test_rdata,
  input  logic [TARGETS-1:0] slice_write,
  input  logic [TARGETS*4-1:0] slice_word,
  input  logic [TARGETS*32-1:0] slice_delta
);

  localparam logic [31:0] TARGET_MEMORY = 32'h7654_3210;
  localparam logic [31:0] TARGET_ADDRESS_WIDTH = 32'h8899_8899;
  localparam logic [47:0] TARGET_DATA_WIDTH = {6'd16, 6'd16, 6'd32, 6'd32, 6'd16, 6'd16, 6'd32, 6'd32};

  // Codes of the engine's mode_t
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_PREDICT = 2'd1;
  localparam logic [1:0] MODE_TEST = 2'd2;
  localparam logic [1:0] MODE_PRODUCTION = 2'd3;

  // Outputs of both copies
  logic original_slice_busy;
  logic mutant_slice_busy;
  logic original_prediction_done;
  logic mutant_prediction_done;
  logic original_slice_done;
  logic mutant_slice_done;
  logic [31:0] original_slice_signature;
  logic [31:0] mutant_slice_signature;
  logic original_slice_failed;
  logic mutant_slice_failed;
  logic [11:0] original_slice_idle_cycles;
  logic [11:0] mutant_slice_idle_cycles;
  logic original_production_busy;
  logic mutant_production_busy;
  logic original_production_done;
  logic mutant_production_done;
  logic original_production_failed;
  logic mutant_production_failed;
  logic [3:0] original_failed_memory;
  logic [3:0] mutant_failed_memory;
  logic [8:0] original_failed_address;
  logic [8:0] mutant_failed_address;
  logic [4:0] original_failed_bit;
  logic [4:0] mutant_failed_bit;
  logic [TARGETS-1:0] original_test_select;
  logic [TARGETS-1:0] mutant_test_select;
  logic original_test_active;
  logic mutant_test_active;
  logic [4:0] original_test_base;
  logic [4:0] mutant_test_base;
  logic [15:0] original_test_flags;
  logic [15:0] mutant_test_flags;
  logic original_test_request;
  logic mutant_test_request;
  logic original_test_write;
  logic mutant_test_write;
  logic [8:0] original_test_address;
  logic [8:0] mutant_test_address;
  logic original_test_writeback;
  logic mutant_test_writeback;
  logic [31:0] original_test_wdata;
  logic [31:0] mutant_test_wdata;

  march_engine #(.TARGETS(TARGETS), .TARGET_MEMORY(TARGET_MEMORY), .TARGET_ADDRESS_WIDTH(TARGET_ADDRESS_WIDTH), .TARGET_DATA_WIDTH(TARGET_DATA_WIDTH)) original (
    .clk(clk),
    .rst_n(rst_n),
    .slice_start(slice_start),
    .slice_memory(slice_memory),
    .slice_base(slice_base),
    .production_start(production_start),
    .test_grant(test_grant),
    .test_rdata(test_rdata),
    .slice_write(slice_write),
    .slice_word(slice_word),
    .slice_delta(slice_delta),
    .slice_busy(original_slice_busy),
    .prediction_done(original_prediction_done),
    .slice_done(original_slice_done),
    .slice_signature(original_slice_signature),
    .slice_failed(original_slice_failed),
    .slice_idle_cycles(original_slice_idle_cycles),
    .production_busy(original_production_busy),
    .production_done(original_production_done),
    .production_failed(original_production_failed),
    .failed_memory(original_failed_memory),
    .failed_address(original_failed_address),
    .failed_bit(original_failed_bit),
    .test_select(original_test_select),
    .test_active(original_test_active),
    .test_base(original_test_base),
    .test_flags(original_test_flags),
    .test_request(original_test_request),
    .test_write(original_test_write),
    .test_address(original_test_address),
    .test_writeback(original_test_writeback),
    .test_wdata(original_test_wdata)
  );

  march_engine_mutant #(.TARGETS(TARGETS), .TARGET_MEMORY(TARGET_MEMORY), .TARGET_ADDRESS_WIDTH(TARGET_ADDRESS_WIDTH), .TARGET_DATA_WIDTH(TARGET_DATA_WIDTH)) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .slice_start(slice_start),
    .slice_memory(slice_memory),
    .slice_base(slice_base),
    .production_start(production_start),
    .test_grant(test_grant),
    .test_rdata(test_rdata),
    .slice_write(slice_write),
    .slice_word(slice_word),
    .slice_delta(slice_delta),
    .slice_busy(mutant_slice_busy),
    .prediction_done(mutant_prediction_done),
    .slice_done(mutant_slice_done),
    .slice_signature(mutant_slice_signature),
    .slice_failed(mutant_slice_failed),
    .slice_idle_cycles(mutant_slice_idle_cycles),
    .production_busy(mutant_production_busy),
    .production_done(mutant_production_done),
    .production_failed(mutant_production_failed),
    .failed_memory(mutant_failed_memory),
    .failed_address(mutant_failed_address),
    .failed_bit(mutant_failed_bit),
    .test_select(mutant_test_select),
    .test_active(mutant_test_active),
    .test_base(mutant_test_base),
    .test_flags(mutant_test_flags),
    .test_request(mutant_test_request),
    .test_write(mutant_test_write),
    .test_address(mutant_test_address),
    .test_writeback(mutant_test_writeback),
    .test_wdata(mutant_test_wdata)
  );

  // Mark the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start both copies from one state, in reset
  always @* if (!started) begin
    assume (!rst_n);
    assume (`SAME(address_granted));
    assume (`SAME(address_refused));
    assume (`SAME(age_granted));
    assume (`SAME(age_refused));
    assume (`SAME(arrived_select));
    assume (`SAME(arrived_word));
    assume (`SAME(arrived_write));
    assume (`SAME(copy_value));
    assume (`SAME(difference[0]));
    assume (`SAME(difference[1]));
    assume (`SAME(difference[2]));
    assume (`SAME(difference[3]));
    assume (`SAME(difference[4]));
    assume (`SAME(difference[5]));
    assume (`SAME(difference[6]));
    assume (`SAME(difference[7]));
    assume (`SAME(difference[8]));
    assume (`SAME(difference[9]));
    assume (`SAME(difference[10]));
    assume (`SAME(difference[11]));
    assume (`SAME(difference[12]));
    assume (`SAME(difference[13]));
    assume (`SAME(difference[14]));
    assume (`SAME(difference[15]));
    assume (`SAME(element_granted));
    assume (`SAME(element_refused));
    assume (`SAME(event_delta));
    assume (`SAME(failed_address));
    assume (`SAME(failed_bit));
    assume (`SAME(failed_memory));
    assume (`SAME(first_address));
    assume (`SAME(first_complement));
    assume (`SAME(first_difference));
    assume (`SAME(first_expected));
    assume (`SAME(first_last_prediction));
    assume (`SAME(first_last_production));
    assume (`SAME(first_last_test));
    assume (`SAME(first_target));
    assume (`SAME(first_valid_granted));
    assume (`SAME(flags_granted));
    assume (`SAME(flags_refused));
    assume (`SAME(granted_q));
    assume (`SAME(idle_count));
    assume (`SAME(idle_granted));
    assume (`SAME(idle_refused));
    assume (`SAME(misr));
    assume (`SAME(mode_granted));
    assume (`SAME(mode_refused));
    assume (`SAME(operations_granted));
    assume (`SAME(operations_refused));
    assume (`SAME(prediction_done));
    assume (`SAME(production_busy));
    assume (`SAME(production_done));
    assume (`SAME(production_failed));
    assume (`SAME(request_granted));
    assume (`SAME(request_refused));
    assume (`SAME(second_address));
    assume (`SAME(second_complement));
    assume (`SAME(second_difference));
    assume (`SAME(second_expected));
    assume (`SAME(second_last_prediction));
    assume (`SAME(second_last_production));
    assume (`SAME(second_last_test));
    assume (`SAME(second_target));
    assume (`SAME(second_valid));
    assume (`SAME(select_granted));
    assume (`SAME(select_refused));
    assume (`SAME(slice_busy));
    assume (`SAME(slice_done));
    assume (`SAME(slice_failed));
    assume (`SAME(slice_idle_cycles));
    assume (`SAME(slice_signature));
    assume (`SAME(target_granted));
    assume (`SAME(target_refused));
    assume (`SAME(test_active));
    assume (`SAME(test_base));
    assume (`SAME(unmatched_start));
    assume (`SAME(word_granted));
    assume (`SAME(word_refused));
    assume (`SAME(write_granted));
    assume (`SAME(write_refused));
    assume (`SAME(writeback_granted));
    assume (`SAME(writeback_refused));
  end

  // Grant only a presented request of a selected target, as each memory port does
  always @* assume ((test_grant & ~(original_test_select & {TARGETS{original_test_request}})) == '0);

  // Start slices only on the eight cache memories, as the scheduler does with two engines
  always @* if (slice_start) assume (slice_memory <= MEM_DCACHE_TAG1);

  // Compare every output
  always @* if (started) begin
    assert (original_slice_busy == mutant_slice_busy);
    assert (original_prediction_done == mutant_prediction_done);
    assert (original_slice_done == mutant_slice_done);
    assert (original_slice_signature == mutant_slice_signature);
    assert (original_slice_failed == mutant_slice_failed);
    assert (original_slice_idle_cycles == mutant_slice_idle_cycles);
    assert (original_production_busy == mutant_production_busy);
    assert (original_production_done == mutant_production_done);
    assert (original_production_failed == mutant_production_failed);
    assert (original_failed_memory == mutant_failed_memory);
    assert (original_failed_address == mutant_failed_address);
    assert (original_failed_bit == mutant_failed_bit);
    assert (original_test_select == mutant_test_select);
    assert (original_test_active == mutant_test_active);
    assert (original_test_base == mutant_test_base);
    assert (original_test_flags == mutant_test_flags);
    assert (original_test_request == mutant_test_request);
    assert (original_test_write == mutant_test_write);
    assert (original_test_address == mutant_test_address);
    assert (original_test_writeback == mutant_test_writeback);
    assert (original_test_wdata == mutant_test_wdata);
  end

  // Compare the registers that the mutation leaves alone
  always @* if (started) begin
    assert (`SAME(address_granted));
    assert (`SAME(address_refused));
    assert (`SAME(age_granted));
    assert (`SAME(age_refused));
    assert (`SAME(arrived_select));
    assert (`SAME(arrived_word));
    assert (`SAME(arrived_write));
    assert (`SAME(copy_value));
    assert (`SAME(difference[0]));
    assert (`SAME(difference[1]));
    assert (`SAME(difference[2]));
    assert (`SAME(difference[3]));
    assert (`SAME(difference[4]));
    assert (`SAME(difference[5]));
    assert (`SAME(difference[6]));
    assert (`SAME(difference[7]));
    assert (`SAME(difference[8]));
    assert (`SAME(difference[9]));
    assert (`SAME(difference[10]));
    assert (`SAME(difference[11]));
    assert (`SAME(difference[12]));
    assert (`SAME(difference[13]));
    assert (`SAME(difference[14]));
    assert (`SAME(difference[15]));
    assert (`SAME(element_granted));
    assert (`SAME(element_refused));
    assert (`SAME(event_delta));
    assert (`SAME(failed_address));
    assert (`SAME(failed_bit));
    assert (`SAME(failed_memory));
    assert (`SAME(first_address));
    assert (`SAME(first_complement));
    assert (`SAME(first_difference));
    assert (`SAME(first_expected));
    assert (`SAME(first_last_prediction));
    assert (`SAME(first_last_production));
    assert (`SAME(first_target));
    assert (`SAME(first_valid_granted));
    assert (`SAME(flags_granted));
    assert (`SAME(flags_refused));
    assert (`SAME(granted_q));
    assert (`SAME(idle_count));
    assert (`SAME(idle_granted));
    assert (`SAME(idle_refused));
    assert (`SAME(misr));
    assert (`SAME(mode_granted));
    assert (`SAME(mode_refused));
    assert (`SAME(operations_granted));
    assert (`SAME(operations_refused));
    assert (`SAME(prediction_done));
    assert (`SAME(production_busy));
    assert (`SAME(production_done));
    assert (`SAME(production_failed));
    assert (`SAME(request_granted));
    assert (`SAME(request_refused));
    assert (`SAME(second_address));
    assert (`SAME(second_complement));
    assert (`SAME(second_difference));
    assert (`SAME(second_expected));
    assert (`SAME(second_last_prediction));
    assert (`SAME(second_last_production));
    assert (`SAME(second_target));
    assert (`SAME(second_valid));
    assert (`SAME(select_granted));
    assert (`SAME(select_refused));
    assert (`SAME(slice_busy));
    assert (`SAME(slice_done));
    assert (`SAME(slice_failed));
    assert (`SAME(slice_idle_cycles));
    assert (`SAME(slice_signature));
    assert (`SAME(target_granted));
    assert (`SAME(target_refused));
    assert (`SAME(test_active));
    assert (`SAME(test_base));
    assert (`SAME(unmatched_start));
    assert (`SAME(word_granted));
    assert (`SAME(word_refused));
    assert (`SAME(write_granted));
    assert (`SAME(write_refused));
    assert (`SAME(writeback_granted));
    assert (`SAME(writeback_refused));
  end

  // Hold the invariants of the original that make the comparison inductive
  always @* if (started) begin
    if (original.mode == MODE_IDLE || original.mode == MODE_PRODUCTION)
      assert (original.idle_count == original.slice_idle_cycles && !original.test_active && !original.slice_busy && !original.idle_seen);
    if (original.mode == MODE_PREDICT || original.mode == MODE_TEST)
      assert (original.test_active && original.slice_busy);
    if (original.mode == MODE_IDLE)
      assert (original.element == 3'd0 && original.word == 9'd0 && !original.request && !original.operations_left && original.test_select == '0);
    if (original.first_valid && original.first_last_production)
      assert (original.mode == MODE_PRODUCTION);
    if (original.first_valid && original.first_last_test)
      assert (original.mode == MODE_TEST);
    if (original.second_valid && original.second_last_production)
      assert (original.mode == MODE_PRODUCTION);
    if (original.second_valid && original.second_last_test)
      assert (original.mode == MODE_TEST);
    if (original.first_valid && (original.first_last_production || original.first_last_test))
      assert (original.element == 3'd0 && original.word == 9'd0 && !original.request && !original.operations_left);
    if (original.second_valid && (original.second_last_production || original.second_last_test))
      assert (original.element == 3'd0 && original.word == 9'd0 && !original.request && !original.operations_left && !original.first_valid && !original.idle_seen);
  end

  // Let the end flags differ only at the end of production test
  always @* if (started) begin
    if (!`SAME(first_last_test))
      assert (original.first_last_production);
    if (!`SAME(second_last_test))
      assert (original.second_last_production);
  end

endmodule

`undef SAME

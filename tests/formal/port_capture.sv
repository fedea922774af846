// Data cache way 1 capture register

`define SAME(name) (original.name == mutant.name)

module port_capture #(
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_select,
  input  logic                     core_request,
  input  logic [ADDRESS_WIDTH-1:0] core_address,
  input  logic                     func_request,
  input  logic                     func_write,
  input  logic [ADDRESS_WIDTH-1:0] func_address,
  input  logic [DATA_WIDTH-1:0]    func_wdata,
  input  logic [DATA_WIDTH-1:0]    func_mask,
  input  logic [DATA_WIDTH-1:0]    func_old,
  input  logic                     test_select,
  input  logic                     test_active,
  input  logic [ADDRESS_WIDTH-5:0] test_base,
  input  logic [15:0]              test_flags,
  input  logic                     test_request,
  input  logic                     test_write,
  input  logic [ADDRESS_WIDTH-1:0] test_address,
  input  logic                     test_writeback,
  input  logic [DATA_WIDTH-1:0]    test_wdata,
  input  logic [DATA_WIDTH-1:0]    macro_rdata
);

  // Outputs of both copies
  logic [DATA_WIDTH-1:0]    original_func_rdata;
  logic [DATA_WIDTH-1:0]    mutant_func_rdata;
  logic                     original_test_grant;
  logic                     mutant_test_grant;
  logic [DATA_WIDTH-1:0]    original_test_rdata;
  logic [DATA_WIDTH-1:0]    mutant_test_rdata;
  logic                     original_slice_write;
  logic                     mutant_slice_write;
  logic [3:0]               original_slice_word;
  logic [3:0]               mutant_slice_word;
  logic [DATA_WIDTH-1:0]    original_slice_delta;
  logic [DATA_WIDTH-1:0]    mutant_slice_delta;
  logic                     original_macro_enable;
  logic                     mutant_macro_enable;
  logic                     original_macro_write;
  logic                     mutant_macro_write;
  logic                     original_macro_read;
  logic                     mutant_macro_read;
  logic [ADDRESS_WIDTH-1:0] original_macro_address;
  logic [ADDRESS_WIDTH-1:0] mutant_macro_address;
  logic [DATA_WIDTH-1:0]    original_macro_wdata;
  logic [DATA_WIDTH-1:0]    mutant_macro_wdata;
  logic [DATA_WIDTH-1:0]    original_macro_mask;
  logic [DATA_WIDTH-1:0]    mutant_macro_mask;

  // Functional mode only: in shift mode every flop takes scan data
  memory_port #(.ADDRESS_WIDTH(ADDRESS_WIDTH), .DATA_WIDTH(DATA_WIDTH)) original (
    .clk, .rst_n, .shift_mode(1'b0), .core_select, .core_request, .core_address,
    .func_request, .func_write, .func_address, .func_wdata, .func_mask, .func_old,
    .func_rdata(original_func_rdata), .test_select, .test_active, .test_base, .test_flags,
    .test_request, .test_write, .test_address, .test_writeback, .test_wdata,
    .test_grant(original_test_grant), .test_rdata(original_test_rdata),
    .slice_write(original_slice_write), .slice_word(original_slice_word),
    .slice_delta(original_slice_delta), .macro_enable(original_macro_enable),
    .macro_write(original_macro_write), .macro_read(original_macro_read),
    .macro_address(original_macro_address), .macro_wdata(original_macro_wdata),
    .macro_mask(original_macro_mask), .macro_rdata
  );

  memory_port_mutant #(.ADDRESS_WIDTH(ADDRESS_WIDTH), .DATA_WIDTH(DATA_WIDTH)) mutant (
    .clk, .rst_n, .shift_mode(1'b0), .core_select, .core_request, .core_address,
    .func_request, .func_write, .func_address, .func_wdata, .func_mask, .func_old,
    .func_rdata(mutant_func_rdata), .test_select, .test_active, .test_base, .test_flags,
    .test_request, .test_write, .test_address, .test_writeback, .test_wdata,
    .test_grant(mutant_test_grant), .test_rdata(mutant_test_rdata),
    .slice_write(mutant_slice_write), .slice_word(mutant_slice_word),
    .slice_delta(mutant_slice_delta), .macro_enable(mutant_macro_enable),
    .macro_write(mutant_macro_write), .macro_read(mutant_macro_read),
    .macro_address(mutant_macro_address), .macro_wdata(mutant_macro_wdata),
    .macro_mask(mutant_macro_mask), .macro_rdata
  );

  // Mark the first cycle, the last macro edge and the first capture since reset
  logic started = 1'b0;
  logic read_seen = 1'b0;
  logic macro_read_edge = 1'b0;
  logic read_pending_before = 1'b0;
  logic [DATA_WIDTH-1:0] rdata_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    macro_read_edge <= original_macro_enable & original_macro_read;
    read_pending_before <= original.read_pending;
    rdata_before <= macro_rdata;
    if (!rst_n)
      read_seen <= 1'b0;
    else if (original.read_pending)
      read_seen <= 1'b1;
  end

  // Start both copies from one state
  always @* if (!started) begin
    assume (`SAME(capture));
    assume (`SAME(flag_captured));
    assume (`SAME(core_request_held));
    assume (`SAME(core_enable_held));
    assume (`SAME(early_read_held));
    assume (`SAME(own_read_held));
    assume (`SAME(read_address));
  end

  // Keep the port idle in reset, as the cache pipeline, the engine and ready are reset
  always @* if (!rst_n) assume (!func_request && !test_request && !core_select);

  // Change the macro output only after a read edge, since A_REN is low on every write
  always @* if (started && macro_rdata != rdata_before) assume (macro_read_edge);

  // Compare the pins and the engine side in every cycle
  always @* if (started) begin
    assert (original_test_grant == mutant_test_grant);
    assert (original_slice_write == mutant_slice_write);
    assert (original_slice_word == mutant_slice_word);
    assert (original_slice_delta == mutant_slice_delta);
    assert (original_macro_enable == mutant_macro_enable);
    assert (original_macro_write == mutant_macro_write);
    assert (original_macro_read == mutant_macro_read);
    assert (original_macro_address == mutant_macro_address);
    assert (original_macro_wdata == mutant_macro_wdata);
    assert (original_macro_mask == mutant_macro_mask);
  end

  // Follow every macro read out of reset by a capture cycle
  always @* if (started && macro_read_edge && rst_n) assert (original.read_pending);

  // Compare the capture once a read has been taken since reset
  always @* if (started && read_seen) begin
    assert (original_test_rdata == mutant_test_rdata);
    assert (`SAME(capture));
  end

  // Compare the corrected read data in the cycle after a capture
  always @* if (started && read_pending_before) begin
    assert (original_func_rdata == mutant_func_rdata);
    assert (`SAME(flag_captured));
  end

  // Compare the registers that the mutation leaves alone
  always @* if (started) begin
    assert (`SAME(core_request_held));
    assert (`SAME(core_enable_held));
    assert (`SAME(early_read_held));
    assert (`SAME(own_read_held));
    assert (`SAME(read_address));
  end

  // Reach corrected read data that differs in a cycle without a capture
  always @* if (started) cover (read_seen && rst_n && original_func_rdata != mutant_func_rdata);

endmodule

`undef SAME

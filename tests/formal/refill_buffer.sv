// Instruction cache refill buffer

`define SAME(name) (original.name == mutant.name)

module refill_buffer
  import barometer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_request,
  input  logic [31:2] core_address,
  input  logic cache_enable,
  input  logic [5:0] cache_base,
  input  logic production_mode,
  input  logic cache_invalidate,
  input  logic [1:0][31:0] data_rdata,
  input  logic [1:0][15:0] tag_rdata,
  input  logic bus_beat,
  input  logic bus_done,
  input  logic bus_error,
  input  logic [31:0] bus_rdata
);

  // Codes of the pipeline's state_t
  localparam logic [1:0] STATE_RUN = 2'd0;
  localparam logic [1:0] STATE_BUS = 2'd1;
  localparam logic [1:0] STATE_UPDATE = 2'd2;
  localparam logic [1:0] STATE_INVALIDATE = 2'd3;

  // Outputs of both copies
  logic original_core_ready;
  logic mutant_core_ready;
  logic original_core_valid;
  logic mutant_core_valid;
  logic [31:0] original_core_rdata;
  logic [31:0] mutant_core_rdata;
  logic original_core_error;
  logic mutant_core_error;
  logic original_cache_idle;
  logic mutant_cache_idle;
  logic [1:0] original_data_request;
  logic [1:0] mutant_data_request;
  logic [1:0] original_data_write;
  logic [1:0] mutant_data_write;
  logic [1:0][8:0] original_data_address;
  logic [1:0][8:0] mutant_data_address;
  logic [1:0][31:0] original_data_wdata;
  logic [1:0][31:0] mutant_data_wdata;
  logic [1:0][31:0] original_data_mask;
  logic [1:0][31:0] mutant_data_mask;
  logic [1:0][31:0] original_data_old;
  logic [1:0][31:0] mutant_data_old;
  logic [1:0] original_tag_request;
  logic [1:0] mutant_tag_request;
  logic [1:0] original_tag_write;
  logic [1:0] mutant_tag_write;
  logic [1:0][7:0] original_tag_address;
  logic [1:0][7:0] mutant_tag_address;
  logic [1:0][15:0] original_tag_wdata;
  logic [1:0][15:0] mutant_tag_wdata;
  logic [1:0][15:0] original_tag_mask;
  logic [1:0][15:0] mutant_tag_mask;
  logic [1:0][15:0] original_tag_old;
  logic [1:0][15:0] mutant_tag_old;
  logic original_bus_request;
  logic mutant_bus_request;
  logic original_bus_write;
  logic mutant_bus_write;
  logic [31:0] original_bus_address;
  logic [31:0] mutant_bus_address;
  logic [2:0] original_bus_size;
  logic [2:0] mutant_bus_size;
  logic original_bus_burst;
  logic mutant_bus_burst;
  logic original_bus_cacheable;
  logic mutant_bus_cacheable;
  logic [31:0] original_bus_wdata;
  logic [31:0] mutant_bus_wdata;

  cache_pipeline #(.STORES(1'b0), .CORE_AT_PORTS(1'b1)) original (
    .clk(clk),
    .rst_n(rst_n),
    .core_request(core_request),
    .core_address(core_address),
    .cache_enable(cache_enable),
    .cache_base(cache_base),
    .production_mode(production_mode),
    .cache_invalidate(cache_invalidate),
    .data_rdata(data_rdata),
    .tag_rdata(tag_rdata),
    .bus_beat(bus_beat),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .core_write(1'b0),
    .core_byte_enable(4'b1111),
    .core_wdata(32'h0000_0000),
    .core_ready(original_core_ready),
    .core_valid(original_core_valid),
    .core_rdata(original_core_rdata),
    .core_error(original_core_error),
    .cache_idle(original_cache_idle),
    .data_request(original_data_request),
    .data_write(original_data_write),
    .data_address(original_data_address),
    .data_wdata(original_data_wdata),
    .data_mask(original_data_mask),
    .data_old(original_data_old),
    .tag_request(original_tag_request),
    .tag_write(original_tag_write),
    .tag_address(original_tag_address),
    .tag_wdata(original_tag_wdata),
    .tag_mask(original_tag_mask),
    .tag_old(original_tag_old),
    .bus_request(original_bus_request),
    .bus_write(original_bus_write),
    .bus_address(original_bus_address),
    .bus_size(original_bus_size),
    .bus_burst(original_bus_burst),
    .bus_cacheable(original_bus_cacheable),
    .bus_wdata(original_bus_wdata)
  );

  cache_pipeline_mutant #(.STORES(1'b0), .CORE_AT_PORTS(1'b1)) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .core_request(core_request),
    .core_address(core_address),
    .cache_enable(cache_enable),
    .cache_base(cache_base),
    .production_mode(production_mode),
    .cache_invalidate(cache_invalidate),
    .data_rdata(data_rdata),
    .tag_rdata(tag_rdata),
    .bus_beat(bus_beat),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .core_write(1'b0),
    .core_byte_enable(4'b1111),
    .core_wdata(32'h0000_0000),
    .core_ready(mutant_core_ready),
    .core_valid(mutant_core_valid),
    .core_rdata(mutant_core_rdata),
    .core_error(mutant_core_error),
    .cache_idle(mutant_cache_idle),
    .data_request(mutant_data_request),
    .data_write(mutant_data_write),
    .data_address(mutant_data_address),
    .data_wdata(mutant_data_wdata),
    .data_mask(mutant_data_mask),
    .data_old(mutant_data_old),
    .tag_request(mutant_tag_request),
    .tag_write(mutant_tag_write),
    .tag_address(mutant_tag_address),
    .tag_wdata(mutant_tag_wdata),
    .tag_mask(mutant_tag_mask),
    .tag_old(mutant_tag_old),
    .bus_request(mutant_bus_request),
    .bus_write(mutant_bus_write),
    .bus_address(mutant_bus_address),
    .bus_size(mutant_bus_size),
    .bus_burst(mutant_bus_burst),
    .bus_cacheable(mutant_bus_cacheable),
    .bus_wdata(mutant_bus_wdata)
  );

  // Mark the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start both copies from one state, in reset
  always @* if (!started) begin
    assume (!rst_n);
    assume (`SAME(applied_base));
    assume (`SAME(applied_enable));
    assume (`SAME(bus_request));
    assume (`SAME(cache_idle));
    assume (`SAME(core_error));
    assume (`SAME(core_rdata));
    assume (`SAME(core_valid));
    assume (`SAME(invalidate_pair));
    assume (`SAME(invalidate_requested));
    assume (`SAME(lru));
    assume (`SAME(pending));
    assume (`SAME(pending_cacheable));
    assume (`SAME(pending_hit));
    assume (`SAME(pending_way));
    assume (`SAME(ready));
    assume (`SAME(refill_buffer));
    assume (`SAME(stage1));
    assume (`SAME(stage1_stale));
    assume (`SAME(stage1_valid));
    assume (`SAME(stage2));
    assume (`SAME(stage2_cacheable));
    assume (`SAME(stage2_stale));
    assume (`SAME(stage2_valid));
    assume (`SAME(state));
    assume (`SAME(step));
    assume (`SAME(store_pending));
  end

  // Count the beats of the current bus state
  logic [1:0] beats = '0;

  always_ff @(posedge clk) begin
    if (original.state != STATE_BUS)
      beats <= '0;
    else if (bus_beat && beats != 2'd3)
      beats <= beats + 2'd1;
  end

  // Take beats outside the bus state only from a refill cut by the core reset
  // The AHB master completes the beats already issued when rst_n falls, and the cache is
  // then in reset or in its invalidation.
  always @* if (bus_beat && original.state != STATE_BUS) assume (original.state == STATE_INVALIDATE || !rst_n);

  // End a refill burst without ERROR only with its second beat
  always @* if (original.state == STATE_BUS && original_bus_burst) begin
    if (bus_beat) assume (beats == 2'd0 || beats == 2'd1 && bus_done);
    if (bus_done && !bus_error) assume (bus_beat && beats == 2'd1);
  end

  // Compare every output, and the write data whenever it is written
  always @* if (started) begin
    assert (original_core_ready == mutant_core_ready);
    assert (original_core_valid == mutant_core_valid);
    assert (original_core_rdata == mutant_core_rdata);
    assert (original_core_error == mutant_core_error);
    assert (original_cache_idle == mutant_cache_idle);
    assert (original_data_request == mutant_data_request);
    assert (original_data_write == mutant_data_write);
    assert (original_data_address == mutant_data_address);
    if (original_data_write[0]) assert (original_data_wdata[0] == mutant_data_wdata[0]);
    if (original_data_write[1]) assert (original_data_wdata[1] == mutant_data_wdata[1]);
    assert (original_data_mask == mutant_data_mask);
    assert (original_data_old == mutant_data_old);
    assert (original_tag_request == mutant_tag_request);
    assert (original_tag_write == mutant_tag_write);
    assert (original_tag_address == mutant_tag_address);
    assert (original_tag_wdata == mutant_tag_wdata);
    assert (original_tag_mask == mutant_tag_mask);
    assert (original_tag_old == mutant_tag_old);
    assert (original_bus_request == mutant_bus_request);
    assert (original_bus_write == mutant_bus_write);
    assert (original_bus_address == mutant_bus_address);
    assert (original_bus_size == mutant_bus_size);
    assert (original_bus_burst == mutant_bus_burst);
    assert (original_bus_cacheable == mutant_bus_cacheable);
    assert (original_bus_wdata == mutant_bus_wdata);
  end

  // Compare the registers that the mutation leaves alone
  always @* if (started) begin
    assert (`SAME(applied_base));
    assert (`SAME(applied_enable));
    assert (`SAME(bus_request));
    assert (`SAME(cache_idle));
    assert (`SAME(core_error));
    assert (`SAME(core_rdata));
    assert (`SAME(core_valid));
    assert (`SAME(invalidate_pair));
    assert (`SAME(invalidate_requested));
    assert (`SAME(lru));
    assert (`SAME(pending));
    assert (`SAME(pending_cacheable));
    assert (`SAME(pending_hit));
    assert (`SAME(pending_way));
    assert (`SAME(ready));
    assert (`SAME(stage1));
    assert (`SAME(stage1_stale));
    assert (`SAME(stage1_valid));
    assert (`SAME(stage2));
    assert (`SAME(stage2_cacheable));
    assert (`SAME(stage2_stale));
    assert (`SAME(stage2_valid));
    assert (`SAME(state));
    assert (`SAME(step));
    assert (`SAME(store_pending));
  end

  // Hold the invariants of the original that make the comparison inductive
  always @* if (started) begin
    if (original.state == STATE_RUN || original.state == STATE_BUS)
      assert (original.step == 2'd0);
  end

  // Let the buffer differ only until a refill has shifted in its own beats
  always @* if (started) begin
    if (original.state == STATE_BUS && beats != 2'd0)
      assert (original.refill_buffer[1] == mutant.refill_buffer[1]);
    if (original.state == STATE_BUS && beats == 2'd2)
      assert (`SAME(refill_buffer));
    if (original.state == STATE_UPDATE && original.fill)
      assert (`SAME(refill_buffer));
  end

  // Reach a buffer that differs
  always @* if (started) cover (!`SAME(refill_buffer));

endmodule

`undef SAME

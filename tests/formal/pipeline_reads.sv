// Data cache read data use

module pipeline_reads (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_request,
  input  logic             core_write,
  input  logic [3:0]       core_byte_enable,
  input  logic [31:2]      core_address,
  input  logic [31:0]      core_wdata,
  input  logic             cache_enable,
  input  logic [5:0]       cache_base,
  input  logic             production_mode,
  input  logic             cache_invalidate,
  input  logic [1:0][31:0] data_rdata,
  input  logic [1:0][15:0] tag_rdata,
  input  logic             bus_beat,
  input  logic             bus_done,
  input  logic             bus_error,
  input  logic [31:0]      bus_rdata
);

  // Codes of the pipeline's state_t
  localparam logic [1:0] STATE_RUN = 2'd0;
  localparam logic [1:0] STATE_BUS = 2'd1;

  logic       core_ready;
  logic [1:0] data_request;
  logic [1:0] data_write;

  cache_pipeline #(.STORES(1'b1), .CORE_AT_PORTS(1'b1)) pipeline (
    .clk, .rst_n, .core_request, .core_write, .core_byte_enable, .core_address, .core_wdata,
    .core_ready, .core_valid(), .core_rdata(), .core_error(),
    .cache_enable, .cache_base, .production_mode, .cache_invalidate, .cache_idle(),
    .data_request, .data_write, .data_address(), .data_wdata(), .data_mask(), .data_old(),
    .data_rdata, .tag_request(), .tag_write(), .tag_address(), .tag_wdata(), .tag_mask(),
    .tag_old(), .tag_rdata, .bus_request(), .bus_write(), .bus_address(), .bus_size(),
    .bus_burst(), .bus_cacheable(), .bus_wdata(), .bus_beat, .bus_done, .bus_error, .bus_rdata
  );

  // Find the reads at each way's port
  // The port takes the core's request while ready is high and the cache's own otherwise.
  logic [1:0] port_read;

  assign port_read = {2{core_ready & core_request}} | ({2{~core_ready}} & data_request & ~data_write);

  // Delay the reads and the reset by up to two cycles
  logic       started = 1'b0;
  logic [1:0] read_before;
  logic [1:0] read_two_before;
  logic       running_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= port_read;
    read_two_before <= read_before;
    running_before <= rst_n;
  end

  always @* if (!started) assume (!rst_n);

  // Use read data only two cycles after the port's own read
  // A load hit answers from both ways, and a write hands the way's read data to its port
  // as the old value.
  always @* if (started) begin
    if (pipeline.load_hit) assert (read_two_before == 2'b11 && running_before);
    if (data_write[0]) assert (read_two_before[0] && running_before);
    if (data_write[1]) assert (read_two_before[1] && running_before);
  end

  // Hold the invariants that make the proof inductive
  always @* if (started) begin
    if (pipeline.state != STATE_RUN)
      assert ((!pipeline.stage1_valid || pipeline.stage1_stale) && (!pipeline.stage2_valid || pipeline.stage2_stale));
    if (pipeline.state == STATE_RUN || pipeline.state == STATE_BUS)
      assert (pipeline.step == 2'd0);
  end

endmodule

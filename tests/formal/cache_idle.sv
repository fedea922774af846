// Cache idle flag

module cache_idle #(
  parameter bit STORES = 1'b1
) (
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

  localparam logic [1:0] STATE_INVALIDATE = 2'd3;

  logic idle;

  cache_pipeline #(.STORES(STORES), .CORE_AT_PORTS(1'b1)) pipeline (
    .clk, .rst_n, .core_request, .core_write, .core_byte_enable, .core_address, .core_wdata,
    .core_ready(), .core_valid(), .core_rdata(), .core_error(),
    .cache_enable, .cache_base, .production_mode, .cache_invalidate, .cache_idle(idle),
    .data_request(), .data_write(), .data_address(), .data_wdata(), .data_mask(), .data_old(),
    .data_rdata, .tag_request(), .tag_write(), .tag_address(), .tag_wdata(), .tag_mask(),
    .tag_old(), .tag_rdata, .bus_request(), .bus_write(), .bus_address(), .bus_size(),
    .bus_burst(), .bus_cacheable(), .bus_wdata(), .bus_beat, .bus_done, .bus_error, .bus_rdata
  );

  // Count the cycles since the core reset
  logic [9:0] since_reset = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_reset <= '0;
    else if (since_reset != 10'd1023)
      since_reset <= since_reset + 10'd1;
  end

  // Remember idle cycles in production mode and the invalidation that ends it
  logic started = 1'b0;
  logic held = 1'b0;
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    held <= rst_n & idle & production_mode;
    released <= rst_n & held & cache_invalidate & !production_mode;
  end

  always @* if (!started) assume (!rst_n);

  always @* if (started) begin

    // Stay busy for the 512 cycles of the invalidation after reset
    if (since_reset < 10'd512) assert (!idle);
    if (since_reset < 10'd512) assert (pipeline.state == STATE_INVALIDATE && {pipeline.invalidate_pair, pipeline.step} == since_reset[8:0]);

    // Stay idle in production mode, and turn busy after the invalidation that ends it
    if (rst_n && held) assert (idle);
    if (rst_n && released) assert (!idle);
  end

endmodule

module ring_staging (
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic [47:0] ring_in_data,
  input logic        table_acknowledge,
  input logic        table_error,
  input logic        count_acknowledge,
  input logic [31:0] blocks_in_held,
  input logic [31:0] blocks_out_held,
  input logic        core_reset_flag,
  input logic        core_idle
);

  // RING CLOCK
  // One global step is half a ring_clk period. The inputs change only at a
  // rising edge, as they do when launched from ring_clk or the core's flops.
  reg ring_clk = 1'b0;

  always @($global_clock)
    ring_clk <= !ring_clk;

  always @($global_clock)
    if (!$rose(ring_clk))
      assume ($stable({ring_rst_n, ring_in_valid, ring_in_data, table_acknowledge, table_error,
                       count_acknowledge, blocks_in_held, blocks_out_held, core_reset_flag, core_idle}));

  // SLAVE
  wire         table_request;
  wire [7:0]   table_address;
  wire [127:0] table_data;

  dm_ring_slave u_slave (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (),
    .ring_out_data     (),
    .run               (),
    .table_request     (table_request),
    .table_address     (table_address),
    .table_data        (table_data),
    .table_acknowledge (table_acknowledge),
    .table_error       (table_error),
    .count_request     (),
    .count_acknowledge (count_acknowledge),
    .blocks_in_held    (blocks_in_held),
    .blocks_out_held   (blocks_out_held),
    .core_reset_flag   (core_reset_flag),
    .core_idle         (core_idle)
  );

  // STAGED WORD
  // Every register starts at any value, so the first ring_clk edge may load
  // a word that no commit asked for. Checks start after it.
  reg         settled = 1'b0;
  reg         checking = 1'b0;
  reg         request_last;
  reg [135:0] word_last;
  reg [1:0]   words = 2'd0;     // staged words after the first edge, saturating
  reg         reset_seen = 1'b0;

  always @(posedge ring_clk)
    settled <= 1'b1;

  always @($global_clock) begin
    checking <= settled;
    if (checking && !ring_rst_n)
      reset_seen <= 1'b1;
    request_last <= table_request;
    word_last <= {table_address, table_data};
    if (checking && {table_address, table_data} != word_last && words != 2'd3)
      words <= words + 2'd1;
  end

  always @* begin
    if (checking && {table_address, table_data} != word_last)
      staged_on_request: assert (table_request && !request_last);
    second_word: cover (words == 2'd2);
    second_word_without_reset: cover (words == 2'd2 && !reset_seen);
  end

endmodule

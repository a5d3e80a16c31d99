// Index intake with spacing, round-robin lane dispatch and the index register.
module dm_intake #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             run_core,
  input  logic             idx_valid,
  input  logic [48:0]      idx_data,
  output logic             idx_ready,
  output logic [48:0]      block_index,
  output logic [LANES-1:0] dispatch,
  output logic             dispatch_valid
);

  localparam int POINTER_WIDTH = $clog2(LANES);

  // HANDSHAKE
  logic                     accept;
  logic [2:0]               spacing_count;    // edges left before the next acceptance
  logic [POINTER_WIDTH-1:0] lane_pointer;

  assign idx_ready = ~core_reset & run_core & (spacing_count == 3'd0);
  assign accept = idx_valid & idx_ready;

  always_ff @(posedge clk) begin
    if (core_reset)
      spacing_count <= 3'd0;
    else if (accept)
      spacing_count <= 3'd7;
    else if (spacing_count != 3'd0)
      spacing_count <= spacing_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      lane_pointer <= '0;
    else if (accept && lane_pointer == POINTER_WIDTH'(LANES - 1))
      lane_pointer <= '0;
    else if (accept)
      lane_pointer <= lane_pointer + 1'b1;
  end

  // INDEX REGISTER
  logic index_clk;

  dm_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    block_index <= idx_data;
  end

  // DISPATCH
  always_ff @(posedge clk) begin
    if (core_reset)
      dispatch <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        dispatch[lane] <= accept & (lane_pointer == POINTER_WIDTH'(lane));
  end

  assign dispatch_valid = |dispatch;

endmodule

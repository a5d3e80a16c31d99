// Synchronizer for the core reset, asserted and released on clk.
module dm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_reset
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  assign core_reset = ~second;

endmodule

`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 10.0;  // shift clock, both domains
  localparam int PATTERN_LENGTH = 64;

  // STIMULUS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        idx_ready;
  logic        amp_valid;
  logic        amp_start;
  logic [7:0]  amp_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  dm_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .idx_valid      (1'b0),
    .idx_ready      (idx_ready),
    .idx_data       (49'd0),
    .amp_valid      (amp_valid),
    .amp_start      (amp_start),
    .amp_data       (amp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Zeros with a single one at cycle 8 + 2 * chain, then 1010 from cycle 32.
  // The single one fixes the delay and tells the chains apart, and the
  // alternating half checks every bit.
  function automatic logic pattern(input int cycle, input int chain);
    if (cycle == 8 + 2 * chain)
      return 1'b1;
    if (cycle >= 32 && cycle < PATTERN_LENGTH)
      return ~cycle[0];
    return 1'b0;
  endfunction

  // SHIFT
  // Every falling edge first samples scan_out and then drives the next bit,
  // which the rising edge shifts in. A bit driven at cycle k leaves a chain
  // of n flops at cycle k + n.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: no +cycles given");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("OUT %0d %b", cycle, scan_out);
      for (int chain = 0; chain < 9; chain++)
        scan_in[chain] = pattern(cycle, chain);
      @(negedge clk);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule

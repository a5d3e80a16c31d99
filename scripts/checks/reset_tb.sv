`timescale 1ns/10fs

module reset_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_RING_CYCLES = 8;     // both resets held low
  localparam int SETTLE_RING_CYCLES = 4;    // into the reset before the first check
  localparam int RUN_CLK_CYCLES = 48;       // after both resets are released

  // STIMULUS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        idx_valid = 1'b0;
  logic [48:0] idx_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  logic        idx_ready;
  logic        amp_valid;
  logic        amp_start;
  logic [7:0]  amp_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [8:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  dm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .amp_valid      (amp_valid),
    .amp_start      (amp_start),
    .amp_data       (amp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SAMPLING
  // Outputs are sampled at the falling edge of their clock, half a cycle
  // after the registers behind them have moved.
  logic checking = 1'b0;
  int   core_samples = 0;
  int   ring_samples = 0;
  int   unknown_samples = 0;
  string first_unknown = "";

  task automatic note_unknown(input string name, input string value);
    unknown_samples++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s = %s at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(idx_ready))
        note_unknown("idx_ready", $sformatf("%b", idx_ready));
      if ($isunknown(amp_valid))
        note_unknown("amp_valid", $sformatf("%b", amp_valid));
      if ($isunknown(amp_start))
        note_unknown("amp_start", $sformatf("%b", amp_start));
      if ($isunknown(amp_data))
        note_unknown("amp_data", $sformatf("%b", amp_data));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        note_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_data))
        note_unknown("ring_out_data", $sformatf("%b", ring_out_data));
    end
  end

  // START STATE
  int unknown_at_start;

  initial begin
    @(negedge clk);
    unknown_at_start = $isunknown(idx_ready) + $isunknown(amp_valid) + $isunknown(amp_start)
                     + $isunknown(amp_data) + $isunknown(ring_out_valid) + $isunknown(ring_out_data);
  end

  // SEQUENCE
  string label;

  initial begin
    if (!$value$plusargs("label=%s", label))
      label = "design";

    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CLK_CYCLES) @(negedge clk);
    checking = 1'b0;

    if (core_samples == 0 || ring_samples == 0)
      $display("RESET FAIL %s: no samples taken", label);
    else if (unknown_samples != 0)
      $display("RESET FAIL %s: %0d unknown output samples, first %s", label, unknown_samples, first_unknown);
    else
      $display("RESET PASS %s: 6 outputs known in all %0d clk and %0d ring_clk samples, from %0d ring_clk cycles into reset to %0d clk cycles after release (%0d of 6 unknown at the first clk edge)",
               label, core_samples, ring_samples, SETTLE_RING_CYCLES, RUN_CLK_CYCLES, unknown_at_start);
    $finish;
  end

endmodule

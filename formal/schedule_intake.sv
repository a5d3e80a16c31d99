module schedule_intake (
  input logic        core_reset,
  input logic        run_core,
  input logic        idx_valid,
  input logic [48:0] idx_data
);

  // CORE CLOCK
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  always @($global_clock)
    if (!$rose(clk))
      assume ($stable({core_reset, run_core, idx_valid, idx_data}));

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (core_reset);

  // INTAKE
  wire [7:0] dispatch;
  wire       dispatch_valid;

  dm_intake u_intake (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .run_core       (run_core),
    .idx_valid      (idx_valid),
    .idx_data       (idx_data),
    .idx_ready      (),
    .block_index    (),
    .dispatch       (dispatch),
    .dispatch_valid (dispatch_valid)
  );

  // GUARANTEES OF THE INTAKE
  wire [3:0]  since;
  wire [4:0]  block_count;
  wire [1:0]  lane_count;
  wire [44:0] lane_ages;
  wire [8:0]  class_age;
  wire        spacing_held;
  wire        lane_spacing_held;
  wire        class_match;
  wire        class_spacing_held;

  schedule_monitor u_monitor (
    .clk                 (clk),
    .core_reset          (core_reset),
    .dispatch_valid      (dispatch_valid),
    .lane_dispatch       (dispatch[6]),
    .group_write         (1'b0),
    .group_read          (1'b0),
    .since               (since),
    .block_count         (block_count),
    .lane_count          (lane_count),
    .lane_ages           (lane_ages),
    .class_age           (class_age),
    .class_age_prev      (),
    .lane_class_age      (),
    .lane_class_age_prev (),
    .live                (),
    .age                 (),
    .spacing_held        (spacing_held),
    .lane_spacing_held   (lane_spacing_held),
    .class_match         (class_match),
    .class_spacing_held  (class_spacing_held),
    .read_timed          (),
    .write_timed         ()
  );

  // read_verilog dropped the condition of a labelled assertion in a nested
  // begin-end block, so every assertion here has its own always block.
  always @* if (started && !core_reset) dispatch_spacing: assert (spacing_held);
  always @* if (started && !core_reset) lane_spacing: assert (lane_spacing_held);
  always @* if (started && !core_reset) class_lane: assert (class_match);
  always @* if (started && !core_reset) class_spacing: assert (class_spacing_held);

  // INDUCTION STRENGTHENING
  // Bound to the intake registers of the same names in the script
  wire [2:0] lane_pointer;
  wire [2:0] spacing_count;

  // Dispatches since the last one of lane 6 and since the last block 22,
  // each at least 8 edges after the one before
  wire [2:0] lane_gap;
  wire [4:0] class_gap;
  wire [8:0] lane_least;
  wire [8:0] class_least;

  assign lane_gap = block_count[2:0] - 3'd7;
  assign class_gap = block_count - 5'd23;
  assign lane_least = {5'd0, since} + {3'd0, lane_gap, 3'd0};
  assign class_least = {5'd0, since} + {1'd0, class_gap, 3'd0};

  // Pointer, lane count and spacing counter against the dispatch count
  wire [2:0] count_pointer;
  wire [2:0] previous_pointer;
  wire [5:0] next_count;
  wire [1:0] count_lane;
  wire [2:0] spacing_left;

  assign count_pointer = block_count[2:0] + {2'd0, dispatch_valid};
  assign previous_pointer = lane_pointer - 3'd1;
  assign next_count = {1'b0, block_count} + 6'd1;
  assign count_lane = next_count[4:3];
  assign spacing_left = 3'd7 - since[2:0];

  always @* if (started) one_hot: assert (dispatch == (dispatch_valid ? 8'd1 << previous_pointer : 8'd0));
  always @* if (started) pointer_count: assert (lane_pointer == count_pointer);
  always @* if (started) lane_count_split: assert (lane_count == count_lane);
  always @* if (started && dispatch_valid) fresh_spacing: assert (spacing_count == 3'd7);
  always @* if (started && !dispatch_valid) spacing_since: assert (since <= 4'd7 ? spacing_count == spacing_left
                                                                                : spacing_count == 3'd0);
  always @* if (started) since_least: assert (since != 4'd0);
  always @* if (started) lane_age_1: assert (lane_ages[8:0] >= lane_least);
  always @* if (started) lane_age_2: assert (lane_ages[17:9] >= lane_least + 9'd64);
  always @* if (started) lane_age_3: assert (lane_ages[26:18] >= lane_least + 9'd128);
  always @* if (started) lane_age_4: assert (lane_ages[35:27] >= lane_least + 9'd192);
  always @* if (started) class_age_least: assert (class_age >= class_least);

endmodule

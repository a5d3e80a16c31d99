module schedule (
  input logic        core_reset,
  input logic        run_core,
  input logic        idx_valid,
  input logic [48:0] idx_data
);

  // CORE CLOCK
  // Half a clk period per global step, inputs changing at rising edges
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  always @($global_clock)
    if (!$rose(clk))
      assume ($stable({core_reset, run_core, idx_valid, idx_data}));

  // POWER-UP
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (core_reset);

  // INTAKE, LANE 6 AND FRAMER
  wire [48:0] block_index;
  wire [7:0]  dispatch;
  wire        dispatch_valid;
  wire        rob_write_enable;
  wire [1:0]  rob_write_slot;
  wire [2:0]  rob_write_byte;
  wire [7:0]  read_request;
  wire [1:0]  read_slot;
  wire [2:0]  read_byte;

  dm_intake u_intake (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .run_core       (run_core),
    .idx_valid      (idx_valid),
    .idx_data       (idx_data),
    .idx_ready      (),
    .block_index    (block_index),
    .dispatch       (dispatch),
    .dispatch_valid (dispatch_valid)
  );

  dm_lane u_lane (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .dispatch            (dispatch[6]),
    .block_index         (block_index),
    .ram_read_data       (128'd0),
    .table_write_enable  (1'b0),
    .table_write_address (8'd0),
    .ram_chip_enable     (),
    .ram_address         (),
    .rob_write_enable    (rob_write_enable),
    .rob_write_slot      (rob_write_slot),
    .rob_write_byte      (rob_write_byte),
    .rob_write_data      ()
  );

  dm_framer u_framer (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .dispatch_valid (dispatch_valid),
    .lane_read_data (64'd0),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_byte      (read_byte),
    .amp_valid      (),
    .amp_start      (),
    .amp_data       (),
    .emit           ()
  );

  // READ OF SLOT 2, BYTE 6 IN LANE 6
  // The lane_rob proof covers reads up to 35 edges after the write, and a
  // read in a core reset cycle never reaches amp_data, because the reset
  // clears the gather select.
  reg       live = 1'b0;
  reg [5:0] age;

  always @(posedge clk) begin
    if (core_reset) begin
      live <= 1'b0;
    end else if (rob_write_enable && {rob_write_slot, rob_write_byte} == 5'd22) begin
      live <= 1'b1;
      age <= 6'd1;
    end else if (live && age != 6'd63) begin
      age <= age + 6'd1;
    end
  end

  always @*
    if (!core_reset && read_request[6] && {read_slot, read_byte} == 5'd22)
      read_in_window: assert (live && age >= 6'd32 && age <= 6'd35);

  // GUARANTEES OF THE OTHER TASKS
  // The intake, framer and lane tasks assert these flags on the same modules
  // and the same monitor, so assuming them here drops no trace of the three
  // modules.
  wire       group_write;
  wire       group_read;
  wire [8:0] class_age;
  wire [8:0] class_age_prev;
  wire [8:0] lane_class_age;
  wire [8:0] lane_class_age_prev;
  wire       monitor_live;
  wire [5:0] monitor_age;
  wire       spacing_held;
  wire       lane_spacing_held;
  wire       class_match;
  wire       class_spacing_held;
  wire       read_timed;
  wire       write_timed;

  assign group_write = rob_write_enable && {rob_write_slot, rob_write_byte} == 5'd22;
  assign group_read = !core_reset && read_request[6] && {read_slot, read_byte} == 5'd22;

  schedule_monitor u_monitor (
    .clk                 (clk),
    .core_reset          (core_reset),
    .dispatch_valid      (dispatch_valid),
    .lane_dispatch       (dispatch[6]),
    .group_write         (group_write),
    .group_read          (group_read),
    .since               (),
    .block_count         (),
    .lane_count          (),
    .lane_ages           (),
    .class_age           (class_age),
    .class_age_prev      (class_age_prev),
    .lane_class_age      (lane_class_age),
    .lane_class_age_prev (lane_class_age_prev),
    .live                (monitor_live),
    .age                 (monitor_age),
    .spacing_held        (spacing_held),
    .lane_spacing_held   (lane_spacing_held),
    .class_match         (class_match),
    .class_spacing_held  (class_spacing_held),
    .read_timed          (read_timed),
    .write_timed         (write_timed)
  );

  always @* if (started && !core_reset) assume (spacing_held);
  always @* if (started && !core_reset) assume (lane_spacing_held);
  always @* if (started && !core_reset) assume (class_match);
  always @* if (started && !core_reset) assume (class_spacing_held);
  always @* if (started && !core_reset) assume (read_timed);
  always @* if (started && !core_reset) assume (write_timed);

  // INDUCTION STRENGTHENING
  wire [9:0] class_gap;

  assign class_gap = {1'b0, class_age} + 10'd256;

  always @* if (started) same_write: assert (monitor_live == live && (!live || monitor_age == age));
  always @* if (started) same_class: assert (lane_class_age == class_age && lane_class_age_prev == class_age_prev);
  always @* if (started) class_prev_gap: assert (class_age_prev == 9'd511 || {1'b0, class_age_prev} >= class_gap);

endmodule

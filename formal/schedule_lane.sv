module schedule_lane (
  input logic         core_reset,
  input logic         dispatch,
  input logic [48:0]  block_index,
  input logic [127:0] ram_read_data,
  input logic         table_write_enable,
  input logic [7:0]   table_write_address
);

  // CORE CLOCK
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  always @($global_clock)
    if (!$rose(clk))
      assume ($stable({core_reset, dispatch}));

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (core_reset);

  // LANE 6
  // Data and table writes are free, and the lane keeps its slot_free check.
  wire       rob_write_enable;
  wire [1:0] rob_write_slot;
  wire [2:0] rob_write_byte;
  wire       group_write;

  dm_lane u_lane (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .dispatch            (dispatch),
    .block_index         (block_index),
    .ram_read_data       (ram_read_data),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .ram_chip_enable     (),
    .ram_address         (),
    .rob_write_enable    (rob_write_enable),
    .rob_write_slot      (rob_write_slot),
    .rob_write_byte      (rob_write_byte),
    .rob_write_data      ()
  );

  assign group_write = rob_write_enable && {rob_write_slot, rob_write_byte} == 5'd22;

  // LANE SPACING FROM THE INTAKE JOB
  wire [1:0]  lane_count;
  wire [44:0] lane_ages;
  wire [8:0]  lane_class_age;
  wire [8:0]  lane_class_age_prev;
  wire        live;
  wire [5:0]  age;
  wire        lane_spacing_held;
  wire        write_timed;

  schedule_monitor u_monitor (
    .clk                 (clk),
    .core_reset          (core_reset),
    .dispatch_valid      (1'b0),
    .lane_dispatch       (dispatch),
    .group_write         (group_write),
    .group_read          (1'b0),
    .since               (),
    .block_count         (),
    .lane_count          (lane_count),
    .lane_ages           (lane_ages),
    .class_age           (),
    .class_age_prev      (),
    .lane_class_age      (lane_class_age),
    .lane_class_age_prev (lane_class_age_prev),
    .live                (live),
    .age                 (age),
    .spacing_held        (),
    .lane_spacing_held   (lane_spacing_held),
    .class_match         (),
    .class_spacing_held  (),
    .read_timed          (),
    .write_timed         (write_timed)
  );

  always @*
    if (started && !core_reset)
      assume (lane_spacing_held);

  // GUARANTEE OF THE LANE
  always @*
    if (started && !core_reset)
      lane_write: assert (write_timed);

  // INDUCTION STRENGTHENING
  // Bound to the lane registers of the same names in the script
  wire       waiting;
  wire [1:0] phase;
  wire [1:0] next_slot;
  wire       b_valid, c_valid, d_valid, a_valid;
  wire [5:0] b_position, c_position, d_position, a_position;

  // Stages B, C, D and A hold slots phase-1, phase-2, phase-3 and phase, at
  // 4p, 4p+1, 4p+2 and 4p+3 edges after the block entered. A slot holds the
  // block of the dispatch recency+1 places back, one more while a block
  // waits. That block entered 2 to 5 edges after its dispatch, and once it
  // leaves, its age is at least 258.
  wire [3:0]  stage_valid;
  wire [23:0] stage_position;

  assign stage_valid = {a_valid, d_valid, c_valid, b_valid};
  assign stage_position = {a_position, d_position, c_position, b_position};

  wire [2:0] pending;       // edges until the waiting block enters
  wire [1:0] class_recency;

  assign pending = {1'b0, next_slot - phase};
  assign class_recency = lane_count - 2'd3;

  wire [9:0] class_gap;
  wire [8:0] class_lane_age;
  wire [3:0] class_index;

  assign class_gap = {1'b0, lane_class_age} + 10'd256;
  assign class_index = {2'd0, class_recency};
  assign class_lane_age = lane_ages[9*class_index +: 9];

  for (genvar stage = 0; stage < 4; stage++) begin : pipeline
    wire [1:0] slot;
    wire [1:0] recency;
    wire [3:0] index;
    wire [8:0] entry_age;      // age of the dispatch of the block in this slot
    wire [8:0] progress;       // edges since the block entered
    wire [8:0] lag;
    wire [1:0] shift;
    wire [1:0] offset;

    assign shift = (stage + 1) % 4;
    assign offset = stage;
    assign slot = phase - shift;
    assign recency = next_slot - 2'd1 - slot;
    assign index = {2'd0, recency} + {3'd0, waiting};
    assign entry_age = lane_ages[9*index +: 9];
    assign progress = {1'b0, stage_position[6*stage +: 6], offset};
    assign lag = entry_age - progress;

    always @* if (started && stage_valid[stage]) assert (lag >= 9'd2 && lag <= 9'd5);
    always @* if (started && !stage_valid[stage]) assert (entry_age >= 9'd258);
    always @* if (started && stage_valid[stage] && slot == 2'd2 && progress >= 9'd224)
      assert (live && {3'd0, age} == progress - 9'd223);
  end

  // A waiting block enters by an age of 5, into a slot whose last block was
  // dispatched at least 256 edges before it.
  always @* if (started) slot_count: assert (next_slot == lane_count - {1'b0, waiting});
  always @* if (started && waiting) wait_age: assert (lane_ages[8:0] >= 9'd1 && {6'd0, lane_ages[8:0]} + {6'd0, pending} <= 9'd4);
  always @* if (started && waiting) wait_slot: assert ({1'b0, lane_ages[44:36]} >= {1'b0, lane_ages[8:0]} + 10'd256);
  always @* if (started) class_age_index: assert (lane_class_age == class_lane_age);
  always @* if (started && class_recency == 2'd0) class_prev_index: assert (lane_class_age_prev == lane_ages[44:36]);
  always @* if (started) class_prev_gap: assert (lane_class_age_prev == 9'd511 || {1'b0, lane_class_age_prev} >= class_gap);

endmodule

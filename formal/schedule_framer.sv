module schedule_framer (
  input logic        core_reset,
  input logic        dispatch_valid,
  input logic [63:0] lane_read_data
);

  // CORE CLOCK
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  always @($global_clock)
    if (!$rose(clk))
      assume ($stable({core_reset, dispatch_valid}));

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (core_reset);

  // FRAMER
  wire [7:0] read_request;
  wire [1:0] read_slot;
  wire [2:0] read_byte;
  wire       group_read;

  dm_framer u_framer (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .dispatch_valid (dispatch_valid),
    .lane_read_data (lane_read_data),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_byte      (read_byte),
    .amp_valid      (),
    .amp_start      (),
    .amp_data       (),
    .emit           ()
  );

  assign group_read = !core_reset && read_request[6] && {read_slot, read_byte} == 5'd22;

  // DISPATCH SPACING FROM THE INTAKE JOB
  wire [3:0] since;
  wire [4:0] block_count;
  wire [8:0] class_age;
  wire [8:0] class_age_prev;
  wire       spacing_held;
  wire       class_spacing_held;
  wire       read_timed;

  schedule_monitor u_monitor (
    .clk                 (clk),
    .core_reset          (core_reset),
    .dispatch_valid      (dispatch_valid),
    .lane_dispatch       (1'b0),
    .group_write         (1'b0),
    .group_read          (group_read),
    .since               (since),
    .block_count         (block_count),
    .lane_count          (),
    .lane_ages           (),
    .class_age           (class_age),
    .class_age_prev      (class_age_prev),
    .lane_class_age      (),
    .lane_class_age_prev (),
    .live                (),
    .age                 (),
    .spacing_held        (spacing_held),
    .lane_spacing_held   (),
    .class_match         (),
    .class_spacing_held  (class_spacing_held),
    .read_timed          (read_timed),
    .write_timed         ()
  );

  always @* if (started && !core_reset) assume (spacing_held);
  always @* if (started && !core_reset) assume (class_spacing_held);

  // INDUCTION STRENGTHENING
  // Bound to the framer registers of the same names in the script
  wire [8:0]   cycle;
  wire [5:0]   in_pointer;
  wire [5:0]   out_pointer;
  wire [287:0] due;

  wire [5:0] waiting_count;
  wire [4:0] head;
  wire [4:0] newest;
  wire [4:0] last_read;

  assign waiting_count = in_pointer - out_pointer;
  assign head = out_pointer[4:0];
  assign newest = in_pointer[4:0] - 5'd1;
  assign last_read = out_pointer[4:0] - 5'd1;

  // A waiting entry is due at most 253 edges after the last dispatch, less 8
  // for every later entry, at least 8 edges after the entry ahead of it, and
  // not before the running read ends. Entry 22 is due 253 edges after the
  // dispatch of its block.
  wire [31:0] in_flight;
  wire [31:0] entry_held;

  for (genvar entry = 0; entry < 32; entry++) begin : queue
    wire [4:0] depth;
    wire [4:0] behind;
    wire [8:0] left;
    wire [8:0] left_ahead;
    wire [9:0] newest_bound;
    wire [9:0] read_room;

    assign depth = entry - head;
    assign in_flight[entry] = waiting_count == 6'd32 || {1'b0, depth} < waiting_count;
    assign left = due[9*entry +: 9] - cycle;
    assign left_ahead = due[9*((entry + 31) % 32) +: 9] - cycle;
    assign behind = newest - entry;
    assign newest_bound = {1'b0, left} + {2'd0, behind, 3'd0} + {6'd0, since};
    assign read_room = {1'b0, left} + {7'd0, read_byte};

    assign entry_held[entry] =
      (!in_flight[entry] || newest_bound <= 10'd253) &&
      (!(in_flight[entry] && depth != 5'd0) || left >= left_ahead + 9'd8) &&
      (!(in_flight[entry] && depth == 5'd0 && read_request != 8'd0) || read_room >= 10'd7) &&
      (!(entry == 22 && in_flight[entry]) || left == 9'd253 - class_age);
  end

  // The last block read, and its age if it is block 22
  wire [8:0] read_age;
  wire       read_held;

  assign read_age = 9'd254 + {6'd0, read_byte};
  assign read_held =
    read_request == 8'd0 ||
    (read_request == 8'd1 << last_read[2:0] && read_slot == last_read[4:3] &&
     (last_read != 5'd22 || class_age == read_age || class_age_prev == read_age));

  wire       queue_held;
  wire [9:0] class_gap;

  assign class_gap = {1'b0, class_age} + 10'd256;
  assign queue_held = waiting_count <= 6'd32 && in_pointer[4:0] == block_count &&
                      (class_age_prev == 9'd511 || {1'b0, class_age_prev} >= class_gap);

  // MUTUAL INDUCTION
  // A single induction over every fact stays undecided after 600 s, so each
  // task proves one part and assumes that all parts held at every earlier
  // step. The
  // first step at which any part failed would contradict the task of that
  // part, so together the tasks prove every part at every step.
  reg held = 1'b1;

  always @($global_clock)
    held <= held && (!started || (&entry_held && read_held && queue_held &&
                                  (core_reset || read_timed)));

  always @*
    assume (held);

`ifdef ENTRY
  always @*
    if (started)
      entry_part: assert (entry_held[`ENTRY]);
`else
  always @* if (started) read_part: assert (read_held);
  always @* if (started) queue_part: assert (queue_held);

  // GUARANTEE OF THE FRAMER
  always @*
    if (started && !core_reset)
      framer_read: assert (read_timed);
`endif

endmodule

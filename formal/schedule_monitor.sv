module schedule_monitor (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       dispatch_valid,
  input  logic       lane_dispatch,       // dispatch of lane 6
  input  logic       group_write,         // write of slot 2, byte 6 in lane 6
  input  logic       group_read,          // framer read of the same byte
  output logic [3:0] since,               // edges since the last dispatch, 15 at most
  output logic [4:0] block_count,         // dispatches since reset, modulo 32
  output logic [1:0] lane_count,          // dispatches of lane 6 since reset, modulo 4
  output logic [44:0] lane_ages,          // ages of the last five lane 6 dispatches, newest lowest
  output logic [8:0] class_age,           // age of the last block 22 modulo 32 (a block 22)
  output logic [8:0] class_age_prev,
  output logic [8:0] lane_class_age,      // age of the last lane 6 block 2 modulo 4
  output logic [8:0] lane_class_age_prev,
  output logic       live,
  output logic [5:0] age,                 // edges since the last write of the byte
  output logic       spacing_held,
  output logic       lane_spacing_held,
  output logic       class_match,
  output logic       class_spacing_held,
  output logic       read_timed,
  output logic       write_timed
);

  // Every age counts edges from the event and stops at 511, which also
  // stands for no event since the last core reset.
  function automatic logic [8:0] older(input logic [8:0] value);
    older = (value == 9'd511) ? value : value + 9'd1;
  endfunction

  // DISPATCH COUNTS
  logic class_dispatch;
  logic lane_class_dispatch;

  assign class_dispatch = dispatch_valid && block_count == 5'd22;
  assign lane_class_dispatch = lane_dispatch && lane_count == 2'd2;

  always @(posedge clk) begin
    if (core_reset) begin
      since <= 4'd15;
      block_count <= 5'd0;
      lane_count <= 2'd0;
    end else begin
      if (dispatch_valid)
        since <= 4'd1;
      else if (since != 4'd15)
        since <= since + 4'd1;
      block_count <= block_count + 5'(dispatch_valid);
      lane_count <= lane_count + 2'(lane_dispatch);
    end
  end

  // DISPATCH AGES
  logic [8:0] lane_age [1:5];

  for (genvar index = 1; index <= 5; index++) begin : lane_age_port
    assign lane_ages[9*(index - 1) +: 9] = lane_age[index];
  end

  always @(posedge clk) begin
    if (core_reset) begin
      for (int index = 1; index <= 5; index++)
        lane_age[index] <= 9'd511;
      class_age <= 9'd511;
      class_age_prev <= 9'd511;
      lane_class_age <= 9'd511;
      lane_class_age_prev <= 9'd511;
    end else begin
      if (lane_dispatch) begin
        lane_age[1] <= 9'd1;
        for (int index = 2; index <= 5; index++)
          lane_age[index] <= older(lane_age[index - 1]);
      end else begin
        for (int index = 1; index <= 5; index++)
          lane_age[index] <= older(lane_age[index]);
      end

      if (class_dispatch) begin
        class_age <= 9'd1;
        class_age_prev <= older(class_age);
      end else begin
        class_age <= older(class_age);
        class_age_prev <= older(class_age_prev);
      end

      if (lane_class_dispatch) begin
        lane_class_age <= 9'd1;
        lane_class_age_prev <= older(lane_class_age);
      end else begin
        lane_class_age <= older(lane_class_age);
        lane_class_age_prev <= older(lane_class_age_prev);
      end
    end
  end

  // LAST WRITE OF THE BYTE
  always @(posedge clk) begin
    if (core_reset) begin
      live <= 1'b0;
      age <= 6'd0;
    end else if (group_write) begin
      live <= 1'b1;
      age <= 6'd1;
    end else if (live && age != 6'd63) begin
      age <= age + 6'd1;
    end
  end

  // GUARANTEES
  // Ages count edges from the accepting edge A of the latency table, so lane
  // 6 writes byte 6 of a block 22 at an age of 226 to 229 and the framer
  // reads it at 260. Each flag is asserted in the task of the module that
  // drives its signals and assumed in the tasks that read them.
  logic [8:0] write_distance;
  logic [8:0] write_distance_prev;

  assign write_distance = lane_class_age - 9'(age);
  assign write_distance_prev = lane_class_age_prev - 9'(age);

  assign spacing_held = !dispatch_valid || since >= 4'd8;
  assign lane_spacing_held = !lane_dispatch || (lane_age[1] >= 9'd64 && lane_age[4] >= 9'd256);
  assign class_match = class_dispatch == lane_class_dispatch;
  assign class_spacing_held = !class_dispatch || class_age >= 9'd256;
  assign read_timed = !group_read || class_age == 9'd260 || class_age_prev == 9'd260;
  assign write_timed =
    (!(lane_class_age >= 9'd229 && lane_class_age <= 9'd270) ||
     (live && write_distance >= 9'd225 && write_distance <= 9'd228)) &&
    (!(lane_class_age <= 9'd225 && lane_class_age_prev >= 9'd229 && lane_class_age_prev <= 9'd270) ||
     (live && write_distance_prev >= 9'd225 && write_distance_prev <= 9'd228));

endmodule

// Unranking lane that walks four interleaved blocks through the count table.
module dm_lane (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         dispatch,             // intake register holds a block for this lane
  input  logic [48:0]  block_index,
  input  logic [127:0] ram_read_data,
  input  logic         table_write_enable,
  input  logic [7:0]   table_write_address,
  output logic         ram_chip_enable,
  output logic [7:0]   ram_address,
  output logic         rob_write_enable,
  output logic [1:0]   rob_write_slot,
  output logic [2:0]   rob_write_byte,
  output logic [7:0]   rob_write_data
);

  // CONTEXT REGISTERS
  logic        b_valid;
  logic [48:0] b_index;
  logic [4:0]  b_budget;
  logic [1:0]  b_select;             // entry (b-1) mod 4 in the word
  logic [5:0]  b_position;
  logic [6:0]  b_partial;

  logic        c_valid;
  logic [31:0] entry;
  logic [48:0] c_index;
  logic [4:0]  c_budget;
  logic [5:0]  c_position;
  logic [6:0]  c_partial;

  logic        d_valid;
  logic [48:0] count;
  logic [48:0] d_index;
  logic [4:0]  d_budget;
  logic [5:0]  d_position;
  logic [6:0]  d_partial;

  logic        a_valid;
  logic        outer;
  logic [48:0] difference;
  logic [48:0] a_index;
  logic [4:0]  a_budget;
  logic [5:0]  a_position;
  logic [6:0]  a_partial;

  logic [1:0]  phase;                // slot whose context is in the stage A registers
  logic [1:0]  next_slot;
  logic        waiting;

  // CLOCK GATE
  logic gated_clk;
  logic pipeline_enable;

  assign pipeline_enable = b_valid | c_valid | d_valid | a_valid | waiting | core_reset;

  dm_clock_gate u_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BLOCK ENTRY
  // The index stays in the intake register for at least 8 cycles, which
  // covers the wait of up to 3 cycles for the slot, so the lane keeps no copy.
  logic enter;

  assign enter = waiting & (phase == next_slot);

  always_ff @(posedge clk) begin
    if (core_reset)
      waiting <= 1'b0;
    else if (dispatch)
      waiting <= 1'b1;
    else if (enter)
      waiting <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      phase <= 2'd0;
      next_slot <= 2'd0;
    end
    else begin
      phase <= phase + 2'd1;
      if (enter)
        next_slot <= next_slot + 2'd1;
    end
  end

  // STAGE A
  logic        proceed;
  logic [4:0]  budget_less_one;
  logic [3:0]  budget_less_two;
  logic        budget_nonzero;
  logic        budget_above_one;
  logic        next_valid;
  logic [48:0] next_index;
  logic [4:0]  next_budget;
  logic [3:0]  next_budget_less_one;
  logic [5:0]  next_position;
  logic        next_read;

  assign proceed = a_valid & (a_position != 6'd63);
  assign budget_less_one = a_budget - 5'd1;
  assign budget_less_two = a_budget[3:0] - 4'd2;
  assign budget_nonzero = (a_budget != 5'd0);
  assign budget_above_one = (a_budget > 5'd1);

  assign next_valid = enter | proceed;
  assign next_index = enter ? block_index : (outer ? difference : a_index);
  assign next_budget = enter ? 5'd16 : (outer ? budget_less_one : a_budget);
  assign next_budget_less_one = enter ? 4'd15 : (outer ? budget_less_two : budget_less_one[3:0]);
  assign next_position = enter ? 6'd0 : a_position + 6'd1;
  assign next_read = enter | (proceed & (outer ? budget_above_one : budget_nonzero));

  // Table word {63 - p, (b-1) div 4}
  assign ram_address = table_write_enable ? table_write_address : {~next_position, next_budget_less_one[3:2]};
  assign ram_chip_enable = table_write_enable | next_read;

  assign rob_write_enable = a_valid & (a_position[2:0] == 3'd7);
  assign rob_write_slot = phase;
  assign rob_write_byte = a_position[5:3];
  assign rob_write_data = {outer, a_partial};

  // STAGE B
  always_ff @(posedge gated_clk) begin
    if (core_reset)
      b_valid <= 1'b0;
    else
      b_valid <= next_valid;
  end

  always_ff @(posedge gated_clk) begin
    b_index <= next_index;
    b_budget <= next_budget;
    b_select <= next_budget_less_one[1:0];
    b_position <= next_position;
    b_partial <= {outer, a_partial[6:1]};
  end

  // STAGE C
  always_ff @(posedge gated_clk) begin
    if (core_reset)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
  end

  always_ff @(posedge gated_clk) begin
    entry <= ram_read_data[32*b_select +: 32];
    c_index <= b_index;
    c_budget <= b_budget;
    c_position <= b_position;
    c_partial <= b_partial;
  end

  // STAGE D
  always_ff @(posedge gated_clk) begin
    if (core_reset)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  // Entry is {exponent[5:0], mantissa[25:0]}
  always_ff @(posedge gated_clk) begin
    count <= 49'(entry[25:0]) << entry[31:26];
    d_index <= c_index;
    d_budget <= c_budget;
    d_position <= c_position;
    d_partial <= c_partial;
  end

  // DECISION
  logic        borrow;
  logic [48:0] remainder;

  assign {borrow, remainder} = {1'b0, d_index} - {1'b0, count};

  always_ff @(posedge gated_clk) begin
    if (core_reset)
      a_valid <= 1'b0;
    else
      a_valid <= d_valid;
  end

  always_ff @(posedge gated_clk) begin
    outer <= ~borrow & (d_budget != 5'd0);
    difference <= remainder;
    a_index <= d_index;
    a_budget <= d_budget;
    a_position <= d_position;
    a_partial <= d_partial;
  end

  // CHECKS
  // The acceptance spacing leaves the slot of a waiting block free or finishing.
  // From a random start the lane's state means nothing until core_reset has
  // acted, so the check waits for the first reset and is off during each one.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset)
      reset_seen <= 1'b1;
    else if (reset_seen)
      slot_free: assert (!(enter && proceed));
  end
`endif

endmodule

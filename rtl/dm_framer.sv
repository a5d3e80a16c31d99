// Output framer that gathers each block's bytes from its lane at a fixed time.
module dm_framer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               dispatch_valid,
  input  logic [8*LANES-1:0] lane_read_data,
  output logic [LANES-1:0]   read_request,
  output logic [1:0]         read_slot,
  output logic [2:0]         read_byte,
  output logic               amp_valid,
  output logic               amp_start,
  output logic [7:0]         amp_data,
  output logic               emit
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int ENTRIES = 4 * LANES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // The due time is written one edge after acceptance (A+1) and the read
  // request is registered at A+254, so that byte 0 reaches the read register
  // at A+255 and the ports at A+256.
  localparam logic [8:0] DUE_OFFSET = 9'd253;

  // CYCLE COUNTER
  logic [8:0] cycle;

  always_ff @(posedge clk) begin
    if (core_reset)
      cycle <= 9'd0;
    else
      cycle <= cycle + 9'd1;
  end

  // DUE TIME TABLE
  // Block k sits in entry k mod 32. The pointers carry one more bit, so that
  // 32 blocks waiting are told apart from none.
  logic [ENTRY_BITS:0]       in_pointer;
  logic [ENTRY_BITS:0]       out_pointer;
  logic [ENTRIES-1:0][8:0]   due;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : due_entry
    logic entry_clk;
    logic [8:0] value;

    dm_clock_gate u_gate (
      .clk         (clk),
      .enable      (dispatch_valid && in_pointer[ENTRY_BITS-1:0] == ENTRY_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= cycle + DUE_OFFSET;
    end

    assign due[entry] = value;
  end

  logic start;

  assign start = (in_pointer != out_pointer) && (cycle == due[out_pointer[ENTRY_BITS-1:0]]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_pointer <= '0;
      out_pointer <= '0;
    end
    else begin
      if (dispatch_valid)
        in_pointer <= in_pointer + 1'b1;
      if (start)
        out_pointer <= out_pointer + 1'b1;
    end
  end

  // READ REQUEST
  // Block k is in lane k mod 8, slot (k div 8) mod 4.
  always_ff @(posedge clk) begin
    if (core_reset)
      read_request <= '0;
    else if (start)
      read_request <= LANES'(1) << out_pointer[LANE_BITS-1:0];
    else if (read_byte == 3'd7)
      read_request <= '0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= out_pointer[ENTRY_BITS-1:LANE_BITS];
      read_byte <= 3'd0;
    end
    else begin
      read_byte <= read_byte + 3'd1;
    end
  end

  // GATHER
  logic [LANES-1:0] gather_select;
  logic             gather_start;
  logic [7:0]       gathered;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gather_select <= '0;
      gather_start <= 1'b0;
      emit <= 1'b0;
    end
    else begin
      gather_select <= read_request;
      gather_start <= (|read_request) & (read_byte == 3'd0);
      emit <= (|read_request) & (read_byte == 3'd7);
    end
  end

  always_comb begin
    gathered = 8'd0;
    for (int lane = 0; lane < LANES; lane++)
      gathered = gathered | ({8{gather_select[lane]}} & lane_read_data[8*lane +: 8]);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      amp_valid <= 1'b0;
      amp_start <= 1'b0;
      amp_data <= 8'd0;
    end
    else begin
      amp_valid <= |gather_select;
      amp_start <= gather_start;
      amp_data <= gathered;
    end
  end

endmodule

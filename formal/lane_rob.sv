module lane_rob #(
  parameter WINDOW = 35    // latest read of a byte, in clk edges after its write
) (
  input logic         core_reset,
  input logic         dispatch,
  input logic [48:0]  block_index,
  input logic [127:0] ram_read_data,
  input logic         table_write_enable,
  input logic [7:0]   table_write_address,
  input logic         read_enable,
  input logic [1:0]   read_slot,
  input logic [2:0]   read_byte
);

  // CORE CLOCK
  // One global step is half a clk period, and the inputs change only at a
  // rising edge.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  always @($global_clock)
    if (!$rose(clk))
      assume ($stable({core_reset, dispatch, block_index, ram_read_data, table_write_enable,
                       table_write_address, read_enable, read_slot, read_byte}));

  // LANE AND BOTH BUFFERS
  // No reset at the start and no limit on dispatch, so the lane may start
  // in any state and take a block at any edge.
  wire       rob_write_enable;
  wire [1:0] rob_write_slot;
  wire [2:0] rob_write_byte;
  wire [7:0] rob_write_data;
  wire [7:0] original_read_data;
  wire [7:0] mutant_read_data;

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
    .rob_write_data      (rob_write_data)
  );

  dm_rob u_original (
    .clk          (clk),
    .scan_en      (1'b0),
    .write_enable (rob_write_enable),
    .write_slot   (rob_write_slot),
    .write_byte   (rob_write_byte),
    .write_data   (rob_write_data),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_byte    (read_byte),
    .read_data    (original_read_data)
  );

  dm_rob_mutant u_mutant (
    .clk          (clk),
    .scan_en      (1'b0),
    .write_enable (rob_write_enable),
    .write_slot   (rob_write_slot),
    .write_byte   (rob_write_byte),
    .write_data   (rob_write_data),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_byte    (read_byte),
    .read_data    (mutant_read_data)
  );

  // BYTE GROUP 22
  // live and age follow the last write of slot 2, byte 6 since the last core
  // reset. The framer reads that byte 32 to 35 edges after the write (the
  // schedule job), and never after a core reset, which also clears the
  // framer. Reads are free here and compared up to WINDOW edges after the write.
  wire       group_write;
  wire       extra_load;         // a load that only the mutant makes
  reg        live = 1'b0;
  reg  [5:0] age;
  reg        compare = 1'b0;
  reg        written = 1'b0;     // a real write since the start, for the cover
  reg        read_last = 1'b0;    // a read of the group after that write

  assign group_write = rob_write_enable && {rob_write_slot, rob_write_byte} == 5'd22;
  assign extra_load = !rob_write_enable && {rob_write_slot, rob_write_byte} == 5'd22;

  always @(posedge clk) begin
    if (core_reset) begin
      live <= 1'b0;
    end else if (group_write) begin
      live <= 1'b1;
      age <= 6'd1;
    end else if (live && age != 6'd63) begin
      age <= age + 6'd1;
    end
    written <= written || group_write;
    read_last <= written && read_enable && {read_slot, read_byte} == 5'd22;
    compare <= !core_reset && read_enable && {read_slot, read_byte} == 5'd22 && live && age <= WINDOW;
  end

  // The lemma task proves that no extra load falls in the window, and the
  // miter task assumes it, which keeps the lane's data path out of the lemma.
  always @* begin
`ifdef MITER
    if (live && age < WINDOW)
      assume (!extra_load);
    if (compare)
      equal_read: assert (original_read_data == mutant_read_data);
`elsif COVER
    window_read: cover (compare);
    mutant_seen: cover (written && read_last && original_read_data != mutant_read_data);
`else
    if (live && age < WINDOW)
      no_extra_load: assert (!extra_load);
`endif
  end

endmodule

// Reorder buffer of one lane, four blocks of eight bytes in flops.
module dm_rob (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic [1:0] write_slot,
  input  logic [2:0] write_byte,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [1:0] read_slot,
  input  logic [2:0] read_byte,
  output logic [7:0] read_data
);

  // BYTE GROUPS
  logic [255:0] storage;             // byte {slot, byte} at bits 8*{slot, byte} upward

  for (genvar group = 0; group < 32; group++) begin : byte_group
    logic group_clk;
    logic [7:0] value;

    dm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && ({write_slot, write_byte} == 5'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      value <= write_data;
    end

    assign storage[8*group +: 8] = value;
  end

  // READ REGISTER
  logic read_clk;

  dm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= storage[8*{read_slot, read_byte} +: 8];
  end

endmodule

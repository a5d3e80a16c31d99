// Distribution matcher that turns each 49-bit index into 64 amplitudes.
module dm_top #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idx_valid,
  output logic        idx_ready,
  input  logic [48:0] idx_data,
  output logic        amp_valid,
  output logic        amp_start,
  output logic [7:0]  amp_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched in the flow.
  assign scan_out = 9'd0;

  // CORE RESET AND RUN
  logic core_reset;
  logic run;
  logic run_core;

  dm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  dm_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (clk),
    .data_in  (run),
    .data_out (run_core)
  );

  // RING SLAVE
  logic         table_request;
  logic [7:0]   table_address;
  logic [127:0] table_data;
  logic         table_acknowledge;
  logic         table_error;
  logic         count_request;
  logic         count_acknowledge;
  logic [31:0]  blocks_in_held;
  logic [31:0]  blocks_out_held;
  logic         core_reset_flag;
  logic         core_idle;

  dm_ring_slave #(
    .LANES (LANES)
  ) u_ring_slave (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .run               (run),
    .table_request     (table_request),
    .table_address     (table_address),
    .table_data        (table_data),
    .table_acknowledge (table_acknowledge),
    .table_error       (table_error),
    .count_request     (count_request),
    .count_acknowledge (count_acknowledge),
    .blocks_in_held    (blocks_in_held),
    .blocks_out_held   (blocks_out_held),
    .core_reset_flag   (core_reset_flag),
    .core_idle         (core_idle)
  );

  // TABLE WRITE
  logic         table_write_enable;
  logic [7:0]   table_write_address;
  logic [127:0] table_write_data;

  dm_table_write u_table_write (
    .clk                 (clk),
    .core_reset          (core_reset),
    .table_request       (table_request),
    .table_address       (table_address),
    .table_data          (table_data),
    .core_idle           (core_idle),
    .table_acknowledge   (table_acknowledge),
    .table_error         (table_error),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data)
  );

  // INTAKE
  logic [48:0]      block_index;
  logic [LANES-1:0] dispatch;
  logic             dispatch_valid;

  dm_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .run_core       (run_core),
    .idx_valid      (idx_valid),
    .idx_data       (idx_data),
    .idx_ready      (idx_ready),
    .block_index    (block_index),
    .dispatch       (dispatch),
    .dispatch_valid (dispatch_valid)
  );

  // COUNTERS
  // Indices are counted from the registered dispatch, one edge after they are
  // accepted, which keeps idx_valid off the counter's carry chain.
  logic emit;

  dm_counters u_counters (
    .clk               (clk),
    .core_reset        (core_reset),
    .run_core          (run_core),
    .accept            (dispatch_valid),
    .emit              (emit),
    .count_request     (count_request),
    .count_acknowledge (count_acknowledge),
    .blocks_in_held    (blocks_in_held),
    .blocks_out_held   (blocks_out_held),
    .core_reset_flag   (core_reset_flag),
    .core_idle         (core_idle)
  );

  // LANES
  logic [LANES-1:0]   read_request;
  logic [1:0]         read_slot;
  logic [2:0]         read_byte;
  logic [8*LANES-1:0] lane_read_data;

  for (genvar index = 0; index < LANES; index++) begin : lane
    logic         ram_chip_enable;
    logic [7:0]   ram_address;
    logic [127:0] ram_read_data;
    logic         rob_write_enable;
    logic [1:0]   rob_write_slot;
    logic [2:0]   rob_write_byte;
    logic [7:0]   rob_write_data;

    dm_lane u_lane (
      .clk                 (clk),
      .core_reset          (core_reset),
      .scan_en             (scan_en),
      .dispatch            (dispatch[index]),
      .block_index         (block_index),
      .ram_read_data       (ram_read_data),
      .table_write_enable  (table_write_enable),
      .table_write_address (table_write_address),
      .ram_chip_enable     (ram_chip_enable),
      .ram_address         (ram_address),
      .rob_write_enable    (rob_write_enable),
      .rob_write_slot      (rob_write_slot),
      .rob_write_byte      (rob_write_byte),
      .rob_write_data      (rob_write_data)
    );

    dm_table_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (ram_chip_enable),
      .write_enable (table_write_enable),
      .address      (ram_address),
      .write_data   (table_write_data),
      .read_data    (ram_read_data)
    );

    dm_rob u_rob (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (rob_write_enable),
      .write_slot   (rob_write_slot),
      .write_byte   (rob_write_byte),
      .write_data   (rob_write_data),
      .read_enable  (read_request[index]),
      .read_slot    (read_slot),
      .read_byte    (read_byte),
      .read_data    (lane_read_data[8*index +: 8])
    );
  end

  // FRAMER
  dm_framer #(
    .LANES (LANES)
  ) u_framer (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .dispatch_valid (dispatch_valid),
    .lane_read_data (lane_read_data),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_byte      (read_byte),
    .amp_valid      (amp_valid),
    .amp_start      (amp_start),
    .amp_data       (amp_data),
    .emit           (emit)
  );

endmodule

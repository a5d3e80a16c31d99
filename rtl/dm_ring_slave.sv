// Register-ring slave with the control, status and table staging registers.
module dm_ring_slave #(
  parameter int LANES = 8
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  output logic         run,
  output logic         table_request,
  output logic [7:0]   table_address,
  output logic [127:0] table_data,
  input  logic         table_acknowledge,
  input  logic         table_error,
  output logic         count_request,
  input  logic         count_acknowledge,
  input  logic [31:0]  blocks_in_held,
  input  logic [31:0]  blocks_out_held,
  input  logic         core_reset_flag,
  input  logic         core_idle
);

  localparam logic [7:0] VERSION = 8'd1;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_BROADCAST = 2'd2;
  localparam logic [1:0] KIND_COMPLETED = 2'd3;

  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CTRL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_TABLE_ADDR = 8'h03;
  localparam logic [7:0] REGISTER_TABLE_DATA0 = 8'h04;
  localparam logic [7:0] REGISTER_TABLE_DATA1 = 8'h05;
  localparam logic [7:0] REGISTER_TABLE_DATA2 = 8'h06;
  localparam logic [7:0] REGISTER_TABLE_DATA3 = 8'h07;
  localparam logic [7:0] REGISTER_TABLE_WRITE = 8'h08;
  localparam logic [7:0] REGISTER_BLOCKS_IN = 8'h09;
  localparam logic [7:0] REGISTER_BLOCKS_OUT = 8'h0A;

  // BUSY is held for this many cycles after an accepted commit, whatever the
  // handshake does, so the commit spacing does not depend on the clock ratio.
  localparam logic [2:0] SPACING_HOLD = 3'd7;

  // INPUT STAGE
  logic        flit_accept;
  logic        flit_valid;
  logic        ring_reset;  // registered copy of ring_rst_n, active high
  logic        flit_clock;
  logic [47:0] flit;

  assign flit_accept = ring_in_valid & ring_rst_n;

  always_ff @(posedge ring_clk) begin
    flit_valid <= flit_accept;
    ring_reset <= ~ring_rst_n;
  end

  dm_clock_gate u_flit_gate (
    .clk         (ring_clk),
    .enable      (flit_accept),
    .test_enable (scan_en),
    .gated_clk   (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit <= ring_in_data;
  end

  // FLIT DECODE
  logic [1:0]  kind;
  logic [5:0]  hop;
  logic [7:0]  register_address;
  logic [31:0] data;
  logic        ends_here;  // write or read with hop 0
  logic        passes_on;  // write or read for a later slave
  logic        write_strobe;
  logic        read_strobe;

  assign kind = flit[47:46];
  assign hop = flit[45:40];
  assign register_address = flit[39:32];
  assign data = flit[31:0];

  assign ends_here = ~kind[1] & (hop == 6'd0);
  assign passes_on = ~kind[1] & (hop != 6'd0);
  assign write_strobe = flit_valid & ((ends_here & (kind == KIND_WRITE)) | (kind == KIND_BROADCAST));
  assign read_strobe = flit_valid & ends_here & (kind == KIND_READ);

  logic control_write;
  logic status_write;
  logic address_write;
  logic commit;

  assign control_write = write_strobe & (register_address == REGISTER_CTRL);
  assign status_write = write_strobe & (register_address == REGISTER_STATUS);
  assign address_write = write_strobe & (register_address == REGISTER_TABLE_ADDR);
  assign commit = write_strobe & (register_address == REGISTER_TABLE_WRITE);

  // SYNCHRONIZERS
  logic table_acknowledge_seen;
  logic count_acknowledge_seen;
  logic core_reset_seen;
  logic core_idle_seen;

  dm_sync u_table_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (table_acknowledge),
    .data_out (table_acknowledge_seen)
  );

  dm_sync u_count_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (count_acknowledge),
    .data_out (count_acknowledge_seen)
  );

  dm_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_flag),
    .data_out (core_reset_seen)
  );

  dm_sync u_core_idle_sync (
    .clk      (ring_clk),
    .data_in  (core_idle),
    .data_out (core_idle_seen)
  );

  // CONTROL
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      run <= 1'b0;
    end else if (control_write) begin
      run <= data[0];
    end
  end

  // COMMIT AND TABLE HANDSHAKE
  // A ring reset does not cut the handshake short: the request stays up
  // until the core's acknowledge is seen, so no new commit can start while
  // an acknowledge of the old one is on its way. Only at a reset edge that
  // sees the core in reset is the request dropped, which also clears it from
  // power-up. The hold restarts at every reset edge that finds the request
  // up, and covers an acknowledge that a core just out of reset may still
  // send for a dropped request.
  logic       busy;
  logic       commit_accept;
  logic       commit_refuse;
  logic [2:0] spacing;
  logic       request_dropped;  // the request, if any, is from before a ring reset

  assign busy = table_request | table_acknowledge_seen | (spacing != 3'd0);
  assign commit_accept = commit & ~busy & ~core_reset_seen;
  assign commit_refuse = commit & (busy | core_reset_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      table_request <= table_request & ~table_acknowledge_seen & ~core_reset_seen;
      spacing <= table_request ? SPACING_HOLD : 3'd0;
      request_dropped <= 1'b1;
    end else begin
      table_request <= commit_accept | (table_request & ~table_acknowledge_seen);
      if (commit_accept) begin
        spacing <= SPACING_HOLD;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
      if (commit_accept) begin
        request_dropped <= 1'b0;
      end
    end
  end

  // WRITE_ERROR
  // table_error is held by the core while its acknowledge is high, so it is
  // sampled only in the cycle that first sees the acknowledge. The answer to
  // a request from before a ring reset is not reported.
  logic write_error;
  logic error_set;
  logic error_clear;

  assign error_set = commit_refuse | (table_request & ~request_dropped & table_acknowledge_seen & table_error);
  assign error_clear = status_write & data[3];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      write_error <= 1'b0;
    end else if (error_set) begin
      write_error <= 1'b1;
    end else if (error_clear) begin
      write_error <= 1'b0;
    end
  end

  // TABLE_ADDR
  logic       word_address_enable;
  logic       word_address_clock;
  logic [7:0] word_address;

  assign word_address_enable = ring_reset | address_write | commit_accept;

  dm_clock_gate u_word_address_gate (
    .clk         (ring_clk),
    .enable      (word_address_enable),
    .test_enable (scan_en),
    .gated_clk   (word_address_clock)
  );

  always_ff @(posedge word_address_clock) begin
    if (ring_reset) begin
      word_address <= 8'd0;
    end else if (address_write) begin
      word_address <= data[7:0];
    end else begin
      word_address <= word_address + 8'd1;
    end
  end

  // TABLE_DATA0 TO 3
  logic [3:0]  word_data_enable;
  logic [3:0]  word_data_clock;
  logic [31:0] word_data [4];

  for (genvar index = 0; index < 4; index++) begin : g_word_data
    assign word_data_enable[index] = ring_reset | (write_strobe & (register_address == REGISTER_TABLE_DATA0 + 8'(index)));

    dm_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (word_data_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (word_data_clock[index])
    );

    logic [31:0] value;

    always_ff @(posedge word_data_clock[index]) begin
      if (ring_reset) begin
        value <= 32'd0;
      end else begin
        value <= data;
      end
    end

    assign word_data[index] = value;
  end

  // STAGING
  logic staging_clock;

  dm_clock_gate u_staging_gate (
    .clk         (ring_clk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    table_address <= word_address;
    table_data <= {word_data[3], word_data[2], word_data[1], word_data[0]};
  end

  // COUNTER COPIES
  // The copy handshake runs free of the ring reset, so the copies stay fresh
  // through it. The core clears its acknowledge in reset, which also settles
  // the loop from power-up. While the core is in reset the loop stalls and
  // the copies read zero, which is what the cleared counters hold.
  logic        copy_capture;
  logic        copy_enable;
  logic        copy_clock;
  logic [31:0] blocks_in_copy;
  logic [31:0] blocks_out_copy;

  always_ff @(posedge ring_clk) begin
    count_request <= ~count_acknowledge_seen;
  end

  assign copy_capture = count_request & count_acknowledge_seen;
  assign copy_enable = copy_capture | core_reset_seen;

  dm_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (core_reset_seen) begin
      blocks_in_copy <= 32'd0;
      blocks_out_copy <= 32'd0;
    end else begin
      blocks_in_copy <= blocks_in_held;
      blocks_out_copy <= blocks_out_held;
    end
  end

  // READ
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {28'd0, write_error, core_reset_seen, busy, core_idle_seen & ~core_reset_seen};

  always_comb begin
    case (register_address)
      REGISTER_ID:          read_value = {16'd0, VERSION, 8'(LANES)};
      REGISTER_CTRL:        read_value = {31'd0, run};
      REGISTER_STATUS:      read_value = status;
      REGISTER_TABLE_ADDR:  read_value = {24'd0, word_address};
      REGISTER_TABLE_DATA0: read_value = word_data[0];
      REGISTER_TABLE_DATA1: read_value = word_data[1];
      REGISTER_TABLE_DATA2: read_value = word_data[2];
      REGISTER_TABLE_DATA3: read_value = word_data[3];
      REGISTER_BLOCKS_IN:   read_value = blocks_in_copy;
      REGISTER_BLOCKS_OUT:  read_value = blocks_out_copy;
      default:              read_value = 32'd0;
    endcase
  end

  // OUTPUT FLIT
  logic [1:0]  out_kind;
  logic [5:0]  out_hop;
  logic [31:0] out_data;

  assign out_kind = ends_here ? KIND_COMPLETED : kind;
  assign out_hop = passes_on ? hop - 6'd1 : hop;
  assign out_data = read_strobe ? read_value : data;

  assign ring_out_valid = flit_valid;
  assign ring_out_data = flit_valid ? {out_kind, out_hop, register_address, out_data} : 48'd0;

endmodule

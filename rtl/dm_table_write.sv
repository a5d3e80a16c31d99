// Core-side table write, driven by the ring's request and acknowledge handshake.
module dm_table_write (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         table_request,
  input  logic [7:0]   table_address,
  input  logic [127:0] table_data,
  input  logic         core_idle,
  output logic         table_acknowledge,
  output logic         table_error,
  output logic         table_write_enable,
  output logic [7:0]   table_write_address,
  output logic [127:0] table_write_data
);

  logic request_seen;
  logic request_last;
  logic capture;
  logic write_pending;
  logic write_done;

  dm_sync u_request_sync (
    .clk      (clk),
    .data_in  (table_request),
    .data_out (request_seen)
  );

  assign capture = request_seen & ~request_last;

  // HANDSHAKE
  // request_last clears in reset, so a request that is still high when a core
  // reset ends is taken again and its word is written a second time.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_last <= 1'b0;
      write_pending <= 1'b0;
      table_write_enable <= 1'b0;
      write_done <= 1'b0;
      table_acknowledge <= 1'b0;
    end else begin
      request_last <= request_seen;
      write_pending <= capture;
      table_write_enable <= write_pending & core_idle;
      write_done <= write_pending;
      table_acknowledge <= request_seen & (write_done | table_acknowledge);
    end
  end

  // WORD AND RESULT
  always_ff @(posedge clk) begin
    if (capture) begin
      table_write_address <= table_address;
      table_write_data <= table_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      table_error <= ~core_idle;
    end
  end

endmodule

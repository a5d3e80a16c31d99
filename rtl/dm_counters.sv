// Block counters of the core, with the held copies that the ring side reads.
module dm_counters (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        run_core,
  input  logic        accept,
  input  logic        emit,
  input  logic        count_request,
  output logic        count_acknowledge,
  output logic [31:0] blocks_in_held,
  output logic [31:0] blocks_out_held,
  output logic        core_reset_flag,
  output logic        core_idle
);

  logic        request_seen;
  logic        snapshot;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;

  dm_sync u_request_sync (
    .clk      (clk),
    .data_in  (count_request),
    .data_out (request_seen)
  );

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      blocks_in <= '0;
      blocks_out <= '0;
    end else begin
      if (accept) begin
        blocks_in <= blocks_in + 32'd1;
      end
      if (emit) begin
        blocks_out <= blocks_out + 32'd1;
      end
    end
  end

  // SNAPSHOT HANDSHAKE
  // The held copies change only at a rising acknowledge and never in reset,
  // so they are stable whenever the ring side can sample them.
  assign snapshot = request_seen & ~count_acknowledge & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_acknowledge <= 1'b0;
    end else begin
      count_acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      blocks_in_held <= blocks_in;
      blocks_out_held <= blocks_out;
    end
  end

  // STATUS FLAGS
  // accept marks a block that blocks_in counts only at the next edge.
  always_ff @(posedge clk) begin
    core_reset_flag <= core_reset;
    core_idle <= ~core_reset & ~run_core & ~accept & (blocks_in == blocks_out);
  end

endmodule

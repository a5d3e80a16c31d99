module table_write_miter #(
  parameter int HOLD = 4    // least clk edges for each sampled level of the request
) (
  input logic         clk,
  input logic         core_reset,
  input logic         table_request,
  input logic [7:0]   table_address,
  input logic [127:0] table_data,
  input logic         core_idle
);

  // ORIGINAL AND MUTANT
  logic         original_acknowledge, mutant_acknowledge;
  logic         original_error, mutant_error;
  logic         original_write_enable, mutant_write_enable;
  logic [7:0]   original_write_address, mutant_write_address;
  logic [127:0] original_write_data, mutant_write_data;

  dm_table_write u_original (
    .clk                 (clk),
    .core_reset          (core_reset),
    .table_request       (table_request),
    .table_address       (table_address),
    .table_data          (table_data),
    .core_idle           (core_idle),
    .table_acknowledge   (original_acknowledge),
    .table_error         (original_error),
    .table_write_enable  (original_write_enable),
    .table_write_address (original_write_address),
    .table_write_data    (original_write_data)
  );

  dm_table_write_mutant u_mutant (
    .clk                 (clk),
    .core_reset          (core_reset),
    .table_request       (table_request),
    .table_address       (table_address),
    .table_data          (table_data),
    .core_idle           (core_idle),
    .table_acknowledge   (mutant_acknowledge),
    .table_error         (mutant_error),
    .table_write_enable  (mutant_write_enable),
    .table_write_address (mutant_write_address),
    .table_write_data    (mutant_write_data)
  );

  // INPUT HISTORY
  logic         first = 1'b1;
  logic         request_last;
  logic         rose_last;
  logic [3:0]   level = 4'(HOLD);   // edges the last level was held, saturating
  logic [7:0]   address_last;
  logic [127:0] data_last;
  logic         change;
  logic         rose;

  assign change = !first && (table_request != request_last);
  assign rose = change && table_request;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    request_last <= table_request;
    rose_last <= rose;
    address_last <= table_address;
    data_last <= table_data;
    if (change)
      level <= 4'd1;
    else if (level < 4'(HOLD))
      level <= level + 4'd1;
  end

  // POWER-UP
  // Both copies start from the same state in a core reset, and the
  // synchronizer holds the level that the request has at the start.
  always_comb begin
    if (first) begin
      assume (core_reset);
      assume (u_original.u_request_sync.first_stage == table_request);
      assume (u_original.u_request_sync.data_out == table_request);
      assume (u_mutant.u_request_sync.first_stage == table_request);
      assume (u_mutant.u_request_sync.data_out == table_request);
      assume (u_original.request_last == u_mutant.request_last);
      assume (u_original.write_pending == u_mutant.write_pending);
      assume (u_original.write_done == u_mutant.write_done);
      assume (original_acknowledge == mutant_acknowledge);
      assume (original_error == mutant_error);
      assume (original_write_enable == mutant_write_enable);
      assume (original_write_address == mutant_write_address);
      assume (original_write_data == mutant_write_data);
    end
  end

  // RING SIDE
  // Every level of the request lasts at least HOLD edges, and the staged word
  // changes only where the request rises from 0. The word may reach the
  // core one edge after the request, because both paths are bounded to one
  // clk period and no more.
  always_comb begin
    if (change)
      assume (level >= 4'(HOLD));
    if (!first && !rose && !rose_last) begin
      assume (table_address == address_last);
      assume (table_data == data_last);
    end
  end

  // EQUAL AT THE PORTS
  // The SRAMs and the lane address multiplexers use the address and data
  // only while the write enable is high.
  always_comb begin
    equal_enable: assert (original_write_enable == mutant_write_enable);
    equal_acknowledge: assert (original_acknowledge == mutant_acknowledge);
    equal_error: assert (original_error == mutant_error);
    if (original_write_enable) begin
      equal_address: assert (original_write_address == mutant_write_address);
      equal_data: assert (original_write_data == mutant_write_data);
    end
  end

endmodule

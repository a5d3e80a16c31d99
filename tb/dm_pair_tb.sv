`timescale 1ns/1ps

module dm_pair_tb;

  // REGISTER MAP AND FORMATS
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_TABLE_ADDR  = 8'h03;
  localparam logic [7:0] REG_TABLE_DATA  = 8'h04;
  localparam logic [7:0] REG_TABLE_WRITE = 8'h08;

  localparam logic [1:0] KIND_READ      = 2'd1;
  localparam logic [1:0] KIND_BROADCAST = 2'd2;
  localparam logic [1:0] KIND_DONE      = 2'd3;

  localparam logic [31:0] STATUS_IDLE = 32'h1;

  localparam int LATENCY = 257;
  localparam int BEATS = 8;
  localparam int BLOCKS_PER_PHASE = 24;
  localparam int DEPTH = 512;
  localparam int NEVER = 32'h3fff_ffff;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime WATCHDOG = 60_000.0;

  // PORTS OF BOTH INSTANCES
  logic        clk;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        rst_n [2];
  logic        idx_valid [2];
  logic        idx_ready [2];
  logic [48:0] idx_data [2];
  logic        amp_valid [2];
  logic        amp_start [2];
  logic [7:0]  amp_data [2];
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_mid_valid;
  logic [47:0] ring_mid_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [8:0]  scan_out [2];

  dm_top u_first (
    .clk            (clk),
    .rst_n          (rst_n[0]),
    .idx_valid      (idx_valid[0]),
    .idx_ready      (idx_ready[0]),
    .idx_data       (idx_data[0]),
    .amp_valid      (amp_valid[0]),
    .amp_start      (amp_start[0]),
    .amp_data       (amp_data[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_mid_valid),
    .ring_out_data  (ring_mid_data),
    .scan_en        (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out[0])
  );

  dm_top u_second (
    .clk            (clk),
    .rst_n          (rst_n[1]),
    .idx_valid      (idx_valid[1]),
    .idx_ready      (idx_ready[1]),
    .idx_data       (idx_data[1]),
    .amp_valid      (amp_valid[1]),
    .amp_start      (amp_start[1]),
    .amp_data       (amp_data[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_mid_valid),
    .ring_in_data   (ring_mid_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out[1])
  );

  // RESULTS
  int    errors;
  string first_error;

  function automatic void fail(input string what);
    errors++;
    if (errors == 1)
      first_error = what;
    $error("%s", what);
    if (errors >= 20) begin
      $display("BENCH FAIL %s (stopped after %0d errors)", first_error, errors);
      $finish;
    end
  endfunction

  // TEST DATA
  logic [127:0] table_main [0:255];
  logic [115:0] vectors [0:DEPTH-1];
  int           vector_count;

  // CLOCKS
  real period_ns;
  real clk_high;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    forever begin
      #(period_ns - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int cycle;

  always @(posedge clk)
    cycle = cycle + 1;

  // DSP MODEL
  // With the start rule both instances see idx_valid low until both show
  // idx_ready, and then the same idx_valid and idx_data. Without it each is
  // started by its own idx_ready.
  bit          start_rule;
  bit          core_checks;
  bit          rst_request [2];
  int          reset_e0 [2];
  bit          armed;
  bit          started [2];
  int          blocks_queued;
  int          offered [2];
  int          accepted [2];
  bit          pending [2];
  int          first_start [2];
  int          accept_edge [2][0:DEPTH-1];
  logic [63:0] accept_word [2][0:DEPTH-1];
  int          head [2];

  function automatic void check_instance(input int i, input int t);
    int         beat;
    bit         due;
    logic [7:0] expected;

    due = 1'b0;
    expected = '0;
    beat = 0;
    if (head[i] < accepted[i]) begin
      beat = t - (accept_edge[i][head[i]] + LATENCY);
      if (beat >= 0 && beat < BEATS) begin
        due = 1'b1;
        expected = accept_word[i][head[i]][8*beat +: 8];
      end
    end
    if (due && (!amp_valid[i] || amp_start[i] != (beat == 0) || amp_data[i] != expected))
      fail($sformatf("instance %0d, edge %0d (%0t): block %0d beat %0d: expected start %0d data %h, got valid %0d start %0d data %h",
                     i, t, $realtime, head[i], beat, beat == 0, expected, amp_valid[i], amp_start[i], amp_data[i]));
    if (!due && (amp_valid[i] || amp_start[i] || amp_data[i] != 8'h00))
      fail($sformatf("instance %0d, edge %0d (%0t): output %0d/%0d/%h with no beat due", i, t, $realtime, amp_valid[i], amp_start[i], amp_data[i]));
    if (due && beat == 0 && first_start[i] == NEVER)
      first_start[i] = t;
    if (due && beat == BEATS - 1)
      head[i]++;
  endfunction

  always @(negedge clk) begin : dsp
    int t;
    bit go [2];

    if ($realtime == 0.0)
      disable dsp;
    t = cycle + 1;

    for (int i = 0; i < 2; i++) begin
      if (rst_n[i] !== rst_request[i]) begin
        rst_n[i] = rst_request[i];
        if (!rst_request[i])
          reset_e0[i] = t;
      end
      if (t == reset_e0[i] + 3) begin
        head[i] = accepted[i];
        core_checks = 1'b1;
      end
    end

    if (core_checks) begin
      for (int i = 0; i < 2; i++)
        check_instance(i, t);
      if (start_rule && (amp_valid[0] !== amp_valid[1] || amp_start[0] !== amp_start[1] || amp_data[0] !== amp_data[1]))
        fail($sformatf("edge %0d (%0t): outputs differ: %0d/%0d/%h and %0d/%0d/%h", t, $realtime,
                       amp_valid[0], amp_start[0], amp_data[0], amp_valid[1], amp_start[1], amp_data[1]));
      if (start_rule && (started[0] || started[1]) && idx_ready[0] !== idx_ready[1])
        fail($sformatf("edge %0d (%0t): idx_ready differs after the common start", t, $realtime));
    end

    // Start
    if (armed) begin
      if (start_rule) begin
        if (idx_ready[0] === 1'b1 && idx_ready[1] === 1'b1) begin
          started[0] = 1'b1;
          started[1] = 1'b1;
          armed = 1'b0;
        end
      end else begin
        for (int i = 0; i < 2; i++)
          if (idx_ready[i] === 1'b1)
            started[i] = 1'b1;
        if (started[0] && started[1])
          armed = 1'b0;
      end
    end

    // Offer and accept
    for (int i = 0; i < 2; i++) begin
      if (started[i] && !pending[i] && offered[i] < blocks_queued) begin
        pending[i] = 1'b1;
        offered[i]++;
      end
      idx_valid[i] = pending[i];
      idx_data[i] = pending[i] ? vectors[(offered[i] - 1) % vector_count][112:64] : '0;
      go[i] = pending[i] && idx_ready[i] === 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      if (go[i]) begin
        accept_edge[i][accepted[i]] = t;
        accept_word[i][accepted[i]] = vectors[(offered[i] - 1) % vector_count][63:0];
        accepted[i]++;
        pending[i] = 1'b0;
      end
    end
  end

  // RING
  // Flits pass both instances, so what the second sends out is the answer to
  // the flit driven two steps earlier.
  logic        seen_valid;
  logic [47:0] seen;

  task automatic ring_step(input bit valid, input logic [47:0] flit);
    @(negedge ring_clk);
    seen_valid = ring_out_valid;
    seen = ring_out_data;
    ring_in_valid = valid;
    ring_in_data = valid ? flit : '0;
  endtask

  task automatic broadcast(input logic [7:0] register, input logic [31:0] data);
    ring_step(1'b1, {KIND_BROADCAST, 6'd0, register, data});
  endtask

  task automatic read_status(input int instance_number, output logic [31:0] value);
    ring_step(1'b1, {KIND_READ, 6'(instance_number), REG_STATUS, 32'h0});
    ring_step(1'b0, '0);
    ring_step(1'b0, '0);
    if (!seen_valid || seen[47:32] != {KIND_DONE, 6'd0, REG_STATUS})
      fail($sformatf("%0t: read of STATUS in instance %0d returned %h (valid %0d)", $realtime, instance_number, seen, seen_valid));
    value = seen[31:0];
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < 2; i++) begin
      for (int poll = 0; poll < 20; poll++) begin
        read_status(i, value);
        if ((value & mask) == expected)
          break;
        if (poll == 19)
          fail($sformatf("%0t: %s: STATUS of instance %0d is %h", $realtime, what, i, value));
      end
    end
  endtask

  task automatic load_table();
    broadcast(REG_TABLE_ADDR, 32'h0);
    for (int address = 0; address < 256; address++) begin
      for (int k = 0; k < 4; k++)
        broadcast(REG_TABLE_DATA + 8'(k), table_main[address][32*k +: 32]);
      broadcast(REG_TABLE_WRITE, 32'h0);
      repeat (3)
        ring_step(1'b0, '0);
    end
    wait_status(32'hF, STATUS_IDLE, "after the table load");
  endtask

  // PHASES
  task automatic start_phase(input string what);
    int limit;
    for (int i = 0; i < 2; i++) begin
      started[i] = 1'b0;
      first_start[i] = NEVER;
    end
    blocks_queued += BLOCKS_PER_PHASE;
    armed = 1'b1;
    limit = 0;
    while ((accepted[0] < blocks_queued || accepted[1] < blocks_queued || head[0] < accepted[0] || head[1] < accepted[1]) && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    if (limit == 2000)
      fail($sformatf("%0t: %s: blocks did not complete", $realtime, what));
  endtask

  int offset [2];

  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    core_checks = 1'b0;
    armed = 1'b0;
    blocks_queued = 0;
    for (int i = 0; i < 2; i++) begin
      rst_request[i] = 1'b0;
      rst_n[i] = 1'b0;
      reset_e0[i] = 1;
      started[i] = 1'b0;
      offered[i] = 0;
      accepted[i] = 0;
      pending[i] = 1'b0;
      head[i] = 0;
      first_start[i] = NEVER;
      idx_valid[i] = 1'b0;
      idx_data[i] = '0;
    end
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (!$value$plusargs("rule=%d", start_rule))
      start_rule = 1'b1;

    $timeformat(-9, 3, " ns", 0);
    $readmemh("tests/cases/table.hex", table_main);
    for (int i = 0; i < DEPTH; i++)
      vectors[i] = '1;
    $readmemh("tests/cases/random.hex", vectors);
    vector_count = 0;
    for (int i = 0; i < DEPTH; i++)
      if (vectors[i][115:113] == 3'b000)
        vector_count = i + 1;

    // Ring reset, then the core resets released one clk cycle apart
    repeat (6)
      ring_step(1'b0, '0);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_request[0] = 1'b1;
    @(negedge clk);
    rst_request[1] = 1'b1;
    wait_status(32'hF, STATUS_IDLE, "after reset");
    load_table();

    // RUN by one broadcast flit reaches the second instance a ring cycle later
    broadcast(REG_CTRL, 32'h1);
    start_phase("RUN skew");
    offset[0] = first_start[1] - first_start[0];
    $display("start after RUN: first beats at edges %0d and %0d, offset %0d cycles", first_start[0], first_start[1], offset[0]);

    // Both cores reset together with RUN set, released one cycle apart
    started[0] = 1'b0;
    started[1] = 1'b0;
    @(negedge clk);
    rst_request[0] = 1'b0;
    rst_request[1] = 1'b0;
    repeat (int'($ceil(20.0 / period_ns)) + 1)
      @(negedge clk);
    rst_request[0] = 1'b1;
    @(negedge clk);
    rst_request[1] = 1'b1;
    start_phase("reset skew");
    offset[1] = first_start[1] - first_start[0];
    $display("start after reset: first beats at edges %0d and %0d, offset %0d cycles", first_start[0], first_start[1], offset[1]);

    if (start_rule && (offset[0] != 0 || offset[1] != 0))
      fail($sformatf("start rule applied, yet the beats are %0d and %0d cycles apart", offset[0], offset[1]));
    if (!start_rule && (offset[0] == 0 || offset[1] == 0))
      fail("without the start rule no misalignment was seen");
    if (!start_rule)
      $display("without the start rule the instances are misaligned by %0d cycles after RUN and %0d after reset", offset[0], offset[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module dm_tb;

  // REGISTER MAP AND FORMATS
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_TABLE_ADDR  = 8'h03;
  localparam logic [7:0] REG_TABLE_DATA  = 8'h04;
  localparam logic [7:0] REG_TABLE_WRITE = 8'h08;
  localparam logic [7:0] REG_BLOCKS_IN   = 8'h09;
  localparam logic [7:0] REG_BLOCKS_OUT  = 8'h0A;

  localparam logic [1:0] KIND_WRITE     = 2'd0;
  localparam logic [1:0] KIND_READ      = 2'd1;
  localparam logic [1:0] KIND_BROADCAST = 2'd2;
  localparam logic [1:0] KIND_DONE      = 2'd3;

  localparam logic [31:0] STATUS_IDLE        = 32'h1;
  localparam logic [31:0] STATUS_BUSY        = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET  = 32'h4;
  localparam logic [31:0] STATUS_WRITE_ERROR = 32'h8;

  localparam logic [31:0] ID_VALUE = 32'h0000_0108;

  // TIMING RULES
  localparam int LATENCY = 257;
  localparam int BEATS = 8;
  localparam int INDEX_SPACING = 8;
  localparam int COMMIT_SPACING = 8;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime COPY_AGE = 50.0;        // counter copy age bound
  localparam realtime IDLE_LAG = 15.0;        // IDLE follows the core by up to three ring cycles
  localparam realtime WATCHDOG = 60_000.0;
  localparam int HISTORY = 1 << 17;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int ERROR_LIMIT = 20;

  // VECTOR SETS
  localparam int SET_RANDOM = 0;
  localparam int SET_EDGES = 1;
  localparam int SET_COARSE = 2;
  localparam int SET_SPOILED = 3;
  localparam int SET_SPOILED_WORD_0 = 4;
  localparam int SET_DEPTH = 512;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        idx_valid;
  logic        idx_ready;
  logic [48:0] idx_data;
  logic        amp_valid;
  logic        amp_start;
  logic [7:0]  amp_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  dm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .amp_valid      (amp_valid),
    .amp_start      (amp_start),
    .amp_data       (amp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESULTS
  int    errors;
  string first_error;
  int    latency_max;
  bit    throughput_measured;
  real   throughput;

  function automatic void fail(input string what);
    errors++;
    if (errors == 1)
      first_error = what;
    $error("%s", what);
    if (errors >= ERROR_LIMIT) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("BENCH FAIL %s (stopped after %0d errors)", first_error, errors);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // A local xorshift keeps gaps and junk data the same from any simulator seed.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // TEST DATA
  logic [127:0] table_main [0:255];
  logic [127:0] table_coarse [0:255];
  logic [115:0] vectors [0:4][0:SET_DEPTH-1];
  logic [115:0] vector_load [0:SET_DEPTH-1];
  int           vector_count [0:4];

  task automatic read_vectors(input int set, input string path);
    for (int i = 0; i < SET_DEPTH; i++)
      vector_load[i] = '1;
    $readmemh(path, vector_load);
    vector_count[set] = 0;
    for (int i = 0; i < SET_DEPTH; i++) begin
      vectors[set][i] = vector_load[i];
      if (vector_load[i][115:113] == 3'b000)
        vector_count[set] = i + 1;
    end
    if (vector_count[set] == 0)
      fail($sformatf("no vectors in %s", path));
  endtask

  // CLOCKS
  real period_ns;
  real clk_high;
  real clk_low;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // EDGE COUNTS
  int      cycle;                          // rising clk edges so far
  int      ring_cycle;                     // rising ring_clk edges so far
  realtime clk_edge_time [HISTORY];
  realtime ring_edge_time [HISTORY];
  int      ring_edge_cycle [HISTORY];      // clk edges seen at each ring edge

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_time[cycle % HISTORY] = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge_time[ring_cycle % HISTORY] = $realtime;
    ring_edge_cycle[ring_cycle % HISTORY] = cycle;
  end

  // CORE SIDE STATE
  // Every value below is sampled at the falling edge of clk, where it stands
  // for what the next rising edge t = cycle + 1 samples.
  bit          core_checks;
  bit          rst_request;
  int          reset_e0;
  int          reset_f0;
  int          reset_trigger_offset;
  bit          reset_trigger_armed;
  int          reset_pulse_length;
  int          reset_pulse_left;
  bit          accepted_at_f2;

  bit          run_steady;                 // RUN set and seen by the core
  bit          ready_forbidden;            // RUN clear and seen by the core
  bit          ready_seen;

  int          vector_set;
  int          vector_next;
  int          blocks_queued;
  int          blocks_offered;
  int          accepted_total;
  bit          offer_pending;
  logic [48:0] offer_index;
  logic [63:0] offer_word;
  int          gap_left;
  int          offer_edge;                 // no index is offered before this edge
  bit          gap_random;
  int          gap_fixed;
  int          last_accept;
  int          final_beat_edge;

  int          flight_edge [$];
  logic [63:0] flight_word [$];
  int          flight_serial [$];
  int          blocks_done;

  int          count_in;
  int          count_out_early;
  int          count_out_late;
  int          history_in [HISTORY];
  int          history_out_early [HISTORY];
  int          history_out_late [HISTORY];

  int          window_from;
  int          window_to;
  int          window_first;
  int          window_last;
  int          window_beats;

  bit          probe_open;                 // data misses are counted, not failed
  int          probe_misses;

  // Edges after an acceptance with idx_valid low
  function automatic int choose_gap();
    if (!gap_random)
      return gap_fixed;
    if (random_below(10) == 0)
      return 150 + random_below(300);
    return random_below(24);
  endfunction

  // AMPLITUDE CHECK
  function automatic void check_amplitudes(input int t);
    bit          due;
    int          beat;
    logic [7:0]  expected;

    due = 1'b0;
    beat = 0;
    expected = '0;
    if (flight_edge.size() > 0) begin
      beat = t - (flight_edge[0] + LATENCY);
      if (beat >= 0 && beat < BEATS) begin
        due = 1'b1;
        expected = flight_word[0][8*beat +: 8];
      end
    end

    if (!amp_valid && (amp_start || amp_data != 8'h00))
      fail($sformatf("edge %0d (%0t): amp_start/amp_data %b/%h while amp_valid is low", t, $realtime, amp_start, amp_data));

    if (amp_valid && amp_start) begin
      if (flight_edge.size() == 0)
        fail($sformatf("edge %0d (%0t): amp_start with no block in flight", t, $realtime));
      else if (t - flight_edge[0] > latency_max)
        latency_max = t - flight_edge[0];
    end

    if (due) begin
      if (!amp_valid)
        fail($sformatf("edge %0d (%0t): block %0d accepted at edge %0d, beat %0d missing (amp_valid low)",
                       t, $realtime, flight_serial[0], flight_edge[0], beat));
      else if (probe_open && amp_start == (beat == 0) && amp_data != expected)
        probe_misses++;
      else if (amp_start != (beat == 0) || amp_data != expected)
        fail($sformatf("edge %0d (%0t): block %0d accepted at edge %0d, beat %0d: expected start %0d data %h, got start %0d data %h",
                       t, $realtime, flight_serial[0], flight_edge[0], beat, beat == 0, expected, amp_start, amp_data));
    end else if (amp_valid) begin
      fail($sformatf("edge %0d (%0t): amp_valid high with no beat due (data %h)", t, $realtime, amp_data));
    end

    // Throughput window
    if (due && beat == 0 && flight_serial[0] == window_from)
      window_first = t;
    if (window_first > 0 && window_last == 0 && amp_valid)
      window_beats++;
    if (due && beat == BEATS - 1 && flight_serial[0] == window_to)
      window_last = t;

    // Block bookkeeping
    if (due && beat == BEATS - 2)
      count_out_early++;
    if (due && beat == BEATS - 1) begin
      count_out_late++;
      blocks_done++;
      void'(flight_edge.pop_front());
      void'(flight_word.pop_front());
      void'(flight_serial.pop_front());
    end
  endfunction

  // INDEX DRIVER AND CORE CHECKS
  always @(negedge clk) begin : core_side
    int          t;
    bit          in_reset;
    bit          accept;
    logic [63:0] junk;

    // Clocks may start with a falling edge at time 0, before the state is set up.
    if ($realtime == 0.0)
      disable core_side;
    t = cycle + 1;

    // Reset pin
    if (reset_trigger_armed && t - last_accept == reset_trigger_offset) begin
      reset_trigger_armed = 1'b0;
      rst_request = 1'b0;
      reset_pulse_left = reset_pulse_length;
    end else if (reset_pulse_left > 0) begin
      reset_pulse_left--;
      if (reset_pulse_left == 0)
        rst_request = 1'b1;
    end
    if (rst_n !== rst_request) begin
      rst_n = rst_request;
      if (!rst_request) begin
        reset_e0 = t;
        reset_f0 = NEVER;
      end else begin
        reset_f0 = t;
      end
    end
    in_reset = t >= reset_e0 + 2 && t <= reset_f0 + 1;

    // Blocks in flight are dropped from e2; the ports show it one edge later.
    if (t == reset_e0 + 3) begin
      flight_edge.delete();
      flight_word.delete();
      flight_serial.delete();
      final_beat_edge = 0;
      core_checks = 1'b1;
    end
    if (t == reset_e0 + 2)
      last_accept = -NEVER;

    if (core_checks)
      check_amplitudes(t);

    // Ready rules
    if (core_checks) begin
      if (in_reset && idx_ready)
        fail($sformatf("edge %0d (%0t): idx_ready high in core reset (e0 = %0d, f0 = %0d)", t, $realtime, reset_e0, reset_f0));
      if (!in_reset && t - last_accept < INDEX_SPACING && idx_ready)
        fail($sformatf("edge %0d (%0t): idx_ready high %0d edges after the acceptance at edge %0d", t, $realtime, t - last_accept, last_accept));
      if (ready_forbidden && idx_ready)
        fail($sformatf("edge %0d (%0t): idx_ready high with RUN clear", t, $realtime));
      if (run_steady && !in_reset && t - last_accept >= INDEX_SPACING && !idx_ready)
        fail($sformatf("edge %0d (%0t): idx_ready low with RUN set, %0d edges after the last acceptance", t, $realtime, t - last_accept));
      if (!in_reset && idx_ready)
        ready_seen = 1'b1;
    end

    // Offer the next index
    if (!offer_pending && gap_left > 0)
      gap_left--;
    if (!offer_pending && gap_left == 0 && blocks_offered < blocks_queued && t >= offer_edge) begin
      offer_index = vectors[vector_set][vector_next % vector_count[vector_set]][112:64];
      offer_word = vectors[vector_set][vector_next % vector_count[vector_set]][63:0];
      vector_next++;
      blocks_offered++;
      offer_pending = 1'b1;
    end
    idx_valid = offer_pending;
    junk = {next_random(), next_random()};
    idx_data = offer_pending ? offer_index : junk[48:0];

    accept = offer_pending && idx_ready === 1'b1;
    if (accept) begin
      flight_edge.push_back(t);
      flight_word.push_back(offer_word);
      flight_serial.push_back(accepted_total);
      accepted_total++;
      count_in++;
      last_accept = t;
      final_beat_edge = t + LATENCY + BEATS - 1;
      if (t == reset_f0 + 2)
        accepted_at_f2 = 1'b1;
      offer_pending = 1'b0;
      gap_left = choose_gap();
    end

    // Counter values after edge t
    if (in_reset) begin
      count_in = 0;
      count_out_early = 0;
      count_out_late = 0;
    end
    history_in[t % HISTORY] = count_in;
    history_out_early[t % HISTORY] = count_out_early;
    history_out_late[t % HISTORY] = count_out_late;
  end

  // RING MONITOR
  typedef struct packed {
    int          due;
    logic [47:0] flit;
    logic [47:0] mask;
  } ring_expect_t;

  ring_expect_t ring_expected [$];
  int           ring_check_from;

  always @(negedge ring_clk) begin : ring_monitor
    ring_expect_t head;
    bit           due;

    if ($realtime == 0.0)
      disable ring_monitor;
    due = 1'b0;
    head = '0;
    while (ring_expected.size() > 0 && ring_expected[0].due < ring_cycle)
      void'(ring_expected.pop_front());
    if (ring_expected.size() > 0 && ring_expected[0].due == ring_cycle) begin
      head = ring_expected.pop_front();
      due = 1'b1;
    end
    if (ring_cycle >= ring_check_from) begin
      if (!ring_out_valid && ring_out_data != '0)
        fail($sformatf("ring edge %0d (%0t): ring_out_data %h while ring_out_valid is low", ring_cycle, $realtime, ring_out_data));
      if (due && !ring_out_valid)
        fail($sformatf("ring edge %0d (%0t): flit %h missing on ring_out", ring_cycle, $realtime, head.flit));
      else if (due && ((ring_out_data ^ head.flit) & head.mask) != '0)
        fail($sformatf("ring edge %0d (%0t): ring_out_data expected %h (mask %h), got %h", ring_cycle, $realtime, head.flit, head.mask, ring_out_data));
      else if (!due && ring_out_valid)
        fail($sformatf("ring edge %0d (%0t): unexpected flit %h on ring_out", ring_cycle, $realtime, ring_out_data));
    end
  end

  // RING DRIVER
  bit          ring_rst_level;
  int          run_clear_edge;             // ring edge that took RUN away
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_data [0:3];
  bit          ring_seen_valid;
  logic [47:0] ring_seen;
  int          ring_last_edge;             // edge that takes the flit of the last step

  function automatic void shadow_reset();
    shadow_ctrl = '0;
    for (int k = 0; k < 4; k++)
      shadow_data[k] = '0;
  endfunction

  function automatic void shadow_write(input logic [7:0] register, input logic [31:0] value);
    if (register == REG_CTRL)
      shadow_ctrl = value & 32'h1;
    else if (register >= REG_TABLE_DATA && register < REG_TABLE_DATA + 4)
      shadow_data[register - REG_TABLE_DATA] = value;
  endfunction

  function automatic bit shadow_read(input logic [7:0] register, output logic [31:0] value);
    value = '0;
    if (register == REG_ID)
      value = ID_VALUE;
    else if (register == REG_CTRL)
      value = shadow_ctrl;
    else if (register >= REG_TABLE_DATA && register < REG_TABLE_DATA + 4)
      value = shadow_data[register - REG_TABLE_DATA];
    else if (register == REG_STATUS || register == REG_TABLE_ADDR || register == REG_BLOCKS_IN || register == REG_BLOCKS_OUT)
      return 1'b0;
    return 1'b1;
  endfunction

  // What the slave passes on for a flit, in program order of the register writes
  function automatic void expect_flit(input logic [47:0] flit, input int due);
    logic [1:0]   kind;
    logic [5:0]   hop;
    logic [7:0]   register;
    logic [31:0]  value;
    ring_expect_t entry;

    kind = flit[47:46];
    hop = flit[45:40];
    register = flit[39:32];
    entry.due = due;
    entry.flit = flit;
    entry.mask = '1;
    case (kind)
      KIND_WRITE:
        if (hop == 0) begin
          entry.flit[47:46] = KIND_DONE;
          shadow_write(register, flit[31:0]);
        end else begin
          entry.flit[45:40] = hop - 6'd1;
        end
      KIND_READ:
        if (hop == 0) begin
          entry.flit[47:46] = KIND_DONE;
          if (shadow_read(register, value))
            entry.flit[31:0] = value;
          else
            entry.mask[31:0] = '0;
        end else begin
          entry.flit[45:40] = hop - 6'd1;
        end
      KIND_BROADCAST:
        shadow_write(register, flit[31:0]);
      default: ;
    endcase
    ring_expected.push_back(entry);
  endfunction

  // One ring cycle: note what ring_out shows now, then drive the next flit.
  task automatic ring_step(input bit valid, input logic [47:0] flit);
    logic [63:0] junk;
    @(negedge ring_clk);
    junk = {next_random(), next_random()};
    ring_seen_valid = ring_out_valid;
    ring_seen = ring_out_data;
    ring_rst_n = ring_rst_level;
    ring_in_valid = valid;
    ring_in_data = valid ? flit : junk[47:0];
    ring_last_edge = ring_cycle + 1;
    if (!ring_rst_level) begin
      shadow_reset();
      if (ring_check_from == NEVER)
        ring_check_from = ring_cycle + 2;
    end else if (valid) begin
      expect_flit(flit, ring_cycle + 1);
    end
  endtask

  // A flit is offered for one edge only, whatever the scenario does next.
  always @(posedge ring_clk)
    ring_in_valid <= 1'b0;

  task automatic ring_idle(input int steps);
    repeat (steps)
      ring_step(1'b0, '0);
  endtask

  function automatic logic [47:0] make_flit(input logic [1:0] kind, input logic [5:0] hop, input logic [7:0] register, input logic [31:0] data);
    return {kind, hop, register, data};
  endfunction

  task automatic ring_write(input logic [7:0] register, input logic [31:0] data);
    ring_step(1'b1, make_flit(KIND_WRITE, 6'd0, register, data));
  endtask

  // Returns the value and the ring edge that accepted the read.
  task automatic read_reg(input logic [7:0] register, output logic [31:0] value, output int edge_number);
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, register, 32'h0));
    edge_number = ring_last_edge;
    ring_idle(1);
    value = ring_seen[31:0];
    if (!ring_seen_valid || ring_seen[47:32] != {KIND_DONE, 6'd0, register})
      fail($sformatf("ring edge %0d: read of register %h returned flit %h (valid %0d)", edge_number, register, ring_seen, ring_seen_valid));
  endtask

  task automatic expect_reg(input logic [7:0] register, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int          edge_number;
    read_reg(register, value, edge_number);
    if ((value & mask) != expected)
      fail($sformatf("ring edge %0d (%0t): %s: register %h reads %h, expected %h under mask %h",
                     edge_number, ring_edge_time[edge_number % HISTORY], what, register, value, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int reads, input string what);
    logic [31:0] value;
    int          edge_number;
    for (int i = 0; i < reads; i++) begin
      read_reg(REG_STATUS, value, edge_number);
      if ((value & mask) == expected)
        return;
    end
    fail($sformatf("ring edge %0d (%0t): %s: STATUS still %h after %0d reads, waiting for %h under mask %h",
                   ring_cycle, $realtime, what, value, reads, expected, mask));
  endtask

  // CORE SIDE HELPERS
  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic send_blocks(input int set, input int count, input bit random_gaps);
    if (set != vector_set) begin
      vector_set = set;
      vector_next = 0;
    end
    gap_random = random_gaps;
    blocks_queued += count;
  endtask

  task automatic wait_accepted(input int total, input int limit, input string what);
    for (int i = 0; i < limit && accepted_total < total; i++)
      @(posedge clk);
    if (accepted_total < total)
      fail($sformatf("%0t: %s: %0d of %0d indices accepted after %0d cycles", $realtime, what, accepted_total, total, limit));
  endtask

  task automatic wait_flight_empty(input int limit, input string what);
    for (int i = 0; i < limit && flight_edge.size() > 0; i++)
      @(posedge clk);
    if (flight_edge.size() > 0)
      fail($sformatf("%0t: %s: %0d blocks still due after %0d cycles", $realtime, what, flight_edge.size(), limit));
  endtask

  task automatic all_sent(input int limit, input string what);
    wait_accepted(accepted_total + (blocks_queued - blocks_offered) + offer_pending, limit, what);
  endtask

  // RUN CONTROL
  task automatic set_run(input logic [1:0] kind);
    ready_forbidden = 1'b0;
    ready_seen = 1'b0;
    ring_step(1'b1, make_flit(kind, 6'd0, REG_CTRL, 32'h1));
    ring_idle(1);
    for (int i = 0; i < 40 && !ready_seen; i++)
      @(posedge clk);
    if (!ready_seen)
      fail($sformatf("%0t: idx_ready did not rise within 40 cycles of RUN", $realtime));
    // The ready rule is judged only once the core has shown that it sees RUN.
    run_steady = 1'b1;
    ring_idle(3);
    expect_reg(REG_STATUS, STATUS_IDLE, 32'h0, "IDLE with RUN set");
  endtask

  // RUN is seen by the core within three ring cycles of the write taking effect.
  task automatic clear_run();
    run_steady = 1'b0;
    ring_write(REG_CTRL, 32'h0);
    run_clear_edge = ring_last_edge;
    ring_idle(3);
    ready_forbidden = 1'b1;
  endtask

  // COUNTER COPIES
  // The copy holds what the counters held at a clk edge at most 50 ns before the read.
  task automatic check_counters(input bit settled, input string what);
    logic [31:0] value;
    int          edge_number;
    realtime     read_time;
    int          low;
    int          high;
    int          count;

    for (int which = 0; which < 2; which++) begin
      read_reg(which == 0 ? REG_BLOCKS_IN : REG_BLOCKS_OUT, value, edge_number);
      read_time = ring_edge_time[edge_number % HISTORY];
      low = NEVER;
      high = -1;
      for (int e = cycle; e >= 2 && e > cycle - 200; e--) begin
        if (clk_edge_time[e % HISTORY] > read_time)
          continue;
        count = which == 0 ? history_in[e % HISTORY] : history_out_late[e % HISTORY];
        if (count < low)
          low = count;
        count = which == 0 ? history_in[e % HISTORY] : history_out_early[e % HISTORY];
        if (count > high)
          high = count;
        if (clk_edge_time[e % HISTORY] < read_time - COPY_AGE - period_ns)
          break;
      end
      if (settled && low != high)
        fail($sformatf("%0t: %s: counts still moving at the settled read", $realtime, what));
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("ring edge %0d (%0t): %s: %s reads %0d, expected %0d to %0d",
                       edge_number, read_time, what, which == 0 ? "BLOCKS_IN" : "BLOCKS_OUT", value, low, high));
    end
  endtask

  // BLOCKS_IN and BLOCKS_OUT read in turn at consecutive ring edges. In steady
  // traffic every new copy holds a new BLOCKS_IN, so a BLOCKS_OUT read between
  // two equal BLOCKS_IN reads comes from the same copy, and the pair must match
  // one clk edge.
  task automatic check_counter_pairs(input string what);
    localparam int READS = 15;
    logic [31:0] value [0:READS-1];
    int          edge_number [0:READS-1];
    realtime     newest;
    realtime     oldest;
    bit          found;

    for (int i = 0; i <= READS; i++) begin
      if (i < READS) begin
        ring_step(1'b1, make_flit(KIND_READ, 6'd0, i % 2 == 0 ? REG_BLOCKS_IN : REG_BLOCKS_OUT, 32'h0));
        edge_number[i] = ring_last_edge;
      end else begin
        ring_idle(1);
      end
      if (i > 0)
        value[i - 1] = ring_seen[31:0];
    end

    for (int i = 1; i < READS; i += 2) begin
      if (value[i - 1] != value[i + 1])
        continue;
      oldest = ring_edge_time[edge_number[i + 1] % HISTORY] - COPY_AGE - period_ns;
      newest = ring_edge_time[edge_number[i - 1] % HISTORY];
      found = 1'b0;
      for (int e = cycle; e >= 2 && e > cycle - 200 && !found; e--) begin
        if (clk_edge_time[e % HISTORY] < oldest)
          break;
        if (clk_edge_time[e % HISTORY] <= newest && history_in[e % HISTORY] == int'(value[i - 1])
            && history_out_late[e % HISTORY] <= int'(value[i]) && int'(value[i]) <= history_out_early[e % HISTORY])
          found = 1'b1;
      end
      if (!found)
        fail($sformatf("ring edge %0d (%0t): %s: BLOCKS_IN %0d and BLOCKS_OUT %0d of one copy match no clk edge",
                       edge_number[i], ring_edge_time[edge_number[i] % HISTORY], what, value[i - 1], value[i]));
    end
  endtask

  // Poll STATUS while blocks drain. IDLE may only rise once the last beat has
  // left, and must have risen within the stated lag after that.
  task automatic wait_idle_drained(input int reads, input string what);
    logic [31:0] value;
    int          edge_number;
    int          clk_at_read;
    realtime     read_time;
    realtime     reference;
    bit          idle;

    // Latest moment at which the core has both seen RUN clear and sent the last beat
    reference = ring_edge_time[(run_clear_edge + 1) % HISTORY] + 5.0 * period_ns;
    idle = 1'b0;
    for (int i = 0; i < reads && !idle; i++) begin
      read_reg(REG_STATUS, value, edge_number);
      read_time = ring_edge_time[edge_number % HISTORY];
      clk_at_read = ring_edge_cycle[edge_number % HISTORY];
      idle = value[0];
      if (idle && (flight_edge.size() > 0 && clk_at_read < final_beat_edge - 1))
        fail($sformatf("ring edge %0d (%0t): %s: IDLE set at clk edge %0d, before the last beat at edge %0d",
                       edge_number, read_time, what, clk_at_read, final_beat_edge));
      if (flight_edge.size() == 0 && clk_at_read > final_beat_edge + 2 && clk_edge_time[(final_beat_edge + 2) % HISTORY] > reference)
        reference = clk_edge_time[(final_beat_edge + 2) % HISTORY];
      if (!idle && flight_edge.size() == 0 && clk_at_read > final_beat_edge + 2 && read_time > reference + IDLE_LAG)
        fail($sformatf("ring edge %0d (%0t): %s: IDLE still clear %0t after the last beat and RUN clear",
                       edge_number, read_time, what, read_time - reference));
    end
    if (!idle)
      fail($sformatf("%0t: %s: IDLE never rose", $realtime, what));
  endtask

  // TABLE LOAD
  // Four data flits and the commit, then idle cycles, so commits are exactly
  // COMMIT_SPACING ring cycles apart.
  task automatic load_table(input logic [1:0] kind, input bit coarse);
    logic [127:0] word;
    ring_step(1'b1, make_flit(kind, 6'd0, REG_TABLE_ADDR, 32'h0));
    ring_idle(1);
    for (int address = 0; address < 256; address++) begin
      word = coarse ? table_coarse[address] : table_main[address];
      for (int k = 0; k < 4; k++)
        ring_step(1'b1, make_flit(kind, 6'd0, REG_TABLE_DATA + 8'(k), word[32*k +: 32]));
      ring_step(1'b1, make_flit(kind, 6'd0, REG_TABLE_WRITE, 32'(address)));
      ring_idle(COMMIT_SPACING - 5);
    end
    wait_status(STATUS_BUSY, 32'h0, 10, "end of table load");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "table load at the minimum commit spacing");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after 256 commits");
  endtask

  // One word through the data registers, committed at the last step.
  task automatic write_word(input logic [7:0] address, input logic [127:0] word);
    ring_write(REG_TABLE_ADDR, 32'(address));
    for (int k = 0; k < 4; k++)
      ring_write(REG_TABLE_DATA + 8'(k), word[32*k +: 32]);
    ring_write(REG_TABLE_WRITE, 32'h0);
  endtask

  // START-UP
  // Both domains start in reset, which must act before any output is judged.
  // The monitor holds each read to the reset value of the register.
  task automatic read_reset_values();
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_CTRL, 32'h0));
    for (int k = 0; k < 4; k++)
      ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_TABLE_DATA + 8'(k), 32'h0));
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after ring reset");
  endtask

  task automatic power_up(input bit release_core);
    ring_rst_level = 1'b0;
    ring_idle(6);
    ring_rst_level = 1'b1;
    ring_idle(2);
    read_reset_values();
    if (release_core) begin
      rst_request = 1'b1;
      ring_idle(2);
      wait_status(STATUS_CORE_RESET | STATUS_IDLE, STATUS_IDLE, 10, "core leaving reset");
      expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "STATUS after reset");
    end
  endtask

  task automatic start(input logic [1:0] kind);
    power_up(1'b1);
    load_table(kind, 1'b0);
    set_run(kind);
  endtask

  task automatic finish_run();
    all_sent(40000, "end of run");
    wait_flight_empty(400, "end of run");
    clk_cycles(40);
    if (run_steady) begin
      ring_idle(4);
      expect_reg(REG_STATUS, STATUS_IDLE, 32'h0, "IDLE with RUN set and no block in flight");
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (throughput_measured)
      $display("FIGURE amplitudes_per_cycle %0.3f", throughput);
    $display("blocks checked: %0d", blocks_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  // RUNS
  task automatic run_workload();
    int first;
    start(KIND_BROADCAST);
    first = accepted_total;
    window_from = first + 8;
    window_to = first + 255;
    send_blocks(SET_RANDOM, 256, 1'b0);
    wait_accepted(first + 100, 2000, "workload");
    check_counters(1'b0, "counters in mid-traffic");
    check_counter_pairs("counter copies in mid-traffic");
    all_sent(3000, "workload");
    wait_flight_empty(400, "workload");
    ring_idle(10);
    check_counters(1'b1, "counters after traffic");
    if (window_last == 0)
      fail("throughput window not completed");
    else begin
      throughput_measured = 1'b1;
      throughput = real'(window_beats * BEATS) / real'(window_last - window_first + 1);
    end
  endtask

  task automatic run_gaps();
    int first;
    start(KIND_BROADCAST);

    // At a spacing of 9 a block's last beat leaves two edges after an
    // acceptance, so a copy that mixes two clk edges shows up in the pair.
    gap_fixed = INDEX_SPACING + 1;
    send_blocks(SET_RANDOM, 60, 1'b0);
    wait_accepted(accepted_total + 40, 1000, "spacing of 9");
    for (int i = 0; i < 3; i++) begin
      check_counter_pairs("counter copies at a spacing of 9");
      ring_idle(1 + i);
    end
    all_sent(1000, "spacing of 9");
    gap_fixed = 0;

    first = accepted_total;
    vector_next = 160;
    send_blocks(SET_RANDOM, 120, 1'b1);
    while (accepted_total < first + 120 && errors == 0) begin
      ring_idle(1 + random_below(60));
      check_counters(1'b0, "counters with gaps");
      if (random_below(3) == 0)
        expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in traffic");
    end
    all_sent(20000, "gaps");
    wait_flight_empty(400, "gaps");
    ring_idle(10);
    check_counters(1'b1, "counters after gaps");
  endtask

  task automatic run_edges();
    start(KIND_BROADCAST);
    send_blocks(SET_EDGES, vector_count[SET_EDGES], 1'b0);
    all_sent(4000, "edge indices");
  endtask

  task automatic run_reload();
    power_up(1'b1);
    load_table(KIND_BROADCAST, 1'b1);
    set_run(KIND_WRITE);
    send_blocks(SET_COARSE, vector_count[SET_COARSE], 1'b0);
    all_sent(1000, "coarse table");
    clear_run();
    wait_idle_drained(80, "drain before reload");
    load_table(KIND_BROADCAST, 1'b0);
    set_run(KIND_WRITE);
    send_blocks(SET_RANDOM, 64, 1'b0);
  endtask

  task automatic run_ring();
    logic [31:0] value;
    int          edge_number;

    power_up(1'b1);
    load_table(KIND_WRITE, 1'b0);

    // Identity and unmapped space
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ring_write(8'h0B, 32'hFFFF_FFFF);
    ring_write(8'hFF, 32'hFFFF_FFFF);
    ring_write(REG_ID, 32'hFFFF_FFFF);
    for (int register = 'h0B; register < 'h100; register += 13)
      ring_step(1'b1, make_flit(KIND_READ, 6'd0, 8'(register), 32'hA5A5_A5A5));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, 8'hFF, 32'h0));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_ID, 32'h0));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_TABLE_WRITE, 32'h0));

    // Unused bits and read-only bits
    ring_write(REG_CTRL, 32'hFFFF_FFFE);
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_CTRL, 32'h0));
    ring_write(REG_TABLE_ADDR, 32'hFFFF_FF5A);
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h5A, "TABLE_ADDR unused bits");
    ring_write(REG_STATUS, 32'hFFFF_FFF7);
    ring_write(REG_BLOCKS_IN, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS after writes to read-only bits");
    expect_reg(REG_BLOCKS_IN, 32'hFFFF_FFFF, 32'h0, "BLOCKS_IN after a write");

    // A read in the cycle after a write sees it
    for (int k = 0; k < 4; k++) begin
      ring_write(REG_TABLE_DATA + 8'(k), 32'h1234_5678 * (k + 3));
      ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_TABLE_DATA + 8'(k), 32'h0));
    end

    // Forwarding: hop > 0 passes on with hop - 1 and touches nothing
    ring_step(1'b1, make_flit(KIND_WRITE, 6'd1, REG_CTRL, 32'h1));
    ring_step(1'b1, make_flit(KIND_WRITE, 6'd63, REG_TABLE_DATA, 32'hDEAD_BEEF));
    ring_step(1'b1, make_flit(KIND_READ, 6'd2, REG_ID, 32'h7777_7777));
    ring_step(1'b1, make_flit(KIND_READ, 6'd63, REG_STATUS, 32'h0));
    ring_step(1'b1, make_flit(KIND_DONE, 6'd0, REG_CTRL, 32'h1));
    ring_step(1'b1, make_flit(KIND_DONE, 6'd5, REG_TABLE_DATA + 8'd1, 32'hFFFF_0000));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_CTRL, 32'h0));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_TABLE_DATA, 32'h0));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_TABLE_DATA + 8'd1, 32'h0));

    // Broadcast writes are taken at any hop and passed on unchanged
    ring_step(1'b1, make_flit(KIND_BROADCAST, 6'd0, REG_TABLE_DATA + 8'd2, 32'h0BAD_CAFE));
    ring_step(1'b1, make_flit(KIND_BROADCAST, 6'd9, REG_TABLE_DATA + 8'd3, 32'hFACE_0FF0));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_TABLE_DATA + 8'd2, 32'h0));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_TABLE_DATA + 8'd3, 32'h0));
    ring_idle(2);
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS after the ring checks");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h5A, "TABLE_ADDR after the ring checks");

    // Traffic with flits of every kind in between
    set_run(KIND_WRITE);
    send_blocks(SET_RANDOM, 48, 1'b0);
    while (blocks_offered < blocks_queued && errors == 0) begin
      ring_step(1'b1, make_flit(2'(random_below(2)), 6'(1 + random_below(63)), 8'(random_below(256)), next_random()));
      ring_step(1'b1, make_flit(KIND_READ, 6'd0, 8'(random_below(12)), 32'h0));
      ring_step(1'b1, make_flit(KIND_DONE, 6'(random_below(64)), 8'(random_below(256)), next_random()));
      ring_idle(random_below(3));
    end
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL in traffic");
    read_reg(REG_STATUS, value, edge_number);
    if (value[0] || value[1] || value[2] || value[3])
      fail($sformatf("ring edge %0d: STATUS %h while running", edge_number, value));
  endtask

  // Core resets in back-to-back traffic: a long one whose e0 is an acceptance
  // edge, a pulse of the least legal length whose e1 is one, and a seeded one.
  task automatic core_reset_at(input int after, input int offset, input int length);
    wait_accepted(accepted_total + after, 2000, "traffic before a core reset");
    accepted_at_f2 = 1'b0;
    reset_pulse_length = length;
    reset_trigger_offset = offset;
    reset_trigger_armed = 1'b1;
    while (reset_trigger_armed)
      @(posedge clk);
  endtask

  task automatic expect_f2_acceptance(input string what);
    while (reset_f0 == NEVER || reset_pulse_left > 0)
      @(posedge clk);
    clk_cycles(4);
    if (!accepted_at_f2)
      fail($sformatf("%s: no index accepted at f2 = edge %0d", what, reset_f0 + 2));
  endtask

  task automatic run_core_reset();
    int shortest;

    start(KIND_BROADCAST);
    send_blocks(SET_RANDOM, 400, 1'b0);

    // Block 22 sits in lane 6, slot 2, and is in its byte 6 when block 48 is taken.
    core_reset_at(48, INDEX_SPACING, 0);
    ring_idle(4);
    expect_reg(REG_STATUS, 32'hF, STATUS_CORE_RESET, "STATUS in core reset");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL in core reset");
    ring_idle(8);
    check_counters(1'b1, "counters in core reset");
    rst_request = 1'b1;
    expect_f2_acceptance("long core reset");
    wait_status(STATUS_CORE_RESET, 32'h0, 6, "CORE_RESET after release");

    // rst_n low for at least 20 ns
    shortest = int'($ceil(20.0 / period_ns)) + 1;
    core_reset_at(30, INDEX_SPACING - 1, shortest);
    expect_f2_acceptance("shortest core reset");

    core_reset_at(20 + random_below(40), 1 + random_below(7), shortest + random_below(20));
    expect_f2_acceptance("seeded core reset");

    wait_accepted(accepted_total + 20, 1000, "after the core resets");
    check_counters(1'b0, "counters after the core resets");
    blocks_queued = blocks_offered;
    all_sent(100, "core reset");
    wait_flight_empty(400, "core reset");
    ring_idle(10);
    check_counters(1'b1, "counters after the core resets");
  endtask

  task automatic run_ring_reset();
    int first;

    start(KIND_BROADCAST);
    send_blocks(SET_RANDOM, 80, 1'b0);
    first = accepted_total;
    wait_accepted(first + 20, 1000, "ring reset traffic");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID before ring reset");

    // Flits at every edge in reset must be dropped and never passed on
    run_steady = 1'b0;
    ring_rst_level = 1'b0;
    ring_step(1'b1, make_flit(KIND_WRITE, 6'd0, REG_CTRL, 32'h1));
    run_clear_edge = ring_last_edge;
    ring_step(1'b1, make_flit(KIND_BROADCAST, 6'd0, REG_CTRL, 32'h1));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_ID, 32'h0));
    ring_step(1'b1, make_flit(KIND_WRITE, 6'd3, REG_TABLE_DATA, 32'h5555_5555));

    // First edge out of reset carries a read of CTRL, which must read 0
    ring_rst_level = 1'b1;
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_CTRL, 32'h0));
    read_reset_values();
    ready_forbidden = 1'b1;
    wait_idle_drained(80, "drain after ring reset");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "STATUS after ring reset");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after ring reset");
    ring_idle(10);
    check_counters(1'b1, "counters kept through ring reset");

    set_run(KIND_WRITE);
    first = accepted_total;
    wait_accepted(first + 10, 1000, "after ring reset");
    blocks_queued = blocks_offered;
  endtask

  // BUSY for the seven flits after a commit, the next commit at eight, and a
  // commit at seven refused without moving TABLE_ADDR.
  task automatic run_spacing();
    logic [127:0] word;

    power_up(1'b1);
    load_table(KIND_BROADCAST, 1'b0);

    // Words 0 to 3 all hold N(0, b) = 1, so rewriting them leaves the table as it is.
    word = table_main[0];
    ring_write(REG_TABLE_ADDR, 32'h0);
    for (int k = 0; k < 4; k++)
      ring_write(REG_TABLE_DATA + 8'(k), word[32*k +: 32]);
    ring_write(REG_TABLE_WRITE, 32'h0);
    for (int i = 1; i < COMMIT_SPACING; i++) begin
      ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_STATUS, 32'h0));
      if (i > 1 && (ring_seen[1] !== 1'b1 || ring_seen[3] !== 1'b0))
        fail($sformatf("ring edge %0d: STATUS %h at commit + %0d, expected BUSY and no WRITE_ERROR", ring_last_edge - 1, ring_seen[31:0], i - 1));
    end
    ring_write(REG_TABLE_WRITE, 32'h0);
    if (ring_seen[1] !== 1'b1)
      fail($sformatf("ring edge %0d: STATUS %h at commit + 7, expected BUSY", ring_last_edge - 1, ring_seen[31:0]));
    for (int k = 0; k < 4; k++)
      ring_write(REG_TABLE_DATA + 8'(k), table_main[255][32*k +: 32] ^ 32'h0000_FFFF);
    ring_idle(COMMIT_SPACING - 6);
    ring_write(REG_TABLE_WRITE, 32'h0);
    ring_idle(1);
    expect_reg(REG_STATUS, STATUS_WRITE_ERROR, STATUS_WRITE_ERROR, "commit 7 cycles after the last");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h2, "TABLE_ADDR after the refused commit");
    wait_status(STATUS_BUSY, 32'h0, 10, "BUSY after the refused commit");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE | STATUS_WRITE_ERROR, "WRITE_ERROR is sticky");
    ring_write(REG_STATUS, STATUS_WRITE_ERROR);
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "WRITE_ERROR cleared by a write of 1");

    // Two more commits at exactly the minimum spacing
    for (int k = 0; k < 4; k++)
      ring_write(REG_TABLE_DATA + 8'(k), word[32*k +: 32]);
    ring_write(REG_TABLE_WRITE, 32'h0);
    ring_idle(COMMIT_SPACING - 1);
    ring_write(REG_TABLE_WRITE, 32'h0);
    wait_status(STATUS_BUSY, 32'h0, 10, "BUSY after two commits");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "commits at the minimum spacing");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h4, "TABLE_ADDR after two commits");

    // Word 255 is read at position 0 of every block. It is spoiled, then
    // restored by a commit whose address and data registers are rewritten at
    // once, so the blocks below show that the commit used its staged copy.
    write_word(8'd255, '0);
    wait_status(STATUS_BUSY, 32'h0, 10, "spoiling word 255");
    for (int k = 0; k < 4; k++)
      ring_write(REG_TABLE_DATA + 8'(k), table_main[255][32*k +: 32]);
    ring_write(REG_TABLE_ADDR, 32'd255);
    ring_write(REG_TABLE_WRITE, 32'h0);
    ring_write(REG_TABLE_ADDR, 32'd251);
    for (int k = 0; k < 4; k++)
      ring_write(REG_TABLE_DATA + 8'(k), table_main[251][32*k +: 32]);
    ring_idle(COMMIT_SPACING - 6);
    ring_write(REG_TABLE_WRITE, 32'h0);
    wait_status(STATUS_BUSY, 32'h0, 10, "commits with registers rewritten while BUSY");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "commits with registers rewritten while BUSY");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'd252, "TABLE_ADDR after the staged commits");

    set_run(KIND_WRITE);
    send_blocks(SET_RANDOM, 40, 1'b0);
  endtask

  // The core held in reset refuses commits without BUSY. After release a
  // normal load works, and a commit pending at a later core reset completes
  // after it.
  task automatic run_reset_load();
    logic [127:0] zero;

    power_up(1'b0);
    expect_reg(REG_STATUS, 32'hF, STATUS_CORE_RESET, "STATUS at power-up with rst_n low");
    ring_write(REG_TABLE_ADDR, 32'h0);
    for (int address = 0; address < 4; address++) begin
      for (int k = 0; k < 4; k++)
        ring_write(REG_TABLE_DATA + 8'(k), table_coarse[255 - address][32*k +: 32]);
      ring_write(REG_TABLE_WRITE, 32'h0);
      ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_STATUS, 32'h0));
      ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_STATUS, 32'h0));
      if (ring_seen[3:0] !== (STATUS_CORE_RESET | STATUS_WRITE_ERROR))
        fail($sformatf("ring edge %0d: STATUS %h after a commit in core reset, expected CORE_RESET and WRITE_ERROR without BUSY",
                       ring_last_edge - 1, ring_seen[31:0]));
      ring_idle(1);
    end
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after refused commits");

    // A ring reset clears WRITE_ERROR but must leave CORE_RESET set, so a
    // commit at the first edge after it is still refused
    ring_rst_level = 1'b0;
    ring_idle(2);
    ring_rst_level = 1'b1;
    ring_write(REG_TABLE_WRITE, 32'h0);
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_STATUS, 32'h0));
    ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_STATUS, 32'h0));
    if (ring_seen[3:0] !== (STATUS_CORE_RESET | STATUS_WRITE_ERROR))
      fail($sformatf("ring edge %0d: STATUS %h after a commit at the first edge after a ring reset in core reset, expected CORE_RESET and WRITE_ERROR without BUSY",
                     ring_last_edge - 1, ring_seen[31:0]));
    ring_idle(1);
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after a refused commit after ring reset");

    rst_request = 1'b1;
    wait_status(STATUS_CORE_RESET | STATUS_IDLE, STATUS_IDLE, 10, "core leaving reset");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE | STATUS_WRITE_ERROR, "WRITE_ERROR kept after release");
    ring_write(REG_STATUS, STATUS_WRITE_ERROR);
    load_table(KIND_BROADCAST, 1'b0);

    // Spoil the word of N(63, 13..16), then restore it with a commit that the
    // core can only take after a core reset.
    zero = '0;
    write_word(8'd255, zero);
    wait_status(STATUS_BUSY, 32'h0, 10, "spoiling word 255");
    for (int k = 0; k < 4; k++)
      ring_write(REG_TABLE_DATA + 8'(k), table_main[255][32*k +: 32]);
    ring_write(REG_TABLE_ADDR, 32'd255);
    ring_write(REG_TABLE_WRITE, 32'h0);
    rst_request = 1'b0;
    ring_idle(4);
    expect_reg(REG_STATUS, 32'hE, STATUS_BUSY | STATUS_CORE_RESET, "commit pending in core reset");
    ring_idle(6);
    rst_request = 1'b1;
    wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 10, "pending commit after core reset");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "pending commit written");

    // Words 4n+3 for n = 63 down to 51 are read by most blocks. Each is spoiled
    // and then restored by a commit that a core reset of the shortest legal
    // length (20 ns) meets at a later point of the handshake, three clk cycles
    // further each time.
    for (int i = 0; i < 13; i++) begin
      write_word(8'(255 - 4 * i), zero);
      wait_status(STATUS_BUSY, 32'h0, 10, "spoiling words");
    end
    for (int i = 0; i < 13; i++) begin
      write_word(8'(255 - 4 * i), table_main[255 - 4 * i]);
      clk_cycles(3 * i);
      rst_request = 1'b0;
      clk_cycles(int'($ceil(20.0 / period_ns)) + 1);
      rst_request = 1'b1;
      wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 12, "commit met by a core reset");
      expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "commit met by a core reset");
    end

    set_run(KIND_BROADCAST);
    send_blocks(SET_RANDOM, 40, 1'b0);
  endtask

  // RUN cleared with blocks in flight, with a commit while they drain.
  task automatic run_drain();
    logic [127:0] zero;
    int           first;

    start(KIND_BROADCAST);
    send_blocks(SET_RANDOM, 80, 1'b0);
    first = accepted_total;
    wait_accepted(first + 25, 1000, "drain traffic");
    clear_run();
    zero = '0;
    write_word(8'd255, zero);
    wait_idle_drained(80, "drain");
    wait_status(STATUS_BUSY, 32'h0, 10, "commit while draining");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE | STATUS_WRITE_ERROR, "commit while blocks are in flight");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after the refused write");
    ring_idle(10);
    check_counters(1'b1, "counters after drain");
    ring_write(REG_STATUS, STATUS_WRITE_ERROR);
    set_run(KIND_WRITE);
    first = accepted_total;
    wait_accepted(first + 20, 1000, "after drain");
    blocks_queued = blocks_offered;
  endtask

  // A table write while running is flagged and leaves the table alone.
  task automatic run_write_running();
    logic [127:0] zero;
    logic [31:0]  value;
    int           edge_number;
    int           first;

    start(KIND_BROADCAST);
    send_blocks(SET_RANDOM, 60, 1'b0);
    first = accepted_total;
    wait_accepted(first + 10, 1000, "traffic before the write");
    zero = '0;
    write_word(8'd255, zero);
    wait_status(STATUS_BUSY, 32'h0, 10, "commit while running");
    expect_reg(REG_STATUS, 32'hF, STATUS_WRITE_ERROR, "commit while running");
    expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after the refused write");
    ring_write(REG_STATUS, 32'h7);
    expect_reg(REG_STATUS, 32'hF, STATUS_WRITE_ERROR, "STATUS after a write of 0 to bit 3");
    ring_write(REG_STATUS, STATUS_WRITE_ERROR);
    expect_reg(REG_STATUS, 32'hF, 32'h0, "WRITE_ERROR cleared");
    all_sent(1000, "traffic around the write");
    wait_flight_empty(400, "traffic around the write");
    clear_run();
    wait_idle_drained(20, "idle before the RUN races");

    // RUN set from three ring cycles before to six after a commit that
    // restores word 255. Either the word is written and WRITE_ERROR stays
    // clear, or it is refused and the blocks show the spoiled word.
    for (int offset = -3; offset <= 6; offset++) begin
      write_word(8'd255, zero);
      wait_status(STATUS_BUSY, 32'h0, 10, "spoiling word 255");
      expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "spoiling word 255");
      for (int k = 0; k < 4; k++)
        ring_write(REG_TABLE_DATA + 8'(k), table_main[255][32*k +: 32]);
      ring_write(REG_TABLE_ADDR, 32'd255);
      ready_forbidden = 1'b0;
      if (offset < 0) begin
        ring_write(REG_CTRL, 32'h1);
        ring_idle(-offset - 1);
        ring_write(REG_TABLE_WRITE, 32'h0);
      end else begin
        ring_write(REG_TABLE_WRITE, 32'h0);
        ring_idle(offset);
        ring_write(REG_CTRL, 32'h1);
      end
      wait_status(STATUS_BUSY, 32'h0, 10, "commit racing RUN");
      read_reg(REG_STATUS, value, edge_number);
      $display("RUN %0d ring cycles after the commit: WRITE_ERROR %0d", offset < 0 ? offset : offset + 1, value[3]);
      if (value[3])
        ring_write(REG_STATUS, STATUS_WRITE_ERROR);
      send_blocks(value[3] ? SET_SPOILED : SET_RANDOM, 6, 1'b0);
      all_sent(200, "blocks after the race");
      wait_flight_empty(400, "blocks after the race");
      clear_run();
      wait_idle_drained(20, "idle after the race");
    end
    write_word(8'd255, table_main[255]);
    wait_status(STATUS_BUSY, 32'h0, 10, "restoring word 255");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "restoring word 255");
    set_run(KIND_WRITE);
    send_blocks(SET_RANDOM, 16, 1'b0);
  endtask

  // RESETS WITH A COMMIT PENDING
  function automatic logic [47:0] flit_in_reset(input int step);
    case (step % 3)
      0:       return make_flit(KIND_WRITE, 6'd0, REG_TABLE_WRITE, 32'h0);
      1:       return make_flit(KIND_BROADCAST, 6'd0, REG_CTRL, 32'h1);
      default: return make_flit(KIND_WRITE, 6'd0, REG_TABLE_ADDR, 32'h55);
    endcase
  endfunction

  // The commit was taken at the last ring edge R. STATUS is read at R+1 to
  // R+offset, ring_rst_n is sampled low from R+offset+1 for length edges, and
  // the first edge after that carries first_flit.
  task automatic ring_reset_after_commit(input int offset, input int length, input bit core_idle, input logic [47:0] first_flit);
    for (int i = 0; i <= offset; i++) begin
      if (i < offset) begin
        ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_STATUS, 32'h0));
      end else begin
        run_steady = 1'b0;
        ring_rst_level = 1'b0;
        ring_step(1'b1, flit_in_reset(0));
        run_clear_edge = ring_last_edge;
      end
      if (i > 0 && (ring_seen[1] !== 1'b1 || (core_idle && ring_seen[3] !== 1'b0)))
        fail($sformatf("ring edge %0d: STATUS %h at commit + %0d, expected BUSY%s",
                       ring_last_edge - 1, ring_seen[31:0], i, core_idle ? " and no WRITE_ERROR" : ""));
    end
    for (int i = 1; i < length; i++)
      ring_step(1'b1, flit_in_reset(i));
    ring_rst_level = 1'b1;
    ring_step(1'b1, first_flit);
  endtask

  task automatic run_blocks(input int set, input int count, input string what);
    set_run(KIND_WRITE);
    send_blocks(set, count, 1'b0);
    all_sent(200, what);
    wait_flight_empty(400, what);
    clear_run();
    wait_idle_drained(20, what);
  endtask

  // Two blocks tell which word 255 the SRAMs hold, and the blocks after them
  // are held to that word.
  task automatic probe_word_255(output bit written);
    set_run(KIND_WRITE);
    probe_misses = 0;
    probe_open = 1'b1;
    send_blocks(SET_RANDOM, 2, 1'b0);
    all_sent(200, "probe blocks");
    wait_flight_empty(400, "probe blocks");
    probe_open = 1'b0;
    written = probe_misses == 0;
    send_blocks(written ? SET_RANDOM : SET_SPOILED, 4, 1'b0);
    all_sent(200, "blocks after the probe");
    wait_flight_empty(400, "blocks after the probe");
    clear_run();
    wait_idle_drained(20, "blocks after the probe");
  endtask

  // Ring resets that meet a pending commit, first on a running core, then on
  // an idle one with the reset one to seven edges after the commit.
  task automatic run_ring_reset_commit();
    logic [31:0] value;
    int          edge_number;
    int          first;
    bit          written;
    bit          taken;

    // Running core, ring_rst_n low from the third edge after the commit
    send_blocks(SET_RANDOM, 60, 1'b0);
    first = accepted_total;
    wait_accepted(first + 10, 1000, "traffic before the commit");
    write_word(8'd255, '0);
    ring_reset_after_commit(2, 2, 1'b0, make_flit(KIND_READ, 6'd0, REG_CTRL, 32'h0));
    read_reset_values();
    ready_forbidden = 1'b1;
    wait_idle_drained(80, "drain after a ring reset with a commit pending");
    wait_status(STATUS_BUSY, 32'h0, 10, "BUSY after a ring reset with a commit pending");

    // The core refuses the word, and the dropped commit must not raise
    // WRITE_ERROR.
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "STATUS after a ring reset with a commit pending");
    ring_idle(10);
    check_counters(1'b1, "counters kept through a ring reset with a commit pending");
    set_run(KIND_WRITE);
    first = accepted_total;
    wait_accepted(first + 10, 1000, "blocks after the refused commit");
    blocks_queued = blocks_offered;
    all_sent(100, "blocks after the refused commit");
    wait_flight_empty(400, "blocks after the refused commit");
    clear_run();
    wait_idle_drained(20, "idle before the commits on an idle core");

    // Word 255 is spoiled on entry to each pass, and the pending commit
    // restores it. A core write already under way may complete, so both
    // tables pass the probe.
    write_word(8'd255, '0);
    wait_status(STATUS_BUSY, 32'h0, 10, "spoiling word 255");
    for (int offset = 0; offset < COMMIT_SPACING - 1; offset++) begin
      ring_write(REG_TABLE_ADDR, 32'd255);
      for (int k = 0; k < 4; k++)
        ring_write(REG_TABLE_DATA + 8'(k), table_main[255][32*k +: 32]);
      ring_write(REG_TABLE_WRITE, 32'h0);
      ring_reset_after_commit(offset, 1 + offset % 3, 1'b1, make_flit(KIND_READ, 6'd0, REG_CTRL, 32'h0));
      read_reset_values();
      expect_reg(REG_STATUS, STATUS_WRITE_ERROR, 32'h0, "WRITE_ERROR after a ring reset with a commit pending");
      wait_status(STATUS_BUSY, 32'h0, 10, "BUSY after a ring reset with a commit pending");
      expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "STATUS after a ring reset with a commit pending");
      probe_word_255(written);
      $display("ring reset %0d ring cycles after the commit: word written %0d", offset + 1, written);

      // From the true table, the same reset, then TABLE_ADDR at the first
      // edge after it and a commit of the cleared data registers at the
      // second. BUSY may still be set there, so the commit is either refused
      // and flagged, or taken, and then it must land after any late write of
      // the dropped commit.
      if (!written) begin
        write_word(8'd255, table_main[255]);
        wait_status(STATUS_BUSY, 32'h0, 10, "restoring word 255");
      end
      write_word(8'd255, table_main[255]);
      ring_reset_after_commit(offset, 1 + offset % 3, 1'b1, make_flit(KIND_WRITE, 6'd0, REG_TABLE_ADDR, 32'd255));
      ring_write(REG_TABLE_WRITE, 32'h0);
      wait_status(STATUS_BUSY, 32'h0, 10, "commit after a ring reset");
      read_reg(REG_STATUS, value, edge_number);
      taken = !value[3];
      if ((value & 32'h7) != STATUS_IDLE)
        fail($sformatf("ring edge %0d: STATUS %h after a commit that followed a ring reset, expected IDLE", edge_number, value));
      $display("commit at the second edge after the ring reset: %s", taken ? "taken" : "refused");
      expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, taken ? 32'h0 : 32'd255, "TABLE_ADDR after a commit that followed a ring reset");
      expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a ring reset");
      if (!taken)
        ring_write(REG_STATUS, STATUS_WRITE_ERROR);
      run_blocks(taken ? SET_SPOILED : SET_RANDOM, 4, "blocks after a commit that followed a ring reset");
      if (!taken) begin
        write_word(8'd255, '0);
        wait_status(STATUS_BUSY, 32'h0, 10, "spoiling word 255");
      end
    end

    load_table(KIND_BROADCAST, 1'b0);
    set_run(KIND_WRITE);
    send_blocks(SET_RANDOM, 24, 1'b0);
  endtask

  // Commits on a running core met by a core reset, from just after the commit
  // edge to past the acknowledge. Each completes after the reset, finds RUN
  // set and is refused, so word 255 keeps its value.
  task automatic run_core_reset_commit();
    int reset_cycles;

    // rst_n low for at least 20 ns
    reset_cycles = int'($ceil(20.0 / period_ns)) + 1;
    send_blocks(SET_RANDOM, 200, 1'b0);
    for (int i = 0; i < 7; i++) begin
      wait_accepted(accepted_total + 4, 200, "traffic before the commit");
      write_word(8'd255, '0);
      clk_cycles(3 + 3 * i);
      accepted_at_f2 = 1'b0;
      rst_request = 1'b0;
      clk_cycles(reset_cycles + i);
      rst_request = 1'b1;
      expect_f2_acceptance("core reset with a commit pending");
      wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 12, "commit pending at a core reset");
      expect_reg(REG_STATUS, 32'hF, STATUS_WRITE_ERROR, "commit pending at a core reset with RUN set");
      expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after the commit");
      ring_write(REG_STATUS, STATUS_WRITE_ERROR);
    end
    wait_accepted(accepted_total + 16, 1000, "blocks after the refused commits");
    blocks_queued = blocks_offered;
  endtask

  // Blocks still queued by an earlier part of the run are finished, RUN is
  // cleared and the core drained, so that another part can start from reset.
  task automatic settle(input string what);
    all_sent(40000, what);
    wait_flight_empty(400, what);
    clear_run();
    wait_idle_drained(20, what);
  endtask

  // COMMIT RIGHT AFTER A RING RESET
  // Commit A rewrites word 0 with its own value at ring edge R, ring_rst_n is
  // low at R+1 alone, and commit B at R+2 finds TABLE_ADDR and the data
  // registers cleared, so it would write zeros to word 0. B is either refused
  // and flagged, or taken, and then the lanes must show the zero word. The
  // first round has no core reset. In the others rst_n falls in the middle of
  // the first to fourth clk cycle after R+2, about 0.5 to 4.2 ns after it,
  // and stays low for 25 ns.
  task automatic run_ring_reset_race();
    logic [31:0] value;
    int          edge_number;
    int          set;
    bit          taken;
    realtime     commit_time;
    realtime     fall_time;

    power_up(1'b1);
    load_table(KIND_BROADCAST, 1'b0);
    for (int round = 0; round < 9; round++) begin
      wait_status(STATUS_BUSY, 32'h0, 10, "BUSY before commit A");
      write_word(8'd0, table_main[0]);
      ring_rst_level = 1'b0;
      ring_idle(1);
      ring_rst_level = 1'b1;
      ring_write(REG_TABLE_WRITE, 32'h0);
      commit_time = $realtime + RING_PERIOD / 2.0;

      // Without a core reset, BUSY must be clear for a flit 8 edges after
      // the edge that sampled ring_rst_n low.
      fall_time = 0.0;
      if (round == 0) begin
        ring_idle(6);
        read_reg(REG_STATUS, value, edge_number);
        if (value[1] !== 1'b0)
          fail($sformatf("ring edge %0d: STATUS %h 8 edges after a one-cycle ring reset, expected BUSY clear", edge_number, value));
      end
      if (round > 0) begin
        #(commit_time - $realtime);
        repeat (1 + (round - 1) % 4)
          @(posedge clk);
        rst_request = 1'b0;
        @(negedge rst_n);
        fall_time = $realtime - commit_time;
        #(25.0);
        rst_request = 1'b1;
      end

      wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 20, "commit after a ring reset");
      read_reg(REG_STATUS, value, edge_number);
      taken = !value[3];
      if ((value & 32'h7) != STATUS_IDLE)
        fail($sformatf("ring edge %0d: STATUS %h after a commit that followed a ring reset, expected IDLE", edge_number, value));
      if (round == 0)
        $display("commit after a ring reset without a core reset: %s", taken ? "taken" : "refused");
      else
        $display("commit after a ring reset, rst_n low %0.3f ns after it: %s", fall_time, taken ? "taken" : "refused");
      expect_reg(REG_TABLE_ADDR, 32'hFFFF_FFFF, taken ? 32'h1 : 32'h0, "TABLE_ADDR after a commit that followed a ring reset");
      if (!taken)
        ring_write(REG_STATUS, STATUS_WRITE_ERROR);

      // Both sets hold the same indices in the same order, and the first 24
      // include six whose word changes with word 0.
      set = taken ? SET_SPOILED_WORD_0 : SET_RANDOM;
      vector_set = set;
      vector_next = 0;
      run_blocks(set, 24, "blocks after a commit that followed a ring reset");

      if (taken) begin
        write_word(8'd0, table_main[0]);
        wait_status(STATUS_BUSY, 32'h0, 10, "restoring word 0");
        expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "restoring word 0");
      end
    end

    // A ring reset of 8 cycles from the edge after a commit outlasts the
    // handshake, so the first flit after it finds BUSY clear.
    wait_status(STATUS_BUSY, 32'h0, 10, "BUSY before a long ring reset");
    write_word(8'd0, table_main[0]);
    ring_rst_level = 1'b0;
    ring_idle(8);
    ring_rst_level = 1'b1;
    read_reg(REG_STATUS, value, edge_number);
    if ((value & 32'hF) != STATUS_IDLE)
      fail($sformatf("ring edge %0d: STATUS %h at the first edge after an 8-cycle ring reset that met a commit, expected IDLE alone",
                     edge_number, value));

    // A core reset that starts just after a commit holds the core before it
    // takes the request, and a one-cycle ring reset follows before the ring
    // side sees CORE_RESET. The request must survive both, so the word is
    // written once the core is out of reset: zeros to word 0, which the lanes
    // must then show.
    wait_status(STATUS_BUSY, 32'h0, 10, "BUSY before a commit met by both resets");
    write_word(8'd0, '0);
    #(3.5);
    rst_request = 1'b0;
    ring_rst_level = 1'b0;
    ring_idle(1);
    ring_rst_level = 1'b1;
    ring_idle(1);
    #(19.0);
    rst_request = 1'b1;
    wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 20, "commit met by both resets");
    expect_reg(REG_STATUS, 32'hF, STATUS_IDLE, "STATUS after a commit met by both resets");
    vector_set = SET_SPOILED_WORD_0;
    vector_next = 0;
    run_blocks(SET_SPOILED_WORD_0, 24, "blocks after a commit met by both resets");
    write_word(8'd0, table_main[0]);
    wait_status(STATUS_BUSY, 32'h0, 10, "restoring word 0");

    set_run(KIND_WRITE);
    send_blocks(SET_RANDOM, 16, 1'b0);
  endtask

  // IDLE AROUND THE FALL OF RUN
  task automatic set_clk_period(input real period);
    clk_high = real'(int'(period * 1000.0) / 2) / 1000.0;
    clk_low = period - clk_high;
  endtask

  // One index is offered at the last clk edge before RUN changes, or at the
  // first, second or third after it, while STATUS is read at every ring edge
  // until the block has left. IDLE must stay clear while a block is in
  // flight. At 0.941 ns the core has seen RUN fall and taken the index within
  // four clk cycles of the change, less than a ring period, so a flaw of IDLE
  // in those cycles could never meet a ring edge. The core clock is slowed
  // to 1.60 to 1.76 ns around the write of CTRL, so that the next ring edge
  // falls among them.
  task automatic run_idle_race();
    localparam int ROUNDS = 20;
    int          read_edge [$];
    bit          read_idle [$];
    realtime     slow;
    realtime     change_time;
    int          change_edge;               // last clk edge at or before the change of RUN
    int          offset;
    int          first;
    bit          accepted;
    int          idle_reads;
    int          wrong_read;
    int          accepted_count [0:3];
    int          latest_accepted;
    int          earliest_refused;

    start(KIND_BROADCAST);
    accepted_count = '{default: 0};
    latest_accepted = -1;
    earliest_refused = NEVER;
    for (int round = 0; round < ROUNDS; round++) begin
      wait_flight_empty(400, "block before a RUN race");
      clk_cycles(LATENCY + BEATS);
      slow = 1.60 + 0.04 * (round / 4);
      set_clk_period(slow);
      ring_idle(2);

      // RUN changes at the second ring edge after the write is driven.
      run_steady = 1'b0;
      ring_write(REG_CTRL, 32'h0);
      run_clear_edge = ring_last_edge;
      change_time = $realtime + 1.5 * RING_PERIOD;
      change_edge = cycle + int'($floor((change_time - clk_edge_time[cycle % HISTORY]) / slow));
      offset = round % 4;
      offer_edge = change_edge + offset;
      first = accepted_total;
      send_blocks(SET_RANDOM, 1, 1'b0);

      read_edge.delete();
      read_idle.delete();
      for (int i = 0; i < 8 || flight_edge.size() > 0; i++) begin
        ring_step(1'b1, make_flit(KIND_READ, 6'd0, REG_STATUS, 32'h0));
        if (i > 0) begin
          if (!ring_seen_valid)
            fail($sformatf("ring edge %0d: no answer to a read of STATUS", ring_last_edge - 1));
          read_idle.push_back(ring_seen[0]);
        end
        read_edge.push_back(ring_last_edge);
        if (i == 2)
          ready_forbidden = 1'b1;
        if (i == 6)
          set_clk_period(period_ns);
      end
      ring_idle(1);
      read_idle.push_back(ring_seen[0]);

      accepted = accepted_total > first;
      idle_reads = 0;
      wrong_read = 0;
      if (accepted) begin
        for (int i = read_edge.size() - 1; i >= 0; i--)
          if (read_idle[i] && ring_edge_cycle[read_edge[i] % HISTORY] < final_beat_edge - 1) begin
            idle_reads++;
            wrong_read = read_edge[i];
          end
        if (idle_reads > 0)
          fail($sformatf("ring edge %0d (%0t): IDLE reads 1 at clk edge %0d, with the block accepted at edge %0d in flight until edge %0d (%0d such reads)",
                         wrong_read, ring_edge_time[wrong_read % HISTORY], ring_edge_cycle[wrong_read % HISTORY],
                         last_accept, final_beat_edge, idle_reads));
        if (last_accept != offer_edge)
          fail($sformatf("index offered at edge %0d accepted at edge %0d", offer_edge, last_accept));
        accepted_count[offset]++;
        latest_accepted = offset > latest_accepted ? offset : latest_accepted;
      end else begin
        earliest_refused = offset < earliest_refused ? offset : earliest_refused;
      end
      $display("RUN race %0d: clk %0.2f ns, index offered at edge %0d after RUN changed: %s, IDLE read 1 in flight %0d times",
               round, slow, offset, accepted ? "accepted" : "not accepted", idle_reads);
      wait_idle_drained(20, "idle after a RUN race");
      offer_edge = 0;
      set_run(KIND_WRITE);
    end

    // The last edge that accepts an index is the one at which the core sees
    // RUN fall, and the offers must have reached past it.
    if (latest_accepted >= 0)
      $display("rounds with the index accepted at the edge at which the core sees RUN fall: %0d", accepted_count[latest_accepted]);
    if (latest_accepted < 0 || earliest_refused != latest_accepted + 1)
      fail($sformatf("offers accepted up to edge %0d and refused from edge %0d after RUN changed, so the edge at which RUN falls was not found",
                     latest_accepted, earliest_refused));

    send_blocks(SET_RANDOM, 16, 1'b0);
  endtask

  // SCENARIO
  string test;
  int    seed;

  initial begin
    errors = 0;
    first_error = "";
    latency_max = 0;
    throughput_measured = 1'b0;
    throughput = 0.0;
    cycle = 0;
    ring_cycle = 0;
    core_checks = 1'b0;
    rst_request = 1'b0;
    rst_n = 1'b0;
    reset_e0 = 1;
    reset_f0 = NEVER;
    reset_trigger_armed = 1'b0;
    reset_trigger_offset = 0;
    reset_pulse_length = 0;
    reset_pulse_left = 0;
    accepted_at_f2 = 1'b0;
    run_steady = 1'b0;
    ready_forbidden = 1'b1;
    ready_seen = 1'b0;
    vector_set = SET_RANDOM;
    vector_next = 0;
    blocks_queued = 0;
    blocks_offered = 0;
    accepted_total = 0;
    offer_pending = 1'b0;
    offer_index = '0;
    offer_word = '0;
    gap_left = 0;
    offer_edge = 0;
    gap_random = 1'b0;
    gap_fixed = 0;
    last_accept = -NEVER;
    final_beat_edge = 0;
    blocks_done = 0;
    count_in = 0;
    count_out_early = 0;
    count_out_late = 0;
    window_from = -1;
    window_to = -1;
    window_first = 0;
    window_last = 0;
    window_beats = 0;
    probe_open = 1'b0;
    probe_misses = 0;
    ring_check_from = NEVER;
    ring_rst_level = 1'b0;
    ring_seen_valid = 1'b0;
    ring_seen = '0;
    ring_last_edge = 0;
    run_clear_edge = 0;
    shadow_reset();
    idx_valid = 1'b0;
    idx_data = '0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    void'(next_random());

    $readmemh("tests/cases/table.hex", table_main);
    $readmemh("tests/cases/table_p12.hex", table_coarse);
    read_vectors(SET_RANDOM, "tests/cases/random.hex");
    read_vectors(SET_EDGES, "tests/cases/edges.hex");
    read_vectors(SET_COARSE, "tests/cases/random_p12.hex");
    read_vectors(SET_SPOILED, "tests/cases/random_w255_zero.hex");
    read_vectors(SET_SPOILED_WORD_0, "tests/cases/random_w0_zero.hex");

    case (test)
      "workload":      run_workload();
      "gaps":          run_gaps();
      "edges":         run_edges();
      "reload":        run_reload();
      "ring":          run_ring();
      "core_reset": begin
        run_core_reset();
        run_core_reset_commit();
      end
      "ring_reset": begin
        run_ring_reset();
        run_ring_reset_commit();
        settle("end of the ring reset commits");
        run_ring_reset_race();
      end
      "spacing":       run_spacing();
      "reset_load":    run_reset_load();
      "drain": begin
        run_drain();
        settle("end of the drain");
        run_idle_race();
      end
      "write_running": run_write_running();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("BENCH FAIL watchdog at %0t in test %s, %0d blocks checked", $realtime, test, blocks_done);
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Self-checking top-level testbench of acc_slice
module acc_slice_tb;

  import acc_ref_pkg::*;
  import acc_model_pkg::*;
  import acc_stimulus_pkg::*;

  localparam int NEVER = 1 << 30;


  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         arr_valid = 1'b0;
  logic [6:0]   arr_row = '0;
  logic         arr_overwrite = 1'b0;
  logic [255:0] arr_data = '0;
  logic         arr_stall;
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         cmd_ready;
  logic         drain_valid;
  logic [63:0]  drain_data;
  logic         drain_ready = 1'b0;

  acc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .arr_valid     (arr_valid),
    .arr_row       (arr_row),
    .arr_overwrite (arr_overwrite),
    .arr_data      (arr_data),
    .arr_stall     (arr_stall),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_ready   (drain_ready)
  );

  // Clock
  real period_ns = 1.176;
  real half_period_ns = 0.588;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) clk = ~clk;
  end

  // Run state
  acc_model     model = new();
  acc_stimulus  stimulus = new(1);
  string        test_name = "workload";
  int           errors = 0;
  int           max_errors = 1;
  int           verbose = 0;
  int           watchdog_cycles = 60000;

  // Engine state
  int           cycle = 1;
  int           last_low = 1;
  int           reset_left = 0;
  int           flush_cycle = -1;
  int           last_progress = 0;
  logic         previous_stall = 1'b1;
  logic         previous_cmd_ready = 1'b0;
  logic         previous_valid = 1'b0;
  logic         previous_drain_ready = 1'b0;
  logic [63:0]  previous_data = '0;
  bit           previous_in_session = 1'b0;
  bit           packet_raised = 1'b0;
  int           packet_last_cycle = -1000;
  int           row_last_cycle = -1000;
  int           row_agent_last [ROWS];
  int           row_agent_tile [ROWS];
  int           drain_default_mode = READY_ALWAYS;
  int           drain_default_param = 100;
  int           burst_left = 0;
  bit           burst_level = 1'b1;

  // Session bookkeeping, cleared by every reset
  int           row_cycle[$];
  int           row_admitted[$];
  int           open_cycle[$];
  int           open_evidence[$];
  int           open_ready_while_waiting[$];
  bit           open_behind_open[$];
  int           packet_cycle[$];
  int           first_valid_of [int];
  int           first_beat_of [int];
  int           beats_done_of [int];
  int           last_beat_of [int];
  int           rate_tile = -1;

  // Figures
  int           stall_running = 0;
  int           measure_rows = 0;
  int           measure_first = -1;
  int           measure_base = 0;
  int           measure_stalls = 0;
  int           drain_cycles_max = 0;

  // Totals for the end-of-run summary
  int           rows_seen = 0;
  int           packets_seen = 0;
  int           beats_seen = 0;
  int           results_checked = 0;
  int           resets_seen = 0;

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      row_agent_last[r] = -1000;
      row_agent_tile[r] = -1;
    end
  end

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL %s (test %s, cycle %0d)", text, test_name, cycle);
    if (errors >= max_errors) $fatal(1, "stopping after %0d errors", errors);
  endtask

  // Agents

  function automatic int packets_up_to(int last_cycle_included);
    int count;
    count = packet_cycle.size();
    while ((count > 0) && (packet_cycle[count-1] > last_cycle_included)) count--;
    return count;
  endfunction

  // Array: obeys the stall, the gaps and the spacing of one address within a tile
  function automatic bit row_allowed(row_item_t item, int t);
    int address;
    address = int'(item.address);
    if (previous_stall !== 1'b0) return 1'b0;
    if (t - row_last_cycle <= int'(item.gap)) return 1'b0;
    if ((row_agent_tile[address] == int'(item.tile)) && (t - row_agent_last[address] < 3)) return 1'b0;
    if (packets_up_to(t - 2) < int'(item.after_packets)) return 1'b0;
    if ((item.kind != ROW_PLAIN) && ((model.waiting.size() != 0) || (model.tile_of_next_row() < 0))) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_row(int t);
    row_item_t item;
    logic [255:0] data;
    logic [31:0] stored;
    int buffer;
    arr_valid = 1'b0;
    arr_row = 7'(stimulus.random32());
    arr_overwrite = stimulus.chance(50);
    arr_data = {stimulus.noise64(), stimulus.noise64(), stimulus.noise64(), stimulus.noise64()};
    if ((stimulus.rows.size() == 0) || !row_allowed(stimulus.rows[0], t)) return;
    item = stimulus.rows.pop_front();
    data = item.data;
    if (item.kind != ROW_PLAIN) begin
      buffer = model.buffer_of(model.tile_of_next_row());
      for (int c = 0; c < COLUMNS; c++) begin
        stored = model.peek(buffer, int'(item.address), c);
        if (item.kind == ROW_PROBE) data[32*c +: 32] = item.data[32*c +: 32] - stored;
        else data[32*c +: 32] = stimulus.relative_word(stored, item.data[32*c +: 32]);
      end
    end
    arr_valid = 1'b1;
    arr_row = item.address;
    arr_overwrite = item.overwrite;
    arr_data = data;
    row_last_cycle = t;
    row_agent_last[item.address] = t;
    row_agent_tile[item.address] = int'(item.tile);
  endtask

  // Sequencer: a raised packet is held until it transfers
  task automatic drive_packet(int t);
    packet_item_t item;
    if (stimulus.packets.size() == 0) begin
      cmd_valid = 1'b0;
      cmd_data = stimulus.noise64();
      packet_raised = 1'b0;
      return;
    end
    item = stimulus.packets[0];
    if (!packet_raised && (t - packet_last_cycle > int'(item.gap)) && (row_cycle.size() >= int'(item.after_rows)))
      packet_raised = 1'b1;
    cmd_valid = packet_raised;
    cmd_data = packet_raised ? item.data : stimulus.noise64();
  endtask

  // Drain sink, following the policy of the tile whose beat is next
  task automatic drive_drain(int t);
    int head;
    int mode;
    int param;
    head = (model.expected.size() > 0) ? int'(model.expected[0].tile) : -1;
    mode = drain_default_mode;
    param = drain_default_param;
    if ((head >= 0) && stimulus.drain_mode_of.exists(head)) begin
      mode = stimulus.drain_mode_of[head];
      param = stimulus.drain_param_of[head];
    end
    case (mode)
      READY_RANDOM: drain_ready = stimulus.chance(param);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? stimulus.random_range(1, 12) : stimulus.random_range(1, param);
        end
        burst_left--;
        drain_ready = burst_level;
      end
      READY_LATE: begin
        if ((head >= 0) && first_valid_of.exists(head)) drain_ready = (t - first_valid_of[head] >= param);
        else drain_ready = 1'b0;
      end
      default: drain_ready = 1'b1;
    endcase
  endtask

  task automatic flush_agents();
    stimulus.flush();
    packet_raised = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      row_agent_last[r] = -1000;
      row_agent_tile[r] = -1;
    end
  endtask

  task automatic clear_session();
    model.reset();
    row_cycle.delete();
    row_admitted.delete();
    open_cycle.delete();
    open_evidence.delete();
    open_ready_while_waiting.delete();
    open_behind_open.delete();
    packet_cycle.delete();
    first_valid_of.delete();
    first_beat_of.delete();
    beats_done_of.delete();
    last_beat_of.delete();
    rate_tile = -1;
  endtask

  // Checks

  // Rows are admitted in arrival order, so a bound on one row's admission holds for every row before it.
  task automatic admitted_by(int row_index, int bound);
    for (int n = row_index; n >= 0; n--) begin
      if (row_admitted[n] <= bound) break;
      row_admitted[n] = bound;
    end
  endtask

  function automatic int rows_up_to(int last_cycle_included);
    int count;
    count = row_cycle.size();
    while ((count > 0) && (row_cycle[count-1] > last_cycle_included)) count--;
    return count;
  endfunction

  function automatic int tile_of_row(int row_index);
    for (int j = 0; j < model.tiles.size(); j++)
      if (row_index <= model.last_row_index(j)) return j;
    return -1;
  endfunction

  // A row presented in cycle s is admitted in s+1 when the rows before it are in, its tile-open was
  // seen taken, and the drain of the tile two back can no longer trigger interlock 2 or 3.
  function automatic bit row_flows(int row_index, int s, logic [6:0] address, logic overwrite);
    int j;
    int previous;
    int done;
    if ((row_index > 0) && (row_admitted[row_index-1] > s)) return 1'b0;
    j = tile_of_row(row_index);
    if (j < 0) return 1'b0;
    if (open_evidence[j] > s) return 1'b0;
    if (j <= 1) return 1'b1;
    previous = j - 2;
    done = beats_done_of.exists(previous) ? beats_done_of[previous] : 0;
    if ((done == 2 * int'(model.tiles[previous].rows_per_pass)) && (last_beat_of[previous] <= s - 1)) return 1'b1;
    if (overwrite !== 1'b1) return 1'b0;
    return (int'(address) >= int'(model.tiles[previous].rows_per_pass)) || (int'(address) < done / 2);
  endfunction

  task automatic check_beat(int t, logic [63:0] data, beat_t head);
    beats_seen++;
    for (int k = 0; k < LANES; k++) begin
      results_checked += int'(head.known[k]);
      if (head.known[k] && (data[16*k +: 16] !== head.data[16*k +: 16]))
        fail($sformatf("tile %0d row %0d beat %0d lane %0d: expected %04h, got %04h",
                       head.tile, head.index / 2, head.index % 2, k, head.data[16*k +: 16], data[16*k +: 16]));
    end
    if (verbose > 2)
      $display("cycle %0d: tile %0d beat %0d known %b", t, head.tile, head.index, head.known);
  endtask

  task automatic evaluate(int t, logic stall, logic ready, logic valid, logic [63:0] data);
    int since_low;
    bit in_session;
    int rows_old;
    int capacity;
    int last_row;
    bit must_be_high;
    beat_t head;
    int tile_index;
    int rows_of_tile;
    bit packet_transfer;
    bit beat_transfer;
    bit behind_open;

    since_low = t - last_low;
    in_session = since_low >= 4;
    packet_transfer = (cmd_valid === 1'b1) && (ready === 1'b1);
    beat_transfer = (valid === 1'b1) && (drain_ready === 1'b1);

    // Handshake outputs are idle from the first low sample of rst_n until three cycles after the last.
    if ((since_low >= 1) && (since_low <= 3)) begin
      if (stall !== 1'b1) fail($sformatf("arr_stall is %b during reset, expected 1", stall));
      if (ready !== 1'b0) fail($sformatf("cmd_ready is %b during reset, expected 0", ready));
      if (valid !== 1'b0) fail($sformatf("drain_valid is %b during reset, expected 0", valid));
    end
    if (since_low == 4) begin
      if (stall !== 1'b0) fail($sformatf("arr_stall is %b in the first cycle after reset, expected 0", stall));
      if (ready !== 1'b1) fail($sformatf("cmd_ready is %b in the first cycle after reset, expected 1", ready));
      if (valid !== 1'b0) fail($sformatf("drain_valid is %b in the first cycle after reset, expected 0", valid));
    end

    if (in_session) begin
      // arr_stall is high while a row presented before t-1 cannot have an open tile
      rows_old = rows_up_to(t - 2);
      capacity = 0;
      foreach (open_cycle[i]) if (open_cycle[i] <= t - 2) capacity += model.tile_rows(i);
      if ((rows_old > capacity) && (stall !== 1'b1))
        fail($sformatf("arr_stall is %b although row %0d has no open tile", stall, capacity));

      // arr_stall is low once every row presented before t-1 is known to be admitted
      if (((rows_old == 0) || (row_admitted[rows_old-1] <= t - 1)) && (stall !== 1'b0))
        fail($sformatf("arr_stall is %b although no row can be held", stall));

      // cmd_ready is low while a tile-open certainly waits, and high once no tile-open can wait. A tile-open
      // that came right behind a waiting one sat in the skid register, and cmd_ready may show high for the
      // one cycle in which it moves into the command register.
      must_be_high = 1'b1;
      foreach (open_cycle[i]) begin
        if (i >= 2) begin
          last_row = model.last_row_index(i - 2);
          if ((open_cycle[i] <= t - 2) && ((last_row >= row_cycle.size()) || (row_cycle[last_row] >= t - 1))
              && (ready !== 1'b0)) begin
            open_ready_while_waiting[i]++;
            if (open_ready_while_waiting[i] > int'(open_behind_open[i]))
              fail($sformatf("cmd_ready is %b again while tile-open %0d waits for tile %0d to close", ready, i, i - 2));
          end
          if ((open_cycle[i] <= t - 1) && !(first_valid_of.exists(i - 2) && (first_valid_of[i - 2] <= t - 2)))
            must_be_high = 1'b0;
        end
      end
      if (must_be_high && (since_low > 4) && (ready !== 1'b1))
        fail($sformatf("cmd_ready is %b although no tile-open can be waiting", ready));

      // drain_valid and drain_data hold until the beat transfers
      if (previous_in_session && (previous_valid === 1'b1) && (previous_drain_ready !== 1'b1)) begin
        if (valid !== 1'b1) fail($sformatf("drain_valid is %b before its beat transferred", valid));
        else if (data !== previous_data)
          fail($sformatf("drain_data changed from %016h to %016h before its beat transferred", previous_data, data));
      end

      // A full buffer leaves in consecutive cycles while drain_ready stays high
      if (rate_tile >= 0) begin
        if (drain_ready !== 1'b1) begin
          rate_tile = -1;
        end else if (valid !== 1'b1) begin
          fail($sformatf("drain_valid fell after %0d beats of tile %0d with drain_ready high",
                         beats_done_of[rate_tile], rate_tile));
          rate_tile = -1;
        end
      end

      // A tile-open transferred by t-2 has been taken once cmd_ready is high in t-1 and t.
      if ((ready === 1'b1) && (previous_cmd_ready === 1'b1) && previous_in_session) begin
        foreach (open_cycle[i])
          if ((open_evidence[i] == NEVER) && (open_cycle[i] <= t - 2)) open_evidence[i] = t;
      end

      if ((stall === 1'b0) && (rows_old > 0)) admitted_by(rows_old - 1, t - 1);

      // Row of cycle t
      if (arr_valid) begin
        if (previous_stall !== 1'b0) fail("bench fault: a row was presented in the cycle after arr_stall");
        rows_seen++;
        row_cycle.push_back(t);
        row_admitted.push_back(NEVER);
        if (row_flows(row_cycle.size() - 1, t, arr_row, arr_overwrite)) admitted_by(row_cycle.size() - 1, t + 1);
        model.row(t, arr_row, arr_overwrite, arr_data);
        if (model.driver_faults != 0) fail({"bench fault: ", model.driver_fault_text});
        if (measure_rows > 0) begin
          if (measure_first < 0) begin
            measure_first = t;
            measure_base = stall_running;
          end
          measure_stalls = stall_running + int'(stall === 1'b1) - measure_base;
          measure_rows--;
        end
      end
      stall_running += int'(stall === 1'b1);

      // Drain beat of cycle t
      if (valid !== 1'b0) begin
        if (model.expected.size() == 0) begin
          fail($sformatf("drain_valid is %b with no beat expected (drain_data %016h)", valid, data));
        end else begin
          head = model.expected[0];
          tile_index = int'(head.tile);
          if ((head.index == 0) && !first_valid_of.exists(tile_index)) begin
            first_valid_of[tile_index] = t;
            admitted_by(model.last_row_index(tile_index), t - 1);
          end
          if (beat_transfer) begin
            void'(model.expected.pop_front());
            check_beat(t, data, head);
            rows_of_tile = int'(model.tiles[tile_index].rows_per_pass);
            beats_done_of[tile_index] = beats_done_of.exists(tile_index) ? beats_done_of[tile_index] + 1 : 1;
            last_beat_of[tile_index] = t;
            if (head.index == 0) begin
              first_beat_of[tile_index] = t;
              if ((rows_of_tile == ROWS) && (first_valid_of[tile_index] == t)) rate_tile = tile_index;
            end
            if (int'(head.index) == 2 * rows_of_tile - 1) begin
              if ((rows_of_tile == ROWS) && (t - first_beat_of[tile_index] + 1 > drain_cycles_max))
                drain_cycles_max = t - first_beat_of[tile_index] + 1;
              if (rate_tile == tile_index) rate_tile = -1;
            end
          end
        end
      end

      // Packet of cycle t
      if (packet_transfer) begin
        behind_open = (open_cycle.size() > 0) && (packet_cycle.size() > 0) && (open_cycle[$] == packet_cycle[$]);
        packets_seen++;
        packet_cycle.push_back(t);
        if (cmd_data[63:60] == OP_TILE_OPEN) begin
          open_cycle.push_back(t);
          open_evidence.push_back(NEVER);
          open_ready_while_waiting.push_back(0);
          open_behind_open.push_back(behind_open);
        end
        model.packet(cmd_data);
      end
    end

    if (arr_valid || packet_transfer || beat_transfer) last_progress = t;
    if (verbose > 1) begin
      if (rst_n == 1'b0) $display("cycle %0d: rst_n low", t);
      if (arr_valid) $display("cycle %0d: row %0d overwrite %b", t, arr_row, arr_overwrite);
      if (packet_transfer) $display("cycle %0d: packet %016h", t, cmd_data);
      if (beat_transfer) $display("cycle %0d: beat %016h", t, data);
    end

    if (packet_transfer && (stimulus.packets.size() > 0)) begin
      void'(stimulus.packets.pop_front());
      packet_raised = 1'b0;
      packet_last_cycle = t;
    end

    // rst_n sampled low at the end of cycle t
    if (rst_n == 1'b0) begin
      resets_seen += int'(last_low != t - 1);
      last_low = t;
      flush_cycle = t + 2;
      clear_session();
    end

    previous_in_session = in_session && rst_n;
  endtask

  // Outputs are read and inputs driven at the falling edge, so nothing races the rising edge.
  always @(negedge clk) begin : engine
    int t;
    logic stall;
    logic ready;
    logic valid;
    logic [63:0] data;

    cycle++;
    t = cycle;
    stall = arr_stall;
    ready = cmd_ready;
    valid = drain_valid;
    data = drain_data;

    if (t == flush_cycle) flush_agents();

    rst_n = (reset_left > 0) ? 1'b0 : 1'b1;
    if (reset_left > 0) reset_left--;
    drive_row(t);
    drive_packet(t);
    drive_drain(t);

    evaluate(t, stall, ready, valid, data);

    previous_stall = stall;
    previous_cmd_ready = ready;
    previous_valid = valid;
    previous_drain_ready = drain_ready;
    previous_data = data;

    if (t > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, t);
      $fatal(1, "watchdog");
    end
  end

  // Sequencing; tests act at the rising edges, between the engine's cycles

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit quiet();
    return (stimulus.rows.size() == 0) && (stimulus.packets.size() == 0) && (model.waiting.size() == 0)
        && (model.expected.size() == 0) && (model.rows_in_open_tile == 0);
  endfunction

  // A hung slice is reported after 2000 cycles without a row, a packet or a beat.
  task automatic run_until_quiet(int limit = 20000);
    int start;
    start = cycle;
    last_progress = cycle;
    while (!quiet()) begin
      if ((cycle - start > limit) || (cycle - last_progress > 2000)) begin
        fail($sformatf("traffic stopped: %0d rows, %0d packets and %0d beats left",
                       stimulus.rows.size(), stimulus.packets.size(), model.expected.size()));
        return;
      end
      @(posedge clk);
    end
    run(12);
  endtask

  // rst_n low for the given number of cycles from the next one; the agents drop their queues two cycles
  // after the first low cycle, so new traffic is queued when this returns.
  task automatic pulse_reset(int length);
    reset_left = length;
    run(length + 2);
  endtask

  // Cycle 1 is driven low from time zero.
  task automatic power_on(int length);
    reset_left = length - 1;
    run(length + 3);
  endtask

  task automatic measure_next_rows(int rows);
    measure_rows = rows;
    measure_first = -1;
    measure_stalls = 0;
  endtask

  function automatic int packets_queued();
    return packet_cycle.size() + stimulus.packets.size();
  endfunction

  // Tests

  // Sustained workload: back-to-back two-pass tiles of 128 rows
  task automatic test_workload();
    int tiles_total;
    int magnitude [6];
    int rows_gate;
    tiles_total = 6;
    power_on(4);
    for (int i = 0; i < tiles_total; i++) begin
      magnitude[i] = stimulus.random_range(10, 24);
      stimulus.send_random_config(i % 2 == 0, i % 3 == 2, magnitude[i]);
      stimulus.open_tile(ROWS, 2);
      if (i == 1) rows_gate = packets_queued();
    end
    for (int i = 0; i < tiles_total; i++) begin
      stimulus.plan_magnitude = magnitude[i];
      stimulus.plan_rows(ROWS, 2, (i % 2 == 0) ? DATA_FP : DATA_INT, 0, 1'b0, 0, 1, 0, (i == 0) ? rows_gate : 0);
    end
    measure_next_rows(tiles_total * 2 * ROWS);
    run_until_quiet();
    $display("FIGURE stall_cycles %0d", measure_stalls);
    $display("FIGURE drain_cycles %0d", drain_cycles_max);
  endtask

  // Forwarding at spacings 3 to 7 with rows of both buffers in flight, full words read back
  task automatic test_forward();
    power_on(4);
    stimulus.tile(3, 4, 1'b1, 1'b0, DATA_FP_WIDE);
    stimulus.tile(4, 4, 1'b0);
    stimulus.probe_tile(3);
    stimulus.tile(5, 4, 1'b1, 1'b0, DATA_FP_WIDE);
    stimulus.tile(6, 4, 1'b1);
    stimulus.probe_tile(5);
    stimulus.probe_tile(6);
    stimulus.tile(7, 3, 1'b1, 1'b0, DATA_FP_WIDE);

    // Both buffers hold known rows now, so these tiles add from their first pass, and the first rows of
    // each follow the last rows of the other buffer three to five cycles later.
    for (int i = 0; i < 2; i++) begin
      stimulus.send_random_config(1'b1, 1'b0, 12);
      stimulus.open_tile(3, 3);
      stimulus.plan_rows(3, 3, DATA_FP, 0, 1'b1);
    end
    stimulus.probe_tile(3);
    stimulus.probe_tile(3);

    // Mixed spacings from random gaps and shuffled passes
    stimulus.send_random_config(1'b0, 1'b0, 20);
    stimulus.open_tile(3, 6);
    stimulus.plan_rows(3, 6, DATA_INT, 0, 1'b0, 50, 3);
    stimulus.send_random_config(1'b1, 1'b0, 12);
    stimulus.open_tile(4, 6);
    stimulus.plan_rows(4, 6, DATA_FP, 0, 1'b0, 40, 2, 50);
    stimulus.probe_tile(3);
    stimulus.probe_tile(4);
    run_until_quiet();
  endtask

  // Random traffic against the model
  task automatic test_random();
    int rows_total;
    int rows;
    int passes;
    int kind;
    bit fp32;
    int drain_mode;
    int last;
    power_on(stimulus.random_range(1, 4));
    rows_total = 0;
    drain_default_mode = READY_RANDOM;
    drain_default_param = 70;
    while (rows_total < 1600) begin
      kind = stimulus.random_range(0, 9);
      rows = (kind < 5) ? stimulus.random_range(3, 12) : (kind < 8) ? stimulus.random_range(13, 64)
                                                                       : stimulus.random_range(65, 128);
      passes = stimulus.random_range(1, 4);
      fp32 = stimulus.chance(50);
      if (stimulus.chance(15)) stimulus.send(stimulus.packet_filler(), stimulus.random_range(0, 6));
      if (stimulus.chance(10) && (stimulus.plan_tiles >= 2)) begin
        // Adds to the rows that the tile two back left, and reads them back bit for bit
        stimulus.probe_tile(rows, 20);
        passes = 1;
      end else begin
        stimulus.send_random_config(fp32, stimulus.chance(30), stimulus.random_range(8, 24));
        stimulus.open_tile(rows, passes, stimulus.chance(20) ? stimulus.random_range(1, 20) : 0,
                           stimulus.chance(15) ? rows_total : 0);
        stimulus.plan_rows(rows, passes, fp32 ? (stimulus.chance(50) ? DATA_FP_WIDE : DATA_FP) : DATA_INT,
                           stimulus.random_range(0, 40), 1'b0, stimulus.random_range(0, 30),
                           stimulus.random_range(1, 8), 30, 0, 10);
      end
      last = stimulus.plan_tiles - 1;
      drain_mode = stimulus.random_range(0, 9);
      if (drain_mode < 3) stimulus.set_drain(last, READY_ALWAYS);
      else if (drain_mode < 6) stimulus.set_drain(last, READY_RANDOM, stimulus.random_range(20, 90));
      else if (drain_mode < 8) stimulus.set_drain(last, READY_BURSTS, stimulus.random_range(2, 40));
      else stimulus.set_drain(last, READY_LATE, stimulus.random_range(1, 60));
      rows_total += rows * passes;
    end
    run_until_quiet(30000);
  endtask

  // Back-to-back two-pass tiles of 3, 4 and 5 rows
  task automatic test_small();
    int tiles_per_size;
    int total;
    int rows_gate;
    power_on(4);
    tiles_per_size = 8;
    total = 0;

    // One packet of configuration a tile, so that the command stream keeps up with tiles of six rows
    stimulus.send_random_config(1'b1, 1'b0, 16);
    stimulus.send_random_config(1'b0, 1'b0, 16);
    for (int rows = 3; rows <= 5; rows++) begin
      for (int i = 0; i < tiles_per_size; i++) begin
        stimulus.send_mode(i % 2 == 1, 1'b0);
        stimulus.open_tile(rows, 2);
        if (i == 1) rows_gate = packets_queued();
      end
      for (int i = 0; i < tiles_per_size; i++)
        stimulus.plan_rows(rows, 2, (i % 2 == 1) ? DATA_FP : DATA_INT, 0, 1'b0, 0, 1, 0, (i == 0) ? rows_gate : 0);
      measure_next_rows(tiles_per_size * rows * 2);
      run_until_quiet();

      $display("small tiles of %0d rows: %0d stall cycles", rows, measure_stalls);
      total += measure_stalls;
    end

    // Two or more passes per tile never stall the array, at any legal size, so the limits hold this at 0.
    $display("FIGURE small_tile_stall_cycles %0d", total);
  endtask

  // Configuration and format changes between back-to-back tiles, packets streamed behind a waiting tile-open
  task automatic test_config();
    power_on(2);
    for (int i = 0; i < 6; i++) begin
      stimulus.tile(32, 2, i % 2 == 0, i % 4 == 1);
      if (stimulus.chance(50)) stimulus.send(stimulus.packet_filler());
    end
    run_until_quiet();

    // Three one-pass tiles of 3 rows on buffers 0, 1 and 0, each with its own output settings
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 3; i++) stimulus.tile(3, 1, i == 1, i == 2);
      if (round == 1) begin
        stimulus.set_drain(stimulus.plan_tiles - 3, READY_LATE, 12);
        stimulus.set_drain(stimulus.plan_tiles - 2, READY_RANDOM, 30);
      end
      run_until_quiet();
    end

    // Field value 0 means 128 rows and 256 passes
    stimulus.tile(ROWS, 1, 1'b0);
    stimulus.send_random_config(1'b1, 1'b0, 12);
    stimulus.open_tile(3, 256);
    stimulus.plan_rows(3, 256, DATA_FP, 10);
    stimulus.probe_tile(ROWS);
    stimulus.probe_tile(3);
    run_until_quiet();

    // Tile-opens back to back, so that one waits in the command register and the next in the skid register
    stimulus.send_random_config(1'b0, 1'b0, 16);
    for (int i = 0; i < 6; i++) stimulus.open_tile(5, 2);
    for (int i = 0; i < 6; i++) stimulus.plan_rows(5, 2, DATA_INT);
    run_until_quiet();

    // Packets with gaps, held while cmd_ready is low
    for (int i = 0; i < 5; i++) begin
      stimulus.send(stimulus.packet_set_mode(i % 2 == 0, 1'b0), stimulus.random_range(0, 3));
      stimulus.send(stimulus.packet_set_int(stimulus.random_range(0, 7), stimulus.random32(),
                                            stimulus.random_range(10, 30)), stimulus.random_range(0, 3));
      stimulus.send(stimulus.packet_set_fp(stimulus.random_range(0, 7), 16'h3F80 + 16'(stimulus.random_range(0, 200))),
                    stimulus.random_range(0, 3));
      stimulus.open_tile(4, 2, stimulus.random_range(0, 3));
      stimulus.plan_rows(4, 2, (i % 2 == 0) ? DATA_FP : DATA_INT);
    end
    run_until_quiet();
  endtask

  // Drain back-pressure and the drain rate
  task automatic test_backpressure();
    power_on(4);
    stimulus.tile(ROWS, 1, 1'b1);
    stimulus.set_drain(0, READY_LATE, 300);
    stimulus.tile(ROWS, 1, 1'b0);
    stimulus.set_drain(1, READY_ALWAYS);
    stimulus.tile(16, 2, 1'b1);
    stimulus.set_drain(2, READY_RANDOM, 25);
    stimulus.tile(8, 2, 1'b0);
    stimulus.set_drain(3, READY_BURSTS, 60);
    stimulus.tile(3, 1, 1'b1);
    stimulus.set_drain(4, READY_LATE, 150);
    stimulus.tile(40, 2, 1'b0);
    stimulus.set_drain(5, READY_RANDOM, 60);
    stimulus.tile(ROWS, 1, 1'b1);
    stimulus.set_drain(6, READY_BURSTS, 8);
    run_until_quiet();
  endtask

  // Rows held by the interlocks, then the same rows returned at spacing 3
  task automatic test_skid();
    power_on(3);

    // Interlock 1: the rows arrive before their tile-open
    for (int delay = 0; delay < 4; delay++) begin
      stimulus.send_random_config(delay % 2 == 0, 1'b0, 14);
      stimulus.open_tile(3 + delay % 2, 3, (delay == 0) ? 10 : delay, row_cycle.size() + 1 + delay % 3);
      stimulus.plan_rows(3 + delay % 2, 3, (delay % 2 == 0) ? DATA_FP : DATA_INT);
      run_until_quiet();
    end

    // Interlocks 2 and 3: drain_ready holds back the drain of the tile two back for a varying time
    for (int hold = 0; hold < 12; hold++) begin
      stimulus.tile(5, 1, 1'b1);
      stimulus.set_drain(stimulus.plan_tiles - 1, READY_LATE, hold);
      stimulus.tile(3, 1, 1'b0);
      if (hold % 3 == 2) stimulus.probe_tile(3);
      else stimulus.tile(3, 3, hold % 2 == 0);
      stimulus.tile(3, 2, 1'b0);
      run_until_quiet();
    end
  endtask

  // FP32 corners through the whole slice
  logic [31:0] special_words [16] = '{
    32'h8000_0000, 32'h0000_0000, 32'h0000_0001, 32'h807F_FFFF,
    32'h7FC1_2345, 32'hFF81_0001, 32'h7F80_0000, 32'hFF80_0000,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h0080_0000, 32'h8080_0000,
    32'h3F80_0000, 32'h7FFF_FFFF, 32'h0040_0000, 32'hBF80_0001
  };

  // Stored word and delivered word
  logic [63:0] add_pairs [40] = '{
    {32'h7F7F_FFFF, 32'h7F7F_FFFF},   // overflow
    {32'h7F7F_FFFF, 32'h7380_0000},   // tie at the largest finite rounds to infinity
    {32'h7F7F_FFFF, 32'h737F_FFFF},
    {32'hFF7F_FFFF, 32'hF380_0000},
    {32'h7F80_0000, 32'hFF80_0000},   // inf + -inf
    {32'hFF80_0000, 32'h7F80_0000},
    {32'h7F80_0000, 32'h7F80_0000},
    {32'h7F80_0000, 32'hC000_0000},
    {32'h7FC1_2345, 32'h3F80_0000},   // NaN payloads are dropped
    {32'h3F80_0000, 32'hFFBF_FFFF},
    {32'h00C0_0000, 32'h8080_0000},   // results below 2^-126 flush to a zero of their sign
    {32'h80C0_0000, 32'h0080_0000},
    {32'h0100_0000, 32'h80FF_FFFF},
    {32'h3F80_0000, 32'hBF80_0000},   // signs of exact zeros
    {32'h8000_0000, 32'h8000_0000},
    {32'h8000_0000, 32'h0000_0000},
    {32'h8000_0001, 32'h8000_0000},   // subnormal inputs
    {32'h0000_0001, 32'h8000_0000},
    {32'h0000_0003, 32'h3F80_0000},
    {32'h3F80_0000, 32'h3380_0000},   // ties to even
    {32'h3F80_0001, 32'h3380_0000},
    {32'h3F80_0000, 32'h3380_0001},
    {32'h4B7F_FFFF, 32'h3F00_0000},
    {32'h3F80_0000, 32'hB380_0000},
    {32'h3F80_0000, 32'h3300_0000},
    {32'h3F80_0000, 32'h0D80_0000},   // exponents far apart
    {32'h3F80_0001, 32'hA000_0001},
    {32'h3F80_0000, 32'hBF7F_FFFF},   // cancellation
    {32'h4000_0000, 32'hBFFF_FFFF},
    {32'h3FFF_FFFF, 32'h3400_0000},   // carry into the next binade
    {32'h7F00_0000, 32'h7F00_0000},
    {32'h0080_0000, 32'h0080_0000},
    {32'h0080_0001, 32'h8080_0000},
    {32'h8080_0001, 32'h0080_0000},
    {32'hC2F6_E979, 32'h42F6_E979},
    {32'h4CBE_BC20, 32'hCCBE_BC1F},
    {32'h3E2A_AAAB, 32'h3EAA_AAAB},
    {32'h7F7F_FFFE, 32'h7380_0000},
    {32'h0000_0000, 32'h807F_FFFF},
    {32'h7FC0_0000, 32'h7F80_0000}
  };

  logic [31:0] int_corner_words [16] = '{
    32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_007F,
    32'h0000_0080, 32'hFFFF_FF80, 32'hFFFF_FF7F, 32'h7FFF_FFFF,
    32'h8000_0000, 32'h0000_03E8, 32'h0000_0003, 32'hFFFF_FFFD,
    32'h0000_0005, 32'h0001_0000, 32'hFFFE_0000, 32'h0000_1000
  };

  logic [15:0] bf16_corner_scales [16] = '{
    16'h3F80, 16'hBF80, 16'h7FC1, 16'h7F80, 16'h0000, 16'h8000, 16'h0001, 16'h7F00,
    16'h0080, 16'h3F81, 16'hFF80, 16'h3FFF, 16'h4000, 16'h00FF, 16'h7F7F, 16'h3E80
  };

  logic [31:0] bf16_corner_words [16] = '{
    32'h3F80_8000, 32'h3F81_8000, 32'h3F80_8001, 32'h3F80_7FFF,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC1_2345, 32'h0080_0000, 32'h8000_0000, 32'h0000_0000,
    32'h0040_0000, 32'h8080_0001, 32'h3F7F_FFFF, 32'hC2F6_E979
  };

  // Multiplier and shift of each column for the INT8 corners
  int int_corner_multiplier [8] = '{1, 'h4000, 'hFFFF, 0, 'hFFFF, 3, 1, 'h8000};
  int int_corner_shift [8] = '{0, 16, 63, 5, 0, 1, 1, 40};

  task automatic test_corners();
    logic [31:0] words [COLUMNS];
    power_on(4);

    // Tile 0: special words overwritten, to be read back by tile 2
    stimulus.send_mode(1'b1, 1'b0);
    for (int c = 0; c < COLUMNS; c++) stimulus.send_scale(c, 16'h3F80);
    stimulus.open_tile(4, 1);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < COLUMNS; c++) words[c] = special_words[(9 * r + c) % 16];
      stimulus.push_words(r, 1'b1, words);
    end
    stimulus.plan_tiles++;

    // Tile 1: INT8 corners without ReLU
    stimulus.send_mode(1'b0, 1'b0);
    for (int c = 0; c < COLUMNS; c++) stimulus.send_int_column(c, int_corner_multiplier[c], int_corner_shift[c]);
    stimulus.open_tile(16, 1);
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < COLUMNS; c++) words[c] = int_corner_words[(r + 3 * c) % 16];
      stimulus.push_words(r, 1'b1, words);
    end
    stimulus.plan_tiles++;

    stimulus.probe_tile(4);

    // Tile 3: BF16 corners with the first eight scales
    stimulus.send_mode(1'b1, 1'b0);
    for (int c = 0; c < COLUMNS; c++) stimulus.send_scale(c, bf16_corner_scales[c]);
    stimulus.open_tile(16, 1);
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < COLUMNS; c++) words[c] = bf16_corner_words[(r + c) % 16];
      stimulus.push_words(r, 1'b1, words);
    end
    stimulus.plan_tiles++;

    // Tile 4: adder corners, stored word in the first pass and delivered word in the second
    stimulus.send_mode(1'b1, 1'b0);
    for (int c = 0; c < COLUMNS; c++) stimulus.send_scale(c, 16'h3F80);
    stimulus.open_tile(5, 2);
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 5; r++) begin
        for (int c = 0; c < COLUMNS; c++)
          words[c] = (pass == 0) ? add_pairs[8 * r + c][63:32] : add_pairs[8 * r + c][31:0];
        stimulus.push_words(r, pass == 0, words);
      end
    end
    stimulus.plan_tiles++;

    // Tile 5: BF16 corners with the other scales and ReLU
    stimulus.send_mode(1'b1, 1'b1);
    for (int c = 0; c < COLUMNS; c++) stimulus.send_scale(c, bf16_corner_scales[8 + c]);
    stimulus.open_tile(16, 1);
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < COLUMNS; c++) words[c] = bf16_corner_words[(r + 2 * c) % 16];
      stimulus.push_words(r, 1'b1, words);
    end
    stimulus.plan_tiles++;

    stimulus.probe_tile(5);

    // Tile 7: INT8 corners with ReLU
    stimulus.send_mode(1'b0, 1'b1);
    for (int c = 0; c < COLUMNS; c++) stimulus.send_int_column(c, int_corner_multiplier[c], int_corner_shift[c]);
    stimulus.open_tile(16, 1);
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < COLUMNS; c++) words[c] = int_corner_words[(r + 5 * c) % 16];
      stimulus.push_words(r, 1'b1, words);
    end
    stimulus.plan_tiles++;

    // Every special word added to every special word, read back exactly
    stimulus.send_mode(1'b1, 1'b0);
    stimulus.open_tile(32, 2);
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 32; r++) begin
        for (int c = 0; c < COLUMNS; c++)
          words[c] = (pass == 0) ? special_words[(8 * r + c) / 16] : special_words[(8 * r + c) % 16];
        stimulus.push_words(r, pass == 0, words);
      end
    end
    stimulus.plan_tiles++;
    stimulus.tile(3, 1, 1'b0);
    stimulus.probe_tile(32);
    stimulus.tile(3, 1, 1'b0);

    // Random sums with wide exponents and near cancellation, read back exactly
    for (int i = 0; i < 2; i++) begin
      stimulus.send_random_config(1'b1, 1'b0, 12);
      stimulus.open_tile(16, 3);
      stimulus.plan_rows(16, 3, DATA_FP_WIDE);
      stimulus.tile(3, 1, 1'b0);
      stimulus.probe_tile(16);
      stimulus.tile(3, 1, 1'b0);
    end
    run_until_quiet();
  endtask

  // Sweeps around rounding ties, saturation and the exponent limits of all three conversions
  task automatic test_arith();
    logic [31:0] words [COLUMNS];
    int multiplier [COLUMNS];
    int shift [COLUMNS];
    logic [15:0] scale [COLUMNS];
    power_on(4);

    for (int t = 0; t < 4; t++) begin
      stimulus.send_mode(1'b0, t % 2 == 1);
      for (int c = 0; c < COLUMNS; c++) begin
        multiplier[c] = stimulus.sweep_multiplier();
        shift[c] = stimulus.sweep_shift();
        stimulus.send_int_column(c, multiplier[c], shift[c]);
      end
      stimulus.open_tile(16, 1);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < COLUMNS; c++) words[c] = stimulus.sweep_int_word(multiplier[c], shift[c]);
        stimulus.push_words(r, 1'b1, words);
      end
      stimulus.plan_tiles++;

      stimulus.send_mode(1'b1, t % 2 == 0);
      for (int c = 0; c < COLUMNS; c++) begin
        scale[c] = stimulus.sweep_scale();
        stimulus.send_scale(c, scale[c]);
      end
      stimulus.open_tile(16, 1);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < COLUMNS; c++) words[c] = stimulus.sweep_fp_word(scale[c]);
        stimulus.push_words(r, 1'b1, words);
      end
      stimulus.plan_tiles++;
    end

    // FP32 sums relative to the stored words, read back exactly
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 2; b++) begin
        stimulus.send_random_config(1'b1, 1'b0, 12);
        stimulus.open_tile(16, 4);
        stimulus.plan_rows(16, 4, DATA_FP_NEAR);
      end
      stimulus.probe_tile(16);
      stimulus.probe_tile(16);
    end
    run_until_quiet();
  endtask

  // After a reset the first tile uses the reset configuration unless told otherwise.
  task automatic small_traffic(bit reset_config);
    if (!reset_config) stimulus.send_random_config(stimulus.chance(50), stimulus.chance(50), 14);
    stimulus.open_tile(3, 2);
    stimulus.plan_rows(3, 2, (!reset_config && stimulus.plan_fp32) ? DATA_FP : DATA_INT);
    stimulus.tile(4, 2, 1'b1);
    stimulus.probe_tile(3);
  endtask

  // Minimum resets alone, repeated and in mid-traffic
  task automatic test_reset();
    int opens_before;
    // One cycle of reset from a random state, with a packet waiting from cycle 2 on
    small_traffic(1'b1);
    run_until_quiet();

    pulse_reset(1);
    small_traffic(1'b1);
    run_until_quiet();

    // Repeated, restarting the reset window before it ends and in its first normal cycle
    reset_left = 1;
    run(3);
    reset_left = 1;
    run(4);
    reset_left = 1;
    run(5);
    reset_left = 2;
    run(4);
    small_traffic(1'b0);
    run_until_quiet();

    // During a row burst
    for (int offset = 0; offset < 3; offset++) begin
      stimulus.tile(32, 2, 1'b1);
      run(40 + offset);
      pulse_reset(1);
      small_traffic(1'b1);
      run_until_quiet();
    end

    // During a packet stream with a waiting tile-open
    opens_before = open_cycle.size();
    for (int i = 0; i < 4; i++) stimulus.tile(40, 1, i % 2 == 0);
    while (open_cycle.size() < opens_before + 3) @(posedge clk);
    run(4);
    pulse_reset(1);
    small_traffic(1'b0);
    run_until_quiet();

    // During a drain held back by drain_ready
    stimulus.tile(16, 1, 1'b0);
    stimulus.set_drain(0, READY_LATE, 30);
    stimulus.tile(16, 1, 1'b1);
    stimulus.set_drain(1, READY_RANDOM, 20);
    run(60);
    pulse_reset(1);

    // The queue pointers must restart together, so the traffic after this reset is drained under back-pressure
    drain_default_mode = READY_RANDOM;
    drain_default_param = 30;
    small_traffic(1'b1);
    run_until_quiet();
    drain_default_mode = READY_ALWAYS;
    drain_default_param = 100;

    // During a drain, with a beat transferring in the reset cycle
    stimulus.tile(32, 1, 1'b0);
    while (!first_beat_of.exists(0)) @(posedge clk);
    run(3);
    pulse_reset(1);
    small_traffic(1'b0);
    run_until_quiet();
  endtask

  // Test selection
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("verbose=%d", verbose));
    stimulus.reseed(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "forward":      test_forward();
      "random":       test_random();
      "small":        test_small();
      "config":       test_config();
      "backpressure": test_backpressure();
      "skid":         test_skid();
      "corners":      test_corners();
      "arith":        test_arith();
      "reset":        test_reset();
      default:        fail({"unknown test ", test_name});
    endcase

    $display("%0d cycles, %0d resets, %0d rows, %0d packets, %0d beats with %0d results checked, %0d stall cycles",
             cycle, resets_seen, rows_seen, packets_seen, beats_seen, results_checked, stall_running);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule

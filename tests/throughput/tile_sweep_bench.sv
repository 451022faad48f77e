`timescale 1ns/1ps

// Back-to-back tiles of every legal size at two and three passes, with stall cycles and drain beats counted
module tile_sweep_bench;

  localparam int MIN_ROWS = 3;
  localparam int MAX_ROWS = 128;
  localparam int MIN_PASSES = 2;
  localparam int MAX_PASSES = 3;
  localparam int TILES = 6;
  localparam int RESET_CYCLES = 4;
  localparam int COLUMNS = 8;

  // A workload ends once the drain port has been quiet this long. The longer wait applies while beats are still
  // missing, so a slow drain is told apart from a lost one.
  localparam int SETTLE_CYCLES = 128;
  localparam int MISSING_SETTLE_CYCLES = 1024;

  localparam int MAX_STALL_REPORTS = 8;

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
  logic         drain_ready = 1'b1;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Sweep totals
  int cycle = 0;
  int workloads = 0;
  int stalled_workloads = 0;
  int beat_error_workloads = 0;
  int timed_out_workloads = 0;
  int failed_workloads = 0;
  int stall_total = 0;

  // TILE_OPEN: rows per pass in [6:0] (0 means 128), passes in [15:8]
  function automatic logic [63:0] tile_open(int rows, int passes);
    return {4'h4, 44'd0, 8'(passes), 1'b0, 7'(rows)};
  endfunction

  // Inputs change at the falling edge, so every sample below is the value of the current cycle
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  task automatic reset_slice();
    arr_valid = 1'b0;
    cmd_valid = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic run_workload(int rows, int passes);
    int rows_total;
    int beats_expected;
    int limit;
    int start;
    int rows_sent;
    int opens_sent;
    int open_cycle;
    int first_row_cycle;
    int last_row_cycle;
    int last_activity;
    int stall_cycles;
    int beats;
    int unknown_beats;
    int stall_run;
    int presented [4];
    int held;
    int stall_reports;
    string stall_places;
    bit previous_stall;
    bit stall;
    bit timed_out;
    bit failed;
    int pass;
    int row;

    rows_total = TILES * rows * passes;
    beats_expected = TILES * rows * 2;
    limit = 4 * rows_total + 2 * beats_expected + MISSING_SETTLE_CYCLES + 1000;
    rows_sent = 0;
    opens_sent = 0;
    open_cycle = -1;
    first_row_cycle = -1;
    last_row_cycle = -1;
    stall_cycles = 0;
    beats = 0;
    unknown_beats = 0;
    stall_run = 0;
    held = -1;
    presented = '{default: -1};
    stall_reports = 0;
    stall_places = "";
    timed_out = 1'b0;

    reset_slice();
    start = cycle;
    previous_stall = 1'b1;
    last_activity = cycle;

    forever begin
      next_cycle();
      stall = (arr_stall !== 1'b0);

      // Command port: the tile-opens back to back, each held until it transfers
      cmd_valid = (opens_sent < TILES);
      cmd_data = cmd_valid ? tile_open(rows, passes) : '0;
      if (cmd_valid && (cmd_ready === 1'b1)) begin
        if (opens_sent == 0) open_cycle = cycle;
        opens_sent++;
      end

      // Array port: rows 0 to N-1 in each pass, from the cycle after the first tile-open is decoded
      arr_valid = 1'b0;
      if ((rows_sent < rows_total) && (open_cycle >= 0) && (cycle >= open_cycle + 2) && !previous_stall) begin
        pass = (rows_sent / rows) % passes;
        row = rows_sent % rows;
        arr_valid = 1'b1;
        arr_row = 7'(row);
        arr_overwrite = (pass == 0);
        arr_data = {COLUMNS{32'(rows_sent)}};
        if (rows_sent == 0) first_row_cycle = cycle;
        rows_sent++;
        if (rows_sent == rows_total) last_row_cycle = cycle;
      end

      // Stall cycles from the first row until two cycles after the last, so a hold of the last two rows counts too.
      // A run of stall cycles that starts in cycle t holds the row presented in cycle t-2 first.
      presented[cycle % 4] = arr_valid ? rows_sent - 1 : -1;
      if ((first_row_cycle >= 0) && ((last_row_cycle < 0) || (cycle <= last_row_cycle + 2))) begin
        if (stall) begin
          if (stall_run == 0) held = presented[(cycle - 2) % 4];
          stall_cycles++;
          stall_run++;
        end
        if ((stall_run > 0) && (!stall || (cycle == last_row_cycle + 2))) begin
          if (stall_reports < MAX_STALL_REPORTS)
            stall_places = {stall_places, (held < 0) ? $sformatf("  %0d stall cycles, first held row unknown\n", stall_run)
                            : $sformatf("  %0d stall cycles, first held row: tile %0d pass %0d row %0d\n", stall_run,
                                        held / (rows * passes), (held / rows) % passes, held % rows)};
          stall_reports++;
          stall_run = 0;
        end
      end
      previous_stall = stall;

      // Drain port, drain_ready held high
      if (drain_valid === 1'b1) beats++;
      else if (drain_valid !== 1'b0) unknown_beats++;
      if ((drain_valid !== 1'b0) || arr_valid) last_activity = cycle;

      if ((last_row_cycle >= 0) && (cycle - last_activity >= ((beats < beats_expected) ? MISSING_SETTLE_CYCLES
                                                                                       : SETTLE_CYCLES)))
        break;
      if (cycle - start > limit) begin
        timed_out = 1'b1;
        break;
      end
    end

    arr_valid = 1'b0;
    cmd_valid = 1'b0;

    workloads++;
    stall_total += stall_cycles;
    stalled_workloads += int'(stall_cycles > 0);
    beat_error_workloads += int'((beats != beats_expected) || (unknown_beats > 0));
    timed_out_workloads += int'(timed_out);
    failed = (stall_cycles > 0) || (beats != beats_expected) || (unknown_beats > 0) || timed_out;
    failed_workloads += int'(failed);

    $display("rows %0d passes %0d: %0d tiles, %0d rows in %0d cycles, %0d stall cycles, %0d of %0d beats%s, %s",
             rows, passes, opens_sent, rows_sent,
             (last_row_cycle >= 0) ? last_row_cycle - first_row_cycle + 1 : 0, stall_cycles, beats, beats_expected,
             (unknown_beats > 0) ? $sformatf(" (%0d cycles with drain_valid unknown)", unknown_beats) : "",
             timed_out ? "TIME-OUT" : failed ? "FAIL" : "pass");
    if (stall_places != "") $write("%s", stall_places);
    if (failed) $error("rows %0d passes %0d fail", rows, passes);
  endtask

  initial begin
    $display("tile sweep: %0d to %0d rows, %0d to %0d passes, %0d tiles each, period %0.3f ns",
             MIN_ROWS, MAX_ROWS, MIN_PASSES, MAX_PASSES, TILES, period_ns);

    for (int rows = MIN_ROWS; rows <= MAX_ROWS; rows++)
      for (int passes = MIN_PASSES; passes <= MAX_PASSES; passes++)
        run_workload(rows, passes);

    $display("tile sweep summary: %0d workloads, %0d with stall cycles, %0d with beat errors, %0d timed out, %0d stall cycles in all, %0d cycles",
             workloads, stalled_workloads, beat_error_workloads, timed_out_workloads, stall_total, cycle);
    if (failed_workloads == 0) $display("SWEEP PASS");
    else $display("SWEEP FAIL %0d of %0d workloads", failed_workloads, workloads);
    $finish;
  end

endmodule

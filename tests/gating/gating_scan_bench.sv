`timescale 1ns/1ps

// Shift-mode stimulus for the gating check, standing in for the locked testbench
module gating_scan_bench;

  // One cycle more than the longest chain of the Vt recovery's netlist (chain 7, 884 flops). The RTL has no
  // chains, and it runs the same count.
  localparam int SHIFT_CYCLES = 885;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 32;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Inputs change at the falling edge, as in the locked testbench
  task automatic run(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    $display("test scan period %0.3f ns", period_ns);

    // Power-on reset
    run(RESET_CYCLES);
    rst_n = 1'b1;
    run(IDLE_CYCLES);

    // Shift
    scan_en = 1'b1;
    run(SHIFT_CYCLES);

    // The flops now hold shifted bits, so the slice is reset before it idles again
    scan_en = 1'b0;
    rst_n = 1'b0;
    run(RESET_CYCLES);
    rst_n = 1'b1;
    run(IDLE_CYCLES);

    $display("scan bench: %0d shift cycles, then reset and %0d idle cycles", SHIFT_CYCLES, IDLE_CYCLES);
    $finish;
  end

endmodule

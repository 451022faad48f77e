`timescale 1ns/1ps
// Control outputs after the minimum reset from an unknown power-up state
module reset_xcheck_tb;

  // A single low sample of rst_n at the end of cycle a holds the handshake outputs idle in cycles a+1 to a+3
  // and clears the control registers at the end of a+2.
  localparam int RESET_CYCLE = 3;
  localparam int IDLE_CYCLES = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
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

  always #5 clk = !clk;

  string names [6] = '{"arr_stall", "cmd_ready", "drain_valid", "scan_out", "drain_data", "idle values"};
  int findings [6];

  task automatic report(int index, int cycle, string message);
    findings[index]++;
    if (findings[index] <= 3) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    int cycles;
    int total;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 50;
    end

    // The slice's own assertions are switched on once the control registers are cleared at the end of cycle
    // a+2. Their disable term uses the current value of hold_idle, which falls at that very edge, so the
    // attempt there would sample the registers before the clear.
    $assertoff(0, dut);

    // Cycle t is sampled at the falling edge inside it, and rst_n changes there too, so it is taken at the
    // rising edge that ends the cycle.
    for (int cycle = 1; cycle <= RESET_CYCLE + cycles; cycle++) begin
      @(negedge clk);

      if (cycle > RESET_CYCLE) begin
        if ($isunknown(arr_stall)) report(0, cycle, $sformatf("arr_stall %b", arr_stall));
        if ($isunknown(cmd_ready)) report(1, cycle, $sformatf("cmd_ready %b", cmd_ready));
        if ($isunknown(drain_valid)) report(2, cycle, $sformatf("drain_valid %b", drain_valid));
        if ($isunknown(scan_out)) report(3, cycle, $sformatf("scan_out %b", scan_out));
        if (drain_valid === 1'b1 && $isunknown(drain_data)) begin
          report(4, cycle, $sformatf("drain_data %h while drain_valid is high", drain_data));
        end
      end
      if (cycle > RESET_CYCLE && cycle <= RESET_CYCLE + IDLE_CYCLES) begin
        if (arr_stall !== 1'b1 || cmd_ready !== 1'b0 || drain_valid !== 1'b0) begin
          report(5, cycle, $sformatf("arr_stall %b, cmd_ready %b, drain_valid %b during reset",
                                     arr_stall, cmd_ready, drain_valid));
        end
      end

      if (cycle == RESET_CYCLE + 3) begin
        $asserton(0, dut);
      end
      rst_n = (cycle == RESET_CYCLE) ? 1'b0 : (cycle < RESET_CYCLE) ? 1'bx : 1'b1;
    end

    // Results
    total = 0;
    for (int index = 0; index < 6; index++) begin
      $display("%s: %0d bad cycles of %0d", names[index], findings[index], index == 5 ? IDLE_CYCLES : cycles);
      total += findings[index];
    end
    if (total == 0) begin
      $display("XCHECK PASS: control outputs known for %0d cycles after a one-cycle reset", cycles);
    end else begin
      $error("XCHECK FAIL: %0d bad cycles", total);
    end
    $finish;
  end

endmodule

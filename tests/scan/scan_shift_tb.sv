`timescale 1ns/1ps
// Scan shift through every chain of the gate netlist at the shift period
module scan_shift_tb;
  import scan_chains_pkg::*;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  // Stream of every chain: zeros to flush, a walking one, random bits, a walking zero, zeros
  localparam int FLUSH = longest() + 8;
  localparam int WALKING_ONE = FLUSH;
  localparam int RANDOM_START = WALKING_ONE + 16;
  localparam int RANDOM_BITS = 256;
  localparam int WALKING_ZERO = RANDOM_START + RANDOM_BITS + 16;
  localparam int CYCLES = WALKING_ZERO + 17 + longest() + 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         arr_stall;
  logic         cmd_ready;
  logic         drain_valid;
  logic [63:0]  drain_data;

  acc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .arr_valid     (1'b0),
    .arr_row       (7'd0),
    .arr_overwrite (1'b0),
    .arr_data      (256'd0),
    .arr_stall     (arr_stall),
    .cmd_valid     (1'b0),
    .cmd_data      (64'd0),
    .cmd_ready     (cmd_ready),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_ready   (1'b1)
  );

  always #5 clk = !clk;

  bit stream [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int measured [CHAINS];

  initial begin
    int unsigned state;
    int failures;

    if (CHAINS != 8) begin
      $fatal(1, "SCAN FAIL: the netlist package has %0d chains, the slice has 8", CHAINS);
    end

    // Stimulus
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h85EB_CA6B);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle >= RANDOM_START && cycle < RANDOM_START + RANDOM_BITS) begin
          stream[chain][cycle] = state[0];
        end else if (cycle > WALKING_ZERO - 17 && cycle <= WALKING_ZERO + 16) begin
          stream[chain][cycle] = (cycle != WALKING_ZERO);
        end else begin
          stream[chain][cycle] = (cycle == WALKING_ONE);
        end
      end
      measured[chain] = -1;
    end

    // Shift: a bit driven at one falling edge is taken at the next rising edge, so the bit
    // driven in cycle c reaches scan_out in cycle c + LENGTH.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       stream[chain][cycle - LENGTH[chain]] ^ INVERTS[chain]);
            end
          end
        end
        if (cycle > WALKING_ONE && measured[chain] < 0 && scan_out[chain] === !INVERTS[chain]) begin
          measured[chain] = cycle - WALKING_ONE;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, walking one %s, %s, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               (measured[chain] < 0) ? "not seen" : $sformatf("after %0d cycles", measured[chain]),
               INVERTS[chain] ? "inverted" : "true", checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || measured[chain] != LENGTH[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles at 10 ns", CHAINS, CYCLES);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

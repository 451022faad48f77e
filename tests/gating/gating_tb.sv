// Clock gating check around the locked testbench, or around the scan bench when GATING_SCAN is defined

// The netlist is flat, with the hierarchy kept in escaped instance names
`ifdef GATING_NETLIST
  `define MACRO_B0_M0 bench.dut.\u_sram_b0_m0.u_macro 
  `define MACRO_B0_M1 bench.dut.\u_sram_b0_m1.u_macro 
  `define MACRO_B0_M2 bench.dut.\u_sram_b0_m2.u_macro 
  `define MACRO_B0_M3 bench.dut.\u_sram_b0_m3.u_macro 
  `define MACRO_B1_M0 bench.dut.\u_sram_b1_m0.u_macro 
  `define MACRO_B1_M1 bench.dut.\u_sram_b1_m1.u_macro 
  `define MACRO_B1_M2 bench.dut.\u_sram_b1_m2.u_macro 
  `define MACRO_B1_M3 bench.dut.\u_sram_b1_m3.u_macro 
`else
  `define MACRO_B0_M0 bench.dut.u_sram_b0_m0.u_macro
  `define MACRO_B0_M1 bench.dut.u_sram_b0_m1.u_macro
  `define MACRO_B0_M2 bench.dut.u_sram_b0_m2.u_macro
  `define MACRO_B0_M3 bench.dut.u_sram_b0_m3.u_macro
  `define MACRO_B1_M0 bench.dut.u_sram_b1_m0.u_macro
  `define MACRO_B1_M1 bench.dut.u_sram_b1_m1.u_macro
  `define MACRO_B1_M2 bench.dut.u_sram_b1_m2.u_macro
  `define MACRO_B1_M3 bench.dut.u_sram_b1_m3.u_macro
`endif

`define WATCH_MACRO(macro, name) \
  gating_monitor #(.PIN({name, " rclk"}), .ENABLE("ren_in")) u_``macro``_read ( \
    .clk (bench.clk), .scan_en (bench.dut.scan_en), .enable (`MACRO_``macro.ren_in), \
    .gated_clk (`MACRO_``macro.rclk)); \
  gating_monitor #(.PIN({name, " wclk"}), .ENABLE("wen_in")) u_``macro``_write ( \
    .clk (bench.clk), .scan_en (bench.dut.scan_en), .enable (`MACRO_``macro.wen_in), \
    .gated_clk (`MACRO_``macro.wclk));

module gating_tb;

`ifdef GATING_SCAN
  gating_scan_bench bench ();
`else
  acc_slice_tb bench ();
`endif

  `WATCH_MACRO(B0_M0, "u_sram_b0_m0")
  `WATCH_MACRO(B0_M1, "u_sram_b0_m1")
  `WATCH_MACRO(B0_M2, "u_sram_b0_m2")
  `WATCH_MACRO(B0_M3, "u_sram_b0_m3")
  `WATCH_MACRO(B1_M0, "u_sram_b1_m0")
  `WATCH_MACRO(B1_M1, "u_sram_b1_m1")
  `WATCH_MACRO(B1_M2, "u_sram_b1_m2")
  `WATCH_MACRO(B1_M3, "u_sram_b1_m3")

  // Every register-bank clock gate, in the RTL's wrapper and in the flat netlist alike
  bind ICGx1_ASAP7_75t_L gating_cell_monitor u_gating_monitor (.enable (ENA), .gated_clk (GCLK));

  // Gates that only back-pressure enables (the input skid queue, drain queue slots 1 to 8) stay off in the workload
  // run, so only a run given +every_gate_pulses requires a pulse at every gate.
  function automatic int report_cells();
    int errors;
    int pulses;
    int idle;
    bit every_gate_pulses;
    every_gate_pulses = $test$plusargs("every_gate_pulses");
    foreach (gating_cell_pkg::records[index]) begin
      gating_cell_pkg::gate_record record = gating_cell_pkg::records[index];
      if (record.enabled_cycles != record.pulses) begin
        record.errors++;
        $display("ERROR %s: %0d enabled cycles, %0d pulses", record.path, record.enabled_cycles, record.pulses);
      end
      if (record.pulses == 0) begin
        idle++;
        if (every_gate_pulses) begin
          record.errors++;
          $display("ERROR %s: never pulsed", record.path);
        end
      end
      if (record.errors != 0) begin
        $display("%s: %0d enabled cycles, %0d pulses, %0d errors, %0d first cycles unjudged FAIL", record.path,
                 record.enabled_cycles, record.pulses, record.errors, record.unknown_cycles);
      end
      errors += record.errors;
      pulses += record.pulses;
    end
    $display("register-bank gates: %0d gates, %0d pulses, %0d errors, %0d never pulsed",
             gating_cell_pkg::records.size(), pulses, errors, idle);
    return errors;
  endfunction

  // Summary when the bench calls $finish
  final begin
    int errors;
    errors = u_B0_M0_read.report() + u_B0_M0_write.report() + u_B0_M1_read.report() + u_B0_M1_write.report()
           + u_B0_M2_read.report() + u_B0_M2_write.report() + u_B0_M3_read.report() + u_B0_M3_write.report()
           + u_B1_M0_read.report() + u_B1_M0_write.report() + u_B1_M1_read.report() + u_B1_M1_write.report()
           + u_B1_M2_read.report() + u_B1_M2_write.report() + u_B1_M3_read.report() + u_B1_M3_write.report()
           + report_cells();
    if (errors == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL %0d errors", errors);
      $error("gating check failed");
    end
  end

endmodule

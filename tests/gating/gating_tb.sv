`timescale 1ns/1ps

// Macro clock gating check around the locked testbench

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

  acc_slice_tb bench ();

  `WATCH_MACRO(B0_M0, "u_sram_b0_m0")
  `WATCH_MACRO(B0_M1, "u_sram_b0_m1")
  `WATCH_MACRO(B0_M2, "u_sram_b0_m2")
  `WATCH_MACRO(B0_M3, "u_sram_b0_m3")
  `WATCH_MACRO(B1_M0, "u_sram_b1_m0")
  `WATCH_MACRO(B1_M1, "u_sram_b1_m1")
  `WATCH_MACRO(B1_M2, "u_sram_b1_m2")
  `WATCH_MACRO(B1_M3, "u_sram_b1_m3")

  // Summary when the bench calls $finish
  final begin
    int errors;
    errors = u_B0_M0_read.report() + u_B0_M0_write.report() + u_B0_M1_read.report() + u_B0_M1_write.report()
           + u_B0_M2_read.report() + u_B0_M2_write.report() + u_B0_M3_read.report() + u_B0_M3_write.report()
           + u_B1_M0_read.report() + u_B1_M0_write.report() + u_B1_M1_read.report() + u_B1_M1_write.report()
           + u_B1_M2_read.report() + u_B1_M2_write.report() + u_B1_M3_read.report() + u_B1_M3_write.report();
    if (errors == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL %0d errors", errors);
      $error("gating check failed");
    end
  end

endmodule

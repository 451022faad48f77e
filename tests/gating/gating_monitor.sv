// Clock pulses of one macro clock pin against its port enable
module gating_monitor #(
  parameter string PIN = "",
  parameter string ENABLE = ""
) (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic gated_clk
);

  localparam int SHOWN_ERRORS = 5;

  int  cycle;
  int  unknown_cycles;
  bit  known;
  int  enabled_cycles;
  int  pulses;
  int  errors;
  bit  cycle_enabled;
  bit  cycle_pulsed;

  function automatic void error(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %s: %s", PIN, text);
    end
  endfunction

  // Enabled cycles
  // Until reset reaches the port registers the enable is unknown and the gate passes unknown edges. These first
  // cycles are counted apart and not judged, and from the first known enable on an unknown one is an error.
  // While scan_en is high the gate passes every edge whatever its enable, so an unknown enable is allowed then. In
  // the netlist the shift carries unreset flops into the enable logic.
  // The bench drives its inputs at the falling edge, so the enable read at the rising edge of the bench clock is
  // the value from before any register of this cycle has changed.
  always @(posedge clk) begin
    cycle++;
    known |= !$isunknown({enable, scan_en});
    if (!known) begin
      unknown_cycles++;
    end else if (scan_en !== 1'b1 && $isunknown({enable, scan_en})) begin
      error($sformatf("%s %b and scan_en %b in cycle %0d", ENABLE, enable, scan_en, cycle));
    end
    cycle_enabled = enable === 1'b1 || scan_en === 1'b1;
    if (cycle_enabled) begin
      enabled_cycles++;
    end
  end

  // Pulses, with the enable as the macro samples it at the same edge. The edge can be seen before the bench clock's
  // in the same time step, so the first known enable is tested here too.
  always @(posedge gated_clk iff (known || !$isunknown({enable, scan_en}))) begin
    pulses++;
    if (enable !== 1'b1 && scan_en !== 1'b1) begin
      error($sformatf("pulse in cycle %0d with %s %b and scan_en %b", cycle, ENABLE, enable, scan_en));
    end else if (cycle_pulsed) begin
      error($sformatf("second pulse in cycle %0d", cycle));
    end
    cycle_pulsed = 1'b1;
  end

  // Each cycle is judged at the falling edge, after its pulse has certainly risen
  always @(negedge clk) begin
    if (cycle_enabled && !cycle_pulsed) begin
      error($sformatf("no pulse in enabled cycle %0d", cycle));
    end
    cycle_pulsed = 1'b0;
  end

  // A last enabled cycle can end the run before its pulse arrives, so it is left out of the count
  function automatic int report();
    int counted;
    counted = enabled_cycles - int'(cycle_enabled && !cycle_pulsed);
    if (counted != pulses) begin
      error($sformatf("%0d enabled cycles, %0d pulses", counted, pulses));
    end
    if (pulses == 0) begin
      error("never pulsed");
    end
    $display("%s: %0d enabled cycles, %0d pulses, %0d errors, %0d first cycles unjudged%s", PIN,
             counted, pulses, errors, unknown_cycles, errors == 0 ? "" : " FAIL");
    return errors;
  endfunction

endmodule

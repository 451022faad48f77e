// Clock pulses of one register-bank clock gate cell against its enable

package gating_cell_pkg;

  class gate_record;
    string path;
    int    enabled_cycles;
    int    pulses;
    int    errors;
    int    unknown_cycles;
  endclass

  gate_record records[$];

endpackage

// Bound into the cell, so the bench's clock and scan_en are reached from the top
module gating_cell_monitor (
  input logic enable,
  input logic gated_clk
);

  import gating_cell_pkg::*;

  localparam int SHOWN_ERRORS = 5;

  gate_record record = new();
  int  cycle;
  bit  known;
  bit  judged;
  bit  cycle_enabled;
  int  cycle_pulses;

  // Cell path, without this instance's own name
  initial begin
    string path;
    int    last;
    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    record.path = path.substr(0, last - 1);
    records.push_back(record);
  end

  function automatic void error(string text);
    record.errors++;
    if (record.errors <= SHOWN_ERRORS) begin
      $display("ERROR %s: %s", record.path, text);
    end
  endfunction

  // Enabled cycles, as in the macro pin monitor
  always @(posedge gating_tb.bench.clk) begin
    cycle++;
    known |= !$isunknown({enable, gating_tb.bench.scan_en});
    judged = known;
    if (!known) begin
      record.unknown_cycles++;
    end else if (gating_tb.bench.scan_en !== 1'b1 && $isunknown({enable, gating_tb.bench.scan_en})) begin
      error($sformatf("ENA %b and scan_en %b in cycle %0d", enable, gating_tb.bench.scan_en, cycle));
    end
    cycle_enabled = enable === 1'b1 || gating_tb.bench.scan_en === 1'b1;
  end

  always @(posedge gated_clk) begin
    cycle_pulses++;
  end

  // Each cycle is judged at the falling edge, after its pulse has certainly risen. The pulse can be seen before the
  // bench clock's edge in the same time step, so pulses are only counted here and never against the live enable.
  always @(negedge gating_tb.bench.clk) begin
    if (judged) begin
      record.enabled_cycles += int'(cycle_enabled);
      record.pulses += cycle_pulses;
      if (cycle_pulses > 1) begin
        error($sformatf("%0d pulses in cycle %0d", cycle_pulses, cycle));
      end else if (cycle_pulses == 1 && !cycle_enabled) begin
        error($sformatf("pulse in cycle %0d with ENA and scan_en low", cycle));
      end else if (cycle_pulses == 0 && cycle_enabled) begin
        error($sformatf("no pulse in enabled cycle %0d", cycle));
      end
    end
    cycle_pulses = 0;
  end

endmodule

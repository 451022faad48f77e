// Drain lane latency, shared by the lanes, the output queue and the read logic
package acc_drain_pkg;

  // Cycles from a word entering a lane to its result leaving the lane
  localparam int LANE_STAGES = 4;

endpackage

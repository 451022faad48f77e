// Drain port
//
// Beats from the lanes wait in a queue behind the drain_valid and drain_data output registers, and a beat
// that finds the queue empty goes straight to the output registers. A row read reserves two entries when it
// is issued and each entry comes back when its beat transfers, so the queue never overflows and the lanes
// never stall. DEPTH counts the output registers as one entry.
module acc_drain_port #(
  parameter int READ_LATENCY = 2,
  parameter int DEPTH = 2 * ((READ_LATENCY + acc_drain_pkg::LANE_STAGES + 4) / 2)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold_idle,
  input  logic        row_issue,
  output logic        row_credit,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_ready
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Output register handshake
  // drain_ready is not registered. It reaches the output register enables, the queue pop and the credit
  // counter within the same cycle.
  logic queue_empty;
  logic output_free;
  logic bypass;
  logic push;
  logic pop;
  logic beat_leaves;
  logic load_output;

  assign output_free = !drain_valid || drain_ready;
  assign bypass = beat_valid && queue_empty && output_free;
  assign push = beat_valid && !bypass;
  assign pop = output_free && !queue_empty;
  assign beat_leaves = drain_valid && drain_ready;
  assign load_output = output_free && (beat_valid || !queue_empty);

  // Credits
  logic [COUNT_BITS-1:0] free_entries;
  logic [COUNT_BITS-1:0] free_next;

  always_comb begin
    free_next = free_entries;
    if (row_issue) begin
      free_next = free_next - COUNT_BITS'(2);
    end
    if (beat_leaves) begin
      free_next = free_next + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= COUNT_BITS'(DEPTH);
      row_credit <= 1'b1;
    end else begin
      free_entries <= free_next;
      row_credit <= free_next >= COUNT_BITS'(2);
    end
  end

  // Queue pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   queued;

  assign queue_empty = queued == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        queued <= queued + 1'b1;
      end else if (pop && !push) begin
        queued <= queued - 1'b1;
      end
    end
  end

  // Queue entries
  // An entry is written whenever a beat arrives, also when the beat bypasses the queue, so the write enable
  // does not wait for drain_ready. The entry under the write pointer is free whenever a beat can arrive.
  logic [63:0] slot_data [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] stored;

    acc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (beat_valid && (write_pointer == POINTER_BITS'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= beat_data;
    end

    assign slot_data[slot] = stored;
  end

  // Output registers
  logic output_clk;

  acc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // The head is picked by compare rather than by index, so that no pointer value outside the queue reads X.
  logic [63:0] head_data;

  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_pointer == POINTER_BITS'(slot)) begin
        head_data = slot_data[slot];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    drain_data <= queue_empty ? beat_data : head_data;
  end

  // While hold_idle is high the output stays idle and queued beats are popped and dropped.
  always_ff @(posedge clk) begin
    if (hold_idle) begin
      drain_valid <= 1'b0;
    end else if (output_free) begin
      drain_valid <= beat_valid || !queue_empty;
    end
  end

  // Protocol checks
  // From the first cycle after a reset, as in acc_column
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (!rst && reset_seen) begin
      a_issue_with_credit : assert (!row_issue || row_credit);
      a_no_overflow : assert (!push || queued < COUNT_BITS'(SLOTS));
      a_credit_bound : assert (free_entries <= COUNT_BITS'(DEPTH));
    end
  end

endmodule

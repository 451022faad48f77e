// Array port. Every row is captured in the port register next to the pins and enters
// S1 from there, or from the two-row skid queue behind it when an interlock held it
// back. Rows leave in arrival order, one per cycle at most, and arr_stall is raised
// for the cycle after any cycle that ends with a row still held.
module acc_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold_idle,

  input  logic         arr_valid,
  input  logic [6:0]   arr_row,
  input  logic         arr_overwrite,
  input  logic [255:0] arr_data,
  output logic         arr_stall,

  input  logic         tile_open,
  input  logic         drain_conflict,
  input  logic [6:0]   drain_pointer,
  input  logic [6:0]   drain_last_row,

  output logic         s1_valid,
  output logic [6:0]   s1_row,
  output logic         s1_overwrite,
  output logic [255:0] s1_data
);

  // Hold storage
  logic         port_valid;
  logic [6:0]   port_row;
  logic         port_overwrite;
  logic [255:0] port_data;
  logic [1:0]   queue_valid;
  logic [6:0]   queue0_row;
  logic         queue0_overwrite;
  logic [255:0] queue0_data;
  logic [6:0]   queue1_row;
  logic         queue1_overwrite;
  logic [255:0] queue1_data;

  // Admission candidate
  logic candidate_valid;
  logic in_drain_range;
  logic blocked;
  logic admit;

  assign candidate_valid = queue_valid[0] || port_valid;
  assign s1_row = queue_valid[0] ? queue0_row : port_row;
  assign s1_overwrite = queue_valid[0] ? queue0_overwrite : port_overwrite;
  assign s1_data = queue_valid[0] ? queue0_data : port_data;

  // Interlocks
  assign in_drain_range = (s1_row >= drain_pointer) && (s1_row <= drain_last_row);
  assign blocked = !tile_open || (drain_conflict && (in_drain_range || !s1_overwrite));
  assign admit = candidate_valid && !blocked;
  assign s1_valid = admit;

  // Storage moves
  logic port_load;
  logic queue0_from_queue1;
  logic queue0_from_port;
  logic queue1_from_port;

  assign port_load = !(queue_valid[1] && port_valid && !admit);
  assign queue0_from_queue1 = admit && queue_valid[1];
  assign queue0_from_port = port_valid && (queue_valid[0] ? (admit && !queue_valid[1]) : !admit);
  assign queue1_from_port = port_valid && queue_valid[0] && (admit ? queue_valid[1] : !queue_valid[1]);

  // Reset drop
  // Rows presented from the first low sample of rst_n up to the cycle before the
  // handshakes are released are dropped at the pins.
  logic hold_idle_delayed;
  logic drop;

  always_ff @(posedge clk) begin
    hold_idle_delayed <= hold_idle;
  end

  assign drop = hold_idle || hold_idle_delayed;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      queue_valid <= 2'b00;
    end else begin
      if (port_load) begin
        port_valid <= arr_valid && !drop;
      end
      queue_valid[0] <= queue0_from_queue1 || queue0_from_port || (queue_valid[0] && !admit);
      queue_valid[1] <= queue1_from_port || (queue_valid[1] && !admit);
    end
  end

  // Port register
  logic port_clk;

  acc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_row <= arr_row;
    port_overwrite <= arr_overwrite;
    port_data <= arr_data;
  end

  // Skid queue
  logic queue0_clk;
  logic queue1_clk;

  acc_clock_gate u_queue0_gate (
    .clk       (clk),
    .enable    (queue0_from_queue1 || queue0_from_port),
    .scan_en   (scan_en),
    .gated_clk (queue0_clk)
  );

  acc_clock_gate u_queue1_gate (
    .clk       (clk),
    .enable    (queue1_from_port),
    .scan_en   (scan_en),
    .gated_clk (queue1_clk)
  );

  // Slot 0 loads from slot 1 only when slot 1 is occupied, so the mux select is a
  // register and stays off the admission path.
  always_ff @(posedge queue0_clk) begin
    queue0_row <= queue_valid[1] ? queue1_row : port_row;
    queue0_overwrite <= queue_valid[1] ? queue1_overwrite : port_overwrite;
    queue0_data <= queue_valid[1] ? queue1_data : port_data;
  end

  always_ff @(posedge queue1_clk) begin
    queue1_row <= port_row;
    queue1_overwrite <= port_overwrite;
    queue1_data <= port_data;
  end

  // Stall
  logic held;

  assign held = queue_valid[1] || (queue_valid[0] && port_valid) || (candidate_valid && !admit);

  always_ff @(posedge clk) begin
    arr_stall <= hold_idle || held;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (hold_idle === 1'b0) begin
      a_storage_overflow : assert (!(arr_valid && !drop && !port_load));
      a_queue_order : assert (!(queue_valid[1] && !queue_valid[0]));
    end
  end

endmodule

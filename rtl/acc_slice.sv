// Accumulator memory slice. Rows from the array port are added into one of two
// buffers of four SRAM macros each, while the other buffer drains through the
// requantization lanes to the drain port. Tiles take the buffers in turn, and each
// macro's read port serves either the accumulate read or the drain read in a cycle.
module acc_slice #(
  parameter int DRAIN_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         arr_valid,
  input  logic [6:0]   arr_row,
  input  logic         arr_overwrite,
  input  logic [255:0] arr_data,
  output logic         arr_stall,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  output logic         drain_valid,
  output logic [63:0]  drain_data,
  input  logic         drain_ready
);

  // Four lanes drain a full buffer in 256 beats, and fewer cannot keep up with
  // back-to-back tiles.
  if (DRAIN_LANES != 4) begin : g_lanes_unsupported
    $error("acc_slice supports DRAIN_LANES = 4 only");
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Reset pipeline
  // The handshake outputs are held idle from the first low sample of rst_n until the
  // second stage has released the control registers.
  logic reset_pin;
  logic reset_stage;
  logic hold_idle;
  logic rst;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    reset_stage <= reset_pin;
  end

  assign hold_idle = !rst_n || !reset_pin || !reset_stage;
  assign rst = !reset_stage;

  // Array port and admission
  logic         tile_open;
  logic         open_buffer;
  logic         open_fp;
  logic         drain_conflict;
  logic [6:0]   drain_pointer;
  logic [6:0]   drain_last_row;
  logic         s1_valid;
  logic [6:0]   s1_row;
  logic         s1_overwrite;
  logic [255:0] s1_data;

  acc_input u_input (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hold_idle      (hold_idle),
    .arr_valid      (arr_valid),
    .arr_row        (arr_row),
    .arr_overwrite  (arr_overwrite),
    .arr_data       (arr_data),
    .arr_stall      (arr_stall),
    .tile_open      (tile_open),
    .drain_conflict (drain_conflict),
    .drain_pointer  (drain_pointer),
    .drain_last_row (drain_last_row),
    .s1_valid       (s1_valid),
    .s1_row         (s1_row),
    .s1_overwrite   (s1_overwrite),
    .s1_data        (s1_data)
  );

  // Commands and configuration
  logic        take_allowed;
  logic        take_buffer;
  logic        take;
  logic [6:0]  take_last_row;
  logic [7:0]  take_last_pass;
  logic        take_fp;
  logic        drain_start;
  logic        drain_start_buffer;
  logic        lane_valid;
  logic        lane_odd;
  logic        lane_buffer;
  logic        lane_fp;
  logic        lane_relu;
  logic [3:0][15:0] lane_scale;
  logic [3:0][5:0] lane_shift;

  acc_command u_command (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .hold_idle          (hold_idle),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_ready          (cmd_ready),
    .take_allowed       (take_allowed),
    .take_buffer        (take_buffer),
    .take               (take),
    .take_last_row      (take_last_row),
    .take_last_pass     (take_last_pass),
    .take_fp            (take_fp),
    .drain_start        (drain_start),
    .drain_start_buffer (drain_start_buffer),
    .lane_buffer        (lane_buffer),
    .lane_odd           (lane_odd),
    .lane_fp            (lane_fp),
    .lane_relu          (lane_relu),
    .lane_scale         (lane_scale),
    .lane_shift         (lane_shift)
  );

  // Tile, buffer and drain control
  logic       s2_buffer;
  logic       row_credit;
  logic       drain_read;
  logic       drain_read_buffer;
  logic [6:0] drain_read_row;

  acc_control u_control (
    .clk                (clk),
    .rst                (rst),
    .take_allowed       (take_allowed),
    .take_buffer        (take_buffer),
    .take               (take),
    .take_last_row      (take_last_row),
    .take_last_pass     (take_last_pass),
    .take_fp            (take_fp),
    .open_valid         (tile_open),
    .open_buffer        (open_buffer),
    .open_fp            (open_fp),
    .drain_conflict     (drain_conflict),
    .drain_pointer      (drain_pointer),
    .drain_last_row     (drain_last_row),
    .s1_valid           (s1_valid),
    .s2_buffer          (s2_buffer),
    .row_credit         (row_credit),
    .drain_start        (drain_start),
    .drain_start_buffer (drain_start_buffer),
    .drain_read         (drain_read),
    .drain_read_buffer  (drain_read_buffer),
    .drain_read_row     (drain_read_row)
  );

  // Forward select
  logic [7:0][3:0] x1_select;
  logic       w_valid;
  logic       w_buffer;
  logic [6:0] w_row;

  acc_forward u_forward (
    .clk       (clk),
    .rst       (rst),
    .s1_valid  (s1_valid),
    .s1_buffer (open_buffer),
    .s1_row    (s1_row),
    .x1_select (x1_select),
    .w_valid   (w_valid),
    .w_buffer  (w_buffer),
    .w_row     (w_row)
  );

  // SRAM ports
  // Interlock 3 keeps the accumulate read off a buffer whose drain still reads, so
  // each buffer's read port serves one of the two in any cycle.
  logic        accumulate_read [2];
  logic        drain_read_here [2];
  logic        read_enable [2];
  logic [6:0]  read_address [2];
  logic [63:0] read_data [2][4];
  logic        write_enable [2];
  logic [63:0] write_data [4];
  logic [31:0] w_word [8];

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign accumulate_read[b] = s1_valid && !s1_overwrite && (open_buffer == 1'(b));
    assign drain_read_here[b] = drain_read && (drain_read_buffer == 1'(b));
    assign read_enable[b] = accumulate_read[b] || drain_read_here[b];
    assign read_address[b] = drain_read_here[b] ? drain_read_row : s1_row;
    assign write_enable[b] = w_valid && (w_buffer == 1'(b));

    always_ff @(posedge clk) begin

      if (hold_idle === 1'b0) begin

        a_read_collision : assert (!(accumulate_read[b] && drain_read_here[b]));

      end

    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_write_data
    assign write_data[k] = {w_word[2 * k + 1], w_word[2 * k]};
  end

  // Buffer macros
  acc_sram u_sram_b0_m0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][0]),
    .write_enable  (write_enable[0]),
    .write_address (w_row),
    .write_data    (write_data[0])
  );

  acc_sram u_sram_b0_m1 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][1]),
    .write_enable  (write_enable[0]),
    .write_address (w_row),
    .write_data    (write_data[1])
  );

  acc_sram u_sram_b0_m2 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][2]),
    .write_enable  (write_enable[0]),
    .write_address (w_row),
    .write_data    (write_data[2])
  );

  acc_sram u_sram_b0_m3 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][3]),
    .write_enable  (write_enable[0]),
    .write_address (w_row),
    .write_data    (write_data[3])
  );

  acc_sram u_sram_b1_m0 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][0]),
    .write_enable  (write_enable[1]),
    .write_address (w_row),
    .write_data    (write_data[0])
  );

  acc_sram u_sram_b1_m1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][1]),
    .write_enable  (write_enable[1]),
    .write_address (w_row),
    .write_data    (write_data[1])
  );

  acc_sram u_sram_b1_m2 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][2]),
    .write_enable  (write_enable[1]),
    .write_address (w_row),
    .write_data    (write_data[2])
  );

  acc_sram u_sram_b1_m3 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][3]),
    .write_enable  (write_enable[1]),
    .write_address (w_row),
    .write_data    (write_data[3])
  );

  // Accumulate columns
  // Macro k holds column 2k in its low word and column 2k+1 in its high word.
  for (genvar c = 0; c < 8; c++) begin : g_column
    localparam int MACRO = c / 2;
    localparam int LOW_BIT = 32 * (c % 2);

    logic [31:0] s2_read_word;

    assign s2_read_word = s2_buffer ? read_data[1][MACRO][LOW_BIT+:32] : read_data[0][MACRO][LOW_BIT+:32];

    acc_column u_column (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .s1_valid     (s1_valid),
      .s1_overwrite (s1_overwrite),
      .s1_fp        (open_fp),
      .s1_word      (s1_data[32 * c +: 32]),
      .s2_read_word (s2_read_word),
      .x1_select    (x1_select[c]),
      .w_word       (w_word[c])
    );
  end

  // Drain read register
  // A row read in cycle d is registered at the end of d+1, and lane k then takes
  // column 2k in d+2 and column 2k+1 in d+3.
  logic        read_pending;
  logic        read_pending_buffer;
  logic        drain_word_clk;
  logic [63:0] drain_word [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_buffer <= drain_read_buffer;
  end

  acc_clock_gate u_drain_word_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (drain_word_clk)
  );

  always_ff @(posedge drain_word_clk) begin
    for (int k = 0; k < 4; k++) begin
      drain_word[k] <= read_pending_buffer ? read_data[1][k] : read_data[0][k];
    end
  end

  // Lane entry
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_pending || (lane_valid && !lane_odd);
    end
  end

  always_ff @(posedge clk) begin
    lane_odd <= !read_pending;
    if (read_pending) begin
      lane_buffer <= read_pending_buffer;
    end
  end

  // Requantization lanes
  logic [DRAIN_LANES-1:0] lane_out_valid;
  logic [63:0]            beat_data;

  for (genvar k = 0; k < DRAIN_LANES; k++) begin : g_lane
    acc_drain_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (lane_valid),
      .in_word       (lane_odd ? drain_word[k][63:32] : drain_word[k][31:0]),
      .in_fp         (lane_fp),
      .in_relu       (lane_relu),
      .in_multiplier (lane_scale[k]),
      .in_shift      (lane_shift[k]),
      .in_scale      (lane_scale[k]),
      .out_valid     (lane_out_valid[k]),
      .out_result    (beat_data[16 * k +: 16])
    );
  end

  // Drain port
  acc_drain_port #(
    .READ_LATENCY (2)
  ) u_drain_port (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hold_idle   (hold_idle),
    .row_issue   (drain_read),
    .row_credit  (row_credit),
    .beat_valid  (lane_out_valid[0]),
    .beat_data   (beat_data),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_ready (drain_ready)
  );

  // Tile control checks
  always_ff @(posedge clk) begin
    if (hold_idle === 1'b0) begin
      a_take_allowed : assert (!take || take_allowed);
      a_admit_open : assert (!s1_valid || tile_open);
      a_start_owner : assert (!(drain_start && tile_open && (open_buffer == drain_start_buffer)));
    end
  end

  // Drain ordering checks
  // A drain start rewrites its buffer's drain copy, so no beat of that buffer may
  // still be waiting for lane entry.
  always_ff @(posedge clk) begin
    if (hold_idle === 1'b0) begin
      a_drain_copy_in_use : assert (!(drain_start && read_pending && (read_pending_buffer == drain_start_buffer))
                                    && !(drain_start && lane_valid && !lane_odd && (lane_buffer == drain_start_buffer)));
      a_lane_spacing : assert (!(read_pending && lane_valid && !lane_odd));
      a_lanes_aligned : assert (&lane_out_valid || !(|lane_out_valid));
    end
  end

endmodule

// Command port and configuration. Packets are decoded from the command register one
// per cycle, and a tile-open that cannot be taken stays there while the skid register
// catches the one packet that can still arrive behind it. Configuration packets write
// the staging copy, a taken tile-open snapshots it into its buffer's tile copy, and a
// drain start moves that tile copy into the buffer's drain copy for the lanes.
module acc_command (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold_idle,

  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,

  input  logic        take_allowed,
  input  logic        take_buffer,
  output logic        take,
  output logic [6:0]  take_last_row,
  output logic [7:0]  take_last_pass,
  output logic        take_fp,

  input  logic        drain_start,
  input  logic        drain_start_buffer,

  input  logic        lane_buffer,
  input  logic        lane_odd,
  output logic        lane_fp,
  output logic        lane_relu,
  output logic [3:0][15:0] lane_scale,
  output logic [3:0][5:0] lane_shift
);

  localparam logic [3:0] SET_INT = 4'h1;
  localparam logic [3:0] SET_FP = 4'h2;
  localparam logic [3:0] SET_MODE = 4'h3;
  localparam logic [3:0] TILE_OPEN = 4'h4;

  // Command and skid registers
  logic        command_valid;
  logic [63:0] command;
  logic        skid_valid;
  logic [63:0] skid;
  logic        transfer;
  logic        is_open;
  logic        waits;
  logic        skid_valid_next;

  assign transfer = cmd_valid && cmd_ready;
  assign is_open = command[63:60] == TILE_OPEN;
  assign waits = command_valid && is_open && !take_allowed;
  assign skid_valid_next = waits && (skid_valid || transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!waits) begin
        command_valid <= skid_valid || transfer;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_ready <= !hold_idle && !skid_valid_next && !waits;
  end

  logic command_clk;
  logic skid_clk;

  acc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (!waits && (skid_valid || cmd_ready)),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  acc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (waits && cmd_ready),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= skid_valid ? skid : cmd_data;
  end

  always_ff @(posedge skid_clk) begin
    skid <= cmd_data;
  end

  // Decode
  logic       set_int;
  logic       set_fp;
  logic       set_mode;
  logic [2:0] column;

  assign set_int = command_valid && (command[63:60] == SET_INT);
  assign set_fp = command_valid && (command[63:60] == SET_FP);
  assign set_mode = command_valid && (command[63:60] == SET_MODE);
  assign column = command[58:56];

  assign take = command_valid && is_open && take_allowed;
  assign take_last_row = command[6:0] - 7'd1;
  assign take_last_pass = command[15:8] - 8'd1;

  // Staging copy
  logic [15:0] staging_multiplier [8];
  logic [5:0]  staging_shift [8];
  logic [15:0] staging_scale [8];
  logic        staging_fp;
  logic        staging_relu;

  assign take_fp = staging_fp;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_fp <= 1'b0;
      staging_relu <= 1'b0;
    end else if (set_mode) begin
      staging_fp <= command[0];
      staging_relu <= command[1];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_staging
    logic        int_clk;
    logic        fp_clk;
    logic [15:0] multiplier;
    logic [5:0]  shift;
    logic [15:0] scale;

    acc_clock_gate u_int_gate (
      .clk       (clk),
      .enable    (rst || (set_int && (column == 3'(c)))),
      .scan_en   (scan_en),
      .gated_clk (int_clk)
    );

    acc_clock_gate u_fp_gate (
      .clk       (clk),
      .enable    (rst || (set_fp && (column == 3'(c)))),
      .scan_en   (scan_en),
      .gated_clk (fp_clk)
    );

    always_ff @(posedge int_clk) begin
      if (rst) begin
        multiplier <= 16'd1;
        shift <= '0;
      end else begin
        multiplier <= command[15:0];
        shift <= command[21:16];
      end
    end

    always_ff @(posedge fp_clk) begin
      if (rst) begin
        scale <= 16'h3F80;
      end else begin
        scale <= command[15:0];
      end
    end

    assign staging_multiplier[c] = multiplier;
    assign staging_shift[c] = shift;
    assign staging_scale[c] = scale;
  end

  // Tile and drain copies
  // A tile runs in one format, so the copies keep only the factor that format uses
  // (multiplier for INT32, scale for FP32). They are not reset, because every drain
  // start is preceded by a take that loads them.
  logic [15:0] drain_factor [2][8];
  logic [5:0]  drain_shift [2][8];
  logic        drain_fp [2];
  logic        drain_relu [2];

  for (genvar b = 0; b < 2; b++) begin : g_copy
    logic        tile_clk;
    logic        drain_clk;
    logic [15:0] tile_factor [8];
    logic [5:0]  tile_shift [8];
    logic        tile_fp;
    logic        tile_relu;
    logic [15:0] copy_factor [8];
    logic [5:0]  copy_shift [8];
    logic        copy_fp;
    logic        copy_relu;

    acc_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (take && (take_buffer == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    acc_clock_gate u_drain_gate (
      .clk       (clk),
      .enable    (drain_start && (drain_start_buffer == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (drain_clk)
    );

    always_ff @(posedge tile_clk) begin
      for (int c = 0; c < 8; c++) begin
        tile_factor[c] <= staging_fp ? staging_scale[c] : staging_multiplier[c];
        tile_shift[c] <= staging_shift[c];
      end
      tile_fp <= staging_fp;
      tile_relu <= staging_relu;
    end

    always_ff @(posedge drain_clk) begin
      copy_factor <= tile_factor;
      copy_shift <= tile_shift;
      copy_fp <= tile_fp;
      copy_relu <= tile_relu;
    end

    assign drain_factor[b] = copy_factor;
    assign drain_shift[b] = copy_shift;
    assign drain_fp[b] = copy_fp;
    assign drain_relu[b] = copy_relu;
  end

  // Lane configuration at lane entry
  assign lane_fp = lane_buffer ? drain_fp[1] : drain_fp[0];
  assign lane_relu = lane_buffer ? drain_relu[1] : drain_relu[0];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [15:0] buffer_factor [2];
    logic [5:0]  buffer_shift [2];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign buffer_factor[b] = lane_odd ? drain_factor[b][2 * k + 1] : drain_factor[b][2 * k];
      assign buffer_shift[b] = lane_odd ? drain_shift[b][2 * k + 1] : drain_shift[b][2 * k];
    end

    assign lane_scale[k] = lane_buffer ? buffer_factor[1] : buffer_factor[0];
    assign lane_shift[k] = lane_buffer ? buffer_shift[1] : buffer_shift[0];
  end

  // Checks
  always_ff @(posedge clk) begin
    if (hold_idle === 1'b0) begin
      a_skid_only_behind_wait : assert (!skid_valid || (command_valid && is_open));
    end
  end

endmodule

// Tile and buffer control. A taken tile waits in the pending slot until the open tile
// closes, and the open tile counts its admitted rows until the last row of its last
// pass. A closed tile drains once its rows have left the pipeline and the previous
// drain has issued its last read, and the drain then reads one row of the buffer
// every two cycles while the drain port grants credit.
module acc_control (
  input  logic       clk,
  input  logic       rst,

  // Tile open from the command decoder
  output logic       take_allowed,
  output logic       take_buffer,
  input  logic       take,
  input  logic [6:0] take_last_row,
  input  logic [7:0] take_last_pass,
  input  logic       take_fp,

  // Open tile and interlock terms
  output logic       open_valid,
  output logic       open_buffer,
  output logic       open_fp,
  output logic       drain_conflict,
  output logic [6:0] drain_pointer,
  output logic [6:0] drain_last_row,

  // Admitted rows
  input  logic       s1_valid,
  output logic       s2_buffer,

  // Drain
  input  logic       row_credit,
  output logic       drain_start,
  output logic       drain_start_buffer,
  output logic       drain_read,
  output logic       drain_read_buffer,
  output logic [6:0] drain_read_row
);

  // Pending tile
  logic       pending_valid;
  logic       pending_buffer;
  logic [6:0] pending_last_row;
  logic [7:0] pending_last_pass;
  logic       pending_fp;

  // Open tile
  logic [6:0] open_last_row;
  logic [7:0] open_last_pass;
  logic [6:0] row_count;
  logic [7:0] pass_count;
  logic       row_last;
  logic       close;
  logic       open_free;

  assign row_last = row_count == open_last_row;
  assign close = s1_valid && row_last && (pass_count == open_last_pass);
  assign open_free = !open_valid || close;

  // Buffer state
  // A buffer is owned from the take of its tile until that tile starts to drain, so a
  // new tile can take a buffer that is free or already draining. The take may fall in
  // the drain's start cycle, because the drain copy loads the old tile copy on the
  // same edge that the take overwrites it.
  logic [1:0] buffer_owned;
  logic [1:0] buffer_closed;
  logic [6:0] buffer_last_row [2];
  logic       next_drain_buffer;
  logic       drain_start_here;

  assign drain_start_here = drain_start && (next_drain_buffer == take_buffer);
  assign take_allowed = !pending_valid && (!buffer_owned[take_buffer] || drain_start_here);

  // Take and open
  always_ff @(posedge clk) begin
    if (rst) begin
      take_buffer <= 1'b0;
      pending_valid <= 1'b0;
      open_valid <= 1'b0;
    end else begin
      if (take) begin
        take_buffer <= !take_buffer;
      end
      if (open_free) begin
        open_valid <= pending_valid || take;
        pending_valid <= 1'b0;
      end else if (take) begin
        pending_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_buffer <= take_buffer;
      pending_last_row <= take_last_row;
      pending_last_pass <= take_last_pass;
      pending_fp <= take_fp;
    end
    if (open_free) begin
      open_buffer <= pending_valid ? pending_buffer : take_buffer;
      open_last_row <= pending_valid ? pending_last_row : take_last_row;
      open_last_pass <= pending_valid ? pending_last_pass : take_last_pass;
      open_fp <= pending_valid ? pending_fp : take_fp;
    end
  end

  // Row and pass counters
  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
      pass_count <= '0;
    end else if (close) begin
      row_count <= '0;
      pass_count <= '0;
    end else if (s1_valid) begin
      row_count <= row_last ? '0 : row_count + 1'b1;
      pass_count <= row_last ? pass_count + 1'b1 : pass_count;
    end
  end

  // Rows in flight, S2 to W
  logic [4:0] stage_valid;
  logic [4:0] stage_buffer;
  logic [1:0] writes_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_buffer <= {stage_buffer[3:0], open_buffer};
  end

  assign s2_buffer = stage_buffer[0];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pending
    assign writes_pending[buffer] = |(stage_valid & (stage_buffer ^~ {5{1'(buffer)}}));
  end

  // Drain engine
  // The first read goes out in the start cycle when credit and the two-cycle spacing
  // allow it, which saves a cycle at every tile boundary.
  logic       drain_active;
  logic       drain_buffer;
  logic       read_last_cycle;
  logic       engine_valid;
  logic [6:0] engine_last_row;
  logic [6:0] next_last_row;
  logic [6:0] engine_row;
  logic       last_read;

  assign drain_start = !drain_active && buffer_closed[next_drain_buffer] && !writes_pending[next_drain_buffer];
  assign drain_start_buffer = next_drain_buffer;

  assign engine_valid = drain_active || drain_start;
  assign next_last_row = next_drain_buffer ? buffer_last_row[1] : buffer_last_row[0];

  assign engine_last_row = drain_active ? drain_last_row : next_last_row;
  assign engine_row = drain_active ? drain_pointer : '0;

  assign drain_read = engine_valid && row_credit && !read_last_cycle;
  assign drain_read_buffer = drain_active ? drain_buffer : next_drain_buffer;
  assign drain_read_row = engine_row;
  assign last_read = drain_read && (engine_row == engine_last_row);

  assign drain_conflict = drain_active && (drain_buffer == open_buffer);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      next_drain_buffer <= 1'b0;
      read_last_cycle <= 1'b0;
    end else begin
      drain_active <= engine_valid && !last_read;
      read_last_cycle <= drain_read;
      if (drain_start) begin
        next_drain_buffer <= !next_drain_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_buffer <= next_drain_buffer;
      drain_last_row <= next_last_row;
    end
    if (drain_read) begin
      drain_pointer <= engine_row + 1'b1;
    end else if (drain_start) begin
      drain_pointer <= '0;
    end
  end

  // Per-buffer tile state
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic taken_here;
    logic closed_here;
    logic started_here;

    assign taken_here = take && (take_buffer == 1'(buffer));
    assign closed_here = close && (open_buffer == 1'(buffer));
    assign started_here = drain_start && (next_drain_buffer == 1'(buffer));

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_owned[buffer] <= 1'b0;
        buffer_closed[buffer] <= 1'b0;
      end else begin
        if (taken_here) begin
          buffer_owned[buffer] <= 1'b1;
        end else if (started_here) begin
          buffer_owned[buffer] <= 1'b0;
        end
        if (closed_here) begin
          buffer_closed[buffer] <= 1'b1;
        end else if (started_here) begin
          buffer_closed[buffer] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (taken_here) begin
        buffer_last_row[buffer] <= take_last_row;
      end
    end
  end

endmodule

// Transaction-level model of the accumulator slice
package acc_model_pkg;

  import acc_ref_pkg::*;

  localparam int COLUMNS = 8;
  localparam int ROWS = 128;
  localparam int LANES = 4;

  localparam logic [3:0] OP_NOP       = 4'h0;
  localparam logic [3:0] OP_SET_INT   = 4'h1;
  localparam logic [3:0] OP_SET_FP    = 4'h2;
  localparam logic [3:0] OP_SET_MODE  = 4'h3;
  localparam logic [3:0] OP_TILE_OPEN = 4'h4;

  typedef struct packed {
    logic [COLUMNS-1:0][15:0] multiplier;
    logic [COLUMNS-1:0][5:0]  shift;
    logic [COLUMNS-1:0][15:0] scale;
    logic                     fp32;
    logic                     relu;
  } slice_config_t;

  typedef struct packed {
    logic [31:0]   rows_per_pass;
    logic [31:0]   passes;
    logic [31:0]   first_row;
    slice_config_t settings;
  } tile_t;

  typedef struct packed {
    logic [31:0]  cycle;
    logic [6:0]   address;
    logic         overwrite;
    logic [255:0] data;
  } row_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  known;
    logic [31:0] tile;
    logic [31:0] index;
  } beat_t;

  function automatic slice_config_t reset_config();
    slice_config_t settings;
    for (int c = 0; c < COLUMNS; c++) begin
      settings.multiplier[c] = 16'd1;
      settings.shift[c]      = 6'd0;
      settings.scale[c]      = 16'h3F80;
    end
    settings.fp32 = 1'b0;
    settings.relu = 1'b0;
    return settings;
  endfunction

  function automatic int decode_rows(logic [63:0] packet);
    return (packet[6:0] == 0) ? 128 : int'(packet[6:0]);
  endfunction

  function automatic int decode_passes(logic [63:0] packet);
    return (packet[15:8] == 0) ? 256 : int'(packet[15:8]);
  endfunction

  class acc_model;

    slice_config_t staging;
    tile_t         tiles[$];
    row_t          waiting[$];
    beat_t         expected[$];

    logic [31:0] word  [2][ROWS][COLUMNS];
    bit          known [2][ROWS][COLUMNS];

    int rows_taken;
    int open_tile;
    int rows_in_open_tile;
    int last_cycle [ROWS];
    int tiles_closed;

    // Protocol faults of the bench's own array driver
    int    driver_faults;
    string driver_fault_text;

    function new();
      reset();
    endfunction

    function void reset();
      staging = reset_config();
      tiles.delete();
      waiting.delete();
      expected.delete();
      for (int b = 0; b < 2; b++)
        for (int r = 0; r < ROWS; r++)
          for (int c = 0; c < COLUMNS; c++) begin
            word[b][r][c]  = '0;
            known[b][r][c] = 1'b0;
          end
      rows_taken = 0;
      open_tile = 0;
      rows_in_open_tile = 0;
      tiles_closed = 0;
      for (int r = 0; r < ROWS; r++) last_cycle[r] = -1000;
    endfunction

    function int tile_rows(int tile);
      return int'(tiles[tile].rows_per_pass) * int'(tiles[tile].passes);
    endfunction

    // Packets in transfer order
    function void packet(logic [63:0] data);
      int column;
      tile_t tile;
      column = int'(data[58:56]);
      case (data[63:60])
        OP_SET_INT: begin
          staging.multiplier[column] = data[15:0];
          staging.shift[column]      = data[21:16];
        end
        OP_SET_FP: begin
          staging.scale[column] = data[15:0];
        end
        OP_SET_MODE: begin
          staging.fp32 = data[0];
          staging.relu = data[1];
        end
        OP_TILE_OPEN: begin
          tile.rows_per_pass = decode_rows(data);
          tile.passes        = decode_passes(data);
          tile.first_row     = (tiles.size() == 0) ? 0 :
                               tiles[$].first_row + tiles[$].rows_per_pass * tiles[$].passes;
          tile.settings      = staging;
          tiles.push_back(tile);
          advance();
        end
        default: ;
      endcase
    endfunction

    // Rows in acceptance order
    function void row(int cycle, logic [6:0] address, logic overwrite, logic [255:0] data);
      row_t item;
      item.cycle     = cycle;
      item.address   = address;
      item.overwrite = overwrite;
      item.data      = data;
      waiting.push_back(item);
      advance();
    endfunction

    function int buffer_of(int tile);
      return tile % 2;
    endfunction

    function void advance();
      while ((waiting.size() > 0) && (open_tile < tiles.size())) begin
        apply(waiting.pop_front());
      end
    endfunction

    function void apply(row_t item);
      int b;
      int r;
      logic [31:0] delivered;
      b = buffer_of(open_tile);
      r = int'(item.address);

      if (int'(item.cycle) - last_cycle[r] < 3) begin
        driver_faults++;
        driver_fault_text = $sformatf("row %0d of tile %0d presented at cycle %0d, the previous one at cycle %0d",
                                      r, open_tile, item.cycle, last_cycle[r]);
      end
      last_cycle[r] = int'(item.cycle);

      for (int c = 0; c < COLUMNS; c++) begin
        delivered = item.data[32*c +: 32];
        if (item.overwrite) begin
          word[b][r][c]  = delivered;
          known[b][r][c] = 1'b1;
        end else if (known[b][r][c]) begin
          if (tiles[open_tile].settings.fp32) word[b][r][c] = fp32_add(word[b][r][c], delivered);
          else word[b][r][c] = word[b][r][c] + delivered;
        end
      end

      rows_taken++;
      rows_in_open_tile++;
      if (rows_in_open_tile == tile_rows(open_tile)) close_tile();
    endfunction

    // Drain beats of a closed tile: columns 0,2,4,6 then 1,3,5,7
    function void close_tile();
      int b;
      beat_t beat;
      slice_config_t settings;
      int column;
      logic [31:0] value;
      logic [15:0] result;
      b = buffer_of(open_tile);
      settings = tiles[open_tile].settings;
      for (int r = 0; r < int'(tiles[open_tile].rows_per_pass); r++) begin
        for (int half = 0; half < 2; half++) begin
          beat.data  = '0;
          beat.known = '0;
          beat.tile  = open_tile;
          beat.index = 2 * r + half;
          for (int k = 0; k < LANES; k++) begin
            column = 2 * k + half;
            value = word[b][r][column];
            if (settings.fp32) result = requant_fp(value, settings.scale[column], settings.relu);
            else result = requant_int(value, settings.multiplier[column], settings.shift[column], settings.relu);
            beat.data[16*k +: 16] = result;
            beat.known[k] = known[b][r][column];
          end
          expected.push_back(beat);
        end
      end
      tiles_closed++;
      open_tile++;
      rows_in_open_tile = 0;
      for (int r = 0; r < ROWS; r++) last_cycle[r] = -1000;
    endfunction

    // Tile that the next presented row will join, or -1 while its tile-open is still missing
    function int tile_of_next_row();
      int total;
      total = rows_taken + waiting.size();
      for (int j = 0; j < tiles.size(); j++) begin
        if (total < int'(tiles[j].first_row) + tile_rows(j)) return j;
      end
      return -1;
    endfunction

    function int last_row_index(int tile);
      return int'(tiles[tile].first_row) + tile_rows(tile) - 1;
    endfunction

    function logic [31:0] peek(int buffer, int address, int column);
      return word[buffer][address][column];
    endfunction

  endclass

endpackage

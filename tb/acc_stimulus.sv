// Stimulus planning for the slice testbench: packets, rows and drain sink policies
package acc_stimulus_pkg;

  import acc_model_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LATE   = 3;

  localparam int DATA_INT     = 0;
  localparam int DATA_FP      = 1;
  localparam int DATA_FP_WIDE = 2;
  localparam int DATA_PROBE   = 3;
  localparam int DATA_FP_NEAR = 4;

  // How a row gets its data when it is presented
  localparam logic [1:0] ROW_PLAIN    = 2'd0;
  localparam logic [1:0] ROW_PROBE    = 2'd1;
  localparam logic [1:0] ROW_RELATIVE = 2'd2;

  // Offset code of a relative word that keeps the stored exponent and moves the mantissa a little
  localparam logic [7:0] NEAR_MANTISSA = 8'h80;

  typedef struct packed {
    logic [255:0] data;
    logic [6:0]   address;
    logic         overwrite;
    logic [1:0]   kind;
    logic [31:0]  tile;
    logic [31:0]  gap;
    logic [31:0]  after_packets;
  } row_item_t;

  typedef struct packed {
    logic [63:0] data;
    logic [31:0] gap;
    logic [31:0] after_rows;
  } packet_item_t;

  class acc_stimulus;

    row_item_t    rows[$];
    packet_item_t packets[$];
    int           drain_mode_of [int];
    int           drain_param_of [int];

    int plan_tiles;
    bit plan_fp32;
    int plan_magnitude;

    logic [63:0] prng_state;

    function new(int seed);
      reseed(seed);
      flush();
    endfunction

    // xorshift, so that every simulator draws the same stimulus
    function void reseed(int seed);
      prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      for (int i = 0; i < 4; i++) void'(random32());
    endfunction

    function logic [31:0] random32();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 7);
      prng_state = prng_state ^ (prng_state << 17);
      return prng_state[63:32] ^ prng_state[31:0];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [63:0] noise64();
      return {random32(), random32()};
    endfunction

    // Mantissas with runs of zeros or ones at the bottom, which make rounding ties and sticky bits
    function logic [22:0] mantissa();
      logic [22:0] value;
      int low;
      value = 23'(random32());
      low = random_range(1, 22);
      case (random_range(0, 6))
        0, 1: value = value & ~((23'd1 << low) - 23'd1);
        2: value = value | ((23'd1 << low) - 23'd1);
        3: value = 23'd1 << low;
        default: ;
      endcase
      return value;
    endfunction

    // Control word of a relative row: [31:24] exponent offset below the stored word, [23] opposite sign,
    // [22:0] mantissa, or the low byte as a signed step from the stored mantissa for NEAR_MANTISSA.
    function logic [31:0] relative_control();
      int offset;
      bit opposite;
      opposite = chance(50);
      case (random_range(0, 9))
        0, 1: offset = random_range(0, 3);
        2, 3: offset = random_range(4, 23);
        4, 5: offset = random_range(24, 30);
        6: offset = random_range(31, 60);
        7: offset = random_range(-3, -1);
        default: begin
          offset = -128;
          opposite = chance(80);
        end
      endcase
      return {8'(offset), opposite, mantissa()};
    endfunction

    function logic [31:0] relative_word(logic [31:0] stored, logic [31:0] control);
      int exponent;
      logic [22:0] fraction;
      exponent = int'(stored[30:23]);
      if ((exponent == 0) || (exponent == 255)) exponent = 127;
      if (control[31:24] == NEAR_MANTISSA) begin
        fraction = stored[22:0] + 23'(signed'(control[7:0]));
      end else begin
        exponent = exponent - int'(signed'(control[31:24]));
        fraction = control[22:0];
      end
      if (exponent < 1) exponent = 1;
      if (exponent > 254) exponent = 254;
      return {stored[31] ^ control[23], 8'(exponent), fraction};
    endfunction

    function void flush();
      rows.delete();
      packets.delete();
      drain_mode_of.delete();
      drain_param_of.delete();
      plan_tiles = 0;
      plan_fp32 = 1'b0;
      plan_magnitude = 12;
    endfunction

    // Packet encoders; the bits that the slice ignores are random.
    function logic [63:0] packet_set_int(int column, int multiplier, int shift);
      logic [63:0] packet;
      packet = noise64();
      packet[63:60] = OP_SET_INT;
      packet[58:56] = 3'(column);
      packet[21:16] = 6'(shift);
      packet[15:0]  = 16'(multiplier);
      return packet;
    endfunction

    function logic [63:0] packet_set_fp(int column, logic [15:0] scale);
      logic [63:0] packet;
      packet = noise64();
      packet[63:60] = OP_SET_FP;
      packet[58:56] = 3'(column);
      packet[15:0]  = scale;
      return packet;
    endfunction

    function logic [63:0] packet_set_mode(bit fp32, bit relu);
      logic [63:0] packet;
      packet = noise64();
      packet[63:60] = OP_SET_MODE;
      packet[1:0]   = {relu, fp32};
      return packet;
    endfunction

    function logic [63:0] packet_tile_open(int rows_per_pass, int passes);
      logic [63:0] packet;
      packet = noise64();
      packet[63:60] = OP_TILE_OPEN;
      packet[6:0]   = 7'(rows_per_pass);
      packet[15:8]  = 8'(passes);
      return packet;
    endfunction

    function logic [63:0] packet_filler();
      logic [63:0] packet;
      packet = noise64();
      packet[63:60] = chance(40) ? OP_NOP : 4'(random_range(5, 15));
      return packet;
    endfunction

    function void send(logic [63:0] data, int gap = 0, int after_rows = 0);
      packet_item_t item;
      item.data = data;
      item.gap = gap;
      item.after_rows = after_rows;
      packets.push_back(item);
      if (data[63:60] == OP_SET_MODE) plan_fp32 = data[0];
    endfunction

    // Configuration
    function void send_mode(bit fp32, bit relu);
      send(packet_set_mode(fp32, relu));
    endfunction

    function void send_int_column(int column, int multiplier, int shift);
      send(packet_set_int(column, multiplier, shift));
    endfunction

    function void send_scale(int column, logic [15:0] scale);
      send(packet_set_fp(column, scale));
    endfunction

    function void send_probe_config();
      send_mode(1'b0, 1'b0);
      for (int c = 0; c < COLUMNS; c++) send_int_column(c, 1, 0);
    endfunction

    // INT shifts follow the data magnitude, so most results land inside the INT8 range.
    function void send_random_config(bit fp32, bit relu, int magnitude);
      int multiplier;
      int shift;
      plan_magnitude = magnitude;
      send_mode(fp32, relu);
      for (int c = 0; c < COLUMNS; c++) begin
        if (fp32) begin
          send_scale(c, {1'(random_range(0, 4) == 0), 8'(random_range(118, 136)), 7'(random32())});
        end else begin
          multiplier = random_range(1, 65535);
          shift = magnitude + $clog2(multiplier + 1) - random_range(5, 10);
          if (shift < 0) shift = 0;
          if (shift > 63) shift = 63;
          send_int_column(c, multiplier, shift);
        end
        if (chance(10)) send(packet_filler());
      end
    endfunction

    function void open_tile(int rows_per_pass, int passes, int gap = 0, int after_rows = 0);
      send(packet_tile_open(rows_per_pass % 128, passes % 256), gap, after_rows);
    endfunction

    // Data words
    function logic [31:0] make_word(int style);
      logic [31:0] value;
      case (style)
        DATA_INT: begin
          value = random32() >> (31 - plan_magnitude);
          if (random32() % 2 == 1) value = -value;
        end
        DATA_FP: begin
          value = {1'(random32()), 8'(127 + random_range(-12, 12)), 23'(random32())};
        end
        DATA_FP_WIDE: begin
          case (random_range(0, 9))
            0: value = random32();
            1: value = {1'(random32()), 8'(random_range(1, 40)), mantissa()};
            2: value = {1'(random32()), 8'(random_range(215, 254)), mantissa()};
            3: value = {1'(random32()), 8'h00, 23'(random32() & 32'h3)};
            default: value = {1'(random32()), 8'(127 + random_range(-30, 30)), mantissa()};
          endcase
        end
        DATA_FP_NEAR: value = relative_control();
        default: value = 32'(random_range(-100, 100));
      endcase
      return value;
    endfunction

    function void push_row(logic [6:0] address, bit overwrite, logic [255:0] data, int gap = 0,
                           logic [1:0] kind = ROW_PLAIN, int after_packets = 0);
      row_item_t item;
      item.data = data;
      item.address = address;
      item.overwrite = overwrite;
      item.kind = kind;
      item.tile = plan_tiles;
      item.gap = gap;
      item.after_packets = after_packets;
      rows.push_back(item);
    endfunction

    function void push_words(int address, bit overwrite, logic [31:0] column_words [COLUMNS]);
      logic [255:0] data;
      for (int c = 0; c < COLUMNS; c++) data[32*c +: 32] = column_words[c];
      push_row(7'(address), overwrite, data);
    endfunction

    // Rows of one tile. The first pass overwrites unless first_adds is set, later passes add unless
    // overwrite_percent says otherwise. Probe and relative rows get their data when they are presented.
    // DATA_FP_NEAR uses wide FP32 words in the first pass and words relative to the stored ones after it.
    function void plan_rows(int rows_per_pass, int passes, int style, int overwrite_percent = 0,
                            bit first_adds = 1'b0, int gap_percent = 0, int gap_max = 1, int shuffle_percent = 0,
                            int after_packets = 0, int random_address_percent = 0);
      logic [255:0] data;
      int order [ROWS];
      int swap_with;
      int keep;
      bit overwrite;
      int gap;
      int pass_style;
      logic [1:0] kind;
      for (int p = 0; p < passes; p++) begin
        pass_style = style;
        if ((style == DATA_FP_NEAR) && (p == 0) && !first_adds) pass_style = DATA_FP_WIDE;
        kind = (pass_style == DATA_PROBE) ? ROW_PROBE : (pass_style == DATA_FP_NEAR) ? ROW_RELATIVE : ROW_PLAIN;
        for (int r = 0; r < rows_per_pass; r++) order[r] = r;
        if (chance(shuffle_percent)) begin
          for (int r = rows_per_pass - 1; r > 0; r--) begin
            swap_with = random_range(0, r);
            keep = order[r];
            order[r] = order[swap_with];
            order[swap_with] = keep;
          end
        end
        if ((p > 0) && chance(random_address_percent)) begin
          for (int r = 0; r < rows_per_pass; r++) order[r] = random_range(0, ROWS - 1);
        end
        for (int r = 0; r < rows_per_pass; r++) begin
          for (int c = 0; c < COLUMNS; c++) data[32*c +: 32] = make_word(pass_style);
          overwrite = (p == 0) ? !first_adds : chance(overwrite_percent);
          gap = chance(gap_percent) ? random_range(1, gap_max) : 0;
          push_row(7'(order[r]), overwrite, data, gap, kind, (p == 0 && r == 0) ? after_packets : 0);
        end
      end
      plan_tiles++;
    endfunction

    // Configuration, tile-open and rows of one tile
    function void tile(int rows_per_pass, int passes, bit fp32, bit relu = 1'b0, int style = -1,
                       int overwrite_percent = 0);
      send_random_config(fp32, relu, random_range(8, 26));
      open_tile(rows_per_pass, passes);
      plan_rows(rows_per_pass, passes, (style >= 0) ? style : (fp32 ? DATA_FP : DATA_INT), overwrite_percent);
    endfunction

    // One pass that adds small offsets minus the stored words, so an INT8 drain with unit multipliers
    // shows every bit of the words left by the previous tile on this buffer.
    function void probe_tile(int rows_per_pass, int gap_percent = 0);
      send_probe_config();
      open_tile(rows_per_pass, 1);
      plan_rows(rows_per_pass, 1, DATA_PROBE, 0, 1'b1, gap_percent, 3);
    endfunction

    // INT8 sweeps: multipliers and shifts of every kind, and words on or next to a rounding tie
    function int sweep_multiplier();
      case (random_range(0, 19))
        0, 1, 2, 3: return 1;
        4, 5, 6, 7, 8, 9: return 1 << random_range(1, 15);
        10, 11, 12, 13: return random_range(0, 32767) * 2 + 1;
        14, 15, 16: return random_range(1, 65535);
        17, 18: return 65535;
        default: return 0;
      endcase
    endfunction

    function int sweep_shift();
      case (random_range(0, 9))
        0, 1, 2: return random_range(0, 8);
        3, 4, 5, 6: return random_range(9, 31);
        7, 8: return random_range(32, 48);
        default: return random_range(49, 63);
      endcase
    endfunction

    function logic [31:0] sweep_int_word(int multiplier, int shift);
      logic signed [95:0] target;
      logic signed [95:0] word;
      int step;
      case (random_range(0, 19))
        0: return 32'h7FFF_FFFF;
        1: return 32'h8000_0000;
        2: return random32() >> random_range(0, 31);
        default: ;
      endcase
      if (multiplier == 0) return random32();
      target = 96'(random_range(-140, 140)) <<< shift;
      if (shift > 0) target = target + (96'sd1 <<< (shift - 1));
      step = chance(50) ? 1 : multiplier;
      target = target + 96'(random_range(-1, 1) * step);
      word = target / 96'(multiplier);
      if ((word > 96'sh7FFF_FFFF) || (word < -96'sh8000_0000)) return random32() >> random_range(0, 31);
      return 32'(word);
    endfunction

    // BF16 sweeps: scales of every range, and words whose product lands near the exponent limits
    // or on a rounding tie
    function logic [15:0] sweep_scale();
      case (random_range(0, 11))
        0, 10: return 16'h3F80;
        11: return {1'(random32()), 8'(random_range(1, 254)), 7'h00};
        1: return 16'h3FC0;
        2: return {1'(random32()), 8'(random_range(1, 6)), 7'(random32())};
        3: return {1'(random32()), 8'(random_range(248, 254)), 7'(random32())};
        4: return {1'(random32()), 8'h00, 7'(random32())};
        default: return {1'(random32()), 8'(127 + random_range(-4, 4)), 7'(random32())};
      endcase
    endfunction

    function logic [31:0] sweep_fp_word(logic [15:0] scale);
      int scale_exponent;
      int target;
      int exponent;
      logic [15:0] low;
      case (random_range(0, 19))
        0: return {1'(random32()), 8'hFF, 23'(random_range(0, 1) << 22)};
        1: return {1'(random32()), 8'h00, 23'(random32() & 32'h3)};
        default: ;
      endcase
      scale_exponent = int'(scale[14:7]);
      if ((scale_exponent == 0) || (scale_exponent == 255)) scale_exponent = 127;
      case (random_range(0, 4))
        0: target = random_range(-2, 3);
        1: target = random_range(251, 256);
        default: target = random_range(100, 150);
      endcase
      exponent = target - scale_exponent + 127;
      if (exponent < 1) exponent = 1;
      if (exponent > 254) exponent = 254;
      case (random_range(0, 5))
        0: low = 16'h8000;
        1: low = 16'h7FFF;
        2: low = 16'h8001;
        3: low = 16'h0000;
        4: low = 16'hFFFF;
        default: low = 16'(random32());
      endcase
      // An all-ones top with a unit scale mantissa rounds up into the next binade, across the limits too.
      if (chance(30)) return {1'(random32()), 8'(exponent), 7'h7F, low};
      return {1'(random32()), 8'(exponent), 7'(random32()), low};
    endfunction

    function void set_drain(int tile_index, int mode, int param = 0);
      drain_mode_of[tile_index] = mode;
      drain_param_of[tile_index] = param;
    endfunction

  endclass

endpackage

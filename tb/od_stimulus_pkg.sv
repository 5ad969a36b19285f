// ============================================================================
// od_stimulus_pkg.sv  Pictures, tables and packets for the testbench
// ============================================================================

package od_stimulus_pkg;

  import dholak_pkg::*;
  import od_model_pkg::*;

  typedef int int_queue_t[$];

  localparam int STYLE_MIXED  = 0;
  localparam int STYLE_STILL  = 1;
  localparam int STYLE_SMOOTH = 2;
  localparam int STYLE_SWING  = 3;

  class OdStimulus;
    word_queue_t config_words;
    int          table_point [3][9][9][9];

    // Loops run to variables, since the simulator would otherwise unroll them
    int          channel_count = 3;
    int          point_count   = 9;

    // ========================================================================
    // Pictures
    // ========================================================================

    static function int hash3(int a, int b, int c);
      int unsigned h;

      h = a * 32'h9E37_79B1 + b * 32'h85EB_CA77 + c * 32'hC2B2_AE3D + 32'h27D4_EB2F;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A_2D39;
      h = h ^ (h >> 15);
      return int'(h & 32'h7FFF_FFFF);
    endfunction

    static function int clamp10(int value);
      if (value < 0) return 0;
      if (value > 1023) return 1023;
      return value;
    endfunction

    static function int channel_value(int style, int seed, int x, int y, int channel);
      int block;
      int n;
      int level;

      block = x >> 3;
      n     = x & 7;
      case (style)
        STYLE_STILL: begin
          case ((block + y + channel) % 4)
            0:       return (n < 4) ? 0 : ((n == 4) ? 500 : 1023);
            1:       return (n < 3) ? 1023 : ((n == 3) ? 500 : 0);
            2:       return 300 + 5 * n + 64 * channel;
            default: return (n % 2 == 1) ? 1023 : 0;
          endcase
        end
        STYLE_SMOOTH: begin
          return (x * 3 + y * 37 + seed * 101 + channel * 211) % 1024;
        end
        STYLE_SWING: begin
          return swing_level((block + 3 * y + 5 * channel) % 16, seed);
        end
        default: begin
          level = hash3(seed + 7, block, y * 3 + channel) % 1024;
          case (hash3(seed, block + 4096 * channel, y) % 6)
            0:       return level;
            1:       return hash3(seed, x * 3 + channel, y) % 1024;
            2:       return clamp10(level + n * (hash3(seed, block, channel) % 64 - 32));
            3:       return (n < hash3(seed + 1, block, y) % 8) ? level : 1023 - level;
            4:       return clamp10(level + hash3(seed, x, y + channel) % 16 - 8);
            default: return (hash3(seed, x, y * 3 + channel) % 2 == 1) ? 1023 : 0;
          endcase
        end
      endcase
    endfunction

    // Uniform blocks of 0, 300, 700 or 1023, which the codec keeps in their
    // table cells, so N-1 and N-2 are known from the frame number alone. Places
    // 0 to 11 repeat sequences of 2, 4 and 3 frames in every phase, so every
    // frame from the third on holds each of their transitions.
    static function int swing_level(int place, int frame);
      case (place)
        0, 1:       return ((frame + place) % 2 == 0) ? 1023 : 0;
        2, 3, 4, 5: return ((frame + place) % 4 < 2) ? 0 : 1023;
        6, 7, 8:    return ((frame + place) % 3 == 2) ? 700 : 0;
        9, 10, 11:  return ((frame + place) % 3 == 2) ? 300 : 1023;
        12:         return 0;
        13:         return 1023;
        14:         return 300;
        default:    return 700;
      endcase
    endfunction

    static function pixel_t pixel_value(int style, int seed, int x, int y);
      return make_pixel(channel_value(style, seed, x, y, 0), channel_value(style, seed, x, y, 1),
                        channel_value(style, seed, x, y, 2));
    endfunction

    static function logic [59:0] word_value(int style, int seed, int word, int y);
      return {pixel_value(style, seed, 2 * word + 1, y), pixel_value(style, seed, 2 * word, y)};
    endfunction

    // Line period in pix_in_clk cycles, with 4K 120 Hz timing at full width
    static function int line_cycles_for(int width);
      if (width == MAX_WIDTH) return 2200;
      return width / 2 + ((width / 16 > 16) ? width / 16 : 16);
    endfunction

    static function int_queue_t lines_of(int count, int length);
      int_queue_t lengths;

      for (int n = 0; n < count; n++) lengths.push_back(length);
      return lengths;
    endfunction

    static function int_queue_t two_lines(int first, int second);
      int_queue_t lengths;

      lengths.push_back(first);
      lengths.push_back(second);
      return lengths;
    endfunction

    static function int_queue_t three_lines(int first, int second, int third);
      int_queue_t lengths;

      lengths.push_back(first);
      lengths.push_back(second);
      lengths.push_back(third);
      return lengths;
    endfunction

    // ========================================================================
    // Transition tables
    // ========================================================================

    function void random_table();
      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < point_count; i++) begin
          for (int j = 0; j < point_count; j++) begin
            for (int k = 0; k < point_count; k++) begin
              table_point[c][i][j][k] = int'($urandom % 1024) - 512;
            end
          end
        end
      end
    endfunction

    // Linear in the transitions, so a still picture interpolates to exactly zero
    function void still_table();
      int value;

      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < point_count; i++) begin
          for (int j = 0; j < point_count; j++) begin
            for (int k = 0; k < point_count; k++) begin
              value = 256 * (k - j) + 128 * (j - i);
              if (value > 511) value = 511;
              if (value < -512) value = -512;
              table_point[c][i][j][k] = value;
            end
          end
        end
      end
    endfunction

    // Level class of a table index (0 low, 1 mid, 2 high). The table is flat
    // across each class, so levels of 0, 128 to 767 and 896 to 1023
    // interpolate to their class's offset exactly.
    static function int class_of_index(int index);
      if (index == 0) return 0;
      if (index >= 7) return 2;
      return 1;
    endfunction

    // Full-scale offsets in the direction of the step from N-1 to N, reversed
    // when N returns to N-2, so a flicker between 0 and 1023 lands on 511
    static function int swing_offset(int class2, int class1, int class0);
      int direction;

      direction = (class0 > class1) ? 1 : ((class0 < class1) ? -1 : 0);
      if (class2 == class0) direction = -direction;
      if (direction > 0) return 511;
      if (direction < 0) return -512;
      return 0;
    endfunction

    function void swing_table();
      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < point_count; i++) begin
          for (int j = 0; j < point_count; j++) begin
            for (int k = 0; k < point_count; k++) begin
              table_point[c][i][j][k] = swing_offset(class_of_index(i), class_of_index(j),
                                                     class_of_index(k));
            end
          end
        end
      end
    endfunction

    // ========================================================================
    // Packets
    // ========================================================================

    function void add_words(word_queue_t words);
      foreach (words[n]) config_words.push_back(words[n]);
    endfunction

    function void add_register(int address, logic [31:0] value);
      word_queue_t values;

      values.push_back(value);
      add_words(register_packet(address, values));
    endfunction

    // Ignored register bits carry junk
    function void add_mode(bit overdrive, logic [2:0] enable, logic [23:0] blend);
      word_queue_t values;

      values.push_back({31'($urandom), overdrive});
      values.push_back({29'($urandom), enable});
      values.push_back({8'($urandom), blend});
      add_words(register_packet(REG_MODE, values));
    endfunction

    function void add_frame_size(int width, int height);
      logic [31:0] value;

      value        = frame_size_value(width, height);
      value[15:12] = 4'($urandom);
      value[31:28] = 4'($urandom);
      add_register(REG_FRAME_SIZE, value);
    endfunction

    function void add_registers(int width, int height, logic [31:0] base, bit overdrive,
                                logic [2:0] enable, logic [23:0] blend);
      add_frame_size(width, height);
      add_register(REG_BASE, base);
      add_mode(overdrive, enable, blend);
    endfunction

    // Every flag, with junk in the ignored bits
    function void add_status_clear();
      add_status_clear_mask(8'hFF);
    endfunction

    function void add_status_clear_mask(logic [7:0] mask);
      add_register(REG_STATUS_CLEAR, {24'($urandom), mask});
    endfunction

    function word_queue_t lut_row(int channel, int i, int j, int k, int count);
      word_queue_t values;

      for (int n = k; n < k + count; n++) begin
        values.push_back({12'($urandom), 10'(table_point[channel][i][j][n + 1]),
                          10'(table_point[channel][i][j][n])});
      end
      return lut_packet(channel, i, j, k, values);
    endfunction

    function void add_full_lut();
      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < point_count; i++) begin
          for (int j = 0; j < point_count; j++) add_words(lut_row(c, i, j, 0, 8));
        end
      end
    endfunction

    // Every packet of a whole table, with the payload corrupted, in one of three rows
    function void add_corrupt_lut();
      word_queue_t words;

      for (int c = 0; c < channel_count; c++) begin
        for (int i = 0; i < point_count; i++) begin
          for (int j = 0; j < point_count; j++) begin
            if ((i + j + c) % 3 == 0) begin
              words = lut_row(c, i, j, 0, 8);
              for (int n = 1; n <= 8; n++) words[n] = words[n] ^ 32'h0000_5A5A;
              add_words(words);
            end
          end
        end
      end
    endfunction
  endclass

endpackage

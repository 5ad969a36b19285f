// ============================================================================
// od_model_pkg.sv  Bit-exact reference model of Dholak-OD
// ============================================================================

package od_model_pkg;

  import dholak_pkg::*;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int F = FRAC_BITS;

  localparam logic [7:0] PACKET_REGISTER = 8'h52;
  localparam logic [7:0] PACKET_LUT      = 8'h4C;

  localparam int REG_FRAME_SIZE     = 0;
  localparam int REG_MODE           = 1;
  localparam int REG_CHANNEL_ENABLE = 2;
  localparam int REG_BLEND          = 3;
  localparam int REG_BASE           = 4;
  localparam int REG_STATUS_CLEAR   = 5;

  // Sticky status flags, by their bit in STATUS_CLEAR
  localparam int FLAG_AXI_ERROR     = 0;
  localparam int FLAG_VIN_OVERFLOW  = 1;
  localparam int FLAG_VOUT_UNDERRUN = 2;
  localparam int FLAG_VOUT_OVERFLOW = 3;
  localparam int FLAG_CFG_ERROR     = 4;
  localparam int FLAG_WR_OVERFLOW   = 5;
  localparam int FLAG_RD_LATE       = 6;
  localparam int FLAG_SIZE_ERROR    = 7;

  localparam logic [31:0] SLOT_BYTES  = 32'h0200_0000;
  localparam logic [31:0] LINE_BYTES  = 32'h0000_2000;
  localparam int          BURST_BEATS = 16;

  // Each prior frame's prefetch buffer
  localparam int PREFETCH_BEATS = 512;

  // After a pix_out or mem reset the core learns of it late, so a frame that it
  // interrupts may still show pixels received this long after the reset
  localparam real INTERRUPT_MARGIN_NS = 100.0;

  // After a change of frame settings, read requests already queued may still
  // reach the port for this long after the new frame's vin_sof
  localparam real SETTINGS_MARGIN_NS = 100.0;

  // Marks that a test places on the next frame, for outcomes that the timing decides
  localparam int MARK_LOOSE          = 1;
  localparam int MARK_VIN_OVERFLOW   = 2;
  localparam int MARK_LATE           = 4;
  localparam int MARK_HIST2_OPTIONAL = 8;
  localparam int MARK_WR_OVERFLOW    = 16;
  localparam int MARK_UNCHECKED      = 32;
  localparam int MARK_HIST1_OPTIONAL = 64;

  typedef logic [29:0] pixel_t;
  typedef logic [31:0] word_queue_t[$];

  // ==========================================================================
  // Pixel fields
  // ==========================================================================

  function automatic int channel_of(pixel_t pixel, int channel);
    return int'(pixel[29 - 10 * channel -: 10]);
  endfunction

  function automatic pixel_t make_pixel(int red, int green, int blue);
    pixel_t pixel;
    pixel[29:20] = red[9:0];
    pixel[19:10] = green[9:0];
    pixel[9:0]   = blue[9:0];
    return pixel;
  endfunction

  // ==========================================================================
  // Frame codec
  // ==========================================================================

  function automatic int expand_level(int code);
    return (code << 2) | (code >> 6);
  endfunction

  // values holds pixel n of one channel in [10n+9:10n]
  function automatic logic [31:0] encode_channel(logic [79:0] values, int count);
    int          low;
    int          high;
    int          lo;
    int          hi;
    int          level_low;
    int          span;
    int          t1;
    int          t2;
    int          t3;
    int          value;
    int          index;
    logic [31:0] code;

    low  = 1023;
    high = 0;
    for (int n = 0; n < count; n++) begin
      value = int'(values[10 * n +: 10]);
      if (value < low) low = value;
      if (value > high) high = value;
    end

    lo = low >> 2;
    hi = (high + 3) >> 2;
    if (hi > 255) hi = 255;
    level_low = expand_level(lo);
    span      = expand_level(hi) - level_low;
    t1        = level_low + ((span * 43) >> 8);
    t2        = level_low + ((span * 128) >> 8);
    t3        = level_low + ((span * 213) >> 8);

    code       = '0;
    code[7:0]  = lo[7:0];
    code[15:8] = hi[7:0];
    for (int n = 0; n < count; n++) begin
      value = int'(values[10 * n +: 10]);
      index = 0;
      if (value >= t1) index++;
      if (value >= t2) index++;
      if (value >= t3) index++;
      code[16 + 2 * n +: 2] = index[1:0];
    end
    return code;
  endfunction

  function automatic int channel_level(logic [31:0] code, int index);
    int level_low;
    int level_high;
    int span;

    level_low  = expand_level(int'(code[7:0]));
    level_high = expand_level(int'(code[15:8]));
    span       = level_high - level_low;
    case (index)
      0:       return level_low;
      1:       return level_low + ((span * 85) >> 8);
      2:       return level_low + ((span * 171) >> 8);
      default: return level_high;
    endcase
  endfunction

  function automatic int decode_channel(logic [31:0] code, int n);
    return channel_level(code, int'(code[16 + 2 * n +: 2]));
  endfunction

  // pixels holds pixel n in [30n+29:30n]
  function automatic logic [95:0] encode_block(logic [239:0] pixels, int count);
    logic [79:0] values;
    logic [95:0] block;

    for (int channel = 0; channel < 3; channel++) begin
      values = '0;
      for (int n = 0; n < count; n++) begin
        values[10 * n +: 10] = 10'(channel_of(pixels[30 * n +: 30], channel));
      end
      block[32 * channel +: 32] = encode_channel(values, count);
    end
    return block;
  endfunction

  function automatic pixel_t decode_block_pixel(logic [95:0] block, int n);
    return make_pixel(decode_channel(block[31:0], n),
                      decode_channel(block[63:32], n),
                      decode_channel(block[95:64], n));
  endfunction

  // ==========================================================================
  // Line addresses and bursts
  // ==========================================================================

  function automatic int beats_per_line(int width);
    return ((width + 31) / 32) * 3;
  endfunction

  function automatic int bursts_per_line(int width);
    return (beats_per_line(width) + BURST_BEATS - 1) / BURST_BEATS;
  endfunction

  function automatic int burst_length(int width, int burst);
    int remaining;

    remaining = beats_per_line(width) - BURST_BEATS * burst;
    return (remaining > BURST_BEATS) ? BURST_BEATS : remaining;
  endfunction

  function automatic logic [31:0] line_address(logic [31:0] base, int slot, int line);
    return base + SLOT_BYTES * slot + LINE_BYTES * line;
  endfunction

  // Splits an address into slot, line and burst, and returns zero off a burst start
  function automatic bit decode_burst_address(logic [31:0] address, logic [31:0] base,
                                              int width, int height,
                                              output int slot, output int line, output int burst);
    logic [31:0] offset;

    offset = address - base;
    slot   = int'(offset[31:25]);
    line   = int'(offset[24:13]);
    burst  = int'(offset[12:8]);
    if (offset[7:0] != 8'h00) return 0;
    if (slot > 2) return 0;
    if (line >= height) return 0;
    if (burst >= bursts_per_line(width)) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Transition table
  // ==========================================================================

  class OdLut;
    logic [19:0] word [3][4][256];

    function new();
      foreach (word[c, b, a]) word[c][b][a] = '0;
    endfunction

    static function int bank_of(int i, int j);
      return ((i & 1) << 1) | (j & 1);
    endfunction

    static function int address_of(int i, int j, int k);
      return ((i >> 1) * 5 + (j >> 1)) * 8 + k;
    endfunction

    function void write(int channel, int i, int j, int k, logic [19:0] data);
      word[channel][bank_of(i, j)][address_of(i, j, k)] = data;
    endfunction

    function logic [19:0] read(int channel, int i, int j, int k);
      return word[channel][bank_of(i, j)][address_of(i, j, k)];
    endfunction

    // Four bank reads, then the rotate to corner order (a, b) at [20(2a+b)+19:20(2a+b)]
    function logic [79:0] corners(int channel, int i, int j, int k);
      logic [19:0] bank_word [4];
      logic [79:0] corner;
      int          row;
      int          column;

      for (int bank = 0; bank < 4; bank++) begin
        row     = ((i & 1) == (bank >> 1)) ? i : i + 1;
        column  = ((j & 1) == (bank & 1)) ? j : j + 1;
        bank_word[bank] = word[channel][bank][address_of(row, column, k)];
      end
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          corner[20 * (2 * a + b) +: 20] = bank_word[bank_of(i + a, j + b)];
        end
      end
      return corner;
    endfunction

    function void copy_from(OdLut other);
      foreach (word[c, b, a]) word[c][b][a] = other.word[c][b][a];
    endfunction
  endclass

  // ==========================================================================
  // Interpolation, clamp and blend
  // ==========================================================================

  function automatic int lerp(int a, int b, int fraction);
    return a + (((b - a) * fraction) >>> F);
  endfunction

  function automatic int fraction_of(int value);
    return (value >> (7 - F)) & ((1 << F) - 1);
  endfunction

  function automatic int point_of(logic [19:0] pair, int upper);
    logic signed [9:0] point;

    point = upper ? pair[19:10] : pair[9:0];
    return int'(point);
  endfunction

  function automatic int interpolate_channel(OdLut lut, int channel, int n2, int n1, int n0,
                                             int raw, int weight);
    logic [79:0] corner;
    int          along_n [2][2];
    int          along_n1 [2];
    int          offset;
    int          value;
    int          fraction_i;
    int          fraction_j;
    int          fraction_k;
    int          scale;

    corner     = lut.corners(channel, n2 >> 7, n1 >> 7, n0 >> 7);
    fraction_i = fraction_of(n2);
    fraction_j = fraction_of(n1);
    fraction_k = fraction_of(n0);

    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        along_n[a][b] = lerp(point_of(corner[20 * (2 * a + b) +: 20], 0),
                             point_of(corner[20 * (2 * a + b) +: 20], 1), fraction_k);
      end
      along_n1[a] = lerp(along_n[a][0], along_n[a][1], fraction_j);
    end
    offset = lerp(along_n1[0], along_n1[1], fraction_i);

    value = raw + offset;
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;

    // A weight of 255 blends as 256, so the table's value is taken exactly
    scale = (weight == 255) ? 256 : weight;
    return raw + (((value - raw) * scale + 128) >>> 8);
  endfunction

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  function automatic logic [31:0] checksum_of(word_queue_t words);
    logic [31:0] sum;

    sum = '0;
    foreach (words[n]) sum = sum + words[n];
    return sum;
  endfunction

  function automatic word_queue_t register_packet(int address, word_queue_t values);
    word_queue_t words;

    words.push_back({PACKET_REGISTER, 8'h00, 8'(address), 4'h0, 4'(values.size())});
    foreach (values[n]) words.push_back(values[n]);
    words.push_back(checksum_of(words));
    return words;
  endfunction

  function automatic word_queue_t lut_packet(int channel, int i, int j, int k, word_queue_t values);
    word_queue_t words;

    words.push_back({PACKET_LUT, 2'b00, 2'(channel), 4'(i), 4'(j), 4'(k), 4'h0, 4'(values.size())});
    foreach (values[n]) words.push_back(values[n]);
    words.push_back(checksum_of(words));
    return words;
  endfunction

  function automatic logic [31:0] frame_size_value(int width, int height);
    return {4'h0, 12'(height), 4'h0, 12'(width)};
  endfunction

  // Decoder of the configuration word stream, with the shadow and active registers
  class OdConfig;
    // Registers
    int          shadow_width;
    int          shadow_height;
    bit          shadow_overdrive;
    logic [2:0]  shadow_enable;
    logic [23:0] shadow_blend;
    logic [31:0] shadow_base;
    int          active_width;
    int          active_height;
    bit          active_overdrive;
    logic [2:0]  active_enable;
    logic [23:0] active_blend;
    logic [31:0] active_base;
    bit          size_written;
    bit          base_written;
    OdLut        lut;

    // Packet parser
    int          state;
    logic [31:0] packet[$];
    int          payload_left;

    // Results. The configuration error is predicted here, and a test notes
    // the other events that it causes with note_events.
    logic [7:0]  flags;
    int          accepted;
    int          dropped;

    function new();
      lut = new();
      reset();
    endfunction

    function void reset();
      shadow_width     = 3840;
      shadow_height    = 2160;
      shadow_overdrive = 0;
      shadow_enable    = '0;
      shadow_blend     = '0;
      shadow_base      = '0;
      active_width     = 3840;
      active_height    = 2160;
      active_overdrive = 0;
      active_enable    = '0;
      active_blend     = '0;
      active_base      = '0;
      size_written     = 0;
      base_written     = 0;
      state            = 0;
      packet.delete();
      flags            = '0;
    endfunction

    function void note_events(logic [7:0] events);
      flags = flags | events;
    endfunction

    function bit error_flag();
      return flags[FLAG_CFG_ERROR];
    endfunction

    function void drop();
      flags[FLAG_CFG_ERROR] = 1'b1;
      dropped++;
      state = 0;
      packet.delete();
    endfunction

    function bit header_valid(logic [31:0] header);
      int count;

      count = int'(header[3:0]);
      if (header[31:24] == PACKET_REGISTER) begin
        if (header[23:16] != 0 || header[7:4] != 0) return 0;
        if (count < 1 || header[15:8] > 5) return 0;
        return int'(header[15:8]) + count <= 6;
      end
      if (header[31:24] == PACKET_LUT) begin
        if (header[23:22] != 0 || header[7:4] != 0) return 0;
        if (header[21:20] > 2 || header[19:16] > 8 || header[15:12] > 8) return 0;
        if (header[11:8] > 7 || count < 1) return 0;
        return int'(header[11:8]) + count <= 8;
      end
      return 0;
    endfunction

    function bit register_values_valid();
      int   address;
      int   width;
      int   height;
      bit   mode_on;
      bit   writes_size;
      bit   writes_base;

      address     = int'(packet[0][15:8]);
      mode_on     = 0;
      writes_size = 0;
      writes_base = 0;
      for (int n = 1; n < packet.size() - 1; n++) begin
        case (address + n - 1)
          REG_FRAME_SIZE: begin
            width  = int'(packet[n][11:0]);
            height = int'(packet[n][27:16]);
            if (width < 8 || width > MAX_WIDTH || width % 8 != 0) return 0;
            if (height < 1 || height > MAX_HEIGHT) return 0;
            writes_size = 1;
          end
          REG_MODE: begin
            mode_on = packet[n][0];
          end
          REG_BASE: begin
            if (packet[n][12:0] != 0) return 0;
            writes_base = 1;
          end
          default: ;
        endcase
      end
      // The packet's own FRAME_SIZE and BASE count, as they are accepted with it
      if (mode_on && !((size_written || writes_size) && (base_written || writes_base))) return 0;
      return 1;
    endfunction

    function void accept_register_packet();
      int address;

      address = int'(packet[0][15:8]);
      for (int n = 1; n < packet.size() - 1; n++) begin
        case (address + n - 1)
          REG_FRAME_SIZE: begin
            shadow_width  = int'(packet[n][11:0]);
            shadow_height = int'(packet[n][27:16]);
            size_written  = 1;
          end
          REG_MODE:           shadow_overdrive = packet[n][0];
          REG_CHANNEL_ENABLE: shadow_enable    = packet[n][2:0];
          REG_BLEND:          shadow_blend     = packet[n][23:0];
          REG_BASE: begin
            shadow_base  = {packet[n][31:13], 13'h0};
            base_written = 1;
          end
          // Payload bits [7:0] select the flags to clear
          default: flags = flags & ~packet[n][7:0];
        endcase
      end
    endfunction

    function void accept_lut_packet();
      int channel;
      int i;
      int j;
      int k;

      channel = int'(packet[0][21:20]);
      i       = int'(packet[0][19:16]);
      j       = int'(packet[0][15:12]);
      k       = int'(packet[0][11:8]);
      for (int n = 1; n < packet.size() - 1; n++) begin
        lut.write(channel, i, j, k + n - 1, packet[n][19:0]);
      end
    endfunction

    function void word(logic [31:0] data);
      logic [31:0] sum;

      case (state)
        0: begin
          if (!header_valid(data)) begin
            drop();
          end else begin
            packet.push_back(data);
            payload_left = int'(data[3:0]);
            state        = 1;
          end
        end
        1: begin
          packet.push_back(data);
          payload_left--;
          if (payload_left == 0) state = 2;
        end
        default: begin
          sum = '0;
          foreach (packet[n]) sum = sum + packet[n];
          packet.push_back(data);
          if (sum != data) begin
            drop();
          end else if (packet[0][31:24] == PACKET_REGISTER && !register_values_valid()) begin
            drop();
          end else begin
            if (packet[0][31:24] == PACKET_REGISTER) begin
              accept_register_packet();
            end else begin
              accept_lut_packet();
            end
            accepted++;
            state = 0;
            packet.delete();
          end
        end
      endcase
    endfunction

    // Returns one when the frame settings that invalidate history change
    function bit start_of_frame();
      bit changed;

      if (state != 0) drop();
      changed = (shadow_width != active_width) || (shadow_height != active_height) ||
                (shadow_base != active_base) || (shadow_overdrive != active_overdrive);
      active_width     = shadow_width;
      active_height    = shadow_height;
      active_overdrive = shadow_overdrive;
      active_enable    = shadow_enable;
      active_blend     = shadow_blend;
      active_base      = shadow_base;
      return changed;
    endfunction
  endclass

  // ==========================================================================
  // Frame record
  // ==========================================================================

  class OdFrame;
    int          id;
    int          epoch;
    real         sof_time;
    int          width;
    int          height;
    bit          overdrive;
    logic [2:0]  enable;
    logic [23:0] blend;
    logic [31:0] base;
    OdLut        lut;
    int          generation;

    // History at the frame start
    OdFrame      prior1;
    OdFrame      prior2;
    bit          hist1;
    bit          hist2;
    bit          hist1_optional;
    bit          hist2_optional;

    // Input record
    pixel_t      pixel[$];
    int          pixel_x[$];
    int          pixel_y[$];
    bit          pixel_eol[$];
    int          line_start[$];
    real         release_time[$];
    int          x_next;
    int          y_next;
    pixel_t      recon_cache[int];

    // Events that bear on its use as history
    bit          closed;
    bit          complete;
    bit          size_error;
    bit          truncated;
    bit          extra_lines;
    bit          interrupted;
    real         interrupt_time;
    bit          vin_overflow;
    bit          wr_overflow;
    bit          write_error;
    bit          read_error;
    bit          read_error_next;
    int          hist_allow_from;
    int          hist_force_from;

    // Output matching
    bit          loose;
    bit          late_allowed;
    bit          unchecked;
    int          match_position [4];
    int          loose_position;
    int          matched;
    bit          measured;
    int          slot;
    int          bursts_written;

    function new();
      hist_allow_from = -1;
      hist_force_from = -1;
      slot            = -1;
      for (int s = 0; s < 4; s++) match_position[s] = -1;
    endfunction

    function bit usable();
      return overdrive && closed && complete && !size_error && !truncated && !interrupted &&
             !vin_overflow && !wr_overflow && !write_error && !read_error;
    endfunction

    function int index_at(int x, int y);
      return line_start[y] + x;
    endfunction

    function void size_error_at(int allow_from, int force_from);
      if (size_error) return;
      size_error      = 1;
      hist_allow_from = allow_from;
      hist_force_from = force_from;
    endfunction

    // Reconstructed pixel N, as the encoder codes the pixel's block
    function pixel_t recon(int index);
      int           start;
      int           count;
      bit           final_block;
      logic [239:0] pixels;
      logic [95:0]  block;

      if (recon_cache.exists(index)) return recon_cache[index];
      start       = index - (pixel_x[index] & 7);
      count       = 0;
      final_block = 0;
      pixels      = '0;
      while (count < 8 && start + count < pixel.size()) begin
        pixels[30 * count +: 30] = pixel[start + count];
        count++;
        if (pixel_eol[start + count - 1]) begin
          final_block = 1;
          break;
        end
      end
      if (count == 8) final_block = 1;
      block = encode_block(pixels, count);
      if (final_block) begin
        for (int n = 0; n < count; n++) recon_cache[start + n] = decode_block_pixel(block, n);
      end
      return decode_block_pixel(block, index - start);
    endfunction

    // Reconstructed pixel N when its block was cut to count pixels, as at an interrupted frame's end
    function pixel_t recon_cut(int index, int count);
      int           start;
      logic [239:0] pixels;

      start  = index - (pixel_x[index] & 7);
      pixels = '0;
      for (int n = 0; n < count && start + n < pixel.size(); n++) pixels[30 * n +: 30] = pixel[start + n];
      return decode_block_pixel(encode_block(pixels, count), index - start);
    endfunction

    // Coded block at (x, y), zero beyond the width, with ok low while pixels are missing
    function logic [95:0] coded_block(int block_x, int y, output bit ok);
      logic [239:0] pixels;
      int           start;

      ok = 1;
      if (block_x >= width) return '0;
      if (y >= line_start.size()) begin
        ok = 0;
        return '0;
      end
      start = line_start[y] + block_x;
      if (start + 7 >= pixel.size() || pixel_y[start + 7] != y) begin
        ok = 0;
        return '0;
      end
      for (int n = 0; n < 8; n++) pixels[30 * n +: 30] = pixel[start + n];
      return encode_block(pixels, 8);
    endfunction

    // Expected write beat at a beat index of a line
    function logic [127:0] write_beat(int y, int beat, output bit ok);
      logic [383:0] group;
      bit           block_ok;
      int           first_x;

      ok      = 1;
      first_x = (beat / 3) * 32;
      for (int n = 0; n < 4; n++) begin
        group[96 * n +: 96] = coded_block(first_x + 8 * n, y, block_ok);
        if (!block_ok) ok = 0;
      end
      return group[128 * (beat % 3) +: 128];
    endfunction
  endclass

  // ==========================================================================
  // Model of the whole block as seen at its ports
  // ==========================================================================

  class OdModel;
    OdConfig     config_state;
    OdFrame      frames[$];
    OdFrame      output_queue[$];
    OdFrame      current;
    OdFrame      history[$];
    int          epoch;
    int          frame_count;
    bit          without_history;
    bit          measure_frames;
    int          next_marks;

    // Changes of FRAME_SIZE, BASE or MODE so far, and the time of the last
    int          generation;
    real         generation_since;

    // Memory side
    OdFrame      slot_owner [3];
    int          slot_writes_open [3];
    int          write_next [3];
    int          read_next [3];
    real         traffic_grace_until;

    // Beats requested for each slot since its first burst, and the frame they serve
    int          requested_beats [3];
    int          served_index [3];

    // Interleave of the two prior frames' reads, counted in AR requests
    int          read_requests;
    int          first_read_at [3];
    int          partner_slot;
    int          partner_id;
    int          partner_due;

    // Output side
    bit          line_open;
    bit          await_frame_start;
    int          measured_pixels;
    int          output_words;

    function new();
      config_state = new();
      partner_slot = -1;
      for (int s = 0; s < 3; s++) begin
        slot_owner[s]       = null;
        slot_writes_open[s] = 0;
        write_next[s]       = 0;
        read_next[s]        = 0;
        first_read_at[s]    = -100;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Reset kinds are 0 core, 1 pix_in, 2 pix_out and 3 mem
    function void reset_event(int kind, real now);
      if (current != null && !current.interrupted && !current.closed) begin
        current.interrupted    = 1;
        current.interrupt_time = (kind >= 2) ? now + INTERRUPT_MARGIN_NS : now;
      end

      // Output still owed may be lost, in the current frame and any earlier one
      foreach (output_queue[n]) begin
        if (!output_queue[n].loose && !frame_done(output_queue[n])) begin
          output_queue[n].loose_position = strict_position(output_queue[n]);
          if (output_queue[n].loose_position < 0) output_queue[n].loose_position = 0;
          output_queue[n].loose = 1;
        end
      end
      line_open = 0;
      history.delete();
      epoch++;
      partner_slot = -1;
      if (kind == 0) begin
        config_state.reset();
        // The memory side learns of a core reset through its synchronizer
        traffic_grace_until = now + 6.0;
      end else begin
        traffic_grace_until = now + 1000.0;
      end
      if (kind == 3) begin
        for (int s = 0; s < 3; s++) slot_writes_open[s] = 0;
      end
    endfunction

    // The output FIFO has restarted, so its next word must carry vout_sof
    function void output_restart();
      await_frame_start = 1;
      line_open         = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Input words
    // ------------------------------------------------------------------------

    function void input_word(bit vblank, bit sof, bit eol, logic [59:0] data, real now,
                             bit dropped);
      if (dropped) return;
      if (current != null && current.interrupted && !current.closed &&
          now > current.interrupt_time) begin
        close_frame(current, now);
        current = null;
      end
      if (vblank) begin
        if (current != null && !current.closed && !current.interrupted) close_frame(current, now);
        config_state.word(data[31:0]);
        return;
      end
      if (sof) begin
        start_frame(now);
      end else if (current == null || current.closed) begin
        return;
      end
      add_pixel(data[29:0], 0, now);
      add_pixel(data[59:30], eol, now);
    endfunction

    function void close_frame(OdFrame frame, real now);
      if (frame.closed) return;
      frame.closed = 1;
      if (frame.interrupted) return;
      if (frame.y_next < frame.height || frame.x_next != 0) begin
        frame.truncated = 1;
        frame.size_error_at(frame.pixel.size(), frame.pixel.size());
        // A line cut by vin_sof is released by the frame's end
        if (frame.x_next != 0 && frame.release_time[frame.y_next] < 0.0) begin
          frame.release_time[frame.y_next] = now;
        end
      end else if (frame.y_next == frame.height) begin
        frame.complete = 1;
      end
    endfunction

    function void start_frame(real now);
      OdFrame frame;
      bit     changed;

      // A frame cut short, or one with lines beyond the height, leaves the next without history
      without_history = 0;
      if (current != null) begin
        if (!current.closed) close_frame(current, now);
        without_history = current.truncated || current.extra_lines;
      end

      changed = config_state.start_of_frame();
      if (changed) begin
        generation++;
        generation_since = now;
      end
      frame = new();
      frame.id        = frame_count++;
      frame.epoch     = epoch;
      frame.sof_time  = now;
      frame.width     = config_state.active_width;
      frame.height    = config_state.active_height;
      frame.overdrive = config_state.active_overdrive;
      frame.enable    = config_state.active_enable;
      frame.blend     = config_state.active_blend;
      frame.base      = config_state.active_base;
      frame.generation = generation;
      frame.measured  = measure_frames;
      frame.lut       = new();
      frame.lut.copy_from(config_state.lut);
      frame.loose          = (next_marks & MARK_LOOSE) != 0;
      frame.vin_overflow   = (next_marks & MARK_VIN_OVERFLOW) != 0;
      frame.late_allowed   = (next_marks & MARK_LATE) != 0;
      frame.hist1_optional = (next_marks & MARK_HIST1_OPTIONAL) != 0;
      frame.hist2_optional = (next_marks & MARK_HIST2_OPTIONAL) != 0;
      frame.wr_overflow    = (next_marks & MARK_WR_OVERFLOW) != 0;
      frame.unchecked      = (next_marks & MARK_UNCHECKED) != 0;
      if (frame.unchecked) frame.loose = 1;
      next_marks           = 0;

      if (changed || !frame.overdrive) history.delete();
      if (history.size() >= 1 && !without_history) begin
        frame.prior1 = history[history.size() - 1];
        frame.hist1  = frame.prior1.usable();
      end
      if (history.size() >= 2 && !without_history) begin
        frame.prior2 = history[history.size() - 2];
        frame.hist2  = frame.prior2.usable();
      end
      frame.match_position[(frame.hist1 ? 0 : 1) | (frame.hist2 ? 0 : 2)] = 0;

      // Read errors of this frame's own prefetch count only for later frames
      foreach (history[n]) begin
        if (history[n].read_error_next) history[n].read_error = 1;
      end

      if (frame.overdrive) begin
        history.push_back(frame);
        if (history.size() > 2) void'(history.pop_front());
      end
      frames.push_back(frame);
      output_queue.push_back(frame);
      current = frame;
    endfunction

    function void add_pixel(pixel_t value, bit eol, real now);
      OdFrame frame;
      int     index;
      int     x;
      int     y;

      frame = current;
      index = frame.pixel.size();
      x     = frame.x_next;
      y     = frame.y_next;
      if (x == 0) begin
        frame.line_start.push_back(index);
        frame.release_time.push_back(-1.0);
      end
      frame.pixel.push_back(value);
      frame.pixel_x.push_back(x);
      frame.pixel_y.push_back(y);
      frame.pixel_eol.push_back(eol);

      // Size checks of the input controller
      if (y >= frame.height) begin
        frame.extra_lines = 1;
        frame.size_error_at(index, index);
      end else if (x >= frame.width) begin
        frame.size_error_at(index, index);
      end else if (eol && x < frame.width - 1) begin
        frame.size_error_at(index - 1, index + 1);
      end

      // A line is released at 240 pixels or at its last pixel
      if ((x == 239 || eol) && frame.release_time[y] < 0.0) frame.release_time[y] = now;

      if (eol) begin
        frame.x_next = 0;
        frame.y_next = y + 1;
      end else begin
        frame.x_next = x + 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Expected output
    // ------------------------------------------------------------------------

    function pixel_t expected_pixel(OdFrame frame, int index, int state);
      return expected_pixel_cut(frame, index, state, 0);
    endfunction

    // cut, when not zero, is the length of the pixel's block as the encoder saw it
    function pixel_t expected_pixel_cut(OdFrame frame, int index, int state, int cut);
      pixel_t raw;
      pixel_t n0;
      pixel_t n1;
      pixel_t n2;
      int     x;
      int     y;
      int     result [3];

      raw = frame.pixel[index];
      x   = frame.pixel_x[index];
      y   = frame.pixel_y[index];
      if (!frame.overdrive || x >= frame.width || y >= frame.height) return raw;
      if (frame.enable == 3'b000) return raw;

      n0 = (cut > 0) ? frame.recon_cut(index, cut) : frame.recon(index);
      n1 = n0;
      n2 = n0;
      if (!state[0] && frame.hist1) n1 = frame.prior1.recon(frame.prior1.index_at(x, y));
      if (!state[1] && frame.hist2) n2 = frame.prior2.recon(frame.prior2.index_at(x, y));

      for (int c = 0; c < 3; c++) begin
        if (frame.enable[c]) begin
          result[c] = interpolate_channel(frame.lut, c, channel_of(n2, c), channel_of(n1, c),
                                          channel_of(n0, c), channel_of(raw, c),
                                          int'(frame.blend[8 * c +: 8]));
        end else begin
          result[c] = channel_of(raw, c);
        end
      end
      return make_pixel(result[0], result[1], result[2]);
    endfunction

    // Whether history state may go from one state to another at a pixel
    function bit transition_ok(OdFrame frame, int from_state, int to_state, int index);
      int switched;

      if ((from_state & ~to_state) != 0) return 0;
      if (frame.hist_force_from >= 0 && index >= frame.hist_force_from && to_state != 3) return 0;
      switched = to_state & ~from_state;
      if (switched == 0) return 1;
      if (frame.hist_allow_from >= 0 && index >= frame.hist_allow_from) return 1;
      if (index == 0 && switched == 1 && frame.hist1_optional) return 1;
      if (index == 0 && switched == 2 && frame.hist2_optional) return 1;
      if (frame.late_allowed && frame.pixel_x[index] % 8 == 0) return 1;
      return 0;
    endfunction

    // A frame that lost words is matched as a subsequence, each pixel against any history state
    function bit loose_value_match(OdFrame frame, int index, pixel_t value);
      for (int state = 0; state < 4; state++) begin
        if (state != 3 && !(frame.hist1 || frame.hist2)) continue;
        if (expected_pixel(frame, index, state) == value) return 1;
      end
      if (frame.interrupted && index + 256 >= frame.pixel.size()) begin
        for (int state = 0; state < 4; state++) begin
          if (cut_match(frame, index, state, value)) return 1;
        end
      end
      return 0;
    endfunction

    // Matches one output pixel, and returns zero on a mismatch
    function bit match_pixel(OdFrame frame, pixel_t value);
      int next_position [4];
      int limit;
      bit any;

      if (frame.loose) begin
        for (int q = frame.loose_position; q < frame.pixel.size(); q++) begin
          if (loose_value_match(frame, q, value)) begin
            frame.loose_position = q + 1;
            frame.matched++;
            return 1;
          end
        end
        return 0;
      end

      for (int s = 0; s < 4; s++) next_position[s] = -1;
      any = 0;
      for (int from = 0; from < 4; from++) begin
        if (frame.match_position[from] < 0) continue;
        for (int to = 0; to < 4; to++) begin
          if ((from & ~to) != 0) continue;
          limit = frame.match_position[from] + 1;
          if (limit > frame.pixel.size()) limit = frame.pixel.size();
          for (int q = frame.match_position[from]; q < limit; q++) begin
            if (next_position[to] >= 0 && q + 1 >= next_position[to]) break;
            if (!transition_ok(frame, from, to, q)) continue;
            if (expected_pixel(frame, q, to) == value) begin
              next_position[to] = q + 1;
              any = 1;
              break;
            end
          end
        end
      end
      if (!any) return 0;
      for (int s = 0; s < 4; s++) frame.match_position[s] = next_position[s];
      frame.matched++;
      return 1;
    endfunction

    // An interrupted frame's output, if it has any, starts with its first word
    function bit match_start(OdFrame frame, pixel_t pixel0, pixel_t pixel1);
      if (frame.pixel.size() < 2) return 0;
      if (!frame.unchecked && !(loose_value_match(frame, 0, pixel0) && loose_value_match(frame, 1, pixel1))) begin
        return 0;
      end
      frame.loose_position = 2;
      frame.matched++;
      return 1;
    endfunction

    // An interrupted frame's last block may reach the encoder cut short
    function bit cut_match(OdFrame frame, int index, int state, pixel_t value);
      for (int count = (frame.pixel_x[index] & 7) + 1; count < 8; count++) begin
        if (expected_pixel_cut(frame, index, state, count) == value) return 1;
      end
      return 0;
    endfunction

    function int strict_position(OdFrame frame);
      for (int s = 0; s < 4; s++) begin
        if (frame.match_position[s] >= 0) return frame.match_position[s];
      end
      return -1;
    endfunction

    // A frame is whole once the next vin_sof closed it or its last line by the height ended
    function bit frame_done(OdFrame frame);
      bit whole;

      whole = frame.closed || (frame.y_next >= frame.height && frame.x_next == 0);
      if (frame.loose) return whole;
      return whole && strict_position(frame) == frame.pixel.size();
    endfunction

    function string describe_pixel(OdFrame frame, int index, pixel_t value);
      string text;

      text = $sformatf("frame %0d pixel %0d (x %0d, y %0d, BLEND %06h): seen %08h, expected %08h (raw %08h, N %08h",
                       frame.id, index, frame.pixel_x[index], frame.pixel_y[index], frame.blend, value,
                       expected_pixel(frame, index, 0), frame.pixel[index], frame.recon(index));
      if (frame.hist1) begin
        text = {text, $sformatf(", N-1 %08h", frame.prior1.recon(frame.prior1.index_at(frame.pixel_x[index],
                                                                                      frame.pixel_y[index])))};
      end
      if (frame.hist2) begin
        text = {text, $sformatf(", N-2 %08h", frame.prior2.recon(frame.prior2.index_at(frame.pixel_x[index],
                                                                                      frame.pixel_y[index])))};
      end
      return {text, $sformatf("; without N-1 %08h, without N-2 %08h, without both %08h)",
                              expected_pixel(frame, index, 1), expected_pixel(frame, index, 2),
                              expected_pixel(frame, index, 3))};
    endfunction

    // One output word, with an empty string returned when it matches
    function string output_word(logic [59:0] data, bit sof, bit eol, real now);
      OdFrame frame;
      int     position;
      pixel_t pixel0;
      pixel_t pixel1;

      pixel0 = data[29:0];
      pixel1 = data[59:30];
      output_words++;

      // Words ahead of the first frame start after a restart are discarded
      if (await_frame_start) begin
        if (!sof) return $sformatf("output word %015h without vout_sof after the output FIFO restarted", data);
        await_frame_start = 0;
      end

      // Frame boundaries
      forever begin
        if (output_queue.size() == 0) return "output word with no frame expected";
        frame = output_queue[0];
        if (sof) begin
          if (frame.matched == 0) begin
            if (!frame.loose) break;
            if (match_start(frame, pixel0, pixel1)) begin
              if (frame.measured) measured_pixels += 2;
              line_open = 0;
              return "";
            end
            void'(output_queue.pop_front());
            continue;
          end
          if (!frame.loose && !frame_done(frame)) begin
            return $sformatf("vout_sof inside frame %0d after %0d of %0d pixels", frame.id,
                             strict_position(frame), frame.pixel.size());
          end
          void'(output_queue.pop_front());
          continue;
        end
        if (frame.matched == 0 && !frame.loose) begin
          return $sformatf("frame %0d starts without vout_sof", frame.id);
        end
        break;
      end

      // Words lost inside a block change its coding, so such a frame is only counted
      if (frame.unchecked) begin
        line_open = 0;
        frame.matched++;
        if (2 * frame.matched > frame.pixel.size()) begin
          return $sformatf("frame %0d: more output words than input words", frame.id);
        end
        return "";
      end
      if (frame.loose) begin
        line_open = 0;
        if (!match_pixel(frame, pixel0) || !match_pixel(frame, pixel1)) begin
          return $sformatf("frame %0d (interrupted): word %015h matches no remaining pixel",
                           frame.id, data);
        end
        if (frame.measured) measured_pixels += 2;
        return "";
      end

      position = strict_position(frame);
      if (position + 1 >= frame.pixel.size()) begin
        return $sformatf("frame %0d: output word %015h beyond the %0d pixels received",
                         frame.id, data, frame.pixel.size());
      end
      if (frame.pixel_x[position] == 0 && frame.release_time[frame.pixel_y[position]] < 0.0) begin
        return $sformatf("frame %0d line %0d released before 240 pixels or its end were received",
                         frame.id, frame.pixel_y[position]);
      end
      if (frame.pixel_x[position] == 0 && now <= frame.release_time[frame.pixel_y[position]]) begin
        return $sformatf("frame %0d line %0d released at %0.3f ns, before its pixel 240 or end arrived at %0.3f ns",
                         frame.id, frame.pixel_y[position], now,
                         frame.release_time[frame.pixel_y[position]]);
      end
      if (!match_pixel(frame, pixel0)) return describe_pixel(frame, position, pixel0);
      if (!match_pixel(frame, pixel1)) return describe_pixel(frame, position + 1, pixel1);
      if (frame.measured) measured_pixels += 2;

      // Flags follow the input's line structure, except on a line cut by an early vin_sof
      if (sof != (position == 0)) begin
        return $sformatf("frame %0d pixel %0d: vout_sof %0d", frame.id, position, sof);
      end
      if (!(frame.truncated && position + 2 == frame.pixel.size()) &&
          eol != frame.pixel_eol[position + 1]) begin
        return $sformatf("frame %0d pixel %0d (x %0d, y %0d): vout_eol %0d, expected %0d",
                         frame.id, position + 1, frame.pixel_x[position + 1],
                         frame.pixel_y[position + 1], eol, frame.pixel_eol[position + 1]);
      end
      line_open = !frame.pixel_eol[position + 1] && (position + 2 < frame.pixel.size() ||
                                                     !frame.closed);
      return "";
    endfunction

    // Frames whose output is still owed
    function string output_pending();
      foreach (output_queue[n]) begin
        if (!output_queue[n].loose && strict_position(output_queue[n]) != output_queue[n].pixel.size()) begin
          return $sformatf("frame %0d: %0d of %0d pixels output", output_queue[n].id,
                           strict_position(output_queue[n]), output_queue[n].pixel.size());
        end
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Memory traffic
    // ------------------------------------------------------------------------

    function OdFrame latest_frame(int back);
      if (frames.size() <= back) return null;
      return frames[frames.size() - 1 - back];
    endfunction

    function bit traffic_allowed(real now);
      OdFrame frame;
      OdFrame previous;

      if (now < traffic_grace_until) return 1;
      frame = latest_frame(0);
      if (frame == null || frame.epoch != epoch) return 0;
      if (frame.overdrive) return 1;
      // Prefetch issued in the blank ahead of a bypass frame may still start
      previous = latest_frame(1);
      return previous != null && previous.overdrive && previous.epoch == epoch &&
             now < frame.sof_time + 1000.0;
    endfunction

    function bit decode_any(logic [31:0] address, output OdFrame frame, output int slot,
                            output int line, output int burst);
      OdFrame candidate;

      for (int back = 0; back < 3; back++) begin
        candidate = latest_frame(back);
        if (candidate == null || !candidate.overdrive) continue;
        if (decode_burst_address(address, candidate.base, candidate.width, candidate.height,
                                 slot, line, burst)) begin
          frame = candidate;
          return 1;
        end
      end
      return 0;
    endfunction

    function string write_issue(logic [31:0] address, int length, real now);
      OdFrame frame;
      OdFrame owner;
      OdFrame candidate;
      int     slot;
      int     line;
      int     burst;
      int     expected_slot;

      if (!traffic_allowed(now)) return $sformatf("AW %08h issued while no traffic is allowed", address);
      if (!decode_any(address, frame, slot, line, burst)) begin
        return $sformatf("AW %08h is not a burst of a frame line", address);
      end

      if (line == 0 && burst == 0) begin
        // Behind an input backlog the next frames can start before this
        // frame's first AW, so the earliest unwritten frame of the epoch owns it
        owner = null;
        for (int back = 0; back < 3; back++) begin
          candidate = latest_frame(back);
          if (candidate == null) break;
          if (candidate.overdrive && candidate.slot < 0 && candidate.pixel.size() > 0 &&
              (owner == null || (candidate.epoch == owner.epoch && !candidate.interrupted))) begin
            owner = candidate;
          end else if (owner != null) begin
            break;
          end
        end
        if (owner == null) return $sformatf("AW %08h starts a frame with no frame to write", address);
        if (owner.base != frame.base || owner.width != frame.width || owner.height != frame.height) begin
          return $sformatf("AW %08h starts frame %0d away from its own BASE %08h", address, owner.id,
                           owner.base);
        end
        if (owner.prior1 != null && owner.prior1 == latest_before(owner) && owner.prior1.slot >= 0 &&
            owner.prior1.epoch == owner.epoch) begin
          expected_slot = (owner.prior1.slot + 1) % 3;
          if (slot != expected_slot) begin
            return $sformatf("frame %0d written to slot %0d, expected slot %0d after frame %0d",
                             owner.id, slot, expected_slot, owner.prior1.id);
          end
        end
        owner.slot       = slot;
        slot_owner[slot] = owner;
        read_next[slot]  = -1;
        first_read_at[slot] = -100;
      end else begin
        owner = slot_owner[slot];
        if (owner == null) return $sformatf("AW %08h to slot %0d with no frame started", address, slot);
        if (!owner.size_error && !owner.loose && !owner.wr_overflow &&
            line * 64 + burst != write_next[slot]) begin
          return $sformatf("AW %08h: slot %0d line %0d burst %0d out of order (expected line %0d burst %0d)",
                           address, slot, line, burst, write_next[slot] / 64, write_next[slot] % 64);
        end
        if (line * 64 + burst < write_next[slot]) begin
          return $sformatf("AW %08h: slot %0d line %0d burst %0d goes backwards", address, slot, line, burst);
        end
      end
      // A line cut short by lost or missing words may end in a shorter burst
      if (length != burst_length(owner.width, burst) &&
          !((owner.size_error || owner.vin_overflow) && length < burst_length(owner.width, burst))) begin
        return $sformatf("AW %08h (slot %0d line %0d burst %0d): %0d beats, expected %0d", address,
                         slot, line, burst, length, burst_length(owner.width, burst));
      end
      owner.bursts_written++;
      write_next[slot] = (burst + 1 < bursts_per_line(owner.width)) ? line * 64 + burst + 1 :
                                                                      (line + 1) * 64;
      slot_writes_open[slot]++;
      return "";
    endfunction

    function OdFrame latest_before(OdFrame frame);
      for (int n = frames.size() - 1; n > 0; n--) begin
        if (frames[n] == frame) return frames[n - 1];
      end
      return null;
    endfunction

    function string read_issue(logic [31:0] address, int length, real now);
      OdFrame frame;
      OdFrame owner;
      int     slot;
      int     line;
      int     burst;

      if (!traffic_allowed(now)) return $sformatf("AR %08h issued while no traffic is allowed", address);
      if (!decode_any(address, frame, slot, line, burst)) begin
        return $sformatf("AR %08h is not a burst of a frame line", address);
      end
      owner = slot_owner[slot];

      // A read queued before a change of settings may still reach the port
      // within the margin. It belongs to the dropped frame, whose settings
      // judge it, and it moves no pointer of the new frames.
      if (owner != null && owner.generation != generation && now <= generation_since + SETTINGS_MARGIN_NS) begin
        if (owner.base != frame.base || length != burst_length(owner.width, burst)) begin
          return $sformatf("AR %08h (slot %0d line %0d burst %0d): %0d beats, expected %0d of dropped frame %0d",
                           address, slot, line, burst, length, burst_length(owner.width, burst), owner.id);
        end
        return "";
      end
      if (length != burst_length(frame.width, burst)) begin
        return $sformatf("AR %08h (slot %0d line %0d burst %0d): %0d beats, expected %0d", address,
                         slot, line, burst, length, burst_length(frame.width, burst));
      end
      if (owner == null || (owner.epoch != epoch && now >= traffic_grace_until)) begin
        return $sformatf("AR %08h reads slot %0d, which holds no frame since the last reset", address, slot);
      end
      if (slot_writes_open[slot] != 0) begin
        return $sformatf("AR %08h reads slot %0d with %0d write bursts unanswered", address, slot,
                         slot_writes_open[slot]);
      end
      if (owner.base != frame.base || owner.width != frame.width || owner.height != frame.height) begin
        return $sformatf("AR %08h reads slot %0d with other settings than its frame %0d (BASE %08h, width %0d)",
                         address, slot, owner.id, owner.base, owner.width);
      end
      if (owner.generation != generation && now > generation_since + SETTINGS_MARGIN_NS) begin
        return $sformatf("AR %08h reads frame %0d %0.1f ns after a change of settings dropped it from history",
                         address, owner.id, now - generation_since);
      end
      if (!(line == 0 && burst == 0) && line * 64 + burst != read_next[slot]) begin
        return $sformatf("AR %08h: slot %0d line %0d burst %0d out of order (expected line %0d burst %0d)",
                         address, slot, line, burst, read_next[slot] / 64, read_next[slot] % 64);
      end
      read_next[slot] = (burst + 1 < bursts_per_line(owner.width)) ? line * 64 + burst + 1 :
                                                                     (line + 1) * 64;

      // Beats ahead of the served frame's input never exceed the prefetch buffer
      if (line == 0 && burst == 0) begin
        requested_beats[slot] = 0;
        served_index[slot]    = frames.size();
        if (current != null) begin
          if (!current.closed && !lines_done(current)) served_index[slot] = frames.size() - 1;
        end
      end
      requested_beats[slot] += length;
      if (requested_beats[slot] > PREFETCH_BEATS + beats_consumed(served_index[slot], owner.width)) begin
        return $sformatf("AR %08h: %0d beats of slot %0d requested, more than %0d beats of prefetch ahead of frame %0d",
                         address, requested_beats[slot], slot, PREFETCH_BEATS, served_index[slot]);
      end
      return read_interleave(slot, line == 0 && burst == 0);
    endfunction

    // Beats behind the latest input pixel of a frame, which its history reads may have freed
    function int beats_consumed(int index, int width);
      OdFrame frame;

      if (index < 0 || index >= frames.size()) return 0;
      frame = frames[index];
      if (frame.closed || lines_done(frame)) return beats_per_line(width) * (frame.y_next + 1);
      return beats_per_line(width) * frame.y_next + 3 * (frame.x_next / 32);
    endfunction

    function bit lines_done(OdFrame frame);
      return frame.y_next >= frame.height && frame.x_next == 0;
    endfunction

    // Whether a frame's slot is valid once its lines and responses are in
    function bit readable(OdFrame frame);
      return frame.overdrive && frame.epoch == epoch && frame.slot >= 0 && lines_done(frame) &&
             !frame.size_error && !frame.truncated && !frame.interrupted && !frame.vin_overflow &&
             !frame.wr_overflow && !frame.write_error && !frame.read_error;
    endfunction

    // When the first lines of both prior frames are read in a blank, neither frame
    // may take more than three requests before the other's first burst
    function string read_interleave(int slot, bit first_burst);
      OdFrame newest;
      OdFrame older;
      OdFrame partner;
      int     missing;

      read_requests++;
      if (partner_slot >= 0 && first_burst && slot == partner_slot) begin
        partner_slot = -1;
      end else if (partner_slot >= 0 && read_requests > partner_due) begin
        missing      = partner_slot;
        partner_slot = -1;
        return $sformatf("slot %0d (frame %0d, valid history) not read within three requests of the other prior frame's first burst",
                         missing, partner_id);
      end
      if (!first_burst) return "";

      first_read_at[slot] = read_requests;
      // History holds the frames since the last change of settings
      if (history.size() < 2) return "";
      newest = history[history.size() - 1];
      older  = history[history.size() - 2];
      if (newest != latest_frame(0) || !lines_done(newest)) return "";
      if (slot_owner[slot] == newest) begin
        partner = older;
      end else if (slot_owner[slot] == older) begin
        partner = newest;
      end else begin
        return "";
      end
      if (!readable(newest) || !readable(older) || newest.slot == older.slot) return "";
      if (first_read_at[partner.slot] >= read_requests - 3) return "";
      partner_slot = partner.slot;
      partner_id   = partner.id;
      partner_due  = read_requests + 3;
      return "";
    endfunction

    function string write_beat(logic [31:0] address, logic [127:0] data);
      OdFrame       owner;
      logic [31:0]  offset;
      int           slot;
      int           line;
      int           beat;
      bit           ok;
      logic [127:0] expected;

      for (slot = 0; slot < 3; slot++) begin
        owner = slot_owner[slot];
        if (owner == null) continue;
        offset = address - owner.base - SLOT_BYTES * slot;
        if (offset[31:25] == 0) break;
      end
      if (slot == 3) return $sformatf("write beat at %08h to no known slot", address);
      if (owner.size_error || owner.vin_overflow) return "";
      line = int'(offset[24:13]);
      beat = int'(offset[12:4]);
      expected = owner.write_beat(line, beat, ok);
      if (ok && expected != data) begin
        return $sformatf("write beat of frame %0d line %0d beat %0d at %08h: seen %032h, expected %032h",
                         owner.id, line, beat, address, data, expected);
      end
      return "";
    endfunction

    function OdFrame owner_of(logic [31:0] address);
      OdFrame      owner;
      logic [31:0] offset;

      for (int slot = 0; slot < 3; slot++) begin
        owner = slot_owner[slot];
        if (owner == null) continue;
        offset = address - owner.base - SLOT_BYTES * slot;
        if (offset[31:25] == 0) return owner;
      end
      return null;
    endfunction

    function void write_response(logic [31:0] address, logic [1:0] response);
      OdFrame owner;

      owner = owner_of(address);
      if (owner == null) return;
      if (slot_writes_open[owner.slot] > 0) slot_writes_open[owner.slot]--;
      if (response[1]) owner.write_error = 1;
    endfunction

    function void read_response(logic [31:0] address, logic [1:0] response);
      OdFrame owner;

      owner = owner_of(address);
      if (owner == null || !response[1]) return;
      // In a blank the reads serve the next frame, which still uses the data
      if (current != null && lines_done(current)) begin
        owner.read_error_next = 1;
      end else begin
        owner.read_error = 1;
      end
    endfunction
  endclass

endpackage

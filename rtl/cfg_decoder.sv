// ============================================================================
// cfg_decoder.sv  Configuration packet decoder and shadow registers
// ============================================================================

module cfg_decoder
  import dholak_pkg::*;
(
  input  logic         clk,
  input  logic         core_clk,
  input  logic         rst_n,

  // Configuration words from input_ctrl
  input  logic         cfg_word_valid,
  input  logic [31:0]  cfg_word,
  input  logic         frame_start,
  output logic         cfg_word_ready,
  output logic         cfg_write_busy,

  // LUT writes
  input  logic         lut_idle,
  output logic         lw_valid,
  output logic [1:0]   lw_channel,
  output logic [1:0]   lw_bank,
  output logic [7:0]   lw_addr,
  output logic [19:0]  lw_data,

  // Shadow registers
  output logic [11:0]  shadow_width,
  output logic [11:0]  shadow_height,
  output logic         shadow_overdrive,
  output logic [2:0]   shadow_enable,
  output logic [23:0]  shadow_blend,
  output logic [31:13] shadow_base,

  // Events
  output logic         cfg_error,
  output logic         status_clear,
  output logic [7:0]   status_clear_mask,

  output logic         busy
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam logic [7:0] TYPE_REGISTER = 8'h52;
  localparam logic [7:0] TYPE_LUT      = 8'h4C;

  localparam int REG_FRAME_SIZE     = 0;
  localparam int REG_MODE           = 1;
  localparam int REG_CHANNEL_ENABLE = 2;
  localparam int REG_BLEND          = 3;
  localparam int REG_BASE           = 4;
  localparam int REG_STATUS_CLEAR   = 5;

  typedef enum logic [1:0] {
    HEADER   = 2'd0,
    PAYLOAD  = 2'd1,
    CHECKSUM = 2'd2,
    WRITE    = 2'd3
  } state_t;

  state_t       state;

  // Packet in progress
  logic         packet_lut;
  logic [3:0]   words_left;
  logic [2:0]   slot;
  logic [31:0]  sum;
  logic         value_invalid;
  logic         mode_allowed;
  logic [5:0]   register_mask;
  logic [2:0]   write_last;
  logic [2:0]   write_index;
  logic [7:0]   write_addr;
  logic [23:0]  payload [8];

  // Written since core reset
  logic         size_written;
  logic         base_written;

  // Event toggles and their core_clk followers
  logic         error_toggle;
  logic         clear_toggle;
  logic         error_seen;
  logic         clear_seen;

  // Header fields
  logic [7:0]   header_type;
  logic [7:0]   header_address;
  logic [3:0]   header_count;
  logic [1:0]   header_channel;
  logic [3:0]   header_i;
  logic [3:0]   header_j;
  logic [3:0]   header_k;
  logic [4:0]   register_end;
  logic [4:0]   lut_end;
  logic         register_header_ok;
  logic         lut_header_ok;
  logic [4:0]   lut_cell;

  // Payload checks
  logic [11:0]  value_width;
  logic [11:0]  value_height;
  logic         width_bad;
  logic         height_bad;
  logic         value_bad;
  logic [23:0]  payload_value;

  // Per-cycle decisions
  logic         take_header;
  logic         take_payload;
  logic         take_checksum;
  logic         checksum_match;
  logic         accept_register;
  logic         accept_lut;
  logic         packet_dropped;
  logic         error_now;
  logic         clear_now;

  // ==========================================================================
  // Header decode
  // ==========================================================================

  assign header_type    = cfg_word[31:24];
  assign header_address = cfg_word[15:8];
  assign header_count   = cfg_word[3:0];
  assign header_channel = cfg_word[21:20];
  assign header_i       = cfg_word[19:16];
  assign header_j       = cfg_word[15:12];
  assign header_k       = cfg_word[11:8];

  assign register_end = {2'b00, header_address[2:0]} + {1'b0, header_count};
  assign lut_end      = {1'b0, header_k} + {1'b0, header_count};

  assign register_header_ok = (header_type == TYPE_REGISTER)
                            & (cfg_word[23:16] == 8'd0)
                            & (cfg_word[7:4] == 4'd0)
                            & (header_address <= 8'd5)
                            & (header_count != 4'd0)
                            & (register_end <= 5'd6);

  assign lut_header_ok = (header_type == TYPE_LUT)
                       & (cfg_word[23:22] == 2'd0)
                       & (header_channel != 2'd3)
                       & (header_i <= 4'd8)
                       & (header_j <= 4'd8)
                       & (header_count != 4'd0)
                       & (cfg_word[7:4] == 4'd0)
                       & (lut_end <= 5'd8);

  // Bank word address ((i >> 1) x 5 + (j >> 1)) x 8 + k. Since k + count is
  // at most 8, k and the word index never carry into the cell number.
  assign lut_cell = {header_i[3:1], 2'b00} + {2'b00, header_i[3:1]} + {2'b00, header_j[3:1]};

  // ==========================================================================
  // Payload checks
  // ==========================================================================

  assign value_width  = cfg_word[11:0];
  assign value_height = cfg_word[27:16];

  assign width_bad  = (value_width[2:0] != 3'd0)
                    | (value_width[11:3] == 9'd0)
                    | (value_width > 12'(MAX_WIDTH));
  assign height_bad = (value_height == 12'd0)
                    | (value_height > 12'(MAX_HEIGHT));

  always_comb begin
    value_bad = 1'b0;
    if (!packet_lut) begin
      case (slot)
        3'(REG_FRAME_SIZE): value_bad = width_bad | height_bad;
        3'(REG_MODE):       value_bad = cfg_word[0] & !mode_allowed;
        3'(REG_BASE):       value_bad = cfg_word[12:0] != 13'd0;
        default:            value_bad = 1'b0;
      endcase
    end
  end

  // Registers are kept in their slot by address, packed to 24 bits
  always_comb begin
    payload_value = cfg_word[23:0];
    if (!packet_lut && slot == 3'(REG_FRAME_SIZE)) begin
      payload_value = {value_height, value_width};
    end
    if (!packet_lut && slot == 3'(REG_BASE)) begin
      payload_value = {5'd0, cfg_word[31:13]};
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  assign take_header   = cfg_word_valid & (state == HEADER);
  assign take_payload  = cfg_word_valid & (state == PAYLOAD);
  assign take_checksum = cfg_word_valid & (state == CHECKSUM);

  assign checksum_match  = sum == cfg_word;
  assign accept_register = take_checksum & checksum_match & !value_invalid & !packet_lut;
  assign accept_lut      = take_checksum & checksum_match & packet_lut;

  assign packet_dropped = frame_start & ((state == PAYLOAD) | (state == CHECKSUM));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else if (packet_dropped) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (take_header && (register_header_ok || lut_header_ok)) begin
            state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (take_payload && words_left == 4'd1) begin
            state <= CHECKSUM;
          end
        end
        CHECKSUM: begin
          if (accept_lut) begin
            state <= WRITE;
          end else if (take_checksum) begin
            state <= HEADER;
          end
        end
        default: begin
          if (lut_idle && write_index == write_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      packet_lut    <= lut_header_ok;
      words_left    <= header_count;
      slot          <= lut_header_ok ? 3'd0 : header_address[2:0];
      sum           <= cfg_word;
      value_invalid <= 1'b0;
      register_mask <= '0;
      lw_channel    <= header_channel;
      lw_bank       <= {header_i[0], header_j[0]};
      write_addr    <= {lut_cell, header_k[2:0]};
      write_last    <= 3'(header_count - 4'd1);
      // MODE may be set to overdrive by the same packet that writes the size and base
      mode_allowed  <= (size_written | (header_address == 8'd0))
                     & (base_written | ((header_address <= 8'd4) & (register_end >= 5'd5)));
    end else if (take_payload) begin
      words_left    <= words_left - 4'd1;
      slot          <= slot + 3'd1;
      sum           <= sum + cfg_word;
      value_invalid <= value_invalid | value_bad;
      payload[slot] <= payload_value;
      for (int r = 0; r < 6; r++) begin
        if (slot == 3'(r)) begin
          register_mask[r] <= 1'b1;
        end
      end
    end else if (state == WRITE && lut_idle) begin
      write_addr <= write_addr + 8'd1;
    end
  end

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_width     <= 12'(MAX_WIDTH);
      shadow_height    <= 12'(MAX_HEIGHT);
      shadow_overdrive <= 1'b0;
      shadow_enable    <= '0;
      shadow_blend     <= '0;
      shadow_base      <= '0;
      size_written     <= 1'b0;
      base_written     <= 1'b0;
    end else if (accept_register) begin
      if (register_mask[REG_FRAME_SIZE]) begin
        shadow_width  <= payload[REG_FRAME_SIZE][11:0];
        shadow_height <= payload[REG_FRAME_SIZE][23:12];
        size_written  <= 1'b1;
      end
      if (register_mask[REG_MODE]) begin
        shadow_overdrive <= payload[REG_MODE][0];
      end
      if (register_mask[REG_CHANNEL_ENABLE]) begin
        shadow_enable <= payload[REG_CHANNEL_ENABLE][2:0];
      end
      if (register_mask[REG_BLEND]) begin
        shadow_blend <= payload[REG_BLEND];
      end
      if (register_mask[REG_BASE]) begin
        shadow_base  <= payload[REG_BASE][18:0];
        base_written <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // LUT writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_valid    <= 1'b0;
      write_index <= '0;
    end else if (state == WRITE && lut_idle) begin
      lw_valid    <= 1'b1;
      write_index <= write_index + 3'd1;
    end else begin
      lw_valid    <= 1'b0;
      if (state != WRITE) begin
        write_index <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE && lut_idle) begin
      lw_addr    <= write_addr;
      lw_data    <= payload[write_index][19:0];
    end
  end

  // The checksum of a LUT packet may start a write, so the next word waits
  assign cfg_word_ready = (state != WRITE) & !(cfg_word_valid & (state == CHECKSUM) & packet_lut);
  assign cfg_write_busy = state == WRITE;

  // ==========================================================================
  // Events
  // ==========================================================================

  assign error_now = (take_header & !register_header_ok & !lut_header_ok)
                   | (take_checksum & !accept_register & !accept_lut)
                   | packet_dropped;
  assign clear_now = accept_register & register_mask[REG_STATUS_CLEAR];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      error_toggle <= error_toggle ^ error_now;
      clear_toggle <= clear_toggle ^ clear_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      error_seen <= error_toggle;
      clear_seen <= clear_toggle;
    end
  end

  assign cfg_error    = error_toggle ^ error_seen;
  assign status_clear = clear_toggle ^ clear_seen;

  // The mask is read from the payload slot while the clear acts. The slot is
  // written only by a payload word, and the first word after the accepted
  // checksum is a header, so the slot holds the accepted packet's value for
  // the core_clk cycle in which status_clear is high.
  assign status_clear_mask = payload[REG_STATUS_CLEAR][7:0];

  // An open packet needs no clock until its next word, which the FIFO wakes
  assign busy = (state == WRITE) | lw_valid;

endmodule

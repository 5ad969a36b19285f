// ============================================================================
// axi_manager.sv  AXI4 manager ports and memory side of the bridge
// ============================================================================

module axi_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         peer_rst_n,

  // AXI4 manager
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Restart handshake
  input  logic         core_ready,
  output logic         mem_ready,
  output logic         run,
  output logic         clear,

  // Write commands and data
  input  logic         aw_valid,
  input  logic [27:0]  aw_command,
  output logic         aw_pop,
  input  logic [6:0]   w_count,
  output logic         w_read,
  input  logic [127:0] w_data,

  // Read commands and data
  input  logic         ar_valid,
  input  logic [27:0]  ar_command,
  output logic         ar_pop,
  output logic         r_write,
  output logic [127:0] r_data,
  output logic         r_error,

  // Responses to the core
  output logic [7:0]   b_count_gray,
  output logic [1:0]   b_error_gray
);

  logic         awvalid_q;
  logic         wvalid_q;
  logic         bready_q;
  logic         arvalid_q;
  logic         rready_q;
  logic         restart_hold;
  logic         draining;
  logic         cleared;

  logic [6:0]   w_pending;
  logic [6:0]   w_available;
  logic [6:0]   aw_beats;
  logic [3:0]   lengths [4];
  logic [2:0]   length_write;
  logic [2:0]   length_read;
  logic         length_full;
  logic [3:0]   w_beat;
  logic         w_fetched;
  logic         w_fetched_last;
  logic         w_take;
  logic         aw_accept;
  logic         ar_accept;
  logic [7:0]   aw_outstanding;
  logic [4:0]   ar_outstanding;

  logic         b_valid_q;
  logic [1:0]   b_resp_q;
  logic [7:0]   b_count;
  logic [7:0]   b_count_next;
  logic [1:0]   b_error;
  logic [1:0]   b_error_next;
  logic         r_valid_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic [127:0] r_data_q;

  // The reset is asserted asynchronously, so the handshake outputs are
  // gated by it to be low from its first moment.
  assign m_axi_awvalid = awvalid_q && rst_n;
  assign m_axi_wvalid  = wvalid_q && rst_n;
  assign m_axi_arvalid = arvalid_q && rst_n;
  assign m_axi_bready  = bready_q && rst_n;
  assign m_axi_rready  = rready_q && rst_n;

  // ==========================================================================
  // Restart and drain
  // ==========================================================================

  // After a core reset the side keeps its own flag low until every burst
  // already on the bus has finished, so the bus never sees one cut short.
  assign draining = awvalid_q || arvalid_q || wvalid_q || w_fetched || (w_pending != '0)
                 || (aw_outstanding != '0) || (ar_outstanding != '0) || b_valid_q || r_valid_q;
  assign clear        = !run && !draining;
  assign restart_hold = draining || (!run && !cleared);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else if (run) begin
      cleared <= 1'b0;
    end else if (clear) begin
      cleared <= 1'b1;
    end
  end

  fifo_restart u_restart (
    .clk        (clk),
    .rst_n      (rst_n),
    .peer_rst_n (peer_rst_n),
    .hold       (restart_hold),
    .peer_ready (core_ready),
    .ready_out  (mem_ready),
    .run        (run),
    .clear      ()
  );

  // ==========================================================================
  // Write address
  // ==========================================================================

  // A command is taken only once its whole burst is in the FIFO and not
  // claimed by an earlier command, so WVALID never drops inside a burst.
  assign aw_beats    = 7'(aw_command[3:0]) + 7'd1;
  assign w_available = w_count - w_pending;
  assign length_full = (length_write[2] != length_read[2]) && (length_write[1:0] == length_read[1:0]);
  assign aw_pop      = run && aw_valid && !awvalid_q && !length_full && (w_available >= aw_beats);
  assign aw_accept   = awvalid_q && m_axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
    end else if (aw_pop) begin
      awvalid_q <= 1'b1;
    end else if (m_axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      m_axi_awaddr <= {aw_command[27:4], 8'h00};
      m_axi_awlen  <= {4'h0, aw_command[3:0]};
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      lengths[length_write[1:0]] <= aw_command[3:0];
    end
  end

  assign w_take = w_fetched && (!wvalid_q || m_axi_wready);
  assign w_read = (w_pending != '0) && (!w_fetched || w_take);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      length_write <= '0;
      length_read  <= '0;
      w_pending    <= '0;
      w_beat       <= '0;
    end else begin
      if (aw_pop) begin
        length_write <= length_write + 3'd1;
      end
      w_pending <= w_pending + (aw_pop ? aw_beats : 7'd0) - 7'(w_read);
      if (w_read) begin
        if (w_beat == lengths[length_read[1:0]]) begin
          w_beat      <= '0;
          length_read <= length_read + 3'd1;
        end else begin
          w_beat <= w_beat + 4'd1;
        end
      end
    end
  end

  // The RAM holds a read beat until the next read, so it serves as the
  // stage ahead of the output flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_fetched <= 1'b0;
    end else if (w_read) begin
      w_fetched <= 1'b1;
    end else if (w_take) begin
      w_fetched <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_read) begin
      w_fetched_last <= (w_beat == lengths[length_read[1:0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
    end else if (w_take) begin
      wvalid_q <= 1'b1;
    end else if (m_axi_wready) begin
      wvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      m_axi_wdata <= w_data;
      m_axi_wlast <= w_fetched_last;
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================

  // OKAY responses are counted in b_count and errors in b_error, so each
  // response steps exactly one of the two Gray counts and every sample that
  // the core takes of the pair is the state after some number of responses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q    <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q    <= m_axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_resp_q <= m_axi_bresp;
  end

  assign b_count_next = b_count + 8'(b_valid_q && !b_resp_q[1]);
  assign b_error_next = b_error + 2'(b_valid_q && b_resp_q[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      b_count      <= '0;
      b_count_gray <= '0;
      b_error      <= '0;
      b_error_gray <= '0;
    end else begin
      b_count      <= b_count_next;
      b_count_gray <= b_count_next ^ (b_count_next >> 1);
      b_error      <= b_error_next;
      b_error_gray <= b_error_next ^ (b_error_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_outstanding <= '0;
    end else begin
      aw_outstanding <= aw_outstanding + 8'(aw_accept) - 8'(b_valid_q);
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  assign ar_pop    = run && ar_valid && !arvalid_q;
  assign ar_accept = arvalid_q && m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_pop) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      m_axi_araddr <= {ar_command[27:4], 8'h00};
      m_axi_arlen  <= {4'h0, ar_command[3:0]};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid_q    <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      r_valid_q    <= m_axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= m_axi_rdata;
    r_resp_q <= m_axi_rresp;
    r_last_q <= m_axi_rlast;
  end

  // Beats are dropped while the core side is stopped
  assign r_write = r_valid_q && run;
  assign r_data  = r_data_q;
  assign r_error = r_resp_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_outstanding <= '0;
    end else begin
      ar_outstanding <= ar_outstanding + 5'(ar_accept) - 5'(r_valid_q && r_last_q);
    end
  end

endmodule

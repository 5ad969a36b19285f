// ============================================================================
// fifo_restart.sv  Ready handshake for one side of a FIFO
// ============================================================================

module fifo_restart (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  input  logic hold,
  input  logic peer_ready,
  output logic ready_out,
  output logic run,
  output logic clear
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    READY   = 2'd1,
    RUNNING = 2'd2
  } state_t;

  state_t state;
  logic   ready;
  logic   peer_seen;
  logic   peer_reset_n;

  // The peer's raw reset is caught asynchronously, so that a reset of
  // either side, of any length, restarts both sides together.
  reset_sync u_peer_reset (
    .clk       (clk),
    .rst_n_in  (peer_rst_n),
    .rst_n_out (peer_reset_n)
  );

  sync_2ff u_peer_sync (
    .clk (clk),
    .d   (peer_ready),
    .q   (peer_seen)
  );

  // Restart sequence
  // A running side is stopped only by a reset, its own or the caught one of
  // the peer, and never by the peer's flag. The peer's reset reaches both
  // sides, so the flags never chase each other.
  always_ff @(posedge clk) begin
    if (!rst_n || !peer_reset_n) begin
      state <= IDLE;
      ready <= 1'b0;
    end else if (state == IDLE && !hold) begin
      state <= READY;
      ready <= 1'b1;
    end else if (state == READY && peer_seen) begin
      state <= RUNNING;
    end
  end

  // The flag drops as soon as the peer's reset is caught, even while this
  // side's clock is stopped, and stays low until this side has cleared on
  // its own clock. The peer therefore never runs on a flag from before its
  // reset.
  assign ready_out = ready && peer_reset_n;

  // A side that is held (still draining) keeps its pointer until released
  assign run   = (state == RUNNING);
  assign clear = !run && !hold;

endmodule

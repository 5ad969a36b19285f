// ============================================================================
// od_axi_memory.sv  AXI4 memory with latency, stalls and error injection
// ============================================================================

module od_axi_memory
  import od_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // ==========================================================================
  // Settings, written by the testbench
  // ==========================================================================

  OdModel model;

  int  aw_stall_percent = 20;
  int  w_stall_percent  = 20;
  int  ar_stall_percent = 20;
  int  r_stall_percent  = 20;
  real latency_min_ns   = 100.0;
  real latency_max_ns   = 300.0;
  real aw_hold_until    = 0.0;
  real w_hold_until     = 0.0;
  real ar_hold_until    = 0.0;
  real r_hold_until     = 0.0;
  bit  write_error_armed = 1'b0;
  bit  read_error_armed  = 1'b0;
  bit  read_error_all    = 1'b0;
  int  read_error_slot   = -1;
  bit  verbose           = 1'b0;

  // The next write burst to this address is answered with an error after its own latency
  bit          write_error_at_address  = 1'b0;
  logic [31:0] write_error_address     = '0;
  real         write_error_latency_ns  = 0.0;
  real         write_error_answered_ns = 0.0;

  // ==========================================================================
  // Observed traffic
  // ==========================================================================

  int   write_bursts        = 0;
  int   read_bursts         = 0;
  int   write_beats         = 0;
  int   read_beats          = 0;
  int   write_beat_in_burst = 0;
  int   read_beat_in_burst  = 0;
  int   write_burst_length  = 0;
  int   read_burst_length   = 0;
  int   requests_seen       = 0;
  real  aw_wait_longest     = 0.0;
  real  w_wait_longest      = 0.0;
  event aw_presented;
  event ar_presented;

  // ==========================================================================
  // Storage and queues
  // ==========================================================================

  typedef struct {
    logic [31:0] address;
    int          length;
    int          done;
    bit          error;
    real         latency_ns;
    real         due;
  } burst_t;

  logic [127:0] storage [logic [27:0]];
  burst_t       write_queue[$];
  burst_t       response_queue[$];
  burst_t       read_queue[$];

  function automatic logic [127:0] unwritten_data(logic [27:0] beat_address);
    logic [127:0] data;

    for (int n = 0; n < 4; n++) data[32 * n +: 32] = {beat_address[27:0], 4'(n)} * 32'h9E37_79B9;
    return data;
  endfunction

  function automatic logic [127:0] read_data(logic [31:0] address);
    if (storage.exists(address[31:4])) return storage[address[31:4]];
    return unwritten_data(address[31:4]);
  endfunction

  function automatic real latency();
    return latency_min_ns + (latency_max_ns - latency_min_ns) * ($urandom % 1001) / 1000.0;
  endfunction

  function automatic bit unstalled(int stall_percent);
    return ($urandom % 100) >= stall_percent;
  endfunction

  function automatic bit is_idle();
    return write_queue.size() == 0 && response_queue.size() == 0 && read_queue.size() == 0 &&
           !bvalid && !rvalid;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  // ==========================================================================
  // Subordinate
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    burst_t burst;
    real    now;
    string  message;

    now = $realtime;
    if (!rst_n) begin
      write_queue.delete();
      response_queue.delete();
      read_queue.delete();
      awready  <= 1'b0;
      wready   <= 1'b0;
      bvalid   <= 1'b0;
      bresp    <= 2'b00;
      arready  <= 1'b0;
      rvalid   <= 1'b0;
      rlast    <= 1'b0;
      rresp    <= 2'b00;
      rdata    <= '0;
    end else begin
      // Write address
      if (awvalid && awready) begin
        burst.address = awaddr;
        burst.length  = int'(awlen) + 1;
        burst.done    = 0;
        burst.error   = write_error_armed;
        burst.latency_ns = -1.0;
        burst.due     = 0.0;
        write_error_armed = 0;
        if (write_error_at_address && awaddr == write_error_address) begin
          burst.error      = 1;
          burst.latency_ns = write_error_latency_ns;
          write_error_at_address = 0;
        end
        write_queue.push_back(burst);
        write_bursts++;
      end

      // Write data
      if (wvalid && wready) begin
        burst = write_queue[0];
        storage[burst.address[31:4] + burst.done] = wdata;
        message = model.write_beat(burst.address + 32'(16 * burst.done), wdata);
        if (message != "") fail(message);
        burst.done++;
        write_beats++;
        write_beat_in_burst = burst.done;
        write_burst_length  = burst.length;
        if (wlast != (burst.done == burst.length)) begin
          fail($sformatf("WLAST %0d on beat %0d of %0d at %08h", wlast, burst.done, burst.length,
                         burst.address));
        end
        if (burst.done == burst.length) begin
          burst.due = now + ((burst.latency_ns >= 0.0) ? burst.latency_ns : latency());
          response_queue.push_back(burst);
          void'(write_queue.pop_front());
        end else begin
          write_queue[0] = burst;
        end
      end

      // Write response
      if (bvalid && bready) begin
        if (verbose) $display("%0.3f ns: B %08h response %0d", $realtime, response_queue[0].address, bresp);
        model.write_response(response_queue[0].address, bresp);
        if (response_queue[0].latency_ns >= 0.0) write_error_answered_ns = now;
        void'(response_queue.pop_front());
      end

      // Read address
      if (arvalid && arready) begin
        burst.address = araddr;
        burst.length  = int'(arlen) + 1;
        burst.done    = 0;
        burst.error   = 0;
        burst.latency_ns = -1.0;
        if ((read_error_armed || read_error_all) &&
            (read_error_slot < 0 || (model.owner_of(araddr) != null &&
                                     model.owner_of(araddr).slot == read_error_slot))) begin
          burst.error      = 1;
          read_error_armed = 0;
        end
        burst.due = now + latency();
        read_queue.push_back(burst);
        read_bursts++;
      end

      // Read data
      if (rvalid && rready) begin
        model.read_response(read_queue[0].address, rresp);
        read_queue[0].done++;
        read_beats++;
        read_beat_in_burst = read_queue[0].done;
        read_burst_length  = read_queue[0].length;
        if (read_queue[0].done == read_queue[0].length) void'(read_queue.pop_front());
      end

      // Next cycle
      awready <= now >= aw_hold_until && unstalled(aw_stall_percent);
      wready  <= write_queue.size() > 0 && now >= w_hold_until && unstalled(w_stall_percent);
      arready <= now >= ar_hold_until && unstalled(ar_stall_percent);

      if (!(bvalid && !bready)) begin
        if (response_queue.size() > 0 && response_queue[0].due <= now) begin
          bvalid <= 1'b1;
          bresp  <= response_queue[0].error ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 1'b0;
        end
      end

      if (!(rvalid && !rready)) begin
        if (read_queue.size() > 0 && read_queue[0].due <= now && now >= r_hold_until &&
            unstalled(r_stall_percent)) begin
          rvalid <= 1'b1;
          rdata  <= read_data(read_queue[0].address + 32'(16 * read_queue[0].done));
          rresp  <= read_queue[0].error ? 2'b10 : 2'b00;
          rlast  <= read_queue[0].done + 1 == read_queue[0].length;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Manager rules
  // ==========================================================================

  logic         aw_waiting = 1'b0;
  logic         ar_waiting = 1'b0;
  logic         w_waiting  = 1'b0;
  logic         w_inside   = 1'b0;
  logic [31:0]  aw_held_address;
  logic [7:0]   aw_held_length;
  logic [31:0]  ar_held_address;
  logic [7:0]   ar_held_length;
  logic [127:0] w_held_data;
  logic         w_held_last;
  int           reset_edges = 0;
  int           run_edges   = 0;
  real          aw_wait_from;
  real          w_wait_from;

  always @(posedge clk) begin
    string message;

    if (!rst_n) begin
      // Valid outputs fall at the first edge of the synchronized reset
      reset_edges++;
      run_edges = 0;
      if (reset_edges >= 2 && (awvalid || wvalid || arvalid)) begin
        fail($sformatf("AXI valid during mem_rst_n (AW %0d W %0d AR %0d)", awvalid, wvalid, arvalid));
      end
      aw_waiting = 0;
      ar_waiting = 0;
      w_waiting  = 0;
      w_inside   = 0;
    end else begin
      reset_edges = 0;
      run_edges++;

      // The synchronized reset ends two edges after the port, and the flops at the third
      if (run_edges > 3) begin
        if ($isunknown({awvalid, wvalid, arvalid, bready, rready}) ||
            (awvalid && $isunknown({awaddr, awlen})) || (arvalid && $isunknown({araddr, arlen})) ||
            (wvalid && $isunknown(wlast))) begin
          fail("unknown value on an AXI control output");
        end
        if (!bready || !rready) fail($sformatf("BREADY %0d RREADY %0d outside reset", bready, rready));
      end

      // Held requests stay valid and stable
      if (aw_waiting && (!awvalid || awaddr != aw_held_address || awlen != aw_held_length)) begin
        fail($sformatf("AW request %08h changed or withdrawn before AWREADY", aw_held_address));
      end
      if (ar_waiting && (!arvalid || araddr != ar_held_address || arlen != ar_held_length)) begin
        fail($sformatf("AR request %08h changed or withdrawn before ARREADY", ar_held_address));
      end
      if (w_waiting && (!wvalid || wdata != w_held_data || wlast != w_held_last)) begin
        fail("W beat changed or withdrawn before WREADY");
      end
      if (w_inside && !wvalid) fail("WVALID dropped inside a write burst");

      // New requests against the line addresses
      if (awvalid && !aw_waiting) begin
        if (awlen > 15 || awaddr[7:0] != 0) fail($sformatf("AW %08h length %0d", awaddr, awlen + 1));
        if (verbose) $display("%0.3f ns: AW %08h length %0d", $realtime, awaddr, awlen + 1);
        message = model.write_issue(awaddr, int'(awlen) + 1, $realtime);
        if (message != "") fail(message);
        requests_seen++;
        aw_wait_from = $realtime;
        -> aw_presented;
      end
      if (arvalid && !ar_waiting) begin
        if (arlen > 15 || araddr[7:0] != 0) fail($sformatf("AR %08h length %0d", araddr, arlen + 1));
        if (verbose) $display("%0.3f ns: AR %08h length %0d", $realtime, araddr, arlen + 1);
        message = model.read_issue(araddr, int'(arlen) + 1, $realtime);
        if (message != "") fail(message);
        requests_seen++;
        -> ar_presented;
      end

      // Longest wait of one AW and of one W beat for its ready
      if (wvalid && !w_waiting) w_wait_from = $realtime;
      if (awvalid && awready && $realtime - aw_wait_from > aw_wait_longest) begin
        aw_wait_longest = $realtime - aw_wait_from;
      end
      if (wvalid && wready && $realtime - w_wait_from > w_wait_longest) begin
        w_wait_longest = $realtime - w_wait_from;
      end

      aw_waiting      = awvalid && !awready;
      ar_waiting      = arvalid && !arready;
      w_waiting       = wvalid && !wready;
      aw_held_address = awaddr;
      aw_held_length  = awlen;
      ar_held_address = araddr;
      ar_held_length  = arlen;
      w_held_data     = wdata;
      w_held_last     = wlast;
      if (wvalid && wready) w_inside = !wlast;
    end
  end

endmodule

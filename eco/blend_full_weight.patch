diff --git a/design.json b/design.json
index ecb76f7..5887453 100644
--- a/design.json
+++ b/design.json
@@ -99,7 +99,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=still",
+      "+test=still +then=blend_full",
       "+test=out_rate",
       "+test=reset_axi",
       "+test=reset_min +verilator+rand+reset+2",
diff --git a/rtl/interp_channel.sv b/rtl/interp_channel.sv
index 121f0ff..2f90e90 100644
--- a/rtl/interp_channel.sv
+++ b/rtl/interp_channel.sv
@@ -143,12 +143,18 @@ module interp_channel #(
   end
 
   // Stage 9: blend product
+  // The product weighs value by w and raw by 255 - w, and the sum adds one
+  // more raw. At a weight of 255 that last term takes value instead, so the
+  // weight acts as 256 and the result is the table's value exactly.
   logic [BLEND_BITS-1:0] product_blend;
   logic [9:0]            raw_blend;
+  logic                  full_weight;
+
+  assign full_weight = &weight_clamp;
 
   always_ff @(posedge clk) begin
     product_blend <= blend_product(raw_clamp, value, weight_clamp);
-    raw_blend     <= raw_clamp;
+    raw_blend     <= full_weight ? value : raw_clamp;
   end
 
   // Stage 10: blend sum with rounding
diff --git a/tb/dholak_od_tb.sv b/tb/dholak_od_tb.sv
index 52a98c6..50d9b8c 100644
--- a/tb/dholak_od_tb.sv
+++ b/tb/dholak_od_tb.sv
@@ -272,6 +272,8 @@ module dholak_od_tb;
   int          gap_cycles      = 0;
   int          config_gap      = 0;
   bit          suppress_sof    = 1'b0;
+  bit          capture_output  = 1'b0;
+  pixel_t      output_pixels[$];
   OdStimulus   stimulus;
 
   task automatic fail(string message);
@@ -365,6 +367,10 @@ module dholak_od_tb;
         message = model.output_word(vout_data, vout_sof, vout_eol, $realtime);
         if (message != "") fail(message);
         sink_line_open = model.line_open;
+        if (capture_output) begin
+          output_pixels.push_back(vout_data[29:0]);
+          output_pixels.push_back(vout_data[59:30]);
+        end
       end else if (sink_line_open) begin
         underrun_gaps++;
         if (!allow_underrun) fail("vout_valid low inside a released line");
@@ -1556,37 +1562,116 @@ module dholak_od_tb;
     check_flags("malformed_video end", flag(FLAG_SIZE_ERROR), ALL_FLAGS);
   endtask
 
-  // ==========================================================================
-  // Main
-  // ==========================================================================
+  // Weights 255 and 254 on 0-to-1023 flickers, full steps and both clamps.
+  // Besides the model, each output from the third frame on is checked against
+  // the blend worked out here from the picture and the table's rule.
+  localparam int BLEND_WIDTH  = 128;
+  localparam int BLEND_LINES  = 2;
+  localparam int BLEND_FRAMES = 6;
+
+  task automatic test_blend_full();
+    logic [23:0] blend [BLEND_FRAMES];
+    int          frame_pixels;
+    int          x;
+    int          y;
+    int          raw;
+    int          prior1;
+    int          prior2;
+    int          total;
+    int          value;
+    int          weight;
+    int          expected;
+    int          seen;
+    int          kind;
+    int          hits [3][2][3];
+    pixel_t      pixel;
+
+    blend = '{24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFEFEFE, 24'hFEFFFE, 24'hFFFEFF};
+    frame_pixels = BLEND_WIDTH * BLEND_LINES;
+    foreach (hits[c, w, k]) hits[c][w][k] = 0;
 
-  initial begin
-    string period_text;
-    real   watchdog_ns;
+    power_up(20.0);
+    stimulus.swing_table();
+    stimulus.add_full_lut();
+    stimulus.add_registers(BLEND_WIDTH, BLEND_LINES, BASE_A, 1'b1, 3'b111, blend[0]);
+    blank(1000.0);
+    capture_output = 1;
+    for (int f = 0; f < BLEND_FRAMES; f++) begin
+      send_frame(f, STYLE_SWING, OdStimulus::lines_of(BLEND_LINES, BLEND_WIDTH),
+                 OdStimulus::line_cycles_for(BLEND_WIDTH));
+      if (f + 1 < BLEND_FRAMES) stimulus.add_mode(1'b1, 3'b111, blend[f + 1]);
+      blank(1500.0);
+    end
+    wait_output(5000.0);
+    capture_output = 0;
+    if (output_pixels.size() != BLEND_FRAMES * frame_pixels) begin
+      fail($sformatf("blend_full: %0d pixels captured, expected %0d", output_pixels.size(),
+                     BLEND_FRAMES * frame_pixels));
+    end
 
-    model          = new();
-    stimulus       = new();
-    u_memory.model = model;
-    if ($value$plusargs("test=%s", test_name)) begin
+    for (int f = 2; f < BLEND_FRAMES; f++) begin
+      if (!model.frames[f].hist1 || !model.frames[f].hist2) begin
+        fail($sformatf("blend_full: frame %0d did not use both prior frames", f));
+      end
+      for (int p = 0; p < frame_pixels; p++) begin
+        x     = p % BLEND_WIDTH;
+        y     = p / BLEND_WIDTH;
+        pixel = output_pixels[f * frame_pixels + p];
+        for (int c = 0; c < 3; c++) begin
+          raw    = OdStimulus::channel_value(STYLE_SWING, f, x, y, c);
+          prior1 = OdStimulus::channel_value(STYLE_SWING, f - 1, x, y, c);
+          prior2 = OdStimulus::channel_value(STYLE_SWING, f - 2, x, y, c);
+          total  = raw + OdStimulus::swing_offset(OdStimulus::class_of_index(prior2 >> 7),
+                                                  OdStimulus::class_of_index(prior1 >> 7),
+                                                  OdStimulus::class_of_index(raw >> 7));
+          value  = OdStimulus::clamp10(total);
+          kind   = -1;
+          if (value - raw >= 511 || value - raw <= -512) kind = 0;
+          if (total < 0 && raw > 0) kind = 1;
+          if (total > 1023 && raw < 1023) kind = 2;
+          weight = int'(blend[f][8 * c +: 8]);
+          if (weight == 255) begin
+            expected = value;
+          end else begin
+            expected = raw + (((value - raw) * weight + 128) >>> 8);
+          end
+          seen = channel_of(pixel, c);
+          if (seen != expected) begin
+            fail($sformatf("blend_full: frame %0d x %0d y %0d channel %0d, weight %0d: seen %0d, expected %0d (raw %0d, N-1 %0d, N-2 %0d, table value %0d)",
+                           f, x, y, c, weight, seen, expected, raw, prior1, prior2, value));
+            return;
+          end
+          if (kind >= 0) hits[c][weight & 1][kind]++;
+        end
+      end
     end
-    if ($value$plusargs("period_ns=%s", period_text)) core_period_ns = period_text.atoreal();
-    u_memory.verbose = $test$plusargs("verbose");
 
-    case (test_name)
-      "workload":        watchdog_ns = 200000.0;
-      "axi_errors":      watchdog_ns = 300000.0;
-      "axi_stall":       watchdog_ns = 200000.0;
-      "reset_min":       watchdog_ns = 300000.0;
-      default:           watchdog_ns = 150000.0;
-    endcase
-    fork
-      begin
-        #(watchdog_ns);
-        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
+    // Every channel met each case at both weights
+    foreach (hits[c, w, k]) begin
+      if (hits[c][w][k] == 0) begin
+        fail($sformatf("blend_full: channel %0d at weight %0d never met case %0d (0 full swing, 1 clamp at 0, 2 clamp at 1023)",
+                       c, 254 + w, k));
       end
-    join_none
+    end
+    check_flags("blend_full end", 8'h00, ALL_FLAGS);
+  endtask
+
+  // ==========================================================================
+  // Chained tests
+  // ==========================================================================
+
+  function automatic real watchdog_of(string name);
+    case (name)
+      "workload":   return 200000.0;
+      "axi_errors": return 300000.0;
+      "axi_stall":  return 200000.0;
+      "reset_min":  return 300000.0;
+      default:      return 150000.0;
+    endcase
+  endfunction
 
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload":        test_workload();
       "still":           test_still();
       "out_rate":        test_out_rate();
@@ -1599,14 +1684,143 @@ module dholak_od_tb;
       "power_up":        test_power_up();
       "malformed_video": test_malformed_video();
       "settings_change": test_settings_change();
-      default:           fail($sformatf("unknown test %s", test_name));
+      "blend_full":      test_blend_full();
+      default:           fail($sformatf("unknown test %s", name));
     endcase
+  endtask
 
+  task automatic close_test();
     wait_output(5000.0);
     wait_memory_idle(5000.0);
     if (model.output_words == 0) fail("no output at all");
     $display("run %s: %0d frames, %0d output words, %0d write and %0d read bursts", test_name,
              model.frames.size(), model.output_words, u_memory.write_bursts, u_memory.read_bursts);
+  endtask
+
+  // The DUT is held in reset while the bench state goes back to its values at
+  // time zero, so no monitor can call the model while it is replaced. The next
+  // test's power_up releases the resets.
+  task automatic restart_bench();
+    core_rst_n    = 1'b0;
+    pix_in_rst_n  = 1'b0;
+    pix_out_rst_n = 1'b0;
+    mem_rst_n     = 1'b0;
+
+    // Clocks
+    pix_out_running   = 1;
+    pix_out_period_ns = 1.675;
+    fork
+      hold_reset(CORE, 8);
+      hold_reset(PIX_IN, 8);
+      hold_reset(PIX_OUT, 8);
+      hold_reset(MEM, 8);
+    join
+
+    // Video source
+    vin_valid  <= 1'b0;
+    vin_data   <= '0;
+    vin_sof    <= 1'b0;
+    vin_eol    <= 1'b0;
+    vin_vblank <= 1'b1;
+
+    // Model and stimulus
+    model          = new();
+    stimulus       = new();
+    u_memory.model = model;
+
+    // Run state
+    drop_words     = 1'b0;
+    allow_underrun = 1'b0;
+    measuring      = 1'b0;
+    stall_cycles   = 0;
+    underrun_gaps  = 0;
+    bubble_word    = -1;
+    gap_line       = -1;
+    gap_word       = 0;
+    gap_cycles     = 0;
+    config_gap     = 0;
+    suppress_sof   = 1'b0;
+    capture_output = 1'b0;
+    output_pixels.delete();
+    watched_base   = 32'h0;
+    watched_reads  = 0;
+
+    // Monitors
+    core_run_edges  = 0;
+    out_run_edges   = 0;
+    out_reset_edges = 0;
+    sink_line_open  = 1'b0;
+
+    // Memory settings
+    u_memory.aw_stall_percent  = 20;
+    u_memory.w_stall_percent   = 20;
+    u_memory.ar_stall_percent  = 20;
+    u_memory.r_stall_percent   = 20;
+    u_memory.latency_min_ns    = 100.0;
+    u_memory.latency_max_ns    = 300.0;
+    u_memory.aw_hold_until     = 0.0;
+    u_memory.w_hold_until      = 0.0;
+    u_memory.ar_hold_until     = 0.0;
+    u_memory.r_hold_until      = 0.0;
+    u_memory.write_error_armed = 1'b0;
+    u_memory.read_error_armed  = 1'b0;
+    u_memory.read_error_all    = 1'b0;
+    u_memory.read_error_slot   = -1;
+
+    // Memory traffic and contents
+    u_memory.write_bursts        = 0;
+    u_memory.read_bursts         = 0;
+    u_memory.write_beats         = 0;
+    u_memory.read_beats          = 0;
+    u_memory.write_beat_in_burst = 0;
+    u_memory.read_beat_in_burst  = 0;
+    u_memory.write_burst_length  = 0;
+    u_memory.read_burst_length   = 0;
+    u_memory.requests_seen       = 0;
+    u_memory.aw_wait_longest     = 0.0;
+    u_memory.w_wait_longest      = 0.0;
+    u_memory.storage.delete();
+  endtask
+
+  // ==========================================================================
+  // Main
+  // ==========================================================================
+
+  initial begin
+    string period_text;
+    string next_test;
+    real   watchdog_ns;
+
+    model          = new();
+    stimulus       = new();
+    u_memory.model = model;
+    if ($value$plusargs("test=%s", test_name)) begin
+    end
+    next_test = "";
+    void'($value$plusargs("then=%s", next_test));
+    if ($value$plusargs("period_ns=%s", period_text)) core_period_ns = period_text.atoreal();
+    u_memory.verbose = $test$plusargs("verbose");
+
+    watchdog_ns = watchdog_of(test_name);
+    if (next_test != "") watchdog_ns += watchdog_of(next_test);
+    fork
+      begin
+        #(watchdog_ns);
+        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
+      end
+    join_none
+
+    run_test(test_name);
+    close_test();
+
+    // A second test from +then= runs on a restarted bench
+    if (next_test != "") begin
+      restart_bench();
+      test_name = next_test;
+      run_test(test_name);
+      close_test();
+    end
+
     if (!failed) $display("BENCH PASS");
     $finish;
   end
diff --git a/tb/od_model_pkg.sv b/tb/od_model_pkg.sv
index c0b6ed1..6705532 100644
--- a/tb/od_model_pkg.sv
+++ b/tb/od_model_pkg.sv
@@ -280,6 +280,7 @@ package od_model_pkg;
     int          fraction_i;
     int          fraction_j;
     int          fraction_k;
+    int          scale;
 
     corner     = lut.corners(channel, n2 >> 7, n1 >> 7, n0 >> 7);
     fraction_i = fraction_of(n2);
@@ -298,7 +299,10 @@ package od_model_pkg;
     value = raw + offset;
     if (value < 0) value = 0;
     if (value > 1023) value = 1023;
-    return raw + (((value - raw) * weight + 128) >>> 8);
+
+    // A weight of 255 blends as 256, so the table's value is taken exactly
+    scale = (weight == 255) ? 256 : weight;
+    return raw + (((value - raw) * scale + 128) >>> 8);
   endfunction
 
   // ==========================================================================
diff --git a/tb/od_stimulus_pkg.sv b/tb/od_stimulus_pkg.sv
index 8ec8609..39c2cf2 100644
--- a/tb/od_stimulus_pkg.sv
+++ b/tb/od_stimulus_pkg.sv
@@ -12,6 +12,7 @@ package od_stimulus_pkg;
   localparam int STYLE_MIXED  = 0;
   localparam int STYLE_STILL  = 1;
   localparam int STYLE_SMOOTH = 2;
+  localparam int STYLE_SWING  = 3;
 
   class OdStimulus;
     word_queue_t config_words;
@@ -62,6 +63,9 @@ package od_stimulus_pkg;
         STYLE_SMOOTH: begin
           return (x * 3 + y * 37 + seed * 101 + channel * 211) % 1024;
         end
+        STYLE_SWING: begin
+          return swing_level((block + 3 * y + 5 * channel) % 16, seed);
+        end
         default: begin
           level = hash3(seed + 7, block, y * 3 + channel) % 1024;
           case (hash3(seed, block + 4096 * channel, y) % 6)
@@ -76,6 +80,23 @@ package od_stimulus_pkg;
       endcase
     endfunction
 
+    // Uniform blocks of 0, 300, 700 or 1023, which the codec keeps in their
+    // table cells, so N-1 and N-2 are known from the frame number alone. Places
+    // 0 to 11 repeat sequences of 2, 4 and 3 frames in every phase, so every
+    // frame from the third on holds each of their transitions.
+    static function int swing_level(int place, int frame);
+      case (place)
+        0, 1:       return ((frame + place) % 2 == 0) ? 1023 : 0;
+        2, 3, 4, 5: return ((frame + place) % 4 < 2) ? 0 : 1023;
+        6, 7, 8:    return ((frame + place) % 3 == 2) ? 700 : 0;
+        9, 10, 11:  return ((frame + place) % 3 == 2) ? 300 : 1023;
+        12:         return 0;
+        13:         return 1023;
+        14:         return 300;
+        default:    return 700;
+      endcase
+    endfunction
+
     static function pixel_t pixel_value(int style, int seed, int x, int y);
       return make_pixel(channel_value(style, seed, x, y, 0), channel_value(style, seed, x, y, 1),
                         channel_value(style, seed, x, y, 2));
@@ -149,6 +170,40 @@ package od_stimulus_pkg;
       end
     endfunction
 
+    // Level class of a table index (0 low, 1 mid, 2 high). The table is flat
+    // across each class, so levels of 0, 128 to 767 and 896 to 1023
+    // interpolate to their class's offset exactly.
+    static function int class_of_index(int index);
+      if (index == 0) return 0;
+      if (index >= 7) return 2;
+      return 1;
+    endfunction
+
+    // Full-scale offsets in the direction of the step from N-1 to N, reversed
+    // when N returns to N-2, so a flicker between 0 and 1023 lands on 511
+    static function int swing_offset(int class2, int class1, int class0);
+      int direction;
+
+      direction = (class0 > class1) ? 1 : ((class0 < class1) ? -1 : 0);
+      if (class2 == class0) direction = -direction;
+      if (direction > 0) return 511;
+      if (direction < 0) return -512;
+      return 0;
+    endfunction
+
+    function void swing_table();
+      for (int c = 0; c < channel_count; c++) begin
+        for (int i = 0; i < point_count; i++) begin
+          for (int j = 0; j < point_count; j++) begin
+            for (int k = 0; k < point_count; k++) begin
+              table_point[c][i][j][k] = swing_offset(class_of_index(i), class_of_index(j),
+                                                     class_of_index(k));
+            end
+          end
+        end
+      end
+    endfunction
+
     // ========================================================================
     // Packets
     // ========================================================================

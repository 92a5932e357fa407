--- a/rtl/kernel_unit.sv
+++ b/rtl/kernel_unit.sv
@@ -282,7 +282,7 @@
       res_integral <= '0;
     end else begin
       res_tone <= integral_tone;
-      res_state <= $signed(integral) >= threshold;
+      res_state <= $signed(integral) > threshold;
       res_integral <= integral;
     end
   end
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "seconds": 10,
     "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                  "+test=boundary", "+test=resets", "+test=backpressure", "+test=weights", "+test=table",
-                 "+test=illegal", "+test=timing"]
+                 "+test=illegal", "+test=timing", "+test=ties"]
   },
   "spec": "doc/spec.rst",
   "model": "tb/readout_model.sv",
--- a/tb/readout_model.sv
+++ b/tb/readout_model.sv
@@ -48,6 +48,17 @@ package readout_model_pkg;
 
   typedef longint value_list_t[$];
 
+  // a checked result, kept for a test that sorts its cases
+  typedef struct {
+    int tone;
+    bit parity;
+    longint integral;
+    longint threshold;
+    int threshold_count;
+    bit state;
+    longint last_cycle;
+  } result_entry_t;
+
   // quarter-wave table
   function automatic int quarter_table(int k);
     real angle;
@@ -202,6 +213,7 @@ package readout_model_pkg;
     int tone_count;
     int samples;
     int shot;
+    bit parity;
     int sample_i[512];
     int sample_q[512];
     longint increments[8][$];
@@ -285,6 +297,10 @@ package readout_model_pkg;
     int bank_shot;
     int next_sequence;
 
+    // Windows alternate between the two threshold copies from the core reset on, so the first
+    // window after a reset has parity 0.
+    bit next_parity;
+
     // results and banks behind the head
     window_record result_windows[$];
     int result_tone;
@@ -294,6 +310,16 @@ package readout_model_pkg;
     int overruns;
     bit ready_always_high;
 
+    // last result on the res_ outputs, which hold it while res_valid is low
+    bit result_held;
+    bit [2:0] held_tone;
+    bit held_state;
+    bit [31:0] held_integral;
+
+    // checked results kept for a test
+    bit keep_results;
+    result_entry_t kept_results[$];
+
     // frame being received from the drain
     bit frame_open;
     bank_record frame_bank;
@@ -382,9 +408,11 @@ package readout_model_pkg;
       window = null;
       filling = null;
       bank_shot = 0;
+      next_parity = 0;
       next_sequence = 0;
       result_windows.delete();
       result_tone = 0;
+      result_held = 0;
       completed.delete();
       last_handed = null;
       physical_next = 0;
@@ -605,6 +633,8 @@ package readout_model_pkg;
       window.window_length = filling.window_length;
       window.tone_count = filling.tone_count;
       window.shot = bank_shot;
+      window.parity = next_parity;
+      next_parity = !next_parity;
       window.bank = filling;
       for (int t = 0; t < window.tone_count; t++) begin
         window.increments[t] = setting_candidates(t, cycle);
@@ -725,6 +755,14 @@ package readout_model_pkg;
         else if (record.last_cycle + RESULT_LATENCY + tone < cycle)
           fail("bench: an expected result was skipped");
       end
+      if (res_valid) begin
+        result_held = 1;
+        held_tone = res_tone;
+        held_state = res_state;
+        held_integral = res_integral;
+      end else if (result_held && (res_tone != held_tone || res_state != held_state || res_integral != held_integral))
+        fail($sformatf("res_ outputs changed while res_valid was low: tone %0d state %0d integral %0d, last result tone %0d state %0d integral %0d",
+                       res_tone, res_state, int'(res_integral), held_tone, held_state, int'(held_integral)));
       if (res_valid && !expected) begin
         fail($sformatf("unexpected result: tone %0d integral %0d state %0d", res_tone, int'(res_integral), res_state));
         return;
@@ -786,11 +824,15 @@ package readout_model_pkg;
       end
       state_ok = 0;
       foreach (record.thresholds[tone][n])
-        if ((observed >= record.thresholds[tone][n]) == res_state)
+        if ((observed > record.thresholds[tone][n]) == res_state)
           state_ok = 1;
       if (!state_ok)
-        fail($sformatf("tone %0d state is %0d for integral %0d and threshold %0d (window with its last sample at cycle %0d)",
+        fail($sformatf("tone %0d state is %0d for integral %0d and threshold %0d, expected integral > threshold (window with its last sample at cycle %0d)",
                        tone, res_state, observed, record.thresholds[tone][0], record.last_cycle));
+      if (keep_results)
+        kept_results.push_back('{tone: tone, parity: record.parity, integral: observed,
+                                 threshold: record.thresholds[tone][0], threshold_count: record.thresholds[tone].size(),
+                                 state: res_state, last_cycle: record.last_cycle});
     endfunction
 
     // ---------------------------------------------------------------------------------------
--- a/tb/readout_tb.sv
+++ b/tb/readout_tb.sv
@@ -828,6 +828,7 @@ module readout_tb;
       "table": test_table();
       "illegal": test_illegal();
       "timing": test_timing();
+      "ties": test_ties();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1339,4 +1340,174 @@ module readout_tb;
     stop_traffic();
   endtask
 
+  // Integrals equal to their thresholds, one above and one below, on both threshold copies and at
+  // both saturation limits. Tones 0 and 1 saturate, tones 2 and 3 do not.
+  localparam int TIES_TONES = 4;
+  localparam int TIES_POINTS = 34;
+  localparam int TIES_WINDOWS = 8;
+  localparam int TIES_SAMPLE = 511;
+
+  function automatic bit [31:0] ties_weight(int tone);
+    case (tone)
+      0: return {16'sh8000, 16'sh7FFF};
+      1: return {16'sh7FFF, 16'sh8000};
+      2: return {16'(-77), 16'(1234)};
+      default: return {16'(3), 16'(-5)};
+    endcase
+  endfunction
+
+  // constant samples at phase 0 and one weight on every point
+  function automatic longint constant_integral(int sample_i, int sample_q, bit [31:0] weight, int points);
+    longint sum_i;
+    longint sum_q;
+    int point_i;
+    int point_q;
+    sum_i = 8 * (longint'(sample_i) * table_cosine(0) + longint'(sample_q) * table_sine(0));
+    sum_q = 8 * (longint'(sample_q) * table_cosine(0) - longint'(sample_i) * table_sine(0));
+    point_i = int'(saturate(round_half_up(sum_i, 6), 16));
+    point_q = int'(saturate(round_half_up(sum_q, 6), 16));
+    return longint'(kernel_integral(points * kernel_term(point_i, point_q, weight)));
+  endfunction
+
+  // Tones 2 and 3 step through tie, above and below with period 3, so over six windows every
+  // relation meets both parities, and the threshold changes at every window boundary.
+  function automatic longint ties_threshold(int tone, int window, longint integral);
+    case (tone)
+      0: return (window % 4 < 2) ? INT_MAX : INT_MAX - 1;
+      1: return (window % 4 < 2) ? INT_MIN : INT_MIN + 1;
+      default: begin
+        if (window >= 6)
+          return tone == 2 ? INT_MIN : INT_MAX;
+        case ((window + tone) % 3)
+          0: return integral;
+          1: return integral - 1;
+          default: return integral + 1;
+        endcase
+      end
+    endcase
+  endfunction
+
+  function automatic int relation(longint integral, longint threshold);
+    if (integral == threshold)
+      return 0;
+    return integral > threshold ? 1 : 2;
+  endfunction
+
+  task automatic test_ties();
+    string relation_names[3] = '{"tie", "above", "below"};
+    longint integrals[TIES_TONES];
+    int planned[TIES_TONES][2][3];
+    int counts[TIES_TONES][2][3];
+    bit seen[TIES_WINDOWS][TIES_TONES];
+    int window;
+    longint previous_last;
+
+    // plan
+    foreach (integrals[t])
+      integrals[t] = constant_integral(TIES_SAMPLE, TIES_SAMPLE, ties_weight(t), TIES_POINTS);
+    if (integrals[0] != INT_MAX || integrals[1] != INT_MIN)
+      model.fail($sformatf("bench: tones 0 and 1 give %0d and %0d, not the saturation limits", integrals[0], integrals[1]));
+    if (integrals[2] <= INT_MIN + 1 || integrals[2] >= INT_MAX - 1 || integrals[3] <= INT_MIN + 1 || integrals[3] >= INT_MAX - 1)
+      model.fail("bench: tones 2 and 3 must not reach the saturation limits");
+    foreach (planned[t, p, r])
+      planned[t][p][r] = 0;
+    for (int w = 0; w < TIES_WINDOWS; w++)
+      for (int t = 0; t < TIES_TONES; t++)
+        planned[t][w % 2][relation(integrals[t], ties_threshold(t, w, integrals[t]))]++;
+    for (int t = 2; t < TIES_TONES; t++)
+      for (int p = 0; p < 2; p++)
+        for (int r = 0; r < 3; r++)
+          if (planned[t][p][r] == 0)
+            model.fail($sformatf("bench: the plan has no %s case for tone %0d at parity %0d", relation_names[r], t, p));
+
+    // settings, weights and the first window's thresholds
+    configure(TIES_TONES, TIES_POINTS, 1);
+    for (int t = 0; t < TIES_TONES; t++) begin
+      ring_write(ADDR_PHASE_INC + t, 0);
+      ring_write(ADDR_THRESHOLD + t, ties_threshold(t, 0, integrals[t]));
+    end
+    for (int t = 0; t < TIES_TONES; t++)
+      for (int p = 0; p < TIES_POINTS; p++) begin
+        weights[t * 64 + p] = ties_weight(t);
+        ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64 + p]);
+        if (ring_queue.size() > 12)
+          while (ring_queue.size() > 3)
+            @(negedge ring_clk);
+      end
+    settle();
+
+    // back-to-back windows, each writing the thresholds of the next
+    data_mode = DATA_CONSTANT;
+    constant_i = TIES_SAMPLE;
+    constant_q = TIES_SAMPLE;
+    model.keep_results = 1;
+    model.kept_results.delete();
+    windows_to_start = TIES_WINDOWS;
+    adc_mode = ADC_BACK_TO_BACK;
+    for (int w = 0; w < TIES_WINDOWS; w++) begin
+      wait_window_open();
+      if (w + 1 < TIES_WINDOWS)
+        for (int t = 0; t < TIES_TONES; t++)
+          ring_write(ADDR_THRESHOLD + t, ties_threshold(t, w + 1, integrals[t]));
+      while (model.window_open)
+        @(negedge clk);
+    end
+    while (model.result_windows.size() > 0)
+      @(negedge clk);
+    model.keep_results = 0;
+
+    // sort the results into cases
+    foreach (counts[t, p, r])
+      counts[t][p][r] = 0;
+    foreach (seen[w, t])
+      seen[w][t] = 0;
+    window = -1;
+    previous_last = -1;
+    foreach (model.kept_results[n]) begin
+      result_entry_t entry;
+      longint threshold;
+      entry = model.kept_results[n];
+      if (entry.last_cycle != previous_last) begin
+        window++;
+        previous_last = entry.last_cycle;
+      end
+      if (window >= TIES_WINDOWS || entry.tone >= TIES_TONES) begin
+        model.fail($sformatf("ties: result of tone %0d in window %0d is not planned", entry.tone, window));
+        continue;
+      end
+      threshold = ties_threshold(entry.tone, window, integrals[entry.tone]);
+      if (entry.threshold_count != 1)
+        model.fail($sformatf("bench: the threshold of tone %0d in window %0d is not settled", entry.tone, window));
+      if (entry.parity != 1'(window))
+        model.fail($sformatf("ties: window %0d has parity %0d", window, entry.parity));
+      if (entry.state != (entry.integral > entry.threshold))
+        model.fail($sformatf("ties: window %0d tone %0d (%s, parity %0d): state %0d for integral %0d and threshold %0d, expected %0d",
+                             window, entry.tone, relation_names[relation(entry.integral, entry.threshold)], entry.parity,
+                             entry.state, entry.integral, entry.threshold, entry.integral > entry.threshold));
+      if (entry.integral != integrals[entry.tone] || entry.threshold != threshold) begin
+        model.fail($sformatf("ties: window %0d tone %0d gave integral %0d against threshold %0d, planned %0d against %0d",
+                             window, entry.tone, entry.integral, entry.threshold, integrals[entry.tone], threshold));
+        continue;
+      end
+      seen[window][entry.tone] = 1;
+      counts[entry.tone][entry.parity][relation(entry.integral, entry.threshold)]++;
+    end
+
+    // every planned case, and the count of each kind
+    for (int w = 0; w < TIES_WINDOWS; w++)
+      for (int t = 0; t < TIES_TONES; t++)
+        if (!seen[w][t])
+          model.fail($sformatf("ties: planned case not seen: window %0d tone %0d, integral %0d against threshold %0d",
+                               w, t, integrals[t], ties_threshold(t, w, integrals[t])));
+    for (int t = 0; t < TIES_TONES; t++)
+      for (int p = 0; p < 2; p++) begin
+        $display("ties: tone %0d parity %0d integral %0d: %0d tie, %0d above, %0d below", t, p, integrals[t],
+                 counts[t][p][0], counts[t][p][1], counts[t][p][2]);
+        for (int r = 0; r < 3; r++)
+          if (counts[t][p][r] != planned[t][p][r])
+            model.fail($sformatf("ties: tone %0d parity %0d had %0d %s cases, planned %0d", t, p, counts[t][p][r],
+                                 relation_names[r], planned[t][p][r]));
+      end
+  endtask
+
 endmodule

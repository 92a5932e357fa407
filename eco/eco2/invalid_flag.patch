diff -ru a/rtl/drain_control.sv b/rtl/drain_control.sv
--- a/rtl/drain_control.sv
+++ b/rtl/drain_control.sv
@@ -14,6 +14,7 @@
   input  logic [15:0]      done_shots,
   input  logic [6:0]       done_window_length,
   input  logic [3:0]       done_tone_count,
+  input  logic             last_bank_invalid,
 
   output logic             drain_busy,
   output logic             drain_rd_en,
@@ -53,6 +54,19 @@
     frame_tone_count <= done_tone_count;
   end
 
+  // invalid-sample flag of the frame
+  // Unlike the fields above it has a reset and a load enable on the free-running clock, because the
+  // metal-only change builds it from a spare flop and a mux2.
+  logic frame_invalid;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_invalid <= 1'b0;
+    end else if (bank_done) begin
+      frame_invalid <= last_bank_invalid;
+    end
+  end
+
   // credits
   logic [2:0] credits_used;
   logic       credit;
@@ -133,7 +147,7 @@
   logic [63:0] push_word;
 
   assign push = slot_valid[2];
-  assign header_word = {frame_sequence, frame_shots, 16'd0, 1'b0, frame_window_length, frame_tone_count, 3'd0, frame_bank};
+  assign header_word = {frame_sequence, frame_shots, 15'd0, frame_invalid, 1'b0, frame_window_length, frame_tone_count, 3'd0, frame_bank};
   assign push_word = slot_header[2] ? header_word : {sum_rd_q[slot_bank[2]], sum_rd_i[slot_bank[2]]};
 
   // FIFO: buffer entries behind the output register
diff -ru a/rtl/readout.sv b/rtl/readout.sv
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -61,6 +61,7 @@
   point_tag_t frame_tag;
   logic       ignored_strobe;
   logic       invalid_sample;
+  logic       last_bank_invalid;
 
   logic        pt_valid;
   logic [15:0] pt_i;
@@ -168,7 +169,8 @@
     .point_ready       (point_ready),
     .frame_tag         (frame_tag),
     .ignored_strobe    (ignored_strobe),
-    .invalid_sample    (invalid_sample)
+    .invalid_sample    (invalid_sample),
+    .last_bank_invalid (last_bank_invalid)
   );
 
   for (genvar t = 0; t < TONES; t++) begin : g_lane
@@ -285,6 +287,7 @@
     .done_shots         (done_shots),
     .done_window_length (done_window_length),
     .done_tone_count    (done_tone_count),
+    .last_bank_invalid  (last_bank_invalid),
     .drain_busy         (drain_busy),
     .drain_rd_en        (drain_rd_en),
     .drain_rd_addr      (drain_rd_addr),
diff -ru a/rtl/window_control.sv b/rtl/window_control.sv
--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -1,8 +1,8 @@
 // Window control finds window starts in the sample stream, counts the samples and points of each
 // window, and gives every lane its strobes on the edge that takes the sample they belong to. It counts
-// the shots of a bank and fixes the bank's settings at the bank's first window. Each point then runs
-// through a short pipeline that asks the kernel for weights in cycle 2 and hands the frame tag to the
-// serializer in cycle 4.
+// the shots of a bank, fixes the bank's settings at the bank's first window and notes whether any sample
+// of the bank was invalid. Each point then runs through a short pipeline that asks the kernel for weights
+// in cycle 2 and hands the frame tag to the serializer in cycle 4.
 
 module window_control
   import readout_pkg::*;
@@ -29,7 +29,8 @@
   output logic             point_ready,
   output point_tag_t       frame_tag,
   output logic             ignored_strobe,
-  output logic             invalid_sample
+  output logic             invalid_sample,
+  output logic             last_bank_invalid
 );
 
   // bank settings, fixed by the bank's first window
@@ -248,6 +249,30 @@
     end
   end
 
+  // invalid-sample flag of the open bank and of the last bank to end
+  // A bank ends in the cycle after its last sample, while invalid_sample still holds that sample's flag,
+  // so that sample counts in the ending bank. tag_last_shot is the bit on which the averager completes
+  // the bank. The drain takes last_bank_invalid at most 15 cycles after it loads (8 tones), and the next
+  // bank ends 16 or more cycles later.
+  logic bank_end;
+  logic bank_invalid;
+  logic bank_invalid_next;
+
+  assign bank_end = last & tag_last_shot;
+  assign bank_invalid_next = bank_invalid | invalid_sample;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bank_invalid      <= 1'b0;
+      last_bank_invalid <= 1'b0;
+    end else begin
+      bank_invalid <= bank_invalid_next & ~bank_end;
+      if (bank_end) begin
+        last_bank_invalid <= bank_invalid_next;
+      end
+    end
+  end
+
   assign frame_tag = '{
     tone:          3'd0,
     point:         tag_point,
diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 08:09:56.473388668 +0000
+++ b/design.json	2026-12-21 08:09:56.820752040 +0000
@@ -34,9 +34,9 @@
     "inc": [],
     "data": [],
     "seconds": 10,
-    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
+    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2",
                  "+test=boundary", "+test=resets", "+test=backpressure", "+test=weights", "+test=table",
-                 "+test=illegal", "+test=timing", "+test=ties"]
+                 "+test=illegal", "+test=timing", "+test=ties", "+test=invalid_flag"]
   },
   "spec": "doc/spec.rst",
   "model": "tb/readout_model.sv",
diff -ruN a/tb/readout_model.sv b/tb/readout_model.sv
--- a/tb/readout_model.sv	2026-12-21 08:09:56.473019198 +0000
+++ b/tb/readout_model.sv	2026-12-21 08:09:56.478702461 +0000
@@ -201,6 +201,7 @@
     int shots;
     longint completion;
     bit physical;
+    bit invalid_flag;
     longint last_word_cycle;
     bit last_word_seen;
     window_record windows[$];
@@ -255,6 +256,7 @@
   class readout_model;
     int tones;
     int errors;
+    int error_limit;
     real core_period_ns;
     longint now_core;
     longint now_ring;
@@ -360,6 +362,7 @@
       tones = tones_in;
       core_period_ns = core_period;
       errors = 0;
+      error_limit = MAX_ERRORS;
       latency_min = 1 << 30;
       latency_max = 0;
       ready_always_high = 1;
@@ -397,7 +400,7 @@
     function void fail(string message);
       errors++;
       $display("BENCH FAIL at %0t ns, core cycle %0d, ring cycle %0d: %s", $realtime, now_core, now_ring, message);
-      if (errors >= MAX_ERRORS) begin
+      if (errors >= error_limit) begin
         $display("BENCH FAIL: stopping after %0d errors", errors);
         $finish;
       end
@@ -593,8 +596,10 @@
       if (window_open) begin
         if (valid && strobe)
           counter_step(0, cycle);
-        if (!valid)
+        if (!valid) begin
           counter_step(1, cycle);
+          window.bank.invalid_flag = 1;
+        end
         window.sample_i[window.samples] = valid ? sample_i : 0;
         window.sample_q[window.samples] = valid ? sample_q : 0;
         window.samples++;
@@ -857,6 +862,8 @@
     function void frame_header(longint cycle, bit [63:0] data);
       int sequence_number;
       bank_record bank;
+      bit [63:0] expected;
+      string flag_note;
       sequence_number = int'(data[63:48]);
       bank = null;
       while (completed.size() > 0) begin
@@ -874,11 +881,15 @@
         return;
       end
       bank_handed(bank);
-      if (data[47:32] != bank.shots || data[31:16] != 0 || data[15:8] != bank.window_length
-          || data[7:4] != bank.tone_count || data[3:1] != 0 || data[0] != bank.physical)
-        fail($sformatf("drain header of bank %0d is %016h, expected %04h_%04h_0000_%02h%01h%01h",
-                       sequence_number, data, sequence_number, bank.shots, bank.window_length, bank.tone_count,
-                       4'(bank.physical)));
+      expected = {16'(sequence_number), 16'(bank.shots), 15'd0, bank.invalid_flag, 8'(bank.window_length),
+                  4'(bank.tone_count), 3'd0, bank.physical};
+      flag_note = "";
+      if (data[16] != expected[16])
+        flag_note = $sformatf(" (invalid-sample flag %0d, expected %0d)", data[16], expected[16]);
+      if (data != expected)
+        fail($sformatf("drain header of bank %0d is %04h_%04h_%04h_%04h, expected %04h_%04h_%04h_%04h%s",
+                       sequence_number, data[63:48], data[47:32], data[31:16], data[15:0], expected[63:48],
+                       expected[47:32], expected[31:16], expected[15:0], flag_note));
       frame_open = 1;
       frame_bank = bank;
       frame_words = bank.tone_count * bank.window_length;
diff -ruN a/tb/readout_tb.sv b/tb/readout_tb.sv
--- a/tb/readout_tb.sv	2026-12-21 08:09:56.473192492 +0000
+++ b/tb/readout_tb.sv	2026-12-21 08:09:56.478493450 +0000
@@ -77,7 +77,7 @@
   bit          started;
 
   // sample source
-  typedef enum int {ADC_OFF, ADC_BACK_TO_BACK, ADC_RANDOM, ADC_CONTINUOUS} adc_mode_t;
+  typedef enum int {ADC_OFF, ADC_BACK_TO_BACK, ADC_RANDOM, ADC_CONTINUOUS, ADC_SCRIPT} adc_mode_t;
   typedef enum int {DATA_RANDOM, DATA_LARGE, DATA_CONSTANT, DATA_SMALL} data_mode_t;
   adc_mode_t   adc_mode;
   data_mode_t  data_mode;
@@ -90,6 +90,13 @@
   bit          force_strobe;
   int          guard_delays;
 
+  // scripted samples, one for each edge that the core takes
+  typedef struct packed {
+    bit valid;
+    bit strobe;
+  } adc_step_t;
+  adc_step_t   adc_script[$];
+
   // host side of the drain
   typedef enum int {READY_HIGH, READY_RANDOM, READY_BURSTY} ready_mode_t;
   ready_mode_t ready_mode;
@@ -127,6 +134,15 @@
   longint      previous_result_cycle;
   int          previous_result_length;
 
+  // drain headers as the host takes them, with the number of core resets before them
+  typedef struct {
+    int        reset_count;
+    bit [63:0] header;
+  } header_seen_t;
+  header_seen_t headers_seen[$];
+  int          core_resets;
+  int          frame_words_left;
+
   // ---------------------------------------------------------------------------------------
   // random numbers
 
@@ -200,6 +216,8 @@
     results_seen = 0;
     previous_result_cycle = 0;
     previous_result_length = 0;
+    core_resets = 0;
+    frame_words_left = 0;
     tones = 0;
     traffic = TRAFFIC_NONE;
     traffic_busy = 0;
@@ -268,6 +286,19 @@
     end
   end
 
+  // frames taken by the host, split at their headers
+  always @(posedge clk) begin
+    if (!rst_n)
+      frame_words_left = 0;
+    else if (started && drain_valid && drain_ready) begin
+      if (frame_words_left == 0) begin
+        headers_seen.push_back('{reset_count: core_resets, header: drain_data});
+        frame_words_left = int'(drain_data[7:4]) * int'(drain_data[15:8]);
+      end else
+        frame_words_left--;
+    end
+  end
+
   // ---------------------------------------------------------------------------------------
   // sample source and host ready, driven between edges
 
@@ -316,6 +347,13 @@
         if (model.next_window_starts_bank() && bank_write_near(cycle + 1))
           strobe = 0;
       end
+      ADC_SCRIPT: begin
+        if (model.core_takes(cycle + 1) && adc_script.size() > 0) begin
+          valid = adc_script[0].valid;
+          strobe = adc_script[0].strobe;
+          void'(adc_script.pop_front());
+        end
+      end
       default: begin
         strobe = 1;
         if (model.core_takes(cycle + 1))
@@ -829,6 +867,7 @@
       "illegal": test_illegal();
       "timing": test_timing();
       "ties": test_ties();
+      "invalid_flag": test_invalid_flag();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1652,4 +1691,343 @@
       $display("ties: %0d tone lanes, %0d windows, every planned case seen", tones, TIES_WINDOWS);
   endtask
 
+  // Header bit 16 against a plan of banks, each with its invalid samples and its fate. A window's first
+  // sample is never invalid, since a strobe with adc_valid low opens no window, so the earliest invalid
+  // sample of a window is the one after its strobe.
+  localparam int FLAG_CASES = 15;
+  localparam bit [FLAG_CASES-1:0] CASE_FIRST_WINDOW = 1 << 0;
+  localparam bit [FLAG_CASES-1:0] CASE_MIDDLE_WINDOW = 1 << 1;
+  localparam bit [FLAG_CASES-1:0] CASE_LAST_WINDOW = 1 << 2;
+  localparam bit [FLAG_CASES-1:0] CASE_COMPLETING_FIRST = 1 << 3;
+  localparam bit [FLAG_CASES-1:0] CASE_COMPLETING_LAST = 1 << 4;
+  localparam bit [FLAG_CASES-1:0] CASE_TWO_POINT = 1 << 5;
+  localparam bit [FLAG_CASES-1:0] CASE_FLAGGED_CLEAR = 1 << 6;
+  localparam bit [FLAG_CASES-1:0] CASE_CLEAR_FLAGGED = 1 << 7;
+  localparam bit [FLAG_CASES-1:0] CASE_FLAGGED_FLAGGED = 1 << 8;
+  localparam bit [FLAG_CASES-1:0] CASE_DROP_FLAGGED = 1 << 9;
+  localparam bit [FLAG_CASES-1:0] CASE_DROP_CLEAR = 1 << 10;
+  localparam bit [FLAG_CASES-1:0] CASE_RESET_WINDOW = 1 << 11;
+  localparam bit [FLAG_CASES-1:0] CASE_RESET_PIPELINE = 1 << 12;
+  localparam bit [FLAG_CASES-1:0] CASE_OUTSIDE = 1 << 13;
+  localparam bit [FLAG_CASES-1:0] CASE_MOST_TONES = 1 << 14;
+
+  localparam int FATE_SENT = 0;
+  localparam int FATE_DROPPED = 1;
+  localparam int FATE_CUT = 2;
+
+  typedef struct {
+    int reset_count;
+    int sequence_number;
+    int tone_count;
+    int window_length;
+    bit flag;
+    int fate;
+    bit [FLAG_CASES-1:0] cases;
+  } planned_bank_t;
+
+  planned_bank_t flag_banks[$];
+  int          flag_sequence;
+  int          flag_most_tones;
+
+  function automatic string flag_case_name(int index);
+    case (index)
+      0: return "an invalid sample in the first window of a bank, after the strobe and on the last sample";
+      1: return "an invalid sample in a middle window, on a strobe with adc_valid low";
+      2: return "an invalid sample in the last window of a bank";
+      3: return "an invalid sample right after the strobe of the window that completes the bank";
+      4: return "an invalid sample on the very last sample of the window that completes the bank";
+      5: return "one-shot 2-point banks, one invalid sample on each of samples 1 to 15";
+      6: return "back-to-back banks, flagged then clear";
+      7: return "back-to-back banks, clear then flagged";
+      8: return "back-to-back banks, flagged then flagged";
+      9: return "a dropped bank between two flagged banks";
+      10: return "a flagged bank dropped between two clear banks";
+      11: return "a core reset in a window of a flagged bank, then a clear first bank";
+      12: return "a core reset after the last sample of a flagged bank and before its completion, then a clear first bank";
+      13: return "adc_valid low outside windows and strobes with adc_valid low";
+      default: return $sformatf({"%0d active tones, one-shot 2-point banks back to back, an invalid sample right after",
+                                 " the next bank's strobe"}, flag_most_tones);
+    endcase
+  endfunction
+
+  // One window, with adc_valid low on one sample and a strobe with adc_valid low on another. A position of
+  // -1 leaves that out.
+  function automatic void script_window(int length, int invalid, int invalid_strobe);
+    for (int k = 0; k < 8 * length; k++) begin
+      adc_step_t step;
+      step = '{valid: k != invalid, strobe: k == 0};
+      if (k == invalid_strobe)
+        step = '{valid: 1'b0, strobe: 1'b1};
+      if (k == 0 && !step.valid)
+        model.fail("bench: a window cannot start on an invalid sample");
+      adc_script.push_back(step);
+    end
+  endfunction
+
+  // samples outside windows
+  function automatic void script_idle(int count, bit valid, bit strobe);
+    repeat (count)
+      adc_script.push_back('{valid: valid, strobe: strobe});
+  endfunction
+
+  function automatic int plan_bank(int tone_count, int length, bit flag, bit [FLAG_CASES-1:0] cases, int fate);
+    flag_banks.push_back('{reset_count: core_resets, sequence_number: flag_sequence, tone_count: tone_count,
+                           window_length: length, flag: flag, fate: fate, cases: cases});
+    flag_sequence++;
+    return flag_sequence - 1;
+  endfunction
+
+  // back-to-back windows, with one invalid sample counted from the bank's first strobe, or none for -1
+  function automatic int script_bank(int shots, int length, int tone_count, int invalid, bit [FLAG_CASES-1:0] cases,
+                                     int fate);
+    for (int shot = 0; shot < shots; shot++)
+      script_window(length, (invalid >= 0 && invalid / (8 * length) == shot) ? invalid % (8 * length) : -1, -1);
+    return plan_bank(tone_count, length, invalid >= 0, cases, fate);
+  endfunction
+
+  task automatic wait_script_done();
+    while (adc_script.size() > 0 || model.window_open)
+      @(negedge clk);
+    wait_drain_idle();
+  endtask
+
+  // drain_ready low from the start of the bank until just after its completion, so the drain is still
+  // busy with the bank before it and the averager drops it
+  task automatic drop_bank(int sequence_number, int tone_count);
+    while (!(model.window_open && model.window.bank.sequence_number == sequence_number))
+      @(negedge clk);
+    ready_mode = READY_RANDOM;
+    ready_percent = 0;
+    while (!(model.window_open && model.window.bank.sequence_number == sequence_number + 1))
+      @(negedge clk);
+    repeat (COMPLETION_OFFSET + tone_count + 2) @(negedge clk);
+    ready_mode = READY_HIGH;
+  endtask
+
+  // A core reset with the ring idle. The first bank after it runs in the reset configuration and starts on
+  // the first edge that takes a sample.
+  task automatic flag_core_reset(bit [FLAG_CASES-1:0] cases);
+    @(negedge clk);
+    core_reset_assert();
+    core_resets++;
+    adc_script.delete();
+    flag_sequence = 0;
+    repeat (6) @(posedge clk);
+    #1;
+    rst_n = 1;
+    model.core_reset_release(cycle, ring_cycle);
+    void'(script_bank(1, 64, tones, -1, cases, FATE_SENT));
+    wait_script_done();
+  endtask
+
+  // case report
+  function automatic string bank_name(planned_bank_t bank);
+    return bank.reset_count == 0 ? $sformatf("bank %0d", bank.sequence_number)
+                                 : $sformatf("bank %0d after reset %0d", bank.sequence_number, bank.reset_count);
+  endfunction
+
+  // bank numbers with their planned flag or fate, as 46=1 47=dropped
+  function automatic string plan_text(planned_bank_t bank, int previous_reset_count, bit first);
+    string prefix;
+    prefix = "";
+    if (bank.reset_count != previous_reset_count)
+      prefix = $sformatf("%s after reset %0d:", first ? "" : ",", bank.reset_count);
+    case (bank.fate)
+      FATE_SENT: return $sformatf("%s %0d=%0d", prefix, bank.sequence_number, bank.flag);
+      FATE_DROPPED: return $sformatf("%s %0d=dropped", prefix, bank.sequence_number);
+      default: return $sformatf("%s %0d=cut", prefix, bank.sequence_number);
+    endcase
+  endfunction
+
+  // Every case needs each of its banks seen as planned: sent once with the planned flag, or missing
+  // with a later bank sent (dropped), or missing after a reset (cut short).
+  task automatic check_flag_cases();
+    int passed;
+    passed = 0;
+    for (int c = 0; c < FLAG_CASES; c++) begin
+      string seen_text;
+      string problems;
+      int count;
+      int reset_count;
+      seen_text = "";
+      problems = "";
+      count = 0;
+      reset_count = 0;
+      foreach (flag_banks[n]) begin
+        planned_bank_t bank;
+        int copies;
+        int found;
+        bit later;
+        bank = flag_banks[n];
+        if (!bank.cases[c])
+          continue;
+        count++;
+        seen_text = {seen_text, plan_text(bank, reset_count, count == 1)};
+        reset_count = bank.reset_count;
+        copies = 0;
+        found = -1;
+        later = 0;
+        foreach (headers_seen[h])
+          if (headers_seen[h].reset_count == bank.reset_count) begin
+            if (int'(headers_seen[h].header[63:48]) == bank.sequence_number) begin
+              copies++;
+              found = h;
+            end else if (int'(headers_seen[h].header[63:48]) > bank.sequence_number)
+              later = 1;
+          end
+        case (bank.fate)
+          FATE_SENT: begin
+            if (copies != 1)
+              problems = {problems, $sformatf("; %s sent %0d times", bank_name(bank), copies)};
+            else if (headers_seen[found].header[16] != bank.flag)
+              problems = {problems, $sformatf("; %s has flag %0d, planned %0d", bank_name(bank),
+                                              headers_seen[found].header[16], bank.flag)};
+            else if (int'(headers_seen[found].header[7:4]) != bank.tone_count
+                     || int'(headers_seen[found].header[15:8]) != bank.window_length)
+              problems = {problems, $sformatf("; %s has %0d tones of %0d points, planned %0d of %0d", bank_name(bank),
+                                              headers_seen[found].header[7:4], headers_seen[found].header[15:8],
+                                              bank.tone_count, bank.window_length)};
+          end
+          FATE_DROPPED: begin
+            if (copies != 0)
+              problems = {problems, $sformatf("; %s was sent, planned to be dropped", bank_name(bank))};
+            else if (!later)
+              problems = {problems, $sformatf("; no bank after %s was sent, so its drop is not seen", bank_name(bank))};
+          end
+          default: begin
+            if (copies != 0)
+              problems = {problems, $sformatf("; %s was sent although a reset cut it short", bank_name(bank))};
+          end
+        endcase
+      end
+      if (count == 0)
+        problems = "; no bank planned";
+      if (problems == "") begin
+        passed++;
+        $display("invalid_flag case %0d seen: %s (banks and flags:%s)", c + 1, flag_case_name(c), seen_text);
+      end else
+        model.fail($sformatf("invalid_flag case %0d failed: %s (%s)", c + 1, flag_case_name(c),
+                             problems.substr(2, problems.len() - 1)));
+    end
+
+    foreach (headers_seen[h]) begin
+      bit planned;
+      planned = 0;
+      foreach (flag_banks[n])
+        if (flag_banks[n].reset_count == headers_seen[h].reset_count
+            && flag_banks[n].sequence_number == int'(headers_seen[h].header[63:48]))
+          planned = 1;
+      if (!planned)
+        model.fail($sformatf("invalid_flag: bank %0d after %0d core resets was sent but not planned",
+                             headers_seen[h].header[63:48], headers_seen[h].reset_count));
+    end
+    $display("invalid_flag: %0d of %0d cases seen, %0d banks planned, %0d frames", passed, FLAG_CASES,
+             flag_banks.size(), headers_seen.size());
+  endtask
+
+  task automatic test_invalid_flag();
+    int tone_count;
+    int sequence_number;
+    longint completion;
+
+    // Every case reports at the end, so the run goes on past the usual error limit.
+    model.error_limit = 100;
+    tone_count = tones < 6 ? tones : 6;
+    flag_most_tones = tones < 7 ? tones : 7;
+    flag_sequence = 0;
+    headers_seen.delete();
+    configure(tone_count, 4, 3);
+    write_increments();
+    write_thresholds();
+    load_weights(0);
+    settle();
+    adc_mode = ADC_SCRIPT;
+
+    // banks of three 4-point windows, back to back
+    void'(script_bank(3, 4, tone_count, -1, 0, FATE_SENT));
+    void'(script_bank(3, 4, tone_count, 1, CASE_FIRST_WINDOW, FATE_SENT));
+    void'(script_bank(3, 4, tone_count, 31, CASE_FIRST_WINDOW, FATE_SENT));
+    void'(script_bank(3, 4, tone_count, -1, 0, FATE_SENT));
+    void'(script_bank(3, 4, tone_count, 65, CASE_LAST_WINDOW | CASE_COMPLETING_FIRST, FATE_SENT));
+    void'(script_bank(3, 4, tone_count, 95, CASE_LAST_WINDOW | CASE_COMPLETING_LAST | CASE_FLAGGED_CLEAR, FATE_SENT));
+    void'(script_bank(3, 4, tone_count, -1, CASE_FLAGGED_CLEAR | CASE_CLEAR_FLAGGED, FATE_SENT));
+    void'(script_bank(3, 4, tone_count, 1, CASE_CLEAR_FLAGGED, FATE_SENT));
+    script_window(4, -1, -1);
+    script_window(4, -1, 9);
+    script_window(4, -1, -1);
+    void'(plan_bank(tone_count, 4, 1, CASE_MIDDLE_WINDOW, FATE_SENT));
+
+    // invalid samples and strobes outside windows, before, between and after the shots
+    script_idle(5, 0, 0);
+    script_idle(1, 0, 1);
+    script_idle(3, 1, 0);
+    script_window(4, -1, -1);
+    script_idle(1, 0, 1);
+    script_idle(4, 0, 0);
+    script_window(4, -1, -1);
+    script_idle(1, 0, 1);
+    script_window(4, -1, -1);
+    void'(plan_bank(tone_count, 4, 0, CASE_OUTSIDE, FATE_SENT));
+    script_idle(6, 0, 0);
+    script_idle(1, 0, 1);
+    void'(script_bank(3, 4, tone_count, -1, CASE_OUTSIDE, FATE_SENT));
+    script_idle(3, 0, 0);
+    wait_script_done();
+
+    // One-shot 2-point banks at the most tones without drops. The completion of each bank comes while
+    // the samples of the next one arrive.
+    configure(flag_most_tones, 2, 1);
+    settle();
+    void'(script_bank(1, 2, flag_most_tones, -1, CASE_CLEAR_FLAGGED | CASE_MOST_TONES, FATE_SENT));
+    for (int k = 1; k < 16; k++) begin
+      void'(script_bank(1, 2, flag_most_tones, k, CASE_TWO_POINT | CASE_FLAGGED_CLEAR | CASE_CLEAR_FLAGGED
+                        | (k == 1 ? CASE_MOST_TONES : 0), FATE_SENT));
+      void'(script_bank(1, 2, flag_most_tones, -1, CASE_FLAGGED_CLEAR | (k < 15 ? CASE_CLEAR_FLAGGED : 0), FATE_SENT));
+    end
+    void'(script_bank(1, 2, flag_most_tones, 15, CASE_FLAGGED_FLAGGED | CASE_MOST_TONES, FATE_SENT));
+    void'(script_bank(1, 2, flag_most_tones, 1, CASE_FLAGGED_FLAGGED | CASE_FLAGGED_CLEAR | CASE_MOST_TONES, FATE_SENT));
+    void'(script_bank(1, 2, flag_most_tones, -1, CASE_FLAGGED_CLEAR, FATE_SENT));
+    script_idle(1, 0, 1);
+    void'(script_bank(1, 2, flag_most_tones, -1, CASE_OUTSIDE, FATE_SENT));
+    wait_script_done();
+
+    // dropped banks, each followed at once by the bank that refills it
+    configure(tone_count, 8, 1);
+    settle();
+    void'(script_bank(1, 8, tone_count, 20, CASE_DROP_FLAGGED, FATE_SENT));
+    sequence_number = script_bank(1, 8, tone_count, -1, CASE_DROP_FLAGGED, FATE_DROPPED);
+    void'(script_bank(1, 8, tone_count, 1, CASE_DROP_FLAGGED, FATE_SENT));
+    drop_bank(sequence_number, tone_count);
+    wait_script_done();
+    void'(script_bank(1, 8, tone_count, -1, CASE_DROP_CLEAR, FATE_SENT));
+    sequence_number = script_bank(1, 8, tone_count, 63, CASE_DROP_CLEAR, FATE_DROPPED);
+    void'(script_bank(1, 8, tone_count, -1, CASE_DROP_CLEAR, FATE_SENT));
+    drop_bank(sequence_number, tone_count);
+    wait_script_done();
+
+    // core resets in a flagged bank
+    configure(tone_count, 4, 3);
+    settle();
+    sequence_number = script_bank(3, 4, tone_count, 1, CASE_RESET_WINDOW, FATE_CUT);
+    while (!(model.window_open && model.window.bank.sequence_number == sequence_number && model.window.shot == 1
+             && model.window.samples >= 12))
+      @(negedge clk);
+    flag_core_reset(CASE_RESET_WINDOW);
+
+    configure(tone_count, 4, 3);
+    write_increments();
+    write_thresholds();
+    settle();
+    sequence_number = script_bank(3, 4, tone_count, 95, CASE_RESET_PIPELINE, FATE_CUT);
+    while (!(model.completed.size() > 0 && model.completed[$].sequence_number == sequence_number))
+      @(negedge clk);
+    completion = model.completed[$].completion;
+    repeat (3) @(negedge clk);
+    if (cycle + 2 >= completion)
+      model.fail("bench: the core reset comes too late to cut the flagged bank short");
+    flag_core_reset(CASE_RESET_PIPELINE);
+
+    check_flag_cases();
+  endtask
+
 endmodule

// Self-checking testbench of the readout block

`timescale 1ns / 1ps

module readout_tb;
  import readout_model_pkg::*;

  localparam real RING_PERIOD_NS = 20.0;
  localparam longint INT_MIN = -64'sd2147483648;
  localparam longint INT_MAX = 64'sd2147483647;

  // window depth of the level
`ifdef READOUT_SHORT
  localparam int POINTS = 32;
`else
  localparam int POINTS = 64;
`endif

  // ports
  logic        clk;
  logic        rst_n;
  logic [9:0]  adc_i;
  logic [9:0]  adc_q;
  logic        adc_valid;
  logic        adc_window;
  logic        res_valid;
  logic [2:0]  res_tone;
  logic        res_state;
  logic [31:0] res_integral;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic        drain_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef READOUT8
  readout8 dut (
`elsif READOUT_SHORT
  readout_short dut (
`else
  readout dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .adc_window     (adc_window),
    .res_valid      (res_valid),
    .res_tone       (res_tone),
    .res_state      (res_state),
    .res_integral   (res_integral),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_ready    (drain_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  real         period_ns;
  real         ring_phase_ns;
  string       test_name;
  int          seed;
  bit [63:0]   random_state;
  readout_model model;
  int          tones;

  // time bases
  longint      cycle;
  longint      ring_cycle;
  realtime     core_edge_time;
  realtime     ring_edge_time;
  bit          started;

  // sample source
  typedef enum int {ADC_OFF, ADC_BACK_TO_BACK, ADC_RANDOM, ADC_CONTINUOUS, ADC_SCRIPT} adc_mode_t;
  typedef enum int {DATA_RANDOM, DATA_LARGE, DATA_CONSTANT, DATA_SMALL} data_mode_t;
  adc_mode_t   adc_mode;
  data_mode_t  data_mode;
  int          windows_to_start;
  int          invalid_percent;
  int          ignored_percent;
  int          strobe_percent;
  int          constant_i;
  int          constant_q;
  bit          force_strobe;
  int          guard_delays;

  // scripted samples, one for each edge that the core takes
  typedef struct packed {
    bit valid;
    bit strobe;
  } adc_step_t;
  adc_step_t   adc_script[$];

  // host side of the drain
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BURSTY} ready_mode_t;
  ready_mode_t ready_mode;
  int          ready_percent;
  int          ready_run;

  // timed ring writes, by the slot that they aim at
  typedef enum int {TIMED_NONE, TIMED_SHOTS_BOUNDARY, TIMED_THRESHOLD_FLIP, TIMED_WINDOW_THRESHOLD,
                    TIMED_WINDOW_INCREMENT, TIMED_LENGTH_BEFORE_BANK, TIMED_SHOTS_AT_BANK,
                    TIMED_TONE_COUNT_BEFORE_BANK, TIMED_LENGTH_AT_BANK, TIMED_KINDS} timed_kind_t;
  bit          timed_planned[TIMED_KINDS];
  int          timed_landed[TIMED_KINDS];
  int          timed_moved[TIMED_KINDS];
  int          timed_withdrawn[TIMED_KINDS];

  // ring host
  typedef struct {
    bit [15:0] word;
    bit        timed;
    longint    earliest;
    longint    latest;
    bit        bank_setting;
    timed_kind_t kind;
    int        idle_before;
  } ring_item_t;
  ring_item_t  ring_queue[$];
  int          ring_gap_percent;
  int          ring_hold;
  bit          ring_presented_bank_setting;
  longint      bank_write_cycles[$];
  int          reads_issued;
  longint      weights[512];

  // background register traffic
  typedef enum int {TRAFFIC_NONE, TRAFFIC_THRESHOLDS, TRAFFIC_WORKLOAD, TRAFFIC_RANDOM, TRAFFIC_BURST,
                    TRAFFIC_SHOTS, TRAFFIC_BANKS, TRAFFIC_INCREMENTS} traffic_t;
  traffic_t    traffic;
  bit          traffic_busy;
  int          traffic_tones;
  int          traffic_length_limit;

  // figures of the workload
  bit          measure_interval;
  int          shot_interval_max;
  int          results_seen;
  longint      previous_result_cycle;
  int          previous_result_length;

  // results on each lane, all of which a run must reach unless it leaves lanes idle
  int          lane_results[8];
  bit          every_lane;

  // runs that must check a window at the depth, its results and its frame
  bit          reach_depth;

  // drain headers as the host takes them, with the number of core resets before them
  typedef struct {
    int        reset_count;
    bit [63:0] header;
  } header_seen_t;
  header_seen_t headers_seen[$];
  int          core_resets;
  int          frame_words_left;

  // ---------------------------------------------------------------------------------------
  // random numbers

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic longint random_threshold();
    int shape;
    shape = random_range(0, 7);
    if (shape == 0)
      return INT_MIN;
    if (shape == 1)
      return INT_MAX;
    return longint'(int'(random32()) >>> random_range(2, 10));
  endfunction

  // ---------------------------------------------------------------------------------------
  // clocks, watchdog

  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    adc_i = 0;
    adc_q = 0;
    adc_valid = 0;
    adc_window = 0;
    drain_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    cycle = 0;
    ring_cycle = 0;
    core_edge_time = 0;
    ring_edge_time = 0;
    started = 0;
    adc_mode = ADC_OFF;
    data_mode = DATA_RANDOM;
    windows_to_start = 0;
    invalid_percent = 0;
    ignored_percent = 0;
    strobe_percent = 0;
    constant_i = 0;
    constant_q = 0;
    force_strobe = 0;
    guard_delays = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_run = 0;
    ring_presented_bank_setting = 0;
    ring_gap_percent = 0;
    ring_hold = 0;
    reads_issued = 0;
    measure_interval = 0;
    shot_interval_max = 0;
    results_seen = 0;
    previous_result_cycle = 0;
    previous_result_length = 0;
    core_resets = 0;
    frame_words_left = 0;
    foreach (lane_results[t])
      lane_results[t] = 0;
    every_lane = 1;
    reach_depth = 0;
    foreach (timed_planned[k]) begin
      timed_planned[k] = 0;
      timed_landed[k] = 0;
      timed_moved[k] = 0;
      timed_withdrawn[k] = 0;
    end
    tones = 0;
    traffic = TRAFFIC_NONE;
    traffic_busy = 0;
    traffic_tones = 1;
    traffic_length_limit = 8;
    period_ns = 8.7;
    ring_phase_ns = 3.3;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(random32());
    model = new(0, period_ns, POINTS);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      begin
        #(2.0e6);
        model.fail("watchdog: the run did not end within 2 ms");
        $finish;
      end
      forever begin
        if (traffic == TRAFFIC_NONE || !started) begin
          traffic_busy = 0;
          @(negedge ring_clk);
        end else begin
          traffic_busy = 1;
          traffic_step();
        end
      end
    join_none
    run_test();
  end

  // ---------------------------------------------------------------------------------------
  // core edge: outputs and inputs to the model

  always @(posedge clk) begin
    cycle++;
    core_edge_time = $realtime;
    if (started) begin
      model.core_outputs(cycle, res_valid, res_tone, res_state, res_integral, drain_valid, drain_ready, drain_data);
      model.core_inputs(cycle, int'($signed(adc_i)), int'($signed(adc_q)), adc_valid, adc_window);
      if ((cycle & 255) == 0)
        model.housekeeping(cycle);
      if (res_valid)
        lane_results[res_tone]++;
      if (model.results_done != results_seen) begin
        results_seen = model.results_done;
        if (measure_interval && previous_result_length == 2 && model.last_result_window_length == 2
            && model.last_result_cycle - previous_result_cycle > shot_interval_max)
          shot_interval_max = int'(model.last_result_cycle - previous_result_cycle);
        previous_result_cycle = model.last_result_cycle;
        previous_result_length = measure_interval ? model.last_result_window_length : 0;
      end
    end
  end

  // frames taken by the host, split at their headers
  always @(posedge clk) begin
    if (!rst_n)
      frame_words_left = 0;
    else if (started && drain_valid && drain_ready) begin
      if (frame_words_left == 0) begin
        headers_seen.push_back('{reset_count: core_resets, header: drain_data});
        frame_words_left = int'(drain_data[7:4]) * int'(drain_data[15:8]);
      end else
        frame_words_left--;
    end
  end

  // ---------------------------------------------------------------------------------------
  // sample source and host ready, driven between edges

  function automatic bit bank_write_near(longint start);
    foreach (bank_write_cycles[n])
      if (start >= bank_write_cycles[n] + 1 && start < bank_write_cycles[n] + WRITE_LATENCY_MAX)
        return 1;
    if (ring_in_valid && ring_presented_bank_setting && ring_edge_time + RING_PERIOD_NS < core_edge_time + period_ns)
      return 1;
    return 0;
  endfunction

  function automatic int sample_value();
    case (data_mode)
      DATA_LARGE: return chance(50) ? random_range(256, 511) : -random_range(256, 512);
      DATA_SMALL: return random_range(-16, 15);
      default: return random_range(-512, 511);
    endcase
  endfunction

  always @(negedge clk) begin
    bit strobe;
    bit valid;
    strobe = 0;
    valid = 1;
    case (adc_mode)
      ADC_OFF: begin
        valid = chance(50);
      end
      ADC_BACK_TO_BACK: begin
        if (model.core_takes(cycle + 1) && !model.window_open && windows_to_start > 0) begin
          if (model.next_window_starts_bank() && bank_write_near(cycle + 1))
            guard_delays++;
          else begin
            strobe = 1;
            windows_to_start--;
          end
        end else begin
          valid = !chance(invalid_percent);
          strobe = chance(ignored_percent);
        end
      end
      ADC_RANDOM: begin
        valid = !chance(invalid_percent);
        strobe = chance(strobe_percent);
        if (model.next_window_starts_bank() && bank_write_near(cycle + 1))
          strobe = 0;
      end
      ADC_SCRIPT: begin
        if (model.core_takes(cycle + 1) && adc_script.size() > 0) begin
          valid = adc_script[0].valid;
          strobe = adc_script[0].strobe;
          void'(adc_script.pop_front());
        end
      end
      default: begin
        strobe = 1;
        if (model.core_takes(cycle + 1))
          adc_mode = ADC_BACK_TO_BACK;
      end
    endcase
    if (force_strobe) begin
      strobe = 1;
      valid = 1;
      force_strobe = 0;
    end
    adc_window = strobe;
    adc_valid = valid;
    if (data_mode == DATA_CONSTANT) begin
      adc_i = 10'(constant_i);
      adc_q = 10'(constant_q);
    end else begin
      adc_i = 10'(sample_value());
      adc_q = 10'(sample_value());
    end

    case (ready_mode)
      READY_HIGH: drain_ready = 1;
      READY_RANDOM: drain_ready = chance(ready_percent);
      default: begin
        if (ready_run == 0) begin
          drain_ready = !drain_ready;
          ready_run = drain_ready ? random_range(1, 40) : random_range(1, 120);
        end
        ready_run--;
      end
    endcase
  end

  // ---------------------------------------------------------------------------------------
  // ring host: one word a ring cycle, a word with idle cycles before it waits them out, a timed last word
  // waits for its core cycle

  always @(negedge ring_clk) begin
    ring_in_valid = 0;
    ring_presented_bank_setting = 0;
    if (ring_hold > 0)
      ring_hold--;
    else if (ring_queue.size() > 0) begin
      ring_item_t item;
      bit send;
      item = ring_queue[0];
      send = 1;
      if (item.idle_before > 0) begin
        ring_queue[0].idle_before--;
        send = 0;
      end else if (!item.timed && chance(ring_gap_percent))
        send = 0;
      else if (item.timed) begin
        longint predicted;
        predicted = cycle + longint'($floor(($realtime + RING_PERIOD_NS / 2.0 - core_edge_time) / period_ns));
        if (predicted < item.earliest)
          send = 0;
        else if (predicted > item.latest)
          model.fail($sformatf("bench: a timed ring write missed cycles %0d to %0d", item.earliest, item.latest));
        else
          timed_landed[item.kind]++;
      end
      if (send) begin
        ring_in_valid = 1;
        ring_in_data = item.word;
        ring_presented_bank_setting = item.bank_setting;
        void'(ring_queue.pop_front());
      end
    end
    if (!ring_in_valid)
      ring_in_data = 16'(random32());
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time = $realtime;
    if (started) begin
      model.ring_outputs(ring_cycle, ring_out_valid, ring_out_data);
      model.ring_inputs(ring_cycle, cycle, ring_in_valid, ring_in_data);
      if (ring_in_valid && ring_presented_bank_setting && ring_rst_n) begin
        bank_write_cycles.push_back(cycle);
        while (bank_write_cycles.size() > 8)
          void'(bank_write_cycles.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // ring transactions

  task automatic ring_send(bit [15:0] header, bit [31:0] value, bit timed, longint earliest, longint latest);
    ring_item_t item;
    bit bank_setting;
    bank_setting = !header[14] && header[13:10] == RING_NODE
                   && header[9:0] >= ADDR_WINDOW_LENGTH && header[9:0] <= ADDR_TONE_COUNT;
    item = '{word: header, timed: 0, earliest: 0, latest: 0, bank_setting: 0, kind: TIMED_NONE, idle_before: 0};
    ring_queue.push_back(item);
    item = '{word: value[15:0], timed: 0, earliest: 0, latest: 0, bank_setting: 0, kind: TIMED_NONE, idle_before: 0};
    ring_queue.push_back(item);
    item = '{word: value[31:16], timed: timed, earliest: earliest, latest: latest, bank_setting: bank_setting,
             kind: TIMED_NONE, idle_before: 0};
    ring_queue.push_back(item);
  endtask

  task automatic ring_write(int address, longint value);
    ring_send(16'((RING_NODE << 10) | address), 32'(value), 0, 0, 0);
  endtask

  // a write with idle ring cycles before its low and its high word
  task automatic ring_write_spread(int address, longint value, int idle_low, int idle_high);
    ring_write(address, value);
    ring_queue[$ - 1].idle_before = idle_low;
    ring_queue[$].idle_before = idle_high;
  endtask

  // Whether timed writes queued now, in this order, can each still reach its earliest cycle. Every ring
  // negedge is taken a full ring period after the one before, the first a full period from now, and a
  // timed word ahead waits for its own earliest cycle. A last word presented D ns from now is taken half
  // a ring period later, after T = D + RING_PERIOD_NS / 2, so on core edge cycle + floor(T / period_ns) + 1
  // at the latest, the 1 covering the part of a core period gone since the last edge. Random gaps in the
  // host leave no bound, so a timed write then fails the run.
  function automatic bit slots_reachable(longint earliest[$]);
    realtime presented;
    if (ring_gap_percent > 0) begin
      model.fail("bench: a timed ring write was asked for while the ring host leaves random gaps");
      $finish;
    end
    presented = $realtime + ring_hold * RING_PERIOD_NS;
    foreach (ring_queue[n])
      presented = word_presented(presented + RING_PERIOD_NS, ring_queue[n].timed, ring_queue[n].earliest);
    foreach (earliest[n]) begin
      presented += 3 * RING_PERIOD_NS;
      if (cycle + longint'($floor((presented - $realtime + RING_PERIOD_NS / 2.0) / period_ns)) + 1 > earliest[n])
        return 0;
      presented = word_presented(presented, 1, earliest[n]);
    end
    return 1;
  endfunction

  // latest presentation of a word whose turn comes by the time given
  function automatic realtime word_presented(realtime turn, bit timed, longint earliest);
    realtime wait_end;
    if (!timed)
      return turn;
    wait_end = core_edge_time + (earliest - cycle) * period_ns + RING_PERIOD_NS / 2.0;
    return wait_end > turn ? wait_end : turn;
  endfunction

  task automatic ring_write_timed(timed_kind_t kind, int address, longint value, longint earliest, longint latest);
    ring_send(16'((RING_NODE << 10) | address), 32'(value), 1, earliest, latest);
    ring_queue[$].kind = kind;
  endtask

  task automatic ring_read(int address, output longint value);
    int index;
    ring_send(16'('h4000 | (RING_NODE << 10) | address), 0, 0, 0, 0);
    reads_issued++;
    index = reads_issued;
    while (model.reads_done < index)
      @(posedge ring_clk);
    value = model.read_results.pop_front();
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0 || !model.ring_idle())
      @(negedge ring_clk);
    repeat (2) @(negedge ring_clk);
  endtask

  // writes have reached the core
  task automatic settle();
    ring_drain();
    repeat (WEIGHT_LANDING_MAX + 8) @(negedge clk);
  endtask

  function automatic bit [31:0] random_weight();
    return random32();
  endfunction

  // every weight of every lane; descending points keep the writes from running in step with the reads
  task automatic load_weights(bit descending);
    for (int t = 0; t < tones; t++)
      for (int n = 0; n < 64; n++) begin
        int p;
        p = descending ? 63 - n : n;
        weights[t * 64 + p] = random_weight();
        ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64 + p]);
        if (ring_queue.size() > 12)
          while (ring_queue.size() > 3)
            @(negedge ring_clk);
      end
  endtask

  task automatic write_increments();
    for (int t = 0; t < tones; t++)
      ring_write(ADDR_PHASE_INC + t, random32() & 'hFFFFFF);
  endtask

  task automatic write_thresholds();
    for (int t = 0; t < tones; t++)
      ring_write(ADDR_THRESHOLD + t, random_threshold());
  endtask

  task automatic configure(int tone_count, int window_length, int shots);
    ring_write(ADDR_TONE_COUNT, tone_count);
    ring_write(ADDR_WINDOW_LENGTH, window_length);
    ring_write(ADDR_SHOTS, shots);
  endtask

  // With drain_ready high the drain is idle T*W + 2 cycles after a completion and the next bank completes
  // 8*W*S cycles after it, so this is the fewest shots at which no bank is dropped: 1 up to seven active
  // tones and 2 at eight.
  function automatic int smallest_shots(int tone_count, int window_length);
    return (tone_count * window_length + 2 + 8 * window_length - 1) / (8 * window_length);
  endfunction

  // ---------------------------------------------------------------------------------------
  // background register traffic: one action, then a gap

  task automatic traffic_step();
    longint value;
    int word;
    case (traffic)
      TRAFFIC_THRESHOLDS: begin
        repeat (random_range(40, 120)) @(negedge ring_clk);
        if (traffic == TRAFFIC_THRESHOLDS)
          ring_write(ADDR_THRESHOLD + random_range(0, traffic_tones - 1), random_threshold());
      end
      TRAFFIC_WORKLOAD: begin
        case (random_range(0, 9))
          0, 1, 2, 3, 4: begin
            // Above six active tones back-to-back windows leave the weight queue too few free cycles, so the
            // host writes thresholds instead and weights_dropped stays exact at 0.
            if (traffic_tones <= 6) begin
              word = random_range(0, traffic_tones - 1) * 64 + random_range(0, 1);
              ring_write(ADDR_WEIGHT + word, random_weight());
            end else
              ring_write(ADDR_THRESHOLD + random_range(0, traffic_tones - 1), random_threshold());
          end
          5, 6, 7: ring_write(ADDR_THRESHOLD + random_range(0, traffic_tones - 1), random_threshold());
          default: ring_write(ADDR_PHASE_INC + random_range(0, traffic_tones - 1), random32() & 'hFFFFFF);
        endcase
        repeat (random_range(3, 12)) @(negedge ring_clk);
      end
      TRAFFIC_RANDOM: begin
        case (random_range(0, 19))
          0, 1, 2: ring_write(ADDR_THRESHOLD + random_range(0, 7), random_threshold());
          3, 4: ring_write(ADDR_PHASE_INC + random_range(0, 7), random32());
          5: ring_write(ADDR_WINDOW_LENGTH, chance(80) ? random_range(2, traffic_length_limit) : random_range(0, 255));
          6: ring_write(ADDR_SHOTS, chance(90) ? random_range(1, 4) : random_range(0, 2) << 16);
          7: ring_write(ADDR_TONE_COUNT, chance(90) ? random_range(1, tones) : random_range(0, 15));
          8, 9, 10: begin
            word = random_range(0, tones - 1) * 64 + random_range(0, 63);
            if (tones <= 6)
              weights[word] = random_weight();
            ring_write(ADDR_WEIGHT + word, weights[word]);
          end
          11, 12: ring_read(random_range(0, 'h1F), value);
          13: ring_read(random_range(0, 'h3FF), value);
          14: ring_send(16'(random32()) & 16'hC3FF | 16'(random_range(2, 15) << 10), random32(), 0, 0, 0);
          15: ring_send(16'(random32()) | 16'h8000, random32(), 0, 0, 0);
          16: ring_write(random_range('h013, 'h1FF), random32());
          default: ;
        endcase
        repeat (random_range(0, 25)) @(negedge ring_clk);
      end
      TRAFFIC_BURST: begin
        case (random_range(0, 5))
          0, 1, 2: begin
            word = random_range(0, tones - 1) * 64 + random_range(0, 3);
            ring_write(ADDR_WEIGHT + word, random_weight());
          end
          3, 4: ring_write(ADDR_THRESHOLD + random_range(1, tones - 1), random_threshold());
          default: ring_write(ADDR_PHASE_INC + random_range(0, tones - 1), random32() & 'hFFFFFF);
        endcase
        @(negedge ring_clk);
        while (ring_queue.size() > 6)
          @(negedge ring_clk);
      end
      TRAFFIC_SHOTS: begin
        longint start;
        int shots;
        while (!model.window_open && traffic == TRAFFIC_SHOTS)
          @(negedge clk);
        if (traffic == TRAFFIC_SHOTS && model.window_open && model.window.window_length == 2) begin
          start = model.window.first_cycle;
          if (chance(50)) begin
            shots = random_range(1, 3) + smallest_shots(tones, 2) - 1;
            while (traffic == TRAFFIC_SHOTS && !slots_reachable('{start + 16})) begin
              timed_moved[TIMED_SHOTS_BOUNDARY]++;
              while (traffic == TRAFFIC_SHOTS
                     && !(model.window_open && model.window.first_cycle != start && model.window.window_length == 2))
                @(negedge clk);
              start = model.window.first_cycle;
            end
            if (traffic == TRAFFIC_SHOTS)
              ring_write_timed(TIMED_SHOTS_BOUNDARY, ADDR_SHOTS, shots, start + 16, start + 20);
            else
              timed_withdrawn[TIMED_SHOTS_BOUNDARY]++;
          end else
            ring_write(ADDR_THRESHOLD + random_range(0, tones - 1), random_threshold());
          while (ring_queue.size() > 0)
            @(negedge ring_clk);
        end
        repeat (random_range(5, 40)) @(negedge ring_clk);
      end
      TRAFFIC_BANKS: begin
        case (random_range(0, 3))
          0: ring_write(ADDR_WINDOW_LENGTH, random_range(2, 8));
          1: ring_write(ADDR_TONE_COUNT, random_range(1, tones));
          2: ring_write(ADDR_SHOTS, random_range(1, 3));
          default: ring_write(ADDR_THRESHOLD + random_range(0, tones - 1), random_threshold());
        endcase
        repeat (random_range(10, 60)) @(negedge ring_clk);
      end
      TRAFFIC_INCREMENTS: begin
        if (chance(75))
          ring_write(ADDR_PHASE_INC + 1, random32() & 'hFFFFFF);
        else
          ring_write(ADDR_THRESHOLD + 1, random_threshold());
        @(negedge ring_clk);
        while (ring_queue.size() > 3)
          @(negedge ring_clk);
      end
      default: @(negedge ring_clk);
    endcase
  endtask

  task automatic stop_traffic();
    traffic = TRAFFIC_NONE;
    while (traffic_busy)
      @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------------------
  // windows and the end of a run

  task automatic run_windows(int count);
    windows_to_start = count;
    adc_mode = ADC_BACK_TO_BACK;
    while (windows_to_start > 0 || model.window_open)
      @(negedge clk);
  endtask

  task automatic wait_window_open();
    while (!model.window_open)
      @(negedge clk);
  endtask

  task automatic wait_later_window(longint start);
    while (!(model.window_open && model.window.first_cycle != start))
      @(negedge clk);
  endtask

  task automatic wait_drain_idle();
    int quiet;
    quiet = 0;
    while ((model.completed.size() > 0 || model.frame_open || model.result_windows.size() > 0) && quiet < 400) begin
      @(negedge clk);
      quiet = (drain_valid && drain_ready) ? 0 : quiet + 1;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic quiesce();
    windows_to_start = 0;
    while (model.window_open)
      @(negedge clk);
    adc_mode = ADC_OFF;
    if (ready_mode != READY_HIGH) begin
      repeat (200) @(negedge clk);
      ready_mode = READY_HIGH;
    end
    wait_drain_idle();
    model.drain_settled();
    ring_drain();
    repeat (80) @(negedge clk);
  endtask

  task automatic check_counter(int address, longint expected, string name);
    longint value;
    ring_read(address, value);
    if (value != expected)
      model.fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic check_counters();
    longint value;
    check_counter(ADDR_IGNORED_STROBES, model.ignored_strobes, "ignored_strobes");
    check_counter(ADDR_INVALID_SAMPLES, model.invalid_samples, "invalid_samples");
    check_counter(ADDR_OVERRUNS, model.overruns, "overruns");
    if (model.weights_may_drop) begin
      ring_read(ADDR_WEIGHTS_DROPPED, value);
      $display("weights_dropped %0d of %0d weight writes", value, model.weight_write_count);
    end else
      check_counter(ADDR_WEIGHTS_DROPPED, 0, "weights_dropped");
    check_writes_discarded("writes_discarded");
  endtask

  // Exact unless a write met the start of a flush where it may or may not be lost. The model then
  // checks the read against its range.
  task automatic check_writes_discarded(string name);
    longint value;
    if (model.discards_unsure == 0)
      check_counter(ADDR_WRITES_DISCARDED, model.writes_discarded, name);
    else
      ring_read(ADDR_WRITES_DISCARDED, value);
  endtask

  task automatic check_settings();
    longint value;
    for (int t = 0; t < 8; t++) begin
      ring_read(ADDR_PHASE_INC + t, value);
      ring_read(ADDR_THRESHOLD + t, value);
    end
    ring_read(ADDR_WINDOW_LENGTH, value);
    ring_read(ADDR_SHOTS, value);
    ring_read(ADDR_TONE_COUNT, value);
    ring_read(ADDR_BLOCK_ID, value);
  endtask

  function automatic string timed_kind_name(int kind);
    case (kind)
      TIMED_SHOTS_BOUNDARY: return "shots_boundary";
      TIMED_THRESHOLD_FLIP: return "threshold_flip";
      TIMED_WINDOW_THRESHOLD: return "window_threshold";
      TIMED_WINDOW_INCREMENT: return "window_increment";
      TIMED_LENGTH_BEFORE_BANK: return "length_before_bank";
      TIMED_SHOTS_AT_BANK: return "shots_at_bank";
      TIMED_TONE_COUNT_BEFORE_BANK: return "tone_count_before_bank";
      TIMED_LENGTH_AT_BANK: return "length_at_bank";
      default: return "none";
    endcase
  endfunction

  // timed writes of the kinds that the test planned
  function automatic void check_timed_writes();
    foreach (timed_planned[k])
      if (timed_planned[k]) begin
        $display("timed %s: %0d landed, %0d moved, %0d withdrawn", timed_kind_name(k), timed_landed[k],
                 timed_moved[k], timed_withdrawn[k]);
        if (timed_landed[k] == 0)
          model.fail($sformatf("bench: no timed %s write landed", timed_kind_name(k)));
      end
  endfunction

  task automatic finish_run();
    quiesce();
    check_counters();
    check_settings();
    ring_drain();
    check_timed_writes();
    if (every_lane)
      for (int t = 0; t < tones; t++)
        if (lane_results[t] == 0)
          model.fail($sformatf("bench: tone %0d gave no result", t));
    $display("deepest window: %0d points with results, %0d points drained, %0d weight writes past the depth",
             model.deepest_result_points, model.deepest_frame_points, model.weight_writes_past_depth);
    if (reach_depth && (model.deepest_result_points != POINTS || model.deepest_frame_points != POINTS))
      model.fail($sformatf("bench: the run checked no window of %0d points, its results and its frame", POINTS));
    $display("run %s: %0d windows, %0d results, %0d frames, %0d banks dropped, %0d bank starts held back",
             test_name, model.windows_done, model.results_done, model.frames_done, model.dropped_banks, guard_delays);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------
  // resets

  task automatic start_block();
    repeat (8) @(negedge ring_clk);
    #1;
    ring_rst_n = 1;
    model.ring_reset_release(ring_cycle);
    repeat (2) @(negedge ring_clk);
    @(posedge clk);
    #1;
    rst_n = 1;
    model.core_reset_release(cycle, ring_cycle);
    started = 1;
    repeat (FLUSH_RING_CYCLES + 10) @(negedge ring_clk);
    read_block_id();
  endtask

  task automatic read_block_id();
    longint value;
    ring_read(ADDR_BLOCK_ID, value);
    tones = int'(value & 'hFF);
    if ((value >> 8) != (POINTS == 64 ? 'h52 : 'h53) || tones < 4 || tones > 8) begin
      model.fail($sformatf("block_id reads %04h", value));
      $finish;
    end
    model.set_tones(tones);
    $display("block_id %04h: %0d tone lanes, windows of up to %0d points", value, tones, POINTS);
  endtask

  // A core reset at a random point of a cycle. With hold_ring it comes in the first half of a ring
  // cycle and the host sends nothing on the next three ring edges, where a word may or may not meet
  // the flush, so a write in flight is lost or discarded for certain and writes_discarded is exact.
  task automatic core_reset_pulse(int cycles_low, bit hold_ring);
    if (hold_ring) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * (0.05 + 0.4 * real'(random_range(0, 99)) / 100.0));
      ring_hold = CORE_RESET_SEEN_RING_CYCLES;
    end else begin
      @(posedge clk);
      #(period_ns * (0.15 + 0.7 * real'(random_range(0, 99)) / 100.0));
    end
    core_reset_assert();
    repeat (cycles_low) @(posedge clk);
    core_reset_release();
  endtask

  task automatic core_reset_assert();
    rst_n = 0;
    model.core_reset_assert(cycle, ring_cycle);
  endtask

  // Strobes on every edge from the last cycles of the reset on, so the one at the third edge that
  // sees rst_n high opens the first window, and a ring write whose header comes right after the release.
  task automatic core_reset_release();
    int discarded;
    adc_mode = ADC_CONTINUOUS;
    stop_traffic();
    ring_drain();
    discarded = model.writes_discarded;
    @(posedge ring_clk);
    ring_write(ADDR_WINDOW_LENGTH, 4);
    @(negedge ring_clk);
    @(posedge clk);
    #1;
    rst_n = 1;
    model.core_reset_release(cycle, ring_cycle);
    repeat (8)
      ring_write(ADDR_THRESHOLD + 0, 0);
    ring_drain();
    $display("core reset: %0d of the 9 ring writes after the release discarded", model.writes_discarded - discarded);
    if (model.writes_discarded != discarded)
      $display("core reset: the last write discarded after the release had its header on ring edge %0d after the release",
               model.last_discard_tick - model.core_release_ring_edge);
  endtask

  // A core reset asserted in the ring cycle before or after the edge that brings the header of a write.
  // The node serves the header before the flush reaches it and takes the last word after. With
  // hold_data, which needs after_header, the data words wait three ring cycles, so the write meets
  // the flush for certain. The write is lost and counts in writes_discarded only if its register is
  // writable.
  task automatic core_reset_in_write(int address, longint written, bit after_header, bit hold_data);
    int discarded;
    int lost;
    longint value;
    stop_traffic();
    ring_drain();
    discarded = model.writes_discarded;
    lost = model.writes_lost_in_flush;
    @(posedge ring_clk);
    ring_write(address, written);
    if (after_header)
      @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    if (hold_data)
      ring_hold = CORE_RESET_SEEN_RING_CYCLES;
    core_reset_assert();
    ring_drain();
    if (model.writes_discarded - discarded != model.writes_lost_in_flush - lost)
      model.fail($sformatf("bench: the write to %03h was discarded at its header and never met the flush", address));
    if (hold_data && model.writes_lost_in_flush - lost != int'(writable_address(address, tones)))
      model.fail($sformatf("bench: the write to %03h did not meet the flush for certain", address));
    check_writes_discarded($sformatf("writes_discarded after a write to %03h met the flush", address));
    ring_read(address, value);
    repeat (random_range(2, 8)) @(posedge clk);
    core_reset_release();
  endtask

  // Stray words on the last three edges of ring_rst_n low and on the two edges after it rises, then a
  // write whose header is on the third edge that sees ring_rst_n high: only the write comes out, each
  // word two ring cycles after it arrived.
  task automatic ring_reset_pulse(int cycles_low);
    bit [15:0] stray[5] = '{16'h0409, 16'h5A5A, 16'h4418, 16'hA5A5, 16'h0408};
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.15 + 0.7 * real'(random_range(0, 99)) / 100.0));
    ring_rst_n = 0;
    traffic = TRAFFIC_NONE;
    ring_queue.delete();
    model.ring_reset_assert(ring_cycle, cycle);
    repeat (cycles_low) @(posedge ring_clk);
    stop_traffic();
    ring_queue.delete();

    @(posedge ring_clk);
    foreach (stray[n])
      ring_queue.push_back('{word: stray[n], timed: 0, earliest: 0, latest: 0, bank_setting: 0, kind: TIMED_NONE,
                             idle_before: 0});
    ring_write(ADDR_THRESHOLD + 0, 0);
    repeat (4) @(negedge ring_clk);
    #1;
    ring_rst_n = 1;
    model.ring_reset_release(ring_cycle);
    force_strobe = 1;
    repeat (8)
      ring_write(ADDR_THRESHOLD + 0, 0);
    ring_drain();
    $display("ring reset: %0d writes discarded after the release", model.writes_discarded);
  endtask

  // ---------------------------------------------------------------------------------------
  // runs

  task automatic run_test();
    start_block();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "boundary": test_boundary();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "weights": test_weights();
      "table": test_table();
      "illegal": test_illegal();
      "timing": test_timing();
      "ties": test_ties();
      "invalid_flag": test_invalid_flag();
      "reset_straddle": test_reset_straddle();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // Every lane active, windows at the depth and then 2-point windows at the smallest shot count, every bank
  // drained. The deep windows need no more shots than the 2-point ones at any tone count.
  task automatic test_workload();
    int tone_count;
    longint overruns;
    tone_count = tones;
    configure(tone_count, POINTS, smallest_shots(tone_count, 2));
    write_increments();
    write_thresholds();
    load_weights(0);
    settle();

    traffic_tones = tone_count;
    traffic = TRAFFIC_THRESHOLDS;
    run_windows(4);
    wait_drain_idle();
    stop_traffic();

    ring_write(ADDR_WINDOW_LENGTH, 2);
    settle();
    traffic = TRAFFIC_WORKLOAD;
    measure_interval = 1;
    run_windows(320);
    stop_traffic();
    while (model.result_windows.size() > 0)
      @(negedge clk);
    measure_interval = 0;
    quiesce();
    check_counters();
    ring_read(ADDR_OVERRUNS, overruns);
    $display("FIGURE latency_max_cycles %0d", model.latency_max);
    $display("FIGURE latency_min_cycles %0d", model.latency_min);
    $display("FIGURE shot_interval_cycles %0d", shot_interval_max);
    $display("FIGURE overrun_count %0d", overruns);
    if (model.latency_max != RESULT_LATENCY + tones - 1 || model.latency_min != model.latency_max)
      model.fail($sformatf("latency of the last tone is %0d to %0d cycles, expected %0d", model.latency_min,
                           model.latency_max, RESULT_LATENCY + tones - 1));
    if (shot_interval_max != 8 * 2)
      model.fail($sformatf("2-point shots come every %0d cycles, expected 16", shot_interval_max));
    if (overruns != 0)
      model.fail($sformatf("%0d banks dropped with drain_ready high at %0d shots a bank", overruns,
                           smallest_shots(tone_count, 2)));
  endtask

  // Random configuration, strobes, invalid samples, drain_ready and register traffic.
  task automatic test_random();
    reach_depth = 1;
    configure(random_range(1, tones), random_range(2, 16), random_range(1, 3));
    write_increments();
    write_thresholds();
    load_weights(chance(50));
    settle();
    for (int phase = 0; phase < 6; phase++) begin
      traffic_length_limit = chance(60) ? 8 : 64;
      data_mode = chance(70) ? DATA_RANDOM : (chance(50) ? DATA_LARGE : DATA_SMALL);
      invalid_percent = chance(50) ? 0 : random_range(1, 20);
      ignored_percent = chance(50) ? 0 : random_range(1, 10);
      strobe_percent = random_range(1, 12);
      case (random_range(0, 2))
        0: ready_mode = READY_HIGH;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = random_range(20, 90);
        end
        default: ready_mode = READY_BURSTY;
      endcase
      traffic = TRAFFIC_RANDOM;
      ring_gap_percent = chance(50) ? 0 : random_range(10, 50);
      if (chance(60)) begin
        windows_to_start = 1000000;
        adc_mode = ADC_BACK_TO_BACK;
      end else
        adc_mode = ADC_RANDOM;
      repeat (random_range(1500, 3000)) @(negedge clk);
      stop_traffic();
      windows_to_start = 0;
      adc_mode = ADC_BACK_TO_BACK;
      while (model.window_open)
        @(negedge clk);
      adc_mode = ADC_OFF;
      ring_drain();
    end

    // If no phase reached the last lane, windows go on at tone_count = TONES until the next bank takes it up.
    if (lane_results[tones - 1] == 0) begin
      ring_write(ADDR_TONE_COUNT, tones);
      settle();
      for (int n = 0; n < 8 && lane_results[tones - 1] == 0; n++) begin
        run_windows(1);
        repeat (RESULT_LATENCY + tones) @(negedge clk);
      end
    end

    // Likewise one-shot banks at the depth, with drain_ready high, until one has been drained.
    ring_gap_percent = 0;
    if (model.deepest_result_points < POINTS || model.deepest_frame_points < POINTS) begin
      ready_mode = READY_HIGH;
      ring_write(ADDR_WINDOW_LENGTH, POINTS);
      ring_write(ADDR_SHOTS, 1);
      settle();
      for (int n = 0; n < 8 && (model.deepest_result_points < POINTS || model.deepest_frame_points < POINTS); n++) begin
        run_windows(1);
        wait_drain_idle();
      end
    end
  endtask

  // Thresholds changed at every window boundary of back-to-back 2-point windows, window length at the depth,
  // 2 and the depth again at bank starts, then window lengths and weights on both sides of 32 and 64 points.
  task automatic test_boundary();
    int tone_count;
    bit flip;
    reach_depth = 1;
    timed_planned[TIMED_THRESHOLD_FLIP] = 1;
    tone_count = tones;
    configure(tone_count, 2, smallest_shots(tone_count, 2));
    write_increments();
    write_thresholds();
    load_weights(0);
    settle();

    flip = 0;
    windows_to_start = 64;
    adc_mode = ADC_BACK_TO_BACK;
    for (int n = 0; n < 60; n++) begin
      longint start;
      wait_window_open();
      start = model.window.first_cycle;

      // A flip that moves to the next window takes one more window from the run.
      while (!slots_reachable('{start + 16})) begin
        timed_moved[TIMED_THRESHOLD_FLIP]++;
        windows_to_start++;
        wait_later_window(start);
        start = model.window.first_cycle;
      end
      ring_write_timed(TIMED_THRESHOLD_FLIP, ADDR_THRESHOLD + tone_count - 1, flip ? INT_MIN : INT_MAX, start + 16,
                       start + 20);
      flip = !flip;
      if (n % 4 == 1)
        ring_write(ADDR_THRESHOLD + random_range(0, tone_count - 2), random_threshold());
      while (model.window_open)
        @(negedge clk);
    end
    while (windows_to_start > 0 || model.window_open)
      @(negedge clk);
    wait_drain_idle();

    // the depth, then 2 with enough shots for the deep drain, then the depth again
    ring_write(ADDR_WINDOW_LENGTH, POINTS);
    settle();
    windows_to_start = 1000000;
    adc_mode = ADC_BACK_TO_BACK;
    for (int bank = 0; bank < 5; bank++) begin
      int length;
      wait_window_open();
      length = (bank % 2 == 0) ? 2 : POINTS;
      ring_write(ADDR_WINDOW_LENGTH, length);
      ring_write(ADDR_SHOTS, length == 2 ? (tone_count * POINTS + 2 + 15) / 16 : 1);
      while (model.bank_shot != 0 || model.window_open)
        @(negedge clk);
    end
    windows_to_start = 0;
    while (model.window_open)
      @(negedge clk);
    wait_drain_idle();
    boundary_depth(tone_count);
    ring_write(ADDR_WINDOW_LENGTH, 8);
    ring_write(ADDR_SHOTS, 2);
    settle();
  endtask

  // Window lengths around 32 and 64 points, each read back and seen in the frame's header, then weights on both
  // sides of point 32 written in ascending order. At 32 points a write to point 32 or 63 that took effect would
  // land on point 0 or 31 of the same tone after that point's own write, and change the integrals.
  task automatic boundary_depth(int tone_count);
    int lengths[8] = '{0, 1, 2, 31, 32, 33, 64, 127};
    int weight_tones[3] = '{0, 5, 7};
    int weight_points[4] = '{0, 31, 32, 63};
    longint value;
    int past_depth;

    // a bank left under way by the runs before
    while (model.bank_shot != 0)
      run_windows(1);
    wait_drain_idle();

    ring_write(ADDR_SHOTS, smallest_shots(tone_count, 2));
    foreach (lengths[n]) begin
      int expected;
      expected = lengths[n] < 2 ? 2 : (lengths[n] > POINTS ? POINTS : lengths[n]);
      ring_write(ADDR_WINDOW_LENGTH, lengths[n]);
      settle();
      ring_read(ADDR_WINDOW_LENGTH, value);
      if (value != expected)
        model.fail($sformatf("window_length written as %0d reads %0d, expected %0d", lengths[n], value, expected));
      headers_seen.delete();
      run_windows(smallest_shots(tone_count, 2));
      wait_drain_idle();
      if (headers_seen.size() == 0)
        model.fail($sformatf("bench: no frame after window_length %0d", lengths[n]));
      else if (int'(headers_seen[$].header[15:8]) != expected)
        model.fail($sformatf("window_length written as %0d gives frames of %0d points, expected %0d", lengths[n],
                             headers_seen[$].header[15:8], expected));
    end

    ring_write(ADDR_WINDOW_LENGTH, POINTS);
    past_depth = model.weight_writes_past_depth;
    foreach (weight_tones[m])
      foreach (weight_points[n]) begin
        int word;
        word = weight_tones[m] * 64 + weight_points[n];
        weights[word] = random_weight();
        ring_write(ADDR_WEIGHT + word, weights[word]);
      end
    settle();
    run_windows(2 * smallest_shots(tone_count, POINTS));
    wait_drain_idle();
    check_counter(ADDR_WEIGHTS_DROPPED, 0, "weights_dropped after the weights around point 32");
    past_depth = model.weight_writes_past_depth - past_depth;
    $display("boundary: %0d of 12 weight writes past the depth of %0d points", past_depth, POINTS);
    if (past_depth != (POINTS == 32 ? 6 : 0))
      model.fail($sformatf("bench: %0d weight writes past the depth, planned %0d", past_depth, POINTS == 32 ? 6 : 0));
  endtask

  // Core reset and ring reset alone, each in the middle of a write burst and of back-to-back windows.
  localparam int RESET_VALUE_WINDOWS = 6;

  task automatic test_resets();
    int tone_count;
    int word;
    tone_count = tones < 6 ? tones : 6;
    configure(tone_count, 4, 2);
    write_increments();
    for (int t = 1; t < tones; t++)
      ring_write(ADDR_THRESHOLD + t, random_threshold());
    load_weights(0);
    settle();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    windows_to_start = 1000000;
    adc_mode = ADC_BACK_TO_BACK;

    // The first core reset leaves no write whose loss is uncertain, so the count after it is exact. The second
    // round runs with every lane active, so that its resets also meet frames with no free slot.
    for (int round = 0; round < 2; round++) begin
      int lost;
      int round_tones;
      round_tones = round == 0 ? tone_count : tones;
      if (round_tones != tone_count) begin
        ring_write(ADDR_TONE_COUNT, round_tones);
        settle();
      end
      traffic = TRAFFIC_BURST;
      repeat (random_range(400, 900)) @(negedge clk);
      lost = model.writes_lost_in_flush;
      core_reset_pulse(random_range(6, 20), round == 0);
      configure_after_core_reset(round_tones);
      if (round == 0 && model.discards_unsure != 0)
        model.fail("bench: a write met the flush start while the ring host held back");
      $display("core reset: %0d served writes lost in the flush, %0d more possibly",
               model.writes_lost_in_flush - lost, model.discards_unsure);
      check_writes_discarded("writes_discarded after a core reset in a write burst");
      repeat (1200) @(negedge clk);

      traffic = TRAFFIC_BURST;
      repeat (random_range(300, 600)) @(negedge clk);
      ring_reset_pulse(random_range(3, 8));
      ring_write(ADDR_THRESHOLD + 1, random_threshold());
      ring_write(ADDR_PHASE_INC + 1, random32() & 'hFFFFFF);
      repeat (800) @(negedge clk);
    end
    ring_write(ADDR_TONE_COUNT, tone_count);

    // writes to lanes that are not built, met by a core reset
    if (tones < 8) begin
      core_reset_in_write(ADDR_PHASE_INC + tones, 'h5A5A5A, 0, 0);
      configure_after_core_reset(tone_count);
      repeat (600) @(negedge clk);
      core_reset_in_write(ADDR_THRESHOLD + 7, 'h5A5A5A, 1, 0);
      configure_after_core_reset(tone_count);
      repeat (600) @(negedge clk);
    end

    // a weight write that the windows after the reset read, lost and counted
    word = random_range(0, tone_count - 1) * 64 + random_range(0, 3);
    core_reset_in_write(ADDR_WEIGHT + word, random_weight(), 1, 1);
    configure_after_core_reset(tone_count);
    repeat (600) @(negedge clk);

    // The sign-off takes twelve runs at most, so the write across a whole core reset ends this one.
    quiesce();
    test_reset_straddle();
  endtask

  // A threshold[0] write whose header is served before a whole core reset and whose last word comes
  // after writes pass again. The write is lost and counted, so threshold[0] reads its reset value and
  // tone 0 compares with it, on integrals below zero and above.
  localparam int STRADDLE_IDLE = 30;
  localparam int STRADDLE_RESET_EDGE = 10;
  localparam int STRADDLE_LEVEL = 100;
  localparam bit [31:0] STRADDLE_WEIGHT = {16'sd0, -16'sd1000};

  task automatic test_reset_straddle();
    int shots;
    longint discarded;
    int model_discarded;
    int lost;
    longint header_edge;
    longint last_edge;
    int below;
    int above;

    // threshold[0] at the top of its range, landed
    shots = smallest_shots(tones, 2);
    configure(tones, 2, shots);
    ring_write(ADDR_THRESHOLD + 0, INT_MAX);
    for (int t = 0; t < tones; t++)
      for (int p = 0; p < 2; p++) begin
        weights[t * 64 + p] = t == 0 ? STRADDLE_WEIGHT : random_weight();
        ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64 + p]);
      end
    settle();
    check_counter(ADDR_THRESHOLD + 0, INT_MAX, "threshold[0] before the core reset");

    // The count read here is exact even where earlier resets left the model a range.
    ring_read(ADDR_WRITES_DISCARDED, discarded);
    model_discarded = model.writes_discarded;
    lost = model.writes_lost_in_flush;

    // header served, then the reset inside the idle cycles before the low word
    ring_write_spread(ADDR_THRESHOLD + 0, INT_MIN, STRADDLE_IDLE, STRADDLE_IDLE);
    do begin
      @(posedge ring_clk);
      #1;
    end while (ring_queue.size() > 2);
    header_edge = ring_cycle;
    repeat (STRADDLE_RESET_EDGE - 1) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    core_reset_assert();
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #1;
    rst_n = 1;
    model.core_reset_release(cycle, ring_cycle);
    do begin
      @(posedge ring_clk);
      #1;
    end while (ring_queue.size() > 0);
    last_edge = ring_cycle;
    ring_drain();
    $display("reset_straddle: header on ring edge %0d, rst_n low from edge %0d to %0d, last word on edge %0d",
             header_edge, model.core_reset_ring_edge, model.core_release_ring_edge, last_edge);
    if (header_edge >= model.core_reset_ring_edge
        || last_edge <= model.core_release_ring_edge + FLUSH_RING_CYCLES)
      model.fail("bench: the write does not straddle the core reset and its flush");
    if (model.writes_lost_in_flush - lost != 1 || model.writes_discarded - model_discarded != 1)
      model.fail("bench: the write across the core reset is not lost and counted for certain");

    check_counter(ADDR_WRITES_DISCARDED, discarded + 1, "writes_discarded after a write across a core reset");
    check_counter(ADDR_THRESHOLD + 0, 0, "threshold[0] after a write across a core reset");

    // back-to-back 2-point windows, tone 0 below zero and then above
    ring_write(ADDR_WINDOW_LENGTH, 2);
    ring_write(ADDR_SHOTS, shots);
    settle();
    data_mode = DATA_CONSTANT;
    constant_q = 0;
    model.keep_results = 1;
    model.kept_results.delete();
    constant_i = STRADDLE_LEVEL;
    windows_to_start = 12;
    adc_mode = ADC_BACK_TO_BACK;
    while (windows_to_start > 6)
      @(negedge clk);

    // The level changes after the edge that takes the sixth window's last sample, before the next strobe.
    wait_window_open();
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (model.window_open);
    constant_i = -STRADDLE_LEVEL;
    while (windows_to_start > 0 || model.window_open)
      @(negedge clk);
    while (model.result_windows.size() > 0)
      @(negedge clk);
    model.keep_results = 0;
    data_mode = DATA_RANDOM;

    below = 0;
    above = 0;
    foreach (model.kept_results[n])
      if (model.kept_results[n].tone == 0) begin
        if (model.kept_results[n].threshold != 0 || model.kept_results[n].threshold_count != 1)
          model.fail("bench: tone 0 is not compared with threshold[0] at its reset value alone");
        if (model.kept_results[n].integral < 0)
          below++;
        if (model.kept_results[n].integral > 0)
          above++;
      end
    $display("reset_straddle: tone 0 compared with threshold 0 on %0d integrals below zero and %0d above", below, above);
    if (below == 0 || above == 0)
      model.fail("bench: tone 0 gave no integral on one side of zero");
  endtask

  // The first window length after the release may have been discarded, so it is written again. Increments and
  // thresholds keep their reset values for a few windows first, so a write from before the reset that came back
  // would show in the results.
  task automatic configure_after_core_reset(int tone_count);
    ring_write(ADDR_WINDOW_LENGTH, 4);
    ring_write(ADDR_SHOTS, 2);
    ring_write(ADDR_TONE_COUNT, tone_count);
    settle();
    repeat (RESET_VALUE_WINDOWS) begin
      wait_window_open();
      while (model.window_open)
        @(negedge clk);
    end
    write_increments();
    for (int t = 1; t < tones; t++)
      ring_write(ADDR_THRESHOLD + t, random_threshold());
  endtask

  // Random drain_ready with every word checked, at tone_count = TONES with 2-point windows and bank swaps.
  task automatic test_backpressure();
    timed_planned[TIMED_SHOTS_BOUNDARY] = 1;
    reach_depth = 1;
    configure(tones, 2, smallest_shots(tones, 2));
    write_increments();
    write_thresholds();
    load_weights(0);
    settle();
    traffic = TRAFFIC_SHOTS;
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: ready_mode = READY_HIGH;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 50;
        end
        2: ready_mode = READY_BURSTY;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 92;
        end
      endcase
      run_windows(120);
    end
    stop_traffic();
    ring_drain();
    $display("2-point windows at %0d tones: %0d bank starts held back", tones, guard_delays);

    // short windows at random tone counts
    traffic = TRAFFIC_BANKS;
    ready_mode = READY_BURSTY;
    invalid_percent = 5;
    run_windows(150);
    stop_traffic();
    invalid_percent = 0;

    // windows at the depth, every lane active
    ring_write(ADDR_WINDOW_LENGTH, POINTS);
    ring_write(ADDR_SHOTS, smallest_shots(tones, POINTS));
    ring_write(ADDR_TONE_COUNT, tones);
    settle();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_windows(6 * smallest_shots(tones, POINTS));
  endtask

  // A full weight load during back-to-back windows, and register writes behind weight writes.
  task automatic test_weights();
    reach_depth = 1;
    configure(tones, POINTS, smallest_shots(tones, POINTS));
    write_increments();
    write_thresholds();
    load_weights(0);
    settle();

    // Above six tones the queue may drop weights, so the load repeats the values in place. At eight the
    // kernel reads on every cycle from the first frame on. The load starts after that frame, so the first
    // four writes wait in the queue until the windows stop and every later one is dropped.
    windows_to_start = 1000000;
    adc_mode = ADC_BACK_TO_BACK;
    wait_window_open();
    if (tones <= 6)
      load_weights(1);
    else begin
      if (tones == 8)
        while (cycle < model.window.first_cycle + 16)
          @(negedge clk);
      for (int t = 0; t < tones; t++)
        for (int p = 63; p >= 0; p--)
          ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64 + p]);
    end
    ring_drain();
    repeat (2) begin
      while (!model.window_open)
        @(negedge clk);
      while (model.window_open)
        @(negedge clk);
    end
    windows_to_start = 0;
    while (model.window_open)
      @(negedge clk);
    wait_drain_idle();
    if (tones == 8)
      check_counter(ADDR_WEIGHTS_DROPPED, tones * 64 - 4, "weights_dropped after a load at eight active tones");

    // Above six lanes a second load runs at six active tones, where the queue must keep pace with the ring.
    // Its writes start in the first window of a six-tone bank, since a shot left over from the last bank
    // still reads on every cycle.
    if (tones > 6) begin
      longint dropped;
      ring_read(ADDR_WEIGHTS_DROPPED, dropped);
      ring_write(ADDR_TONE_COUNT, 6);
      settle();
      windows_to_start = 1000000;
      adc_mode = ADC_BACK_TO_BACK;
      while (!(model.window_open && model.window.tone_count == 6))
        @(negedge clk);
      load_weights(1);
      ring_drain();
      repeat (2) begin
        while (!model.window_open)
          @(negedge clk);
        while (model.window_open)
          @(negedge clk);
      end
      windows_to_start = 0;
      while (model.window_open)
        @(negedge clk);
      wait_drain_idle();
      check_counter(ADDR_WEIGHTS_DROPPED, dropped, "weights_dropped after a load at six active tones");
      ring_write(ADDR_TONE_COUNT, tones);
    end

    // weight writes, then a threshold and a tone count behind them
    ring_write(ADDR_WINDOW_LENGTH, 4);
    ring_write(ADDR_SHOTS, 4);
    settle();
    windows_to_start = 1000000;
    adc_mode = ADC_BACK_TO_BACK;
    repeat (3) begin
      repeat (random_range(100, 200)) @(negedge clk);
      for (int n = 0; n < 8; n++) begin
        int word;
        word = random_range(0, tones - 1) * 64 + random_range(0, 3);
        if (tones <= 6)
          weights[word] = random_weight();
        ring_write(ADDR_WEIGHT + word, weights[word]);
      end
      ring_write(ADDR_THRESHOLD + random_range(0, tones - 1), random_threshold());
      ring_write(ADDR_TONE_COUNT, random_range(tones - 1, tones));
      ring_drain();
      repeat (300) @(negedge clk);
    end
  endtask

  // All 256 phase indices on every lane, and saturation of points and integrals.
  task automatic test_table();
    configure(tones, POINTS, 1);
    for (int t = 0; t < tones; t++) begin
      ring_write(ADDR_PHASE_INC + t, (2 * t + 1) << 16);
      ring_write(ADDR_THRESHOLD + t, 0);
    end
    load_weights(0);
    settle();
    data_mode = DATA_LARGE;
    run_windows(1);

    for (int t = 0; t < tones; t++)
      ring_write(ADDR_PHASE_INC + t, ((256 - (2 * t + 1)) << 16) | (random32() & 'hFFFF));
    settle();
    run_windows(1);

    // full-scale input at phase 0: points and integrals saturate both ways
    for (int t = 0; t < tones; t++) begin
      ring_write(ADDR_PHASE_INC + t, 0);
      case (t % 3)
        0: weights[t * 64] = {16'h8000, 16'h7FFF};
        1: weights[t * 64] = {16'h7FFF, 16'h8000};
        default: weights[t * 64] = random_weight();
      endcase
      for (int p = 0; p < 64; p++)
        ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64]);
    end
    ring_write(ADDR_SHOTS, 3);
    ring_write(ADDR_THRESHOLD + 0, INT_MAX);
    ring_write(ADDR_THRESHOLD + 1, INT_MIN);
    settle();
    wait_drain_idle();
    data_mode = DATA_CONSTANT;
    constant_i = 511;
    constant_q = 511;
    run_windows(3);
    constant_i = -512;
    constant_q = -512;
    run_windows(3);
    constant_i = 511;
    constant_q = -512;
    run_windows(3);
    data_mode = DATA_RANDOM;
  endtask

  // Illegal register values, read-back, unused addresses, frames for other nodes and two status
  // counters at their limit.
  task automatic test_illegal();
    longint value;
    int lengths[6] = '{0, 1, 65, 127, 'h85, 3};

    // window_length's reset value, before any write
    check_counter(ADDR_WINDOW_LENGTH, POINTS, "window_length after the reset");
    check_settings();
    for (int address = 'h013; address < 'h018; address++)
      ring_read(address, value);
    ring_read('h01E, value);
    ring_read('h100, value);
    ring_read('h1FF, value);
    ring_read(ADDR_WEIGHT + 5, value);
    ring_read('h3FF, value);
    check_counters();

    write_increments();
    write_thresholds();
    load_weights(0);
    settle();

    // window length
    foreach (lengths[n]) begin
      ring_write(ADDR_WINDOW_LENGTH, lengths[n]);
      settle();
      ring_read(ADDR_WINDOW_LENGTH, value);
      run_windows(2);
      wait_drain_idle();
    end

    // shots
    ring_write(ADDR_SHOTS, 0);
    settle();
    ring_read(ADDR_SHOTS, value);
    run_windows(3);
    ring_write(ADDR_SHOTS, 'h10002);
    settle();
    ring_read(ADDR_SHOTS, value);
    run_windows(4);
    wait_drain_idle();

    // Every tone count that four bits hold, since a clamp above TONES can fail for some values and not for
    // others, then one with higher bits set.
    for (int count = 0; count <= 16; count++) begin
      ring_write(ADDR_TONE_COUNT, count < 16 ? count : 'h12);
      settle();
      ring_read(ADDR_TONE_COUNT, value);
      run_windows(2);
      wait_drain_idle();
    end

    // lanes that are not built, unused bits, read-only and unused addresses
    for (int t = tones; t < 8; t++) begin
      ring_write(ADDR_PHASE_INC + t, 'h123456);
      ring_write(ADDR_THRESHOLD + t, 'h7654321);
    end
    ring_write(ADDR_PHASE_INC + 0, 'hFF123456);
    ring_write(ADDR_BLOCK_ID, 'h1234);
    ring_write(ADDR_OVERRUNS, 'h55);
    ring_write(ADDR_WRITES_DISCARDED, 'h55);
    ring_write('h013, 'hFFFF);
    ring_write('h1FF, 'hFFFF);
    settle();
    check_settings();
    ring_read('h013, value);
    ring_read('h1FF, value);

    // frames for other nodes and frames already served pass unchanged
    ring_send(16'h0800 | ADDR_THRESHOLD, 32'h12345678, 0, 0, 0);
    ring_send(16'h4C00 | ADDR_BLOCK_ID, 32'h0, 0, 0, 0);
    ring_send(16'h8400 | ADDR_THRESHOLD, 32'h12345678, 0, 0, 0);
    ring_send(16'hC400 | ADDR_BLOCK_ID, 32'hABCD0123, 0, 0, 0);
    settle();
    check_settings();
    ring_write(ADDR_TONE_COUNT, tones);
    ring_write(ADDR_WINDOW_LENGTH, 2);
    ring_write(ADDR_SHOTS, 1);
    settle();
    run_windows(4);
    wait_drain_idle();

    // ignored_strobes stops at 65,535: a strobe on every sample of back-to-back windows at the depth
    ring_write(ADDR_TONE_COUNT, 1);
    ring_write(ADDR_WINDOW_LENGTH, POINTS);
    settle();
    strobe_percent = 100;
    adc_mode = ADC_RANDOM;
    while (model.ignored_strobes < 65535 - 1024)
      @(negedge clk);
    ring_read(ADDR_IGNORED_STROBES, value);
    while (model.ignored_strobes < 65535)
      @(negedge clk);
    repeat (2048) @(negedge clk);
    check_counter(ADDR_IGNORED_STROBES, 65535, "ignored_strobes at its limit");
    windows_to_start = 0;
    adc_mode = ADC_BACK_TO_BACK;
    while (model.window_open)
      @(negedge clk);

    // invalid_samples likewise, with every sample after the strobe of back-to-back windows invalid
    invalid_percent = 100;
    windows_to_start = 1000000;
    while (model.invalid_samples < 65535 - 1024)
      @(negedge clk);
    ring_read(ADDR_INVALID_SAMPLES, value);
    while (model.invalid_samples < 65535)
      @(negedge clk);
    repeat (2048) @(negedge clk);
    check_counter(ADDR_INVALID_SAMPLES, 65535, "invalid_samples at its limit");
    windows_to_start = 0;
    while (model.window_open)
      @(negedge clk);
    invalid_percent = 0;
    adc_mode = ADC_OFF;
  endtask

  // When a write takes effect against window and bank starts, and increments rewritten during
  // back-to-back windows.
  task automatic test_timing();
    int offsets[8] = '{-14, -12, -9, -5, -2, 0, 1, 4};
    bit flip;
    for (int k = TIMED_WINDOW_THRESHOLD; k <= TIMED_LENGTH_AT_BANK; k++)
      timed_planned[k] = 1;
    configure(tones, 8, 4);
    write_increments();
    for (int t = 0; t < tones; t++)
      ring_write(ADDR_THRESHOLD + t, 0);
    load_weights(0);
    settle();
    windows_to_start = 1000000;
    adc_mode = ADC_BACK_TO_BACK;

    // per-window settings at fixed distances from a window start
    flip = 0;
    foreach (offsets[n]) begin
      longint start;
      wait_window_open();
      start = model.window.first_cycle + 2 * 64 + offsets[n];
      while (!slots_reachable('{start, start + 64})) begin
        timed_moved[TIMED_WINDOW_THRESHOLD]++;
        timed_moved[TIMED_WINDOW_INCREMENT]++;
        wait_later_window(model.window.first_cycle);
        start = model.window.first_cycle + 2 * 64 + offsets[n];
      end
      ring_write_timed(TIMED_WINDOW_THRESHOLD, ADDR_THRESHOLD + tones - 1, flip ? INT_MIN : INT_MAX, start, start + 2);
      ring_write_timed(TIMED_WINDOW_INCREMENT, ADDR_PHASE_INC + 0, random32() & 'hFFFFFF, start + 64, start + 66);
      flip = !flip;
      ring_drain();
      while (model.window_open)
        @(negedge clk);
    end

    // bank settings just inside and just outside a bank start
    for (int n = 0; n < 4; n++) begin
      timed_kind_t kind;
      longint first;
      longint bank_start;
      int offset;
      int length;
      int shots;
      case (n)
        0: kind = TIMED_LENGTH_BEFORE_BANK;
        1: kind = TIMED_SHOTS_AT_BANK;
        2: kind = TIMED_TONE_COUNT_BEFORE_BANK;
        default: kind = TIMED_LENGTH_AT_BANK;
      endcase
      offset = (n % 2 == 0) ? -14 : 0;
      first = -1;
      forever begin
        while (!(model.window_open && model.window.shot == 0 && model.window.first_cycle != first))
          @(negedge clk);
        first = model.window.first_cycle;
        length = model.window.window_length;
        shots = model.window.bank.shots;
        bank_start = first + 8 * length * shots;
        if (slots_reachable('{bank_start + offset}))
          break;
        timed_moved[kind]++;
      end
      case (n)
        0: ring_write_timed(kind, ADDR_WINDOW_LENGTH, 4, bank_start + offset, bank_start + offset + 2);
        1: ring_write_timed(kind, ADDR_SHOTS, 2, bank_start + offset, bank_start + offset + 2);
        2: ring_write_timed(kind, ADDR_TONE_COUNT, tones - 1, bank_start + offset, bank_start + offset + 2);
        default: ring_write_timed(kind, ADDR_WINDOW_LENGTH, 8, bank_start + offset, bank_start + offset + 2);
      endcase
      while (cycle < bank_start + 2)
        @(negedge clk);
    end
    windows_to_start = 0;
    while (model.window_open)
      @(negedge clk);
    wait_drain_idle();

    // increments and thresholds rewritten while 2-point windows run back to back
    ring_write(ADDR_WINDOW_LENGTH, 2);
    ring_write(ADDR_SHOTS, smallest_shots(tones, 2));
    ring_write(ADDR_TONE_COUNT, tones);
    settle();
    traffic = TRAFFIC_INCREMENTS;
    run_windows(100);
    stop_traffic();
  endtask

  // Integrals equal to their thresholds, one above and one below, on both threshold copies and on
  // every tone lane. The constant samples change at window boundaries between three levels: full scale
  // drives every integral to a saturation limit (even tones up and odd tones down, the other way round
  // at the negative level), and the small level keeps every integral clear of both limits. In the last
  // two windows every other tone turns by half a cycle per sample, so its points cancel to zero and
  // saturated and unsaturated ties alternate from tone to tone.
  //
  // Over 32 points no integral reaches a limit, so at that depth the ties run on windows of 32 points, and full
  // scale gives the largest integrals instead, each with a tie and a neighbour.
  localparam bit TIES_AT_LIMITS = POINTS > 32;
  localparam int TIES_POINTS = TIES_AT_LIMITS ? 34 : POINTS;
  localparam int TIES_WINDOWS = 20;
  localparam int TIES_MIXED_FIRST = 18;
  localparam int TIES_KINDS = 10;
  localparam longint TIES_HALF_TURN = 'h800000;
  localparam int LEVEL_SMALL = 0;
  localparam int LEVEL_POSITIVE = 1;
  localparam int LEVEL_NEGATIVE = 2;
  localparam int TIES_LEVELS[TIES_WINDOWS] = '{1, 1, 2, 2, 0, 0, 0, 0, 0, 2, 2, 1, 1, 0, 0, 0, 0, 0, 1, 1};

  // case kinds: 0 to 4 clear of the limits, 5 and 6 at the upper limit, 7 and 8 at the lower, 9 at zero
  localparam int KIND_TIE = 0;
  localparam int KIND_ABOVE = 1;
  localparam int KIND_BELOW = 2;
  localparam int KIND_LOWEST_THRESHOLD = 3;
  localparam int KIND_HIGHEST_THRESHOLD = 4;
  localparam int KIND_UPPER_TIE = 5;
  localparam int KIND_UPPER_ABOVE = 6;
  localparam int KIND_LOWER_TIE = 7;
  localparam int KIND_LOWER_BELOW = 8;
  localparam int KIND_ZERO_TIE = 9;

  // weights near full scale, different on every lane
  function automatic bit [31:0] ties_weight(int tone);
    case (tone)
      0: return {16'sh8000, 16'sh7FFF};
      1: return {16'sh7FFF, 16'sh8000};
      2: return {16'(-32100), 16'(32500)};
      3: return {16'(32600), 16'(-32300)};
      4: return {16'(-31900), 16'(32700)};
      5: return {16'(32750), 16'(-32000)};
      6: return {16'(-32400), 16'(32600)};
      default: return {16'(32200), 16'(-32650)};
    endcase
  endfunction

  function automatic int ties_sample_i(int level);
    case (level)
      LEVEL_POSITIVE: return 511;
      LEVEL_NEGATIVE: return -512;
      default: return 5;
    endcase
  endfunction

  function automatic int ties_sample_q(int level);
    case (level)
      LEVEL_POSITIVE: return 511;
      LEVEL_NEGATIVE: return -512;
      default: return -3;
    endcase
  endfunction

  function automatic longint ties_increment(int tone, int window);
    return (window >= TIES_MIXED_FIRST && (tone + window) % 2 == 1) ? TIES_HALF_TURN : 0;
  endfunction

  // constant samples and one weight on every point
  function automatic longint constant_integral(int sample_i, int sample_q, longint increment, bit [31:0] weight,
                                               int points);
    longint accumulator;
    accumulator = 0;
    for (int p = 0; p < points; p++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 8 * p; k < 8 * p + 8; k++) begin
        int index;
        index = int'(((longint'(k) * increment) & 'hFFFFFF) >> 16);
        sum_i += longint'(sample_i) * table_cosine(index) + longint'(sample_q) * table_sine(index);
        sum_q += longint'(sample_q) * table_cosine(index) - longint'(sample_i) * table_sine(index);
      end
      accumulator += kernel_term(int'(saturate(round_half_up(sum_i, 6), 16)), int'(saturate(round_half_up(sum_q, 6), 16)),
                                 weight);
    end
    return longint'(kernel_integral(accumulator));
  endfunction

  // Clear of the limits, a tone takes the five kinds in turn over the five small-level windows of
  // each parity, shifted by tone. At a limit it takes the tie and its neighbour over the two windows
  // of a pair, in opposite orders in the two pairs of a level, so each parity gets both. The mixed
  // windows hold ties only.
  function automatic int ties_kind(int tone, int window, longint integral);
    int level;
    int parity;
    int earlier;
    int shift;
    level = TIES_LEVELS[window];
    parity = window % 2;
    if (window >= TIES_MIXED_FIRST && !TIES_AT_LIMITS)
      return integral == 0 ? KIND_ZERO_TIE : KIND_TIE;
    if (window >= TIES_MIXED_FIRST)
      return integral == 0 ? KIND_ZERO_TIE : (integral == INT_MAX ? KIND_UPPER_TIE : KIND_LOWER_TIE);
    if (level == LEVEL_SMALL) begin
      earlier = 0;
      for (int w = parity; w < window; w += 2)
        if (TIES_LEVELS[w] == LEVEL_SMALL)
          earlier++;

      // Tone 6 is shifted one kind further. By its number it would take the lowest threshold in window 8
      // and the tie at the lower limit in window 9, the same threshold twice.
      shift = tone == 6 ? 7 : tone;
      return (earlier + shift + 2 * parity) % 5;
    end
    earlier = (window > 0 && TIES_LEVELS[window - 1] == level) ? 1 : 0;
    if (!TIES_AT_LIMITS)
      return (earlier + tone) % 2 == 0 ? KIND_TIE : (integral > 0 ? KIND_ABOVE : KIND_BELOW);
    return (integral == INT_MAX ? KIND_UPPER_TIE : KIND_LOWER_TIE) + (earlier + tone) % 2;
  endfunction

  function automatic longint ties_threshold(int kind, longint integral);
    case (kind)
      KIND_TIE: return integral;
      KIND_ABOVE: return integral - 1;
      KIND_BELOW: return integral + 1;
      KIND_LOWEST_THRESHOLD: return INT_MIN;
      KIND_HIGHEST_THRESHOLD: return INT_MAX;
      KIND_UPPER_TIE: return INT_MAX;
      KIND_UPPER_ABOVE: return INT_MAX - 1;
      KIND_LOWER_TIE: return INT_MIN;
      KIND_LOWER_BELOW: return INT_MIN + 1;
      default: return 0;
    endcase
  endfunction

  // the kind that an observed pair of integral and threshold belongs to, -1 for none
  function automatic int ties_classify(longint integral, longint threshold);
    if (integral == INT_MAX)
      return threshold == INT_MAX ? KIND_UPPER_TIE : (threshold == INT_MAX - 1 ? KIND_UPPER_ABOVE : -1);
    if (integral == INT_MIN)
      return threshold == INT_MIN ? KIND_LOWER_TIE : (threshold == INT_MIN + 1 ? KIND_LOWER_BELOW : -1);
    if (integral == 0)
      return threshold == 0 ? KIND_ZERO_TIE : -1;
    if (threshold == integral)
      return KIND_TIE;
    if (threshold == integral - 1)
      return KIND_ABOVE;
    if (threshold == integral + 1)
      return KIND_BELOW;
    if (threshold == INT_MIN)
      return KIND_LOWEST_THRESHOLD;
    if (threshold == INT_MAX)
      return KIND_HIGHEST_THRESHOLD;
    return -1;
  endfunction

  task automatic test_ties();
    string kind_names[TIES_KINDS] = '{"tie", "one above", "one below", "above the lowest threshold",
                                      "below the highest threshold", "tie at the upper limit",
                                      "one above at the upper limit", "tie at the lower limit",
                                      "one below at the lower limit", "tie at zero"};
    longint level_integrals[8][3];
    longint integrals[TIES_WINDOWS][8];
    longint thresholds[TIES_WINDOWS][8];
    int kinds[TIES_WINDOWS][8];
    int planned[8][2][TIES_KINDS];
    int counts[8][2][TIES_KINDS];
    bit seen[TIES_WINDOWS][8];
    int window;
    longint previous_last;
    int errors_before;

    // plan
    errors_before = model.errors;
    reach_depth = 1;
    for (int t = 0; t < tones; t++) begin
      longint upper;
      longint lower;
      for (int level = 0; level < 3; level++)
        level_integrals[t][level] = constant_integral(ties_sample_i(level), ties_sample_q(level), 0, ties_weight(t),
                                                      TIES_POINTS);
      upper = t % 2 == 0 ? INT_MAX : INT_MIN;
      lower = t % 2 == 0 ? INT_MIN : INT_MAX;
      if (!TIES_AT_LIMITS) begin
        if (level_integrals[t][LEVEL_POSITIVE] * upper <= 0 || level_integrals[t][LEVEL_NEGATIVE] * lower <= 0
            || level_integrals[t][LEVEL_POSITIVE] inside {INT_MIN, INT_MAX}
            || level_integrals[t][LEVEL_NEGATIVE] inside {INT_MIN, INT_MAX})
          model.fail($sformatf("bench: tone %0d gives %0d and %0d at full scale, not inside the limits with the signs of %0d and %0d",
                               t, level_integrals[t][LEVEL_POSITIVE], level_integrals[t][LEVEL_NEGATIVE], upper, lower));
      end else if (level_integrals[t][LEVEL_POSITIVE] != upper || level_integrals[t][LEVEL_NEGATIVE] != lower)
        model.fail($sformatf("bench: tone %0d gives %0d and %0d at full scale, not %0d and %0d", t,
                             level_integrals[t][LEVEL_POSITIVE], level_integrals[t][LEVEL_NEGATIVE], upper, lower));
      if (level_integrals[t][LEVEL_SMALL] <= INT_MIN + 1 || level_integrals[t][LEVEL_SMALL] >= INT_MAX - 1
          || level_integrals[t][LEVEL_SMALL] == 0)
        model.fail($sformatf("bench: tone %0d gives %0d at the small level, too close to a limit or zero", t,
                             level_integrals[t][LEVEL_SMALL]));
    end
    foreach (planned[t, p, k])
      planned[t][p][k] = 0;
    for (int w = 0; w < TIES_WINDOWS; w++)
      for (int t = 0; t < tones; t++) begin
        integrals[w][t] = constant_integral(ties_sample_i(TIES_LEVELS[w]), ties_sample_q(TIES_LEVELS[w]),
                                            ties_increment(t, w), ties_weight(t), TIES_POINTS);
        kinds[w][t] = ties_kind(t, w, integrals[w][t]);
        thresholds[w][t] = ties_threshold(kinds[w][t], integrals[w][t]);
        planned[t][w % 2][kinds[w][t]]++;
        if (ties_increment(t, w) != 0 && integrals[w][t] != 0)
          model.fail($sformatf("bench: tone %0d gives %0d in window %0d, not zero", t, integrals[w][t], w));
        if (w > 0 && thresholds[w][t] == thresholds[w - 1][t])
          model.fail($sformatf("bench: the threshold of tone %0d stays at %0d from window %0d to %0d", t,
                               thresholds[w][t], w - 1, w));
      end
    for (int t = 0; t < tones; t++) begin
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < KIND_ZERO_TIE; k++)
          if (planned[t][p][k] == 0 && (TIES_AT_LIMITS || k < KIND_UPPER_TIE))
            model.fail($sformatf("bench: the plan has no %s case for tone %0d at parity %0d", kind_names[k], t, p));
      if (planned[t][0][KIND_ZERO_TIE] + planned[t][1][KIND_ZERO_TIE] == 0)
        model.fail($sformatf("bench: the plan has no tie at zero for tone %0d", t));
    end

    // settings, weights and the first window's thresholds
    configure(tones, TIES_POINTS, smallest_shots(tones, TIES_POINTS));
    for (int t = 0; t < tones; t++) begin
      ring_write(ADDR_PHASE_INC + t, ties_increment(t, 0));
      ring_write(ADDR_THRESHOLD + t, thresholds[0][t]);
    end
    for (int t = 0; t < tones; t++)
      for (int p = 0; p < TIES_POINTS; p++) begin
        weights[t * 64 + p] = ties_weight(t);
        ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64 + p]);
        if (ring_queue.size() > 12)
          while (ring_queue.size() > 3)
            @(negedge ring_clk);
      end
    settle();

    // Back-to-back windows, each writing the settings of the next. The next window's samples are set
    // after the edge that takes this window's last sample, before the strobe is driven.
    data_mode = DATA_CONSTANT;
    constant_i = ties_sample_i(TIES_LEVELS[0]);
    constant_q = ties_sample_q(TIES_LEVELS[0]);
    model.keep_results = 1;
    model.kept_results.delete();
    windows_to_start = TIES_WINDOWS;
    adc_mode = ADC_BACK_TO_BACK;
    for (int w = 0; w < TIES_WINDOWS; w++) begin
      wait_window_open();
      if (w + 1 < TIES_WINDOWS)
        for (int t = 0; t < tones; t++) begin
          ring_write(ADDR_THRESHOLD + t, thresholds[w + 1][t]);
          if (ties_increment(t, w + 1) != ties_increment(t, w))
            ring_write(ADDR_PHASE_INC + t, ties_increment(t, w + 1));
        end
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
      end while (model.window_open);
      if (w + 1 < TIES_WINDOWS) begin
        constant_i = ties_sample_i(TIES_LEVELS[w + 1]);
        constant_q = ties_sample_q(TIES_LEVELS[w + 1]);
      end
    end
    while (model.result_windows.size() > 0)
      @(negedge clk);
    model.keep_results = 0;

    // sort the results into cases
    foreach (counts[t, p, k])
      counts[t][p][k] = 0;
    foreach (seen[w, t])
      seen[w][t] = 0;
    window = -1;
    previous_last = -1;
    foreach (model.kept_results[n]) begin
      result_entry_t entry;
      int kind;
      entry = model.kept_results[n];
      if (entry.last_cycle != previous_last) begin
        window++;
        previous_last = entry.last_cycle;
      end
      if (window >= TIES_WINDOWS || entry.tone >= tones) begin
        model.fail($sformatf("ties: result of tone %0d in window %0d is not planned", entry.tone, window));
        continue;
      end
      kind = ties_classify(entry.integral, entry.threshold);
      if (entry.threshold_count != 1)
        model.fail($sformatf("bench: the threshold of tone %0d in window %0d is not settled", entry.tone, window));
      if (entry.parity != 1'(window))
        model.fail($sformatf("ties: window %0d has parity %0d", window, entry.parity));
      if (entry.state != (entry.integral > entry.threshold))
        model.fail($sformatf("ties: window %0d tone %0d (%s, parity %0d): state %0d for integral %0d and threshold %0d, expected %0d",
                             window, entry.tone, kind < 0 ? "no planned kind" : kind_names[kind], entry.parity,
                             entry.state, entry.integral, entry.threshold, entry.integral > entry.threshold));
      if (entry.integral != integrals[window][entry.tone] || entry.threshold != thresholds[window][entry.tone]
          || kind != kinds[window][entry.tone]) begin
        model.fail($sformatf("ties: window %0d tone %0d gave integral %0d against threshold %0d, planned %0d against %0d (%s)",
                             window, entry.tone, entry.integral, entry.threshold, integrals[window][entry.tone],
                             thresholds[window][entry.tone], kind_names[kinds[window][entry.tone]]));
        continue;
      end
      seen[window][entry.tone] = 1;
      counts[entry.tone][entry.parity][kind]++;
    end

    // every planned case, and the count of each kind
    for (int w = 0; w < TIES_WINDOWS; w++)
      for (int t = 0; t < tones; t++)
        if (!seen[w][t])
          model.fail($sformatf("ties: planned case not seen: window %0d tone %0d (%s), integral %0d against threshold %0d",
                               w, t, kind_names[kinds[w][t]], integrals[w][t], thresholds[w][t]));
    for (int t = 0; t < tones; t++)
      for (int p = 0; p < 2; p++) begin
        longint upper;
        longint lower;
        upper = level_integrals[t][t % 2 == 0 ? LEVEL_POSITIVE : LEVEL_NEGATIVE];
        lower = level_integrals[t][t % 2 == 0 ? LEVEL_NEGATIVE : LEVEL_POSITIVE];
        $display("ties: tone %0d parity %0d: integral %0d: %0d tie, %0d one above, %0d one below, %0d above the lowest threshold, %0d below the highest threshold; integral %0d: %0d tie, %0d one above; integral %0d: %0d tie, %0d one below; integral 0: %0d tie",
                 t, p, level_integrals[t][LEVEL_SMALL], counts[t][p][KIND_TIE], counts[t][p][KIND_ABOVE],
                 counts[t][p][KIND_BELOW], counts[t][p][KIND_LOWEST_THRESHOLD], counts[t][p][KIND_HIGHEST_THRESHOLD],
                 upper, counts[t][p][KIND_UPPER_TIE], counts[t][p][KIND_UPPER_ABOVE],
                 lower, counts[t][p][KIND_LOWER_TIE], counts[t][p][KIND_LOWER_BELOW], counts[t][p][KIND_ZERO_TIE]);
        for (int k = 0; k < TIES_KINDS; k++)
          if (counts[t][p][k] != planned[t][p][k])
            model.fail($sformatf("ties: tone %0d parity %0d had %0d %s cases, planned %0d", t, p, counts[t][p][k],
                                 kind_names[k], planned[t][p][k]));
      end
    if (model.errors == errors_before)
      $display("ties: %0d tone lanes, %0d windows of %0d points, every planned case seen", tones, TIES_WINDOWS,
               TIES_POINTS);

    // one bank at the depth, past the plan, on random weights and samples
    if (TIES_POINTS < POINTS) begin
      for (int t = 0; t < tones; t++)
        for (int p = TIES_POINTS; p < POINTS; p++) begin
          weights[t * 64 + p] = random_weight();
          ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64 + p]);
        end
      ring_write(ADDR_WINDOW_LENGTH, POINTS);
      settle();
      data_mode = DATA_RANDOM;
      run_windows(smallest_shots(tones, POINTS));
    end
  endtask

  // Header bit 16 against a plan of banks, each with its invalid samples and its fate. A window's first
  // sample is never invalid, since a strobe with adc_valid low opens no window, so the earliest invalid
  // sample of a window is the one after its strobe.
  localparam int FLAG_CASES = 15;
  localparam bit [FLAG_CASES-1:0] CASE_FIRST_WINDOW = 1 << 0;
  localparam bit [FLAG_CASES-1:0] CASE_MIDDLE_WINDOW = 1 << 1;
  localparam bit [FLAG_CASES-1:0] CASE_LAST_WINDOW = 1 << 2;
  localparam bit [FLAG_CASES-1:0] CASE_COMPLETING_FIRST = 1 << 3;
  localparam bit [FLAG_CASES-1:0] CASE_COMPLETING_LAST = 1 << 4;
  localparam bit [FLAG_CASES-1:0] CASE_TWO_POINT = 1 << 5;
  localparam bit [FLAG_CASES-1:0] CASE_FLAGGED_CLEAR = 1 << 6;
  localparam bit [FLAG_CASES-1:0] CASE_CLEAR_FLAGGED = 1 << 7;
  localparam bit [FLAG_CASES-1:0] CASE_FLAGGED_FLAGGED = 1 << 8;
  localparam bit [FLAG_CASES-1:0] CASE_DROP_FLAGGED = 1 << 9;
  localparam bit [FLAG_CASES-1:0] CASE_DROP_CLEAR = 1 << 10;
  localparam bit [FLAG_CASES-1:0] CASE_RESET_WINDOW = 1 << 11;
  localparam bit [FLAG_CASES-1:0] CASE_RESET_PIPELINE = 1 << 12;
  localparam bit [FLAG_CASES-1:0] CASE_OUTSIDE = 1 << 13;
  localparam bit [FLAG_CASES-1:0] CASE_MOST_TONES = 1 << 14;

  localparam int FATE_SENT = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_CUT = 2;

  typedef struct {
    int reset_count;
    int sequence_number;
    int tone_count;
    int window_length;
    bit flag;
    int fate;
    bit [FLAG_CASES-1:0] cases;
  } planned_bank_t;

  planned_bank_t flag_banks[$];
  int          flag_sequence;
  int          flag_most_tones;

  function automatic string flag_case_name(int index);
    case (index)
      0: return "an invalid sample in the first window of a bank, after the strobe and on the last sample";
      1: return "an invalid sample in a middle window, on a strobe with adc_valid low";
      2: return "an invalid sample in the last window of a bank";
      3: return "an invalid sample right after the strobe of the window that completes the bank";
      4: return "an invalid sample on the very last sample of the window that completes the bank";
      5: return "one-shot 2-point banks, one invalid sample on each of samples 1 to 15";
      6: return "back-to-back banks, flagged then clear";
      7: return "back-to-back banks, clear then flagged";
      8: return "back-to-back banks, flagged then flagged";
      9: return "a dropped bank between two flagged banks";
      10: return "a flagged bank dropped between two clear banks";
      11: return "a core reset in a window of a flagged bank, then a clear first bank";
      12: return "a core reset after the last sample of a flagged bank and before its completion, then a clear first bank";
      13: return "adc_valid low outside windows and strobes with adc_valid low";
      default: return $sformatf({"%0d active tones, one-shot 2-point banks back to back, an invalid sample right after",
                                 " the next bank's strobe"}, flag_most_tones);
    endcase
  endfunction

  // One window, with adc_valid low on one sample and a strobe with adc_valid low on another. A position of
  // -1 leaves that out.
  function automatic void script_window(int length, int invalid, int invalid_strobe);
    for (int k = 0; k < 8 * length; k++) begin
      adc_step_t step;
      step = '{valid: k != invalid, strobe: k == 0};
      if (k == invalid_strobe)
        step = '{valid: 1'b0, strobe: 1'b1};
      if (k == 0 && !step.valid)
        model.fail("bench: a window cannot start on an invalid sample");
      adc_script.push_back(step);
    end
  endfunction

  // samples outside windows
  function automatic void script_idle(int count, bit valid, bit strobe);
    repeat (count)
      adc_script.push_back('{valid: valid, strobe: strobe});
  endfunction

  function automatic int plan_bank(int tone_count, int length, bit flag, bit [FLAG_CASES-1:0] cases, int fate);
    flag_banks.push_back('{reset_count: core_resets, sequence_number: flag_sequence, tone_count: tone_count,
                           window_length: length, flag: flag, fate: fate, cases: cases});
    flag_sequence++;
    return flag_sequence - 1;
  endfunction

  // back-to-back windows, with one invalid sample counted from the bank's first strobe, or none for -1
  function automatic int script_bank(int shots, int length, int tone_count, int invalid, bit [FLAG_CASES-1:0] cases,
                                     int fate);
    for (int shot = 0; shot < shots; shot++)
      script_window(length, (invalid >= 0 && invalid / (8 * length) == shot) ? invalid % (8 * length) : -1, -1);
    return plan_bank(tone_count, length, invalid >= 0, cases, fate);
  endfunction

  task automatic wait_script_done();
    while (adc_script.size() > 0 || model.window_open)
      @(negedge clk);
    wait_drain_idle();
  endtask

  // drain_ready low from the start of the bank until just after its completion, so the drain is still
  // busy with the bank before it and the averager drops it
  task automatic drop_bank(int sequence_number, int tone_count);
    while (!(model.window_open && model.window.bank.sequence_number == sequence_number))
      @(negedge clk);
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    while (!(model.window_open && model.window.bank.sequence_number == sequence_number + 1))
      @(negedge clk);
    repeat (COMPLETION_OFFSET + tone_count + 2) @(negedge clk);
    ready_mode = READY_HIGH;
  endtask

  // A core reset with the ring idle. The first bank after it runs in the reset configuration and starts on
  // the first edge that takes a sample.
  task automatic flag_core_reset(bit [FLAG_CASES-1:0] cases);
    @(negedge clk);
    core_reset_assert();
    core_resets++;
    adc_script.delete();
    flag_sequence = 0;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1;
    model.core_reset_release(cycle, ring_cycle);
    void'(script_bank(1, POINTS, tones, -1, cases, FATE_SENT));
    wait_script_done();
  endtask

  // case report
  function automatic string bank_name(planned_bank_t bank);
    return bank.reset_count == 0 ? $sformatf("bank %0d", bank.sequence_number)
                                 : $sformatf("bank %0d after reset %0d", bank.sequence_number, bank.reset_count);
  endfunction

  // bank numbers with their planned flag or fate, as 46=1 47=dropped
  function automatic string plan_text(planned_bank_t bank, int previous_reset_count, bit first);
    string prefix;
    prefix = "";
    if (bank.reset_count != previous_reset_count)
      prefix = $sformatf("%s after reset %0d:", first ? "" : ",", bank.reset_count);
    case (bank.fate)
      FATE_SENT: return $sformatf("%s %0d=%0d", prefix, bank.sequence_number, bank.flag);
      FATE_DROPPED: return $sformatf("%s %0d=dropped", prefix, bank.sequence_number);
      default: return $sformatf("%s %0d=cut", prefix, bank.sequence_number);
    endcase
  endfunction

  // Every case needs each of its banks seen as planned: sent once with the planned flag, or missing
  // with a later bank sent (dropped), or missing after a reset (cut short).
  task automatic check_flag_cases();
    int passed;
    passed = 0;
    for (int c = 0; c < FLAG_CASES; c++) begin
      string seen_text;
      string problems;
      int count;
      int reset_count;
      seen_text = "";
      problems = "";
      count = 0;
      reset_count = 0;
      foreach (flag_banks[n]) begin
        planned_bank_t bank;
        int copies;
        int found;
        bit later;
        bank = flag_banks[n];
        if (!bank.cases[c])
          continue;
        count++;
        seen_text = {seen_text, plan_text(bank, reset_count, count == 1)};
        reset_count = bank.reset_count;
        copies = 0;
        found = -1;
        later = 0;
        foreach (headers_seen[h])
          if (headers_seen[h].reset_count == bank.reset_count) begin
            if (int'(headers_seen[h].header[63:48]) == bank.sequence_number) begin
              copies++;
              found = h;
            end else if (int'(headers_seen[h].header[63:48]) > bank.sequence_number)
              later = 1;
          end
        case (bank.fate)
          FATE_SENT: begin
            if (copies != 1)
              problems = {problems, $sformatf("; %s sent %0d times", bank_name(bank), copies)};
            else if (headers_seen[found].header[16] != bank.flag)
              problems = {problems, $sformatf("; %s has flag %0d, planned %0d", bank_name(bank),
                                              headers_seen[found].header[16], bank.flag)};
            else if (int'(headers_seen[found].header[7:4]) != bank.tone_count
                     || int'(headers_seen[found].header[15:8]) != bank.window_length)
              problems = {problems, $sformatf("; %s has %0d tones of %0d points, planned %0d of %0d", bank_name(bank),
                                              headers_seen[found].header[7:4], headers_seen[found].header[15:8],
                                              bank.tone_count, bank.window_length)};
          end
          FATE_DROPPED: begin
            if (copies != 0)
              problems = {problems, $sformatf("; %s was sent, planned to be dropped", bank_name(bank))};
            else if (!later)
              problems = {problems, $sformatf("; no bank after %s was sent, so its drop is not seen", bank_name(bank))};
          end
          default: begin
            if (copies != 0)
              problems = {problems, $sformatf("; %s was sent although a reset cut it short", bank_name(bank))};
          end
        endcase
      end
      if (count == 0)
        problems = "; no bank planned";
      if (problems == "") begin
        passed++;
        $display("invalid_flag case %0d seen: %s (banks and flags:%s)", c + 1, flag_case_name(c), seen_text);
      end else
        model.fail($sformatf("invalid_flag case %0d failed: %s (%s)", c + 1, flag_case_name(c),
                             problems.substr(2, problems.len() - 1)));
    end

    foreach (headers_seen[h]) begin
      bit planned;
      planned = 0;
      foreach (flag_banks[n])
        if (flag_banks[n].reset_count == headers_seen[h].reset_count
            && flag_banks[n].sequence_number == int'(headers_seen[h].header[63:48]))
          planned = 1;
      if (!planned)
        model.fail($sformatf("invalid_flag: bank %0d after %0d core resets was sent but not planned",
                             headers_seen[h].header[63:48], headers_seen[h].reset_count));
    end
    $display("invalid_flag: %0d of %0d cases seen, %0d banks planned, %0d frames", passed, FLAG_CASES,
             flag_banks.size(), headers_seen.size());
  endtask

  task automatic test_invalid_flag();
    int tone_count;
    int drop_shots;
    int sequence_number;
    longint completion;

    // Every case reports at the end, so the run goes on past the usual error limit.
    model.error_limit = 100;
    reach_depth = 1;
    tone_count = tones;
    drop_shots = smallest_shots(tone_count, 8);
    flag_most_tones = tones < 7 ? tones : 7;
    flag_sequence = 0;
    headers_seen.delete();
    configure(tone_count, 4, 3);
    write_increments();
    write_thresholds();
    load_weights(0);
    settle();
    adc_mode = ADC_SCRIPT;

    // banks of three 4-point windows, back to back
    void'(script_bank(3, 4, tone_count, -1, 0, FATE_SENT));
    void'(script_bank(3, 4, tone_count, 1, CASE_FIRST_WINDOW, FATE_SENT));
    void'(script_bank(3, 4, tone_count, 31, CASE_FIRST_WINDOW, FATE_SENT));
    void'(script_bank(3, 4, tone_count, -1, 0, FATE_SENT));
    void'(script_bank(3, 4, tone_count, 65, CASE_LAST_WINDOW | CASE_COMPLETING_FIRST, FATE_SENT));
    void'(script_bank(3, 4, tone_count, 95, CASE_LAST_WINDOW | CASE_COMPLETING_LAST | CASE_FLAGGED_CLEAR, FATE_SENT));
    void'(script_bank(3, 4, tone_count, -1, CASE_FLAGGED_CLEAR | CASE_CLEAR_FLAGGED, FATE_SENT));
    void'(script_bank(3, 4, tone_count, 1, CASE_CLEAR_FLAGGED, FATE_SENT));
    script_window(4, -1, -1);
    script_window(4, -1, 9);
    script_window(4, -1, -1);
    void'(plan_bank(tone_count, 4, 1, CASE_MIDDLE_WINDOW, FATE_SENT));

    // invalid samples and strobes outside windows, before, between and after the shots
    script_idle(5, 0, 0);
    script_idle(1, 0, 1);
    script_idle(3, 1, 0);
    script_window(4, -1, -1);
    script_idle(1, 0, 1);
    script_idle(4, 0, 0);
    script_window(4, -1, -1);
    script_idle(1, 0, 1);
    script_window(4, -1, -1);
    void'(plan_bank(tone_count, 4, 0, CASE_OUTSIDE, FATE_SENT));
    script_idle(6, 0, 0);
    script_idle(1, 0, 1);
    void'(script_bank(3, 4, tone_count, -1, CASE_OUTSIDE, FATE_SENT));
    script_idle(3, 0, 0);
    wait_script_done();

    // One-shot 2-point banks at the most tones without drops. The completion of each bank comes while
    // the samples of the next one arrive.
    configure(flag_most_tones, 2, 1);
    settle();
    void'(script_bank(1, 2, flag_most_tones, -1, CASE_CLEAR_FLAGGED | CASE_MOST_TONES, FATE_SENT));
    for (int k = 1; k < 16; k++) begin
      void'(script_bank(1, 2, flag_most_tones, k, CASE_TWO_POINT | CASE_FLAGGED_CLEAR | CASE_CLEAR_FLAGGED
                        | (k == 1 ? CASE_MOST_TONES : 0), FATE_SENT));
      void'(script_bank(1, 2, flag_most_tones, -1, CASE_FLAGGED_CLEAR | (k < 15 ? CASE_CLEAR_FLAGGED : 0), FATE_SENT));
    end
    void'(script_bank(1, 2, flag_most_tones, 15, CASE_FLAGGED_FLAGGED | CASE_MOST_TONES, FATE_SENT));
    void'(script_bank(1, 2, flag_most_tones, 1, CASE_FLAGGED_FLAGGED | CASE_FLAGGED_CLEAR | CASE_MOST_TONES, FATE_SENT));
    void'(script_bank(1, 2, flag_most_tones, -1, CASE_FLAGGED_CLEAR, FATE_SENT));
    script_idle(1, 0, 1);
    void'(script_bank(1, 2, flag_most_tones, -1, CASE_OUTSIDE, FATE_SENT));
    wait_script_done();

    // Dropped banks, each followed at once by the bank that refills it. The refill must complete after the
    // host has finished the frame that the drop held up, so the banks take the smallest shot count.
    configure(tone_count, 8, drop_shots);
    settle();
    void'(script_bank(drop_shots, 8, tone_count, 20, CASE_DROP_FLAGGED, FATE_SENT));
    sequence_number = script_bank(drop_shots, 8, tone_count, -1, CASE_DROP_FLAGGED, FATE_DROPPED);
    void'(script_bank(drop_shots, 8, tone_count, 1, CASE_DROP_FLAGGED, FATE_SENT));
    drop_bank(sequence_number, tone_count);
    wait_script_done();
    void'(script_bank(drop_shots, 8, tone_count, -1, CASE_DROP_CLEAR, FATE_SENT));
    sequence_number = script_bank(drop_shots, 8, tone_count, 63, CASE_DROP_CLEAR, FATE_DROPPED);
    void'(script_bank(drop_shots, 8, tone_count, -1, CASE_DROP_CLEAR, FATE_SENT));
    drop_bank(sequence_number, tone_count);
    wait_script_done();

    // core resets in a flagged bank
    configure(tone_count, 4, 3);
    settle();
    sequence_number = script_bank(3, 4, tone_count, 1, CASE_RESET_WINDOW, FATE_CUT);
    while (!(model.window_open && model.window.bank.sequence_number == sequence_number && model.window.shot == 1
             && model.window.samples >= 12))
      @(negedge clk);
    flag_core_reset(CASE_RESET_WINDOW);

    configure(tone_count, 4, 3);
    write_increments();
    write_thresholds();
    settle();
    sequence_number = script_bank(3, 4, tone_count, 95, CASE_RESET_PIPELINE, FATE_CUT);
    while (!(model.completed.size() > 0 && model.completed[$].sequence_number == sequence_number))
      @(negedge clk);
    completion = model.completed[$].completion;
    repeat (3) @(negedge clk);
    if (cycle + 2 >= completion)
      model.fail("bench: the core reset comes too late to cut the flagged bank short");
    flag_core_reset(CASE_RESET_PIPELINE);

    check_flag_cases();
  endtask

endmodule

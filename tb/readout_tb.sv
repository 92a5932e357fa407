// Self-checking testbench of the readout block

`timescale 1ns / 1ps

module readout_tb;
  import readout_model_pkg::*;

  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam longint INT_MIN = -64'sd2147483648;
  localparam longint INT_MAX = 64'sd2147483647;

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

  readout dut (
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
  typedef enum int {ADC_OFF, ADC_BACK_TO_BACK, ADC_RANDOM, ADC_CONTINUOUS} adc_mode_t;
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

  // host side of the drain
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BURSTY} ready_mode_t;
  ready_mode_t ready_mode;
  int          ready_percent;
  int          ready_run;

  // ring host
  typedef struct {
    bit [15:0] word;
    bit        timed;
    longint    earliest;
    longint    latest;
    bit        bank_setting;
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
    tones = 0;
    traffic = TRAFFIC_NONE;
    traffic_busy = 0;
    traffic_tones = 1;
    traffic_length_limit = 8;
    period_ns = 8.7;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(random32());
    model = new(0, period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(RING_PHASE_NS);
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
  // ring host: one word a ring cycle, a timed last word waits for its core cycle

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
      if (!item.timed && chance(ring_gap_percent))
        send = 0;
      else if (item.timed) begin
        longint predicted;
        predicted = cycle + longint'($floor(($realtime + RING_PERIOD_NS / 2.0 - core_edge_time) / period_ns));
        if (predicted < item.earliest)
          send = 0;
        else if (predicted > item.latest)
          model.fail($sformatf("bench: a timed ring write missed cycles %0d to %0d", item.earliest, item.latest));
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
    item = '{word: header, timed: 0, earliest: 0, latest: 0, bank_setting: 0};
    ring_queue.push_back(item);
    item = '{word: value[15:0], timed: 0, earliest: 0, latest: 0, bank_setting: 0};
    ring_queue.push_back(item);
    item = '{word: value[31:16], timed: timed, earliest: earliest, latest: latest, bank_setting: bank_setting};
    ring_queue.push_back(item);
  endtask

  task automatic ring_write(int address, longint value);
    ring_send(16'((RING_NODE << 10) | address), 32'(value), 0, 0, 0);
  endtask

  task automatic ring_write_timed(int address, longint value, longint earliest, longint latest);
    ring_send(16'((RING_NODE << 10) | address), 32'(value), 1, earliest, latest);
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
            word = random_range(0, traffic_tones - 1) * 64 + random_range(0, 1);
            ring_write(ADDR_WEIGHT + word, random_weight());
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
        while (!model.window_open && traffic == TRAFFIC_SHOTS)
          @(negedge clk);
        if (traffic == TRAFFIC_SHOTS && model.window_open && model.window.window_length == 2) begin
          start = model.window.first_cycle;
          if (chance(50))
            ring_write_timed(ADDR_SHOTS, random_range(1, 3), start + 16, start + 20);
          else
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

  task automatic finish_run();
    quiesce();
    check_counters();
    check_settings();
    ring_drain();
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
    if ((value >> 8) != 'h52 || tones < 4 || tones > 8) begin
      model.fail($sformatf("block_id reads %04h", value));
      $finish;
    end
    model.set_tones(tones);
    $display("block_id %04h: %0d tone lanes", value, tones);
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
      ring_queue.push_back('{word: stray[n], timed: 0, earliest: 0, latest: 0, bank_setting: 0});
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
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // Six active tones, longer windows and then 2-point windows at one shot a bank, every bank drained.
  task automatic test_workload();
    int tone_count;
    longint overruns;
    tone_count = tones < 6 ? tones : 6;
    configure(tone_count, 64, 1);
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
  endtask

  // Random configuration, strobes, invalid samples, drain_ready and register traffic.
  task automatic test_random();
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
    ring_gap_percent = 0;
  endtask

  // Thresholds changed at every window boundary of back-to-back 2-point windows, and window
  // length 64, 2, 64 at bank starts.
  task automatic test_boundary();
    int tone_count;
    bit flip;
    tone_count = tones;
    configure(tone_count, 2, 1);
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
      ring_write_timed(ADDR_THRESHOLD + tone_count - 1, flip ? INT_MIN : INT_MAX, start + 16, start + 20);
      flip = !flip;
      if (n % 4 == 1)
        ring_write(ADDR_THRESHOLD + random_range(0, tone_count - 2), random_threshold());
      while (model.window_open)
        @(negedge clk);
    end
    while (windows_to_start > 0 || model.window_open)
      @(negedge clk);
    wait_drain_idle();

    // 64, then 2 with enough shots for the 64-point drain, then 64 again
    ring_write(ADDR_WINDOW_LENGTH, 64);
    settle();
    windows_to_start = 1000000;
    adc_mode = ADC_BACK_TO_BACK;
    for (int bank = 0; bank < 5; bank++) begin
      int length;
      wait_window_open();
      length = (bank % 2 == 0) ? 2 : 64;
      ring_write(ADDR_WINDOW_LENGTH, length);
      ring_write(ADDR_SHOTS, length == 2 ? (tone_count * 64 + 2 + 15) / 16 : 1);
      while (model.bank_shot != 0 || model.window_open)
        @(negedge clk);
    end
    windows_to_start = 0;
    while (model.window_open)
      @(negedge clk);
    ring_write(ADDR_WINDOW_LENGTH, 8);
    ring_write(ADDR_SHOTS, 2);
    settle();
  endtask

  // Core reset and ring reset alone, each in the middle of a write burst and of back-to-back windows.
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

    // The first core reset leaves no write whose loss is uncertain, so the count after it is exact.
    for (int round = 0; round < 2; round++) begin
      int lost;
      traffic = TRAFFIC_BURST;
      repeat (random_range(400, 900)) @(negedge clk);
      lost = model.writes_lost_in_flush;
      core_reset_pulse(random_range(6, 20), round == 0);
      configure_after_core_reset(tone_count);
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
  endtask

  // The first window length after the release may have been discarded, so it is written again.
  task automatic configure_after_core_reset(int tone_count);
    ring_write(ADDR_WINDOW_LENGTH, 4);
    ring_write(ADDR_SHOTS, 2);
    ring_write(ADDR_TONE_COUNT, tone_count);
    write_increments();
    for (int t = 1; t < tones; t++)
      ring_write(ADDR_THRESHOLD + t, random_threshold());
  endtask

  // Random drain_ready with every word checked, at tone_count = TONES with 2-point windows and bank swaps.
  task automatic test_backpressure();
    configure(tones, 2, 1);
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
  endtask

  // A full weight load during back-to-back windows, and register writes behind weight writes.
  task automatic test_weights();
    configure(tones, 64, 1);
    write_increments();
    write_thresholds();
    load_weights(0);
    settle();

    // Above six tones the queue may drop weights, so the load repeats the values in place.
    windows_to_start = 1000000;
    adc_mode = ADC_BACK_TO_BACK;
    wait_window_open();
    if (tones <= 6)
      load_weights(1);
    else
      for (int t = 0; t < tones; t++)
        for (int p = 63; p >= 0; p--)
          ring_write(ADDR_WEIGHT + t * 64 + p, weights[t * 64 + p]);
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
    configure(tones, 64, 1);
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
    int counts[4];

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

    // tone count
    counts = '{0, tones + 1, 15, 'h12};
    foreach (counts[n]) begin
      ring_write(ADDR_TONE_COUNT, counts[n]);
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

    // ignored_strobes stops at 65,535: a strobe on every sample of back-to-back 64-point windows
    ring_write(ADDR_TONE_COUNT, 1);
    ring_write(ADDR_WINDOW_LENGTH, 64);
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
      ring_write_timed(ADDR_THRESHOLD + tones - 1, flip ? INT_MIN : INT_MAX, start, start + 2);
      ring_write_timed(ADDR_PHASE_INC + 0, random32() & 'hFFFFFF, start + 64, start + 66);
      flip = !flip;
      ring_drain();
      while (model.window_open)
        @(negedge clk);
    end

    // bank settings just inside and just outside a bank start
    for (int n = 0; n < 4; n++) begin
      longint bank_start;
      int length;
      int shots;
      while (!(model.window_open && model.window.shot == 0))
        @(negedge clk);
      length = model.window.window_length;
      shots = model.window.bank.shots;
      bank_start = model.window.first_cycle + 8 * length * shots;
      case (n)
        0: ring_write_timed(ADDR_WINDOW_LENGTH, 4, bank_start - 14, bank_start - 12);
        1: ring_write_timed(ADDR_SHOTS, 2, bank_start, bank_start + 2);
        2: ring_write_timed(ADDR_TONE_COUNT, tones - 1, bank_start - 14, bank_start - 12);
        default: ring_write_timed(ADDR_WINDOW_LENGTH, 8, bank_start, bank_start + 2);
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
    ring_write(ADDR_SHOTS, 1);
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
  localparam int TIES_POINTS = 34;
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
    level = TIES_LEVELS[window];
    parity = window % 2;
    if (window >= TIES_MIXED_FIRST)
      return integral == 0 ? KIND_ZERO_TIE : (integral == INT_MAX ? KIND_UPPER_TIE : KIND_LOWER_TIE);
    if (level == LEVEL_SMALL) begin
      earlier = 0;
      for (int w = parity; w < window; w += 2)
        if (TIES_LEVELS[w] == LEVEL_SMALL)
          earlier++;
      return (earlier + tone + 2 * parity) % 5;
    end
    earlier = (window > 0 && TIES_LEVELS[window - 1] == level) ? 1 : 0;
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
    for (int t = 0; t < tones; t++) begin
      longint upper;
      longint lower;
      for (int level = 0; level < 3; level++)
        level_integrals[t][level] = constant_integral(ties_sample_i(level), ties_sample_q(level), 0, ties_weight(t),
                                                      TIES_POINTS);
      upper = t % 2 == 0 ? INT_MAX : INT_MIN;
      lower = t % 2 == 0 ? INT_MIN : INT_MAX;
      if (level_integrals[t][LEVEL_POSITIVE] != upper || level_integrals[t][LEVEL_NEGATIVE] != lower)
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
          if (planned[t][p][k] == 0)
            model.fail($sformatf("bench: the plan has no %s case for tone %0d at parity %0d", kind_names[k], t, p));
      if (planned[t][0][KIND_ZERO_TIE] + planned[t][1][KIND_ZERO_TIE] == 0)
        model.fail($sformatf("bench: the plan has no tie at zero for tone %0d", t));
    end

    // settings, weights and the first window's thresholds
    configure(tones, TIES_POINTS, 1);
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
      $display("ties: %0d tone lanes, %0d windows, every planned case seen", tones, TIES_WINDOWS);
  endtask

endmodule

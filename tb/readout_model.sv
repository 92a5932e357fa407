// Reference model of the readout block, bit-exact at the transaction level

`timescale 1ns / 1ps

package readout_model_pkg;

  // register map
  localparam int ADDR_PHASE_INC = 'h000;
  localparam int ADDR_THRESHOLD = 'h008;
  localparam int ADDR_WINDOW_LENGTH = 'h010;
  localparam int ADDR_SHOTS = 'h011;
  localparam int ADDR_TONE_COUNT = 'h012;
  localparam int ADDR_BLOCK_ID = 'h018;
  localparam int ADDR_IGNORED_STROBES = 'h019;
  localparam int ADDR_INVALID_SAMPLES = 'h01A;
  localparam int ADDR_OVERRUNS = 'h01B;
  localparam int ADDR_WEIGHTS_DROPPED = 'h01C;
  localparam int ADDR_WRITES_DISCARDED = 'h01D;
  localparam int ADDR_WEIGHT = 'h200;
  localparam int RING_NODE = 1;

  // settings held by the core: 0-7 phase increments, 8-15 thresholds, then the bank settings
  localparam int SETTINGS = 19;
  localparam int SETTING_WINDOW_LENGTH = 16;
  localparam int SETTING_SHOTS = 17;
  localparam int SETTING_TONE_COUNT = 18;

  // Arrays of queues have power-of-two sizes: Verilator 5.046 pushes onto a copy of the element
  // when the index needs a bounds check, and the element keeps only the new entry.
  localparam int SETTING_SLOTS = 32;

  // pipeline timing in core edges, counted from the edge that takes a window's last sample
  localparam int RESULT_LATENCY = 10;
  localparam int COMPLETION_OFFSET = 8;
  localparam int WEIGHT_READ_OFFSET = 3;

  // crossing and reset bounds in core or ring edges
  localparam int WRITE_LATENCY_MAX = 12;
  localparam int WEIGHT_LANDING_MAX = 24;
  localparam int WEIGHT_QUEUE_STEP = 4;
  localparam int RELEASE_EDGES = 2;
  localparam int FLUSH_RING_CYCLES = 20;
  localparam int CORE_RESET_SEEN_RING_CYCLES = 3;
  localparam int COUNTER_LAG_RING_CYCLES = 16;

  localparam int MAX_ERRORS = 8;
  localparam int MAX_CANDIDATES = 1024;

  typedef longint value_list_t[$];

  // a checked result, kept for a test that sorts its cases
  typedef struct {
    int tone;
    bit parity;
    longint integral;
    longint threshold;
    int threshold_count;
    bit state;
    longint last_cycle;
  } result_entry_t;

  // quarter-wave table
  function automatic int quarter_table(int k);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 256.0;
    return int'(511.0 * $sin(angle));
  endfunction

  function automatic int table_sine(int index);
    int quadrant;
    int k;
    quadrant = (index >> 6) & 3;
    k = index & 63;
    case (quadrant)
      0: return quarter_table(k);
      1: return quarter_table(63 - k);
      2: return -quarter_table(k);
      default: return -quarter_table(63 - k);
    endcase
  endfunction

  function automatic int table_cosine(int index);
    return table_sine((index + 64) & 255);
  endfunction

  // numeric helpers
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint round_half_up(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int signed16(longint value);
    return int'(signed'(value[15:0]));
  endfunction

  function automatic int kernel_integral(longint accumulator);
    return int'(saturate(round_half_up(accumulator, 5), 32));
  endfunction

  function automatic longint kernel_term(int point_i, int point_q, longint weight);
    int weight_i;
    int weight_q;
    weight_i = signed16(weight);
    weight_q = signed16(weight >> 16);
    return longint'(point_i) * weight_i - longint'(point_q) * weight_q;
  endfunction

  function automatic bit list_has(value_list_t list, longint value);
    foreach (list[n])
      if (list[n] == value)
        return 1;
    return 0;
  endfunction

  // register fields as the block holds them
  function automatic longint clamp_setting(int setting, longint value, int tones, int points);
    longint field;
    if (setting < 8)
      return value & 'hFFFFFF;
    if (setting < 16)
      return longint'(int'(value[31:0]));
    if (setting == SETTING_WINDOW_LENGTH) begin
      field = value & 'h7F;
      if (field < 2)
        return 2;
      if (field > points)
        return points;
      return field;
    end
    if (setting == SETTING_SHOTS) begin
      field = value & 'hFFFF;
      return (field == 0) ? 1 : field;
    end
    field = value & 'hF;
    if (field == 0)
      return 1;
    if (field > tones)
      return tones;
    return field;
  endfunction

  function automatic longint setting_reset_value(int setting, int tones, int points);
    if (setting == SETTING_WINDOW_LENGTH)
      return points;
    if (setting == SETTING_SHOTS)
      return 1;
    if (setting == SETTING_TONE_COUNT)
      return tones;
    return 0;
  endfunction

  // setting index of a register address, or -1
  function automatic int setting_of_address(int address);
    if (address >= ADDR_PHASE_INC && address < ADDR_PHASE_INC + 8)
      return address - ADDR_PHASE_INC;
    if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 8)
      return 8 + address - ADDR_THRESHOLD;
    if (address == ADDR_WINDOW_LENGTH)
      return SETTING_WINDOW_LENGTH;
    if (address == ADDR_SHOTS)
      return SETTING_SHOTS;
    if (address == ADDR_TONE_COUNT)
      return SETTING_TONE_COUNT;
    return -1;
  endfunction

  // Lanes that are not built have no writable register, while every weight word exists.
  function automatic bit writable_address(int address, int tones);
    int setting;
    if (address >= ADDR_WEIGHT)
      return 1;
    setting = setting_of_address(address);
    return setting >= 0 && !(setting < 16 && (setting & 7) >= tones);
  endfunction

  // one write on its way to the core: the edges on which it can land
  class write_record;
    longint value;
    longint earliest;
    longint latest;
    bit maybe_lost;
  endclass

  typedef class window_record;

  class bank_record;
    int sequence_number;
    int window_length;
    int tone_count;
    int shots;
    longint completion;
    bit physical;
    bit invalid_flag;
    longint last_word_cycle;
    bit last_word_seen;
    window_record windows[$];
  endclass

  class window_record;
    longint first_cycle;
    longint last_cycle;
    int window_length;
    int tone_count;
    int samples;
    int shot;
    bit parity;
    int sample_i[512];
    int sample_q[512];
    longint increments[8][$];
    longint thresholds[8][$];
    int point_i[8][4][64];
    int point_q[8][4][64];
    int matching[8][$];
    bank_record bank;
  endclass

  // one word expected on ring_out
  typedef enum int {RING_PASS, RING_HEADER, RING_READ_LOW, RING_READ_HIGH} ring_kind_t;

  class ring_frame;
    bit for_block;
    bit is_read;
    int address;
    longint header_edge;
    longint header_core_cycle;
    bit served_free;
    bit served_expected;
    bit served;
    bit [15:0] low_word;
    value_list_t read_values;
    bit read_is_range;
    longint range_low;
    int range_counter;
    bit [15:0] read_low;
    bit reset_during;
  endclass

  class ring_expect;
    longint tick;
    ring_kind_t kind;
    bit [15:0] word;
    ring_frame frame;
  endclass

  class readout_model;
    int tones;
    int points;
    int errors;
    int error_limit;
    real core_period_ns;
    longint now_core;
    longint now_ring;

    // core reset and the first edge that takes a sample after it
    bit core_reset;
    longint core_reset_cycle;
    longint core_reset_ring_edge;
    longint core_release_ring_edge;
    longint core_first_cycle;

    // ring reset and the first edge that takes a word after it
    bit ring_reset;
    longint ring_release_edge;
    longint ring_first_edge;

    // configuration on its way to and in the core
    longint setting_base[SETTINGS];
    write_record setting_writes[SETTING_SLOTS][$];
    longint weight_base[512];
    bit weight_known[512];
    write_record weight_writes[512][$];
    longint weight_latest;
    int weight_write_count;
    int weight_writes_past_depth;
    bit weights_may_drop;

    // read-back copies in the ring domain
    longint readback[SETTINGS];
    longint readback_other[SETTINGS];
    longint readback_other_until[SETTINGS];
    longint readback_previous[SETTINGS];
    longint readback_tick[SETTINGS];
    longint readback_kept[SETTINGS];
    bit readback_kept_valid[SETTINGS];

    // sample path at the head
    bit window_open;
    window_record window;
    bank_record filling;
    int bank_shot;
    int next_sequence;

    // Windows alternate between the two threshold copies from the core reset on, so the first
    // window after a reset has parity 0.
    bit next_parity;

    // results and banks behind the head
    window_record result_windows[$];
    int result_tone;
    bank_record completed[$];
    bank_record last_handed;
    bit physical_next;
    int overruns;
    bit ready_always_high;

    // last result on the res_ outputs, which hold it while res_valid is low
    bit result_held;
    bit [2:0] held_tone;
    bit held_state;
    bit [31:0] held_integral;

    // checked results kept for a test
    bit keep_results;
    result_entry_t kept_results[$];

    // frame being received from the drain
    bit frame_open;
    bank_record frame_bank;
    int frame_words;
    bit [63:0] frame_data[$];
    longint frame_cycles[$];

    // counters with their history, for the lagging read-back
    int ignored_strobes;
    int invalid_samples;
    longint counter_cycles[2][$];
    int counter_values[2][$];
    int writes_discarded;
    int discards_unsure;
    int writes_lost_in_flush;
    longint last_discard_tick;
    longint discard_edges[$];
    int discard_values[$];

    // ring node
    int ring_phase;
    ring_frame ring_current;
    ring_expect ring_expected[$];
    longint read_results[$];
    int reads_done;

    // figures
    longint latency_min;
    longint latency_max;
    longint last_result_cycle;
    int last_result_window_length;
    int windows_done;
    int results_done;
    int deepest_result_points;
    int deepest_frame_points;
    int frames_done;
    int dropped_banks;

    function new(int tones_in, real core_period, int points_in);
      tones = tones_in;
      points = points_in;
      weight_writes_past_depth = 0;
      deepest_result_points = 0;
      deepest_frame_points = 0;
      core_period_ns = core_period;
      errors = 0;
      error_limit = MAX_ERRORS;
      latency_min = 1 << 30;
      latency_max = 0;
      ready_always_high = 1;
      core_reset = 1;
      ring_reset = 1;
      core_reset_ring_edge = 1;
      core_release_ring_edge = -1;
      ring_release_edge = -1;
      core_first_cycle = 0;
      ring_first_edge = 0;
      weight_latest = 0;
      for (int s = 0; s < SETTINGS; s++) begin
        setting_base[s] = setting_reset_value(s, tones, points);
        readback[s] = setting_reset_value(s, tones, points);
        readback_other_until[s] = -1;
      end
      for (int n = 0; n < 512; n++)
        weight_known[n] = 0;
      clear_core_state();
      writes_discarded = 0;
      discards_unsure = 0;
      writes_lost_in_flush = 0;
      ring_phase = 0;
    endfunction

    // The lane count is read from block_id after the first release.
    function void set_tones(int count);
      tones = count;
      for (int s = 0; s < SETTINGS; s++) begin
        setting_base[s] = setting_reset_value(s, tones, points);
        readback[s] = setting_reset_value(s, tones, points);
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0t ns, core cycle %0d, ring cycle %0d: %s", $realtime, now_core, now_ring, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL: stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    function void clear_core_state();
      window_open = 0;
      window = null;
      filling = null;
      bank_shot = 0;
      next_parity = 0;
      next_sequence = 0;
      result_windows.delete();
      result_tone = 0;
      result_held = 0;
      completed.delete();
      last_handed = null;
      physical_next = 0;
      overruns = 0;
      frame_open = 0;
      frame_bank = null;
      frame_data.delete();
      frame_cycles.delete();
      ignored_strobes = 0;
      invalid_samples = 0;
      for (int n = 0; n < 2; n++) begin
        counter_cycles[n].delete();
        counter_values[n].delete();
      end
      weights_may_drop = 0;
      weight_write_count = 0;
      for (int s = 0; s < SETTINGS; s++) begin
        setting_base[s] = setting_reset_value(s, tones, points);
        setting_writes[s].delete();
      end
    endfunction

    // ---------------------------------------------------------------------------------------
    // configuration history

    function value_list_t setting_candidates(int setting, longint tick);
      value_list_t values;
      int certain;
      certain = -1;
      foreach (setting_writes[setting][n])
        if (!setting_writes[setting][n].maybe_lost && setting_writes[setting][n].latest <= tick)
          certain = n;
      if (certain < 0)
        values.push_back(setting_base[setting]);
      else
        values.push_back(setting_writes[setting][certain].value);
      for (int n = certain + 1; n < setting_writes[setting].size(); n++)
        if (setting_writes[setting][n].earliest <= tick && !list_has(values, setting_writes[setting][n].value))
          values.push_back(setting_writes[setting][n].value);
      return values;
    endfunction

    // Writes that every later window sees are folded into the base value.
    function void trim_settings(longint tick);
      for (int s = 0; s < SETTINGS; s++) begin
        int certain;
        certain = -1;
        foreach (setting_writes[s][n])
          if (!setting_writes[s][n].maybe_lost && setting_writes[s][n].latest <= tick)
            certain = n;
        if (certain >= 0) begin
          setting_base[s] = setting_writes[s][certain].value;
          for (int n = 0; n <= certain; n++)
            void'(setting_writes[s].pop_front());
        end
      end
    endfunction

    function value_list_t weight_candidates(int word, longint read_edge);
      value_list_t values;
      int certain;
      certain = -1;
      foreach (weight_writes[word][n])
        if (!weight_writes[word][n].maybe_lost && weight_writes[word][n].latest < read_edge - 1)
          certain = n;
      if (certain < 0) begin
        if (!weight_known[word])
          fail($sformatf("bench: weight word %0d is read before the bench wrote it", word));
        values.push_back(weight_base[word]);
      end else
        values.push_back(weight_writes[word][certain].value);
      for (int n = certain + 1; n < weight_writes[word].size(); n++)
        if (weight_writes[word][n].earliest < read_edge + 2 && !list_has(values, weight_writes[word][n].value))
          values.push_back(weight_writes[word][n].value);
      return values;
    endfunction

    function void trim_weights(longint tick);
      for (int word = 0; word < 512; word++) begin
        int certain;
        certain = -1;
        foreach (weight_writes[word][n])
          if (!weight_writes[word][n].maybe_lost && weight_writes[word][n].latest < tick)
            certain = n;
        if (certain >= 0) begin
          weight_base[word] = weight_writes[word][certain].value;
          weight_known[word] = 1;
          for (int n = 0; n <= certain; n++)
            void'(weight_writes[word].pop_front());
        end
      end
    endfunction

    // At 7 or 8 active tones running windows leave the weight queue too few free slots, so a
    // write can wait until the windows stop or be dropped.
    function bit weight_queue_may_fill();
      if (!window_open && result_windows.size() == 0)
        return 0;
      if (filling != null && filling.tone_count >= 7)
        return 1;
      if (setting_base[SETTING_TONE_COUNT] >= 7)
        return 1;
      foreach (setting_writes[SETTING_TONE_COUNT][n])
        if (setting_writes[SETTING_TONE_COUNT][n].value >= 7)
          return 1;
      return 0;
    endfunction

    function void core_write(int address, longint value, longint ring_cycle_core);
      write_record record;
      int setting;
      record = new();

      // A weight beyond the window depth has no word in the memory. The write changes no weight and no count.
      if (address >= ADDR_WEIGHT && (address & 63) >= points) begin
        weight_writes_past_depth++;
        return;
      end

      if (address >= ADDR_WEIGHT) begin
        record.value = value & 'hFFFFFFFF;
        record.earliest = ring_cycle_core + 1;
        record.latest = ring_cycle_core + WEIGHT_LANDING_MAX;
        if (record.latest < weight_latest + WEIGHT_QUEUE_STEP)
          record.latest = weight_latest + WEIGHT_QUEUE_STEP;
        weight_latest = record.latest;
        record.maybe_lost = weight_queue_may_fill();
        if (record.maybe_lost)
          weights_may_drop = 1;
        weight_writes[address - ADDR_WEIGHT].push_back(record);
        weight_write_count++;
        return;
      end
      setting = setting_of_address(address);
      if (setting < 0)
        return;
      if (setting < 16 && (setting & 7) >= tones)
        return;
      record.value = clamp_setting(setting, value, tones, points);
      record.earliest = ring_cycle_core + 1;
      record.latest = ring_cycle_core + WRITE_LATENCY_MAX;
      record.maybe_lost = 0;
      setting_writes[setting].push_back(record);
    endfunction

    // ---------------------------------------------------------------------------------------
    // counters

    function void counter_step(int counter, longint cycle);
      if (counter == 0) begin
        if (ignored_strobes < 65535)
          ignored_strobes++;
        counter_values[0].push_back(ignored_strobes);
      end else begin
        if (invalid_samples < 65535)
          invalid_samples++;
        counter_values[1].push_back(invalid_samples);
      end
      counter_cycles[counter].push_back(cycle);
      while (counter_cycles[counter].size() > 2 && counter_cycles[counter][1] < cycle - 400) begin
        void'(counter_cycles[counter].pop_front());
        void'(counter_values[counter].pop_front());
      end
    endfunction

    function int counter_at(int counter, longint cycle);
      int value;
      value = 0;
      foreach (counter_cycles[counter][n])
        if (counter_cycles[counter][n] <= cycle)
          value = counter_values[counter][n];
      return value;
    endfunction

    // ---------------------------------------------------------------------------------------
    // sample path

    function void core_inputs(longint cycle, int sample_i, int sample_q, bit valid, bit strobe);
      now_core = cycle;
      if (core_takes(cycle))
        head_edge(cycle, sample_i, sample_q, valid, strobe);
    endfunction

    function void head_edge(longint cycle, int sample_i, int sample_q, bit valid, bit strobe);
      if (window_open) begin
        if (valid && strobe)
          counter_step(0, cycle);
        if (!valid) begin
          counter_step(1, cycle);
          window.bank.invalid_flag = 1;
        end
        window.sample_i[window.samples] = valid ? sample_i : 0;
        window.sample_q[window.samples] = valid ? sample_q : 0;
        window.samples++;
        if (window.samples == 8 * window.window_length)
          close_window(cycle);
      end else if (valid && strobe) begin
        open_window(cycle);
        window.sample_i[0] = sample_i;
        window.sample_q[0] = sample_q;
        window.samples = 1;
      end
    endfunction

    function void open_window(longint cycle);
      value_list_t values;
      trim_settings(cycle);
      if (bank_shot == 0) begin
        filling = new();
        filling.sequence_number = next_sequence;
        next_sequence = (next_sequence + 1) & 'hFFFF;
        values = setting_candidates(SETTING_WINDOW_LENGTH, cycle);
        filling.window_length = int'(values[0]);
        if (values.size() > 1)
          fail($sformatf("bench: window length write lands too close to the bank start at cycle %0d", cycle));
        values = setting_candidates(SETTING_SHOTS, cycle);
        filling.shots = int'(values[0]);
        if (values.size() > 1)
          fail($sformatf("bench: shots write lands too close to the bank start at cycle %0d", cycle));
        values = setting_candidates(SETTING_TONE_COUNT, cycle);
        filling.tone_count = int'(values[0]);
        if (values.size() > 1)
          fail($sformatf("bench: tone count write lands too close to the bank start at cycle %0d", cycle));
      end
      window = new();
      window.first_cycle = cycle;
      window.window_length = filling.window_length;
      window.tone_count = filling.tone_count;
      window.shot = bank_shot;
      window.parity = next_parity;
      next_parity = !next_parity;
      window.bank = filling;
      for (int t = 0; t < window.tone_count; t++) begin
        window.increments[t] = setting_candidates(t, cycle);
        window.thresholds[t] = setting_candidates(8 + t, cycle);
        if (window.increments[t].size() > 4)
          fail("bench: more than four phase increments can apply to one window");
      end
      window_open = 1;
    endfunction

    function void close_window(longint cycle);
      window.last_cycle = cycle;
      for (int t = 0; t < window.tone_count; t++)
        for (int c = 0; c < window.increments[t].size(); c++)
          compute_points(window, t, c);
      result_windows.push_back(window);
      filling.windows.push_back(window);
      bank_shot++;
      windows_done++;
      if (bank_shot == filling.shots) begin
        filling.completion = cycle + COMPLETION_OFFSET + filling.tone_count;
        completed.push_back(filling);
        bank_shot = 0;
      end
      window_open = 0;
    endfunction

    function void compute_points(window_record record, int tone, int candidate);
      longint increment;
      increment = record.increments[tone][candidate];
      for (int p = 0; p < record.window_length; p++) begin
        longint sum_i;
        longint sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int k = 8 * p; k < 8 * p + 8; k++) begin
          longint phase;
          int index;
          int sine;
          int cosine;
          phase = (longint'(k) * increment) & 'hFFFFFF;
          index = int'(phase >> 16);
          sine = table_sine(index);
          cosine = table_cosine(index);
          sum_i += longint'(record.sample_i[k]) * cosine + longint'(record.sample_q[k]) * sine;
          sum_q += longint'(record.sample_q[k]) * cosine - longint'(record.sample_i[k]) * sine;
        end
        record.point_i[tone][candidate][p] = int'(saturate(round_half_up(sum_i, 6), 16));
        record.point_q[tone][candidate][p] = int'(saturate(round_half_up(sum_q, 6), 16));
      end
    endfunction

    // every integral a window's tone can give, over its ambiguous increments and weights
    function value_list_t integral_candidates(window_record record, int tone, int candidate);
      value_list_t sums;
      value_list_t integrals;
      sums.push_back(0);
      for (int p = 0; p < record.window_length; p++) begin
        value_list_t weights;
        value_list_t next;
        longint read_edge;
        read_edge = record.first_cycle + 8 * p + 7 + WEIGHT_READ_OFFSET + tone;
        weights = weight_candidates(tone * 64 + p, read_edge);
        foreach (sums[s])
          foreach (weights[w]) begin
            longint value;
            value = sums[s] + kernel_term(record.point_i[tone][candidate][p], record.point_q[tone][candidate][p], weights[w]);
            if (!list_has(next, value))
              next.push_back(value);
          end
        if (next.size() > MAX_CANDIDATES) begin
          fail("bench: too many weight writes land close to their reads");
          break;
        end
        sums = next;
      end
      foreach (sums[s]) begin
        longint integral;
        integral = kernel_integral(sums[s]);
        if (!list_has(integrals, integral))
          integrals.push_back(integral);
      end
      return integrals;
    endfunction

    // ---------------------------------------------------------------------------------------
    // outputs of the core domain, sampled at an edge

    function void core_outputs(longint cycle, bit res_valid, bit [2:0] res_tone, bit res_state,
                               bit [31:0] res_integral, bit drain_valid, bit drain_ready,
                               bit [63:0] drain_data);
      now_core = cycle;
      if (core_reset || cycle <= core_first_cycle) begin
        if (res_valid)
          fail("res_valid is high during the core reset");
        if (drain_valid)
          fail("drain_valid is high during the core reset");
        return;
      end
      if (!drain_ready)
        ready_always_high = 0;
      check_result(cycle, res_valid, res_tone, res_state, res_integral);
      if (drain_valid && drain_ready)
        drain_word(cycle, drain_data);
    endfunction

    function void check_result(longint cycle, bit res_valid, bit [2:0] res_tone, bit res_state,
                               bit [31:0] res_integral);
      window_record record;
      bit expected;
      int tone;
      expected = 0;
      if (result_windows.size() > 0) begin
        record = result_windows[0];
        tone = result_tone;
        if (record.last_cycle + RESULT_LATENCY + tone == cycle)
          expected = 1;
        else if (record.last_cycle + RESULT_LATENCY + tone < cycle)
          fail("bench: an expected result was skipped");
      end
      if (res_valid) begin
        result_held = 1;
        held_tone = res_tone;
        held_state = res_state;
        held_integral = res_integral;
      end else if (result_held && (res_tone != held_tone || res_state != held_state || res_integral != held_integral))
        fail($sformatf("res_ outputs changed while res_valid was low: tone %0d state %0d integral %0d, last result tone %0d state %0d integral %0d",
                       res_tone, res_state, int'(res_integral), held_tone, held_state, int'(held_integral)));
      if (res_valid && !expected) begin
        fail($sformatf("unexpected result: tone %0d integral %0d state %0d", res_tone, int'(res_integral), res_state));
        return;
      end
      if (!expected)
        return;
      if (!res_valid) begin
        fail($sformatf("missing result of tone %0d for the window with its last sample at cycle %0d (latency %0d)",
                       tone, record.last_cycle, RESULT_LATENCY + tone));
      end else begin
        check_result_values(record, tone, res_tone, res_state, res_integral);
      end
      result_tone++;
      if (result_tone == record.tone_count) begin
        longint latency;
        latency = cycle - record.last_cycle;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        last_result_cycle = cycle;
        last_result_window_length = record.window_length;
        if (record.window_length > deepest_result_points)
          deepest_result_points = record.window_length;
        results_done++;
        void'(result_windows.pop_front());
        result_tone = 0;
      end
    endfunction

    function void check_result_values(window_record record, int tone, bit [2:0] res_tone, bit res_state,
                                      bit [31:0] res_integral);
      bit integral_ok;
      bit state_ok;
      longint observed;
      value_list_t first;
      observed = longint'(int'(res_integral));
      if (res_tone != tone)
        fail($sformatf("result tone is %0d, expected %0d (window with its last sample at cycle %0d)",
                       res_tone, tone, record.last_cycle));
      integral_ok = 0;
      record.matching[tone].delete();
      for (int c = 0; c < record.increments[tone].size(); c++) begin
        value_list_t integrals;
        integrals = integral_candidates(record, tone, c);
        if (c == 0)
          first = integrals;
        if (list_has(integrals, observed)) begin
          integral_ok = 1;
          record.matching[tone].push_back(c);
        end
      end
      if (!integral_ok) begin
        fail($sformatf("tone %0d integral is %0d, expected %0d%s (window with its last sample at cycle %0d, %0d points)",
                       tone, observed, first[0],
                       (first.size() > 1 || record.increments[tone].size() > 1) ? " or another candidate" : "",
                       record.last_cycle, record.window_length));
        for (int c = 0; c < record.increments[tone].size(); c++)
          record.matching[tone].push_back(c);
        return;
      end
      state_ok = 0;
      foreach (record.thresholds[tone][n])
        if ((observed > record.thresholds[tone][n]) == res_state)
          state_ok = 1;
      if (!state_ok)
        fail($sformatf("tone %0d state is %0d for integral %0d and threshold %0d, expected integral > threshold (window with its last sample at cycle %0d)",
                       tone, res_state, observed, record.thresholds[tone][0], record.last_cycle));
      if (keep_results)
        kept_results.push_back('{tone: tone, parity: record.parity, integral: observed,
                                 threshold: record.thresholds[tone][0], threshold_count: record.thresholds[tone].size(),
                                 state: res_state, last_cycle: record.last_cycle});
    endfunction

    // ---------------------------------------------------------------------------------------
    // banks and the drain

    function void drain_word(longint cycle, bit [63:0] data);
      if (!frame_open) begin
        frame_header(cycle, data);
        return;
      end
      frame_data.push_back(data);
      frame_cycles.push_back(cycle);
      if (frame_data.size() == frame_words) begin
        frame_bank.last_word_cycle = cycle;
        frame_bank.last_word_seen = 1;
        if (frame_bank.window_length > deepest_frame_points)
          deepest_frame_points = frame_bank.window_length;
        check_frame();
        frame_open = 0;
        frames_done++;
      end
    endfunction

    function void frame_header(longint cycle, bit [63:0] data);
      int sequence_number;
      bank_record bank;
      bit [63:0] expected;
      string flag_note;
      sequence_number = int'(data[63:48]);
      bank = null;
      while (completed.size() > 0) begin
        if (completed[0].sequence_number == sequence_number) begin
          bank = completed.pop_front();
          break;
        end
        if (((sequence_number - completed[0].sequence_number) & 'hFFFF) > 'h7FFF)
          break;
        bank_dropped(completed.pop_front());
      end
      if (bank == null) begin
        fail($sformatf("drain header %016h at cycle %0d has sequence_number number %0d, which no completed bank has",
                       data, cycle, sequence_number));
        return;
      end
      bank_handed(bank);
      expected = {16'(sequence_number), 16'(bank.shots), 15'd0, bank.invalid_flag, 8'(bank.window_length),
                  4'(bank.tone_count), 3'd0, bank.physical};
      flag_note = "";
      if (data[16] != expected[16])
        flag_note = $sformatf(" (invalid-sample flag %0d, expected %0d)", data[16], expected[16]);
      if (data != expected)
        fail($sformatf("drain header of bank %0d is %04h_%04h_%04h_%04h, expected %04h_%04h_%04h_%04h%s",
                       sequence_number, data[63:48], data[47:32], data[31:16], data[15:0], expected[63:48],
                       expected[47:32], expected[31:16], expected[15:0], flag_note));
      frame_open = 1;
      frame_bank = bank;
      frame_words = bank.tone_count * bank.window_length;
      frame_data.delete();
      frame_cycles.delete();
    endfunction

    // The drain is idle again T*W + 2 cycles after the completion that started it, and no sooner.
    function void bank_handed(bank_record bank);
      if (last_handed != null) begin
        longint busy;
        busy = last_handed.tone_count * last_handed.window_length + 2;
        if (bank.completion - last_handed.completion < busy)
          fail($sformatf("bank %0d was handed to the drain %0d cycles after bank %0d, whose drain needs %0d",
                         bank.sequence_number, bank.completion - last_handed.completion, last_handed.sequence_number, busy));
      end
      bank.physical = physical_next;
      physical_next = !physical_next;
      last_handed = bank;
    endfunction

    function void bank_dropped(bank_record bank);
      if (last_handed == null)
        fail($sformatf("bank %0d was dropped while the drain was idle", bank.sequence_number));
      else begin
        longint busy;
        busy = last_handed.tone_count * last_handed.window_length + 2;
        if (ready_always_high && bank.completion - last_handed.completion >= busy)
          fail($sformatf("bank %0d was dropped %0d cycles after bank %0d started draining, which takes %0d with drain_ready high",
                         bank.sequence_number, bank.completion - last_handed.completion, last_handed.sequence_number, busy));
        if (last_handed.last_word_seen && last_handed.last_word_cycle <= bank.completion - 1)
          fail($sformatf("bank %0d was dropped although the host had taken all of bank %0d at cycle %0d",
                         bank.sequence_number, last_handed.sequence_number, last_handed.last_word_cycle));
      end
      bank.physical = physical_next;
      dropped_banks++;
      if (overruns < 65535)
        overruns++;
    endfunction

    function void check_frame();
      bank_record bank;
      int index;
      bank = frame_bank;
      index = 0;
      for (int t = 0; t < bank.tone_count; t++) begin
        window_record ambiguous[$];
        int combinations;
        bit found;
        int first_bad;
        bit [63:0] first_expected;
        foreach (bank.windows[n])
          if (bank.windows[n].matching[t].size() > 1)
            ambiguous.push_back(bank.windows[n]);
        if (ambiguous.size() > 6) begin
          fail($sformatf("bench: bank %0d tone %0d has too many windows with an unresolved increment", bank.sequence_number, t));
          ambiguous = ambiguous[0:5];
        end
        combinations = 1;
        foreach (ambiguous[n])
          combinations *= ambiguous[n].matching[t].size();
        found = 0;
        first_bad = -1;
        for (int combination = 0; combination < combinations && !found; combination++) begin
          int bad;
          bad = -1;
          for (int p = 0; p < bank.window_length && bad < 0; p++) begin
            longint sum_i;
            longint sum_q;
            bit [63:0] expected;
            sum_i = 0;
            sum_q = 0;
            foreach (bank.windows[n]) begin
              window_record record;
              int candidate;
              int code;
              record = bank.windows[n];
              candidate = record.matching[t].size() > 0 ? record.matching[t][0] : 0;
              code = combination;
              foreach (ambiguous[m]) begin
                if (ambiguous[m] == record)
                  candidate = record.matching[t][code % record.matching[t].size()];
                code = code / ambiguous[m].matching[t].size();
              end
              sum_i += record.point_i[t][candidate][p];
              sum_q += record.point_q[t][candidate][p];
            end
            expected = {32'(sum_q), 32'(sum_i)};
            if (frame_data[index + p] != expected) begin
              bad = p;
              if (combination == 0) begin
                first_bad = p;
                first_expected = expected;
              end
            end
          end
          if (bad < 0)
            found = 1;
        end
        if (!found)
          fail($sformatf("drain word %0d of bank %0d (tone %0d, point %0d) at cycle %0d is %016h, expected %016h%s",
                         index + first_bad + 1, bank.sequence_number, t, first_bad, frame_cycles[index + first_bad],
                         frame_data[index + first_bad], first_expected,
                         combinations > 1 ? " or another reading of an ambiguous window" : ""));
        index += bank.window_length;
      end
      bank.windows.delete();
    endfunction

    // Banks never framed once every drain has ended were dropped.
    function void drain_settled();
      if (frame_open)
        fail($sformatf("the frame of bank %0d stopped after %0d of %0d words", frame_bank.sequence_number,
                       frame_data.size(), frame_words));
      while (completed.size() > 0)
        bank_dropped(completed.pop_front());
      if (result_windows.size() > 0)
        fail($sformatf("%0d windows have results outstanding at the end", result_windows.size()));
    endfunction

    // ---------------------------------------------------------------------------------------
    // resets

    function void core_reset_assert(longint cycle, longint ring_edge);
      now_core = cycle;
      core_reset = 1;
      core_reset_cycle = cycle + 1;
      core_reset_ring_edge = ring_edge + 1;
      core_release_ring_edge = -1;
      clear_core_state();
      for (int word = 0; word < 512; word++)
        foreach (weight_writes[word][n])
          if (weight_writes[word][n].latest >= cycle)
            weight_writes[word][n].maybe_lost = 1;
      for (int s = 0; s < SETTINGS; s++) begin
        readback_other[s] = readback[s];
        readback[s] = setting_reset_value(s, tones, points);
        readback_other_until[s] = ring_edge + 8;
      end
    endfunction

    // The pin rises after edge cycle, so edge cycle + 1 is the first to see it high and the reset
    // ends two edges later.
    function void core_reset_release(longint cycle, longint ring_edge);
      core_reset = 0;
      core_first_cycle = cycle + 1 + RELEASE_EDGES;
      core_release_ring_edge = ring_edge + 1;
    endfunction

    function bit core_takes(longint cycle);
      return !core_reset && cycle >= core_first_cycle;
    endfunction

    // A write whose last word is still passing through the node is lost with the frame, so
    // its read-back copy can keep the value before it.
    function void ring_reset_assert(longint ring_edge, longint cycle);
      now_ring = ring_edge;
      ring_reset = 1;
      ring_phase = 0;
      ring_current = null;
      while (ring_expected.size() > 0 && ring_expected[$].tick > ring_edge)
        void'(ring_expected.pop_back());
      writes_discarded = 0;
      discards_unsure = 0;
      discard_edges.delete();
      discard_values.delete();
      for (int s = 0; s < SETTINGS; s++) begin
        foreach (setting_writes[s][n])
          if (setting_writes[s][n].latest >= cycle)
            setting_writes[s][n].maybe_lost = 1;
        readback_other[s] = setting_reset_value(s, tones, points);
        readback_other_until[s] = 64'h7FFFFFFFFFFFFFFF;
        if (readback_tick[s] + 2 > ring_edge) begin
          readback_kept[s] = readback_previous[s];
          readback_kept_valid[s] = 1;
        end
      end
      for (int word = 0; word < 512; word++)
        foreach (weight_writes[word][n])
          if (weight_writes[word][n].latest >= cycle)
            weight_writes[word][n].maybe_lost = 1;
    endfunction

    // as for the core reset, on ring edges
    function void ring_reset_release(longint ring_edge);
      ring_reset = 0;
      ring_release_edge = ring_edge + 1;
      ring_first_edge = ring_edge + 1 + RELEASE_EDGES;
    endfunction

    // ---------------------------------------------------------------------------------------
    // ring node

    function bit discard_possible(longint tick);
      if (core_reset || (core_reset_ring_edge > 0 && tick >= core_reset_ring_edge
                         && (core_release_ring_edge < 0 || tick <= core_release_ring_edge + FLUSH_RING_CYCLES)))
        return 1;
      if (ring_release_edge > 0 && tick >= ring_release_edge && tick <= ring_release_edge + FLUSH_RING_CYCLES)
        return 1;
      return 0;
    endfunction

    function bit discard_certain(longint tick);
      return core_reset && tick >= core_reset_ring_edge + CORE_RESET_SEEN_RING_CYCLES;
    endfunction

    function void ring_inputs(longint tick, longint cycle, bit valid, bit [15:0] data);
      now_ring = tick;
      if (valid && !ring_reset && tick >= ring_first_edge)
        node_word(tick, cycle, data);
    endfunction

    function void push_expect(longint tick, ring_kind_t kind, bit [15:0] word, ring_frame frame);
      ring_expect entry;
      entry = new();
      entry.tick = tick + 2;
      entry.kind = kind;
      entry.word = word;
      entry.frame = frame;
      ring_expected.push_back(entry);
    endfunction

    function void node_word(longint tick, longint cycle, bit [15:0] data);
      ring_frame frame;
      if (ring_phase == 0) begin
        frame = new();
        frame.for_block = !data[15] && data[13:10] == RING_NODE;
        frame.is_read = data[14];
        frame.address = int'(data[9:0]);
        frame.header_edge = tick;
        frame.header_core_cycle = cycle;
        frame.reset_during = core_reset;
        ring_current = frame;
        if (!frame.for_block)
          push_expect(tick, RING_PASS, data, frame);
        else begin
          if (frame.is_read)
            read_value(frame);
          else begin
            frame.served_free = discard_possible(tick) && !discard_certain(tick);
            frame.served_expected = !discard_certain(tick);
          end
          push_expect(tick, RING_HEADER, data, frame);
        end
      end else begin
        frame = ring_current;
        if (frame.for_block && frame.is_read)
          push_expect(tick, ring_phase == 1 ? RING_READ_LOW : RING_READ_HIGH, data, frame);
        else
          push_expect(tick, RING_PASS, data, frame);
        if (ring_phase == 1)
          frame.low_word = data;
        else if (frame.for_block && !frame.is_read)
          frame_write(frame, {data, frame.low_word}, tick, cycle);
      end
      ring_phase = (ring_phase + 1) % 3;
    endfunction

    // The write was served or discarded when its header came out, one or more edges ago.
    function void frame_write(ring_frame frame, longint value, longint tick, longint cycle);
      int setting;
      if (!frame.served)
        return;
      setting = setting_of_address(frame.address);
      if (core_reset || frame.reset_during || (frame.header_edge < core_reset_ring_edge && tick >= core_reset_ring_edge)) begin
        if (setting >= 0 && tick < core_reset_ring_edge + CORE_RESET_SEEN_RING_CYCLES) begin
          readback_other[setting] = readback[setting];
          readback[setting] = clamp_setting(setting, value, tones, points);
          readback_other_until[setting] = 64'h7FFFFFFFFFFFFFFF;
        end
        flushed_write(frame, tick);
        return;
      end
      if (setting >= 0 && !(setting < 16 && (setting & 7) >= tones)) begin
        readback_previous[setting] = readback[setting];
        readback_tick[setting] = tick;
        readback[setting] = clamp_setting(setting, value, tones, points);
        readback_other_until[setting] = -1;
        readback_kept_valid[setting] = 0;
      end
      core_write(frame.address, value, cycle);
    endfunction

    // A write served at its header and met by the flush of a core reset before its last word is
    // lost, and counts if its register is writable. The node sees the flush from edge
    // core_reset_ring_edge to CORE_RESET_SEEN_RING_CYCLES later, so a last word in between may or
    // may not meet it. A last word after that is lost even when the reset and the flush are over by
    // then, and its read-back copy keeps the reset value.
    function void flushed_write(ring_frame frame, longint tick);
      longint flush_seen;
      flush_seen = core_reset_ring_edge + CORE_RESET_SEEN_RING_CYCLES;
      if (!writable_address(frame.address, tones) || frame.header_edge >= flush_seen || tick < core_reset_ring_edge)
        return;
      if (tick >= flush_seen) begin
        writes_lost_in_flush++;
        count_discard(tick + 2);
      end else
        discards_unsure++;
    endfunction

    function void count_discard(longint ring_edge);
      if (writes_discarded < 65535)
        writes_discarded++;
      discard_edges.push_back(ring_edge);
      discard_values.push_back(writes_discarded);
    endfunction

    function void read_value(ring_frame frame);
      int setting;
      int address;
      address = frame.address;
      setting = setting_of_address(address);
      frame.read_is_range = 0;
      if (setting >= 0) begin
        if (setting < 16 && (setting & 7) >= tones)
          frame.read_values.push_back(0);
        else begin
          frame.read_values.push_back(readback[setting] & 'hFFFFFFFF);
          if (readback_other_until[setting] >= frame.header_edge)
            frame.read_values.push_back(readback_other[setting] & 'hFFFFFFFF);
          if (readback_kept_valid[setting])
            frame.read_values.push_back(readback_kept[setting] & 'hFFFFFFFF);
        end
      end else if (address == ADDR_BLOCK_ID) begin
        if (tones == 0)
          for (int count = 4; count <= 8; count++)
            frame.read_values.push_back(block_id_base() + count);
        else
          frame.read_values.push_back(block_id_base() + tones);
      end
      else if (address >= ADDR_IGNORED_STROBES && address <= ADDR_WRITES_DISCARDED) begin
        frame.read_is_range = 1;
        frame.range_counter = address - ADDR_IGNORED_STROBES;
        frame.range_low = counter_floor(frame.range_counter, frame.header_core_cycle, frame.header_edge);
      end else
        frame.read_values.push_back(0);
    endfunction

    // The high byte of block_id gives the window depth.
    function int block_id_base();
      return points == 64 ? 'h5200 : 'h5300;
    endfunction

    function longint lag_cycles();
      return longint'($ceil(real'(COUNTER_LAG_RING_CYCLES + 2) * 20.0 / core_period_ns));
    endfunction

    function longint counter_floor(int counter, longint cycle, longint tick);
      longint since;
      since = cycle - lag_cycles();
      if (core_reset || (core_reset_cycle > 0 && core_reset_cycle >= since))
        return 0;
      case (counter)
        0: return counter_at(0, since);
        1: return counter_at(1, since);
        4: begin
          int value;
          value = 0;
          foreach (discard_edges[n])
            if (discard_edges[n] <= tick - 4)
              value = discard_values[n];
          return value;
        end
        default: return 0;
      endcase
    endfunction

    function longint counter_ceiling(int counter);
      case (counter)
        0: return ignored_strobes;
        1: return invalid_samples;
        2: return overruns + completed.size();
        3: return weights_may_drop ? weight_write_count : 0;
        default: begin
          if (writes_discarded + discards_unsure > 65535)
            return 65535;
          return writes_discarded + discards_unsure;
        end
      endcase
    endfunction

    function void ring_outputs(longint tick, bit valid, bit [15:0] data);
      ring_expect entry;
      now_ring = tick;
      if (ring_reset || tick <= ring_first_edge) begin
        if (valid)
          fail("ring_out_valid is high during the ring reset");
        return;
      end
      if (ring_expected.size() > 0 && ring_expected[0].tick < tick)
        fail("bench: an expected ring word was skipped");
      if (ring_expected.size() == 0 || ring_expected[0].tick != tick) begin
        if (valid)
          fail($sformatf("unexpected ring word %04h", data));
        return;
      end
      entry = ring_expected.pop_front();
      if (!valid) begin
        fail($sformatf("ring word missing: expected %04h two ring cycles after it arrived", entry.word));
        return;
      end
      case (entry.kind)
        RING_PASS:
          if (data != entry.word)
            fail($sformatf("ring word %04h passed as %04h", entry.word, data));
        RING_HEADER: begin
          ring_frame frame;
          frame = entry.frame;
          if (data[14:0] != entry.word[14:0])
            fail($sformatf("ring header %04h left as %04h", entry.word, data));
          if (frame.is_read) begin
            frame.served = 1;
            if (!data[15])
              fail($sformatf("read header %04h left without its served bit", entry.word));
          end else begin
            frame.served = data[15];
            if (!frame.served_free && data[15] != frame.served_expected)
              fail($sformatf("write header %04h left as %04h: %s", entry.word, data,
                             frame.served_expected ? "a write outside every reset was discarded"
                                                   : "a write during the core reset was served"));
            if (!data[15]) begin
              last_discard_tick = tick - 2;
              count_discard(tick);
            end
          end
        end
        RING_READ_LOW: begin
          ring_frame frame;
          frame = entry.frame;
          frame.read_low = data;
          if (!frame.read_is_range) begin
            bit found;
            found = 0;
            foreach (frame.read_values[n])
              if (frame.read_values[n][15:0] == data)
                found = 1;
            if (!found)
              fail($sformatf("read of %03h: low half %04h, expected %04h", frame.address, data,
                             frame.read_values[0][15:0]));
          end
        end
        RING_READ_HIGH: begin
          ring_frame frame;
          longint value;
          frame = entry.frame;
          value = {data, frame.read_low};
          if (frame.read_is_range) begin
            longint high;
            high = counter_ceiling(frame.range_counter);
            if (value < frame.range_low || value > high)
              fail($sformatf("read of counter %03h gave %0d, expected %0d to %0d", frame.address, value,
                             frame.range_low, high));
          end else if (!list_has(frame.read_values, value))
            fail($sformatf("read of %03h gave %08h, expected %08h", frame.address, value, frame.read_values[0]));
          read_results.push_back(value);
          reads_done++;
        end
      endcase
    endfunction

    function bit ring_idle();
      return ring_expected.size() == 0 && ring_phase == 0;
    endfunction

    // Weight writes older than every read still to be checked are folded in.
    function void housekeeping(longint cycle);
      longint oldest;
      oldest = cycle;
      if (result_windows.size() > 0 && result_windows[0].first_cycle < oldest)
        oldest = result_windows[0].first_cycle;
      if (window_open && window.first_cycle < oldest)
        oldest = window.first_cycle;
      trim_weights(oldest - 4);
    endfunction

    // ---------------------------------------------------------------------------------------
    // state the bench steers by

    function bit next_window_starts_bank();
      return !window_open && bank_shot == 0;
    endfunction

    function int filling_window_length();
      return filling == null ? int'(setting_base[SETTING_WINDOW_LENGTH]) : filling.window_length;
    endfunction

  endclass

endpackage

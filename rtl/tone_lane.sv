// The lane mixes every window sample with its own oscillator and sums eight mixed samples into a
// rounded, saturated point. The sine and cosine are looked up one sample ahead, so the table registers
// hold the values of the sample that the capture registers present. The phase restarts at zero on every
// window: index 0 is looked up on a window's last sample and while no window is open, and the lookup for
// a window's second sample reads the increment setting directly.

module tone_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic        [1:0][9:0] sample_i,
  input  logic        [1:0][9:0] sample_q,
  input  logic               start,
  input  logic               window_last,
  input  logic               point_first,
  input  logic               point_last,
  input  logic        [23:0] phase_inc_cfg,
  output logic signed [15:0] point_i,
  output logic signed [15:0] point_q
);

  // quarter wave at half steps, round(511 * sin(2 pi (step + 1/2) / 256))
  function automatic logic [8:0] quarter_sine(input logic [5:0] step);
    case (step)
      6'd0:  quarter_sine = 9'd6;
      6'd1:  quarter_sine = 9'd19;
      6'd2:  quarter_sine = 9'd31;
      6'd3:  quarter_sine = 9'd44;
      6'd4:  quarter_sine = 9'd56;
      6'd5:  quarter_sine = 9'd69;
      6'd6:  quarter_sine = 9'd81;
      6'd7:  quarter_sine = 9'd94;
      6'd8:  quarter_sine = 9'd106;
      6'd9:  quarter_sine = 9'd118;
      6'd10: quarter_sine = 9'd130;
      6'd11: quarter_sine = 9'd142;
      6'd12: quarter_sine = 9'd154;
      6'd13: quarter_sine = 9'd166;
      6'd14: quarter_sine = 9'd178;
      6'd15: quarter_sine = 9'd190;
      6'd16: quarter_sine = 9'd201;
      6'd17: quarter_sine = 9'd213;
      6'd18: quarter_sine = 9'd224;
      6'd19: quarter_sine = 9'd235;
      6'd20: quarter_sine = 9'd246;
      6'd21: quarter_sine = 9'd257;
      6'd22: quarter_sine = 9'd268;
      6'd23: quarter_sine = 9'd279;
      6'd24: quarter_sine = 9'd289;
      6'd25: quarter_sine = 9'd299;
      6'd26: quarter_sine = 9'd309;
      6'd27: quarter_sine = 9'd319;
      6'd28: quarter_sine = 9'd329;
      6'd29: quarter_sine = 9'd338;
      6'd30: quarter_sine = 9'd348;
      6'd31: quarter_sine = 9'd357;
      6'd32: quarter_sine = 9'd366;
      6'd33: quarter_sine = 9'd374;
      6'd34: quarter_sine = 9'd383;
      6'd35: quarter_sine = 9'd391;
      6'd36: quarter_sine = 9'd399;
      6'd37: quarter_sine = 9'd407;
      6'd38: quarter_sine = 9'd414;
      6'd39: quarter_sine = 9'd421;
      6'd40: quarter_sine = 9'd428;
      6'd41: quarter_sine = 9'd435;
      6'd42: quarter_sine = 9'd441;
      6'd43: quarter_sine = 9'd448;
      6'd44: quarter_sine = 9'd454;
      6'd45: quarter_sine = 9'd459;
      6'd46: quarter_sine = 9'd465;
      6'd47: quarter_sine = 9'd470;
      6'd48: quarter_sine = 9'd474;
      6'd49: quarter_sine = 9'd479;
      6'd50: quarter_sine = 9'd483;
      6'd51: quarter_sine = 9'd487;
      6'd52: quarter_sine = 9'd491;
      6'd53: quarter_sine = 9'd494;
      6'd54: quarter_sine = 9'd497;
      6'd55: quarter_sine = 9'd500;
      6'd56: quarter_sine = 9'd502;
      6'd57: quarter_sine = 9'd505;
      6'd58: quarter_sine = 9'd506;
      6'd59: quarter_sine = 9'd508;
      6'd60: quarter_sine = 9'd509;
      6'd61: quarter_sine = 9'd510;
      6'd62: quarter_sine = 9'd511;
      6'd63: quarter_sine = 9'd511;
    endcase
  endfunction

  // rounded half-up by 6 bits, saturated to 16 bits
  function automatic logic signed [15:0] round_point(input logic signed [22:0] sum);
    logic signed [16:0] scaled;
    scaled = 17'((sum + 23'sd32) >>> 6);
    if (scaled[16] != scaled[15]) begin
      round_point = scaled[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      round_point = scaled[15:0];
    end
  endfunction

  // increment of the current window
  logic        increment_clock;
  logic [23:0] increment;

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (increment_clock)
  );

  always_ff @(posedge increment_clock) begin
    increment <= phase_inc_cfg;
  end

  // window state
  // The second-sample flag is kept twice because each copy selects 12 bits of the phase.
  logic [1:0] second;
  logic       open;
  logic       continuing;
  logic [3:0] mix_first;
  logic       mix_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= '0;
      open   <= 1'b0;
    end else begin
      second <= {2{start}};
      open   <= start | (open & ~window_last);
    end
  end

  assign continuing = open & ~window_last;

  // datapath clock
  // The table, mixer and sum registers are needed from a window's first sample to its last mixer product. Out
  // of a window the table registers hold index 0, which the core reset loads before the first window.
  logic datapath_enable;
  logic datapath_clock;

  assign datapath_enable = start | open | mix_last | ~rst_n;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clock)
  );

  // phase of the next sample
  // From the third sample on, the phase register holds the phase of the sample after the one being
  // mixed. On the second sample it is not loaded yet, and twice the increment stands in for it.
  logic [23:0] phase;
  logic [23:0] phase_ahead;

  assign phase_ahead[11:0]  = second[0] ? {increment[10:0], 1'b0} : phase[11:0];
  assign phase_ahead[23:12] = second[1] ? increment[22:11] : phase[23:12];

  always_ff @(posedge datapath_clock) begin
    phase <= phase_ahead + increment;
  end

  // table index of the next sample
  logic [7:0] index;

  always_comb begin
    if (start) begin
      index = phase_inc_cfg[23:16];
    end else if (continuing) begin
      index = phase_ahead[23:16];
    end else begin
      index = '0;
    end
  end

  // sine and cosine from the quarter wave
  logic [1:0]        quadrant;
  logic [5:0]        step;
  logic [8:0]        sine_magnitude;
  logic [8:0]        cosine_magnitude;
  logic signed [9:0] sine_next;
  logic signed [9:0] cosine_next;
  logic signed [9:0] sine;
  logic signed [9:0] cosine;

  assign quadrant         = index[7:6];
  assign step             = index[5:0];
  assign sine_magnitude   = quarter_sine(quadrant[0] ? ~step : step);
  assign cosine_magnitude = quarter_sine(quadrant[0] ? step : ~step);
  assign sine_next        = quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine_next      = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  always_ff @(posedge datapath_clock) begin
    sine   <= sine_next;
    cosine <= cosine_next;
  end

  // mixer products
  // The sums fit in 20 bits, because the largest magnitude is 2 * 512 * 511 = 523,264.
  logic signed [19:0] mix_i;
  logic signed [19:0] mix_q;

  always_ff @(posedge datapath_clock) begin
    mix_i <= $signed(sample_i[0]) * cosine + $signed(sample_q[0]) * sine;
    mix_q <= $signed(sample_q[1]) * cosine - $signed(sample_i[1]) * sine;
  end

  // point strobes
  // Each half of each sum takes its own first-sample copy. With one copy a sum, a copy drove 23 select
  // pins plus its scan input, and an inverter added in placement took it past the broadcast limit of 24 loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_first <= '0;
      mix_last  <= 1'b0;
    end else begin
      mix_first <= {4{point_first}};
      mix_last  <= point_last;
    end
  end

  // 8-sample sums
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic               sum_last;

  logic signed [22:0] feedback_i;
  logic signed [22:0] feedback_q;

  assign feedback_i[22:12] = mix_first[1] ? '0 : sum_i[22:12];
  assign feedback_i[11:0]  = mix_first[0] ? '0 : sum_i[11:0];
  assign feedback_q[22:12] = mix_first[3] ? '0 : sum_q[22:12];
  assign feedback_q[11:0]  = mix_first[2] ? '0 : sum_q[11:0];

  always_ff @(posedge datapath_clock) begin
    sum_i <= feedback_i + 23'(mix_i);
    sum_q <= feedback_q + 23'(mix_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= mix_last;
    end
  end

  // point, held until the next one
  logic point_clock;

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (sum_last),
    .test_enable (scan_en),
    .gclk        (point_clock)
  );

  always_ff @(posedge point_clock) begin
    point_i <= round_point(sum_i);
    point_q <= round_point(sum_q);
  end

endmodule

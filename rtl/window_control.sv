// Window control finds window starts in the sample stream, counts the samples and points of each
// window, and gives every lane its strobes on the edge that takes the sample they belong to. It counts
// the shots of a bank, fixes the bank's settings at the bank's first window and notes whether any sample
// of the bank was invalid. Each point then runs through a short pipeline that asks the kernel for weights
// in cycle 2 and hands the frame tag to the serializer in cycle 4.

module window_control
  import readout_pkg::*;
#(
  parameter int TONES = 6,
  parameter int POINTS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             adc_valid,
  input  logic             adc_window,
  input  logic [6:0]       window_length_cfg,
  input  logic [3:0]       tone_count_cfg,
  input  logic [15:0]      shots_cfg,
  output logic             window_sample,
  output logic [TONES-1:0] lane_start,
  output logic [TONES-1:0] lane_window_last,
  output logic [TONES-1:0] lane_point_first,
  output logic [TONES-1:0] lane_point_last,
  output logic             window_start,
  output logic             window_parity,
  output logic             weight_frame,
  output logic [$clog2(POINTS)-1:0] weight_point,
  output logic [3:0]       weight_tone_count,
  output logic             point_ready,
  output point_tag_t       frame_tag,
  output logic [6:0]       frame_window_length,
  output logic [15:0]      frame_shots,
  output logic             ignored_strobe,
  output logic             invalid_sample,
  output logic             last_bank_invalid
);

  localparam int POINT_BITS = $clog2(POINTS);

  // bank settings, fixed by the bank's first window
  logic [6:0]  bank_length;
  logic [3:0]  bank_tone_count;
  logic [15:0] bank_shots;

  // position of the last sample taken
  logic       open;
  logic       last;
  logic [POINT_BITS-1:0] point;
  logic [2:0]            step;

  // decisions on the sample at the ports
  logic strobe;
  logic continuing;
  logic start;
  logic point_begin;
  logic point_end;
  logic window_end;

  assign strobe      = adc_window & adc_valid;
  assign continuing  = open & ~last;
  assign start       = strobe & ~continuing;
  assign point_begin = start | (continuing & (step == 3'd7));
  assign point_end   = continuing & (step == 3'd6);
  assign window_end  = point_end & (point == POINT_BITS'(bank_length - 7'd1));

  assign window_sample = start | continuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open  <= 1'b0;
      last  <= 1'b0;
      point <= '0;
      step  <= '0;
    end else begin
      open <= start | continuing;
      last <= window_end;
      if (start) begin
        {point, step} <= '0;
      end else if (continuing) begin
        {point, step} <= {point, step} + (POINT_BITS + 3)'(1);
      end
    end
  end

  // lane strobes, one register per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start       <= '0;
      lane_window_last <= '0;
      lane_point_first <= '0;
      lane_point_last  <= '0;
    end else begin
      lane_start       <= {TONES{start}};
      lane_window_last <= {TONES{window_end}};
      lane_point_first <= {TONES{point_begin}};
      lane_point_last  <= {TONES{point_end}};
    end
  end

  // window start, parity and status pulses
  // The point strobe has a second copy for the weight request registers, to keep each copy's loads
  // within the broadcast fanout limit after placement.
  logic point_done;
  logic point_done_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start    <= 1'b0;
      window_parity   <= 1'b0;
      point_done      <= 1'b0;
      point_done_copy <= 1'b0;
      ignored_strobe  <= 1'b0;
      invalid_sample  <= 1'b0;
    end else begin
      window_start    <= start;
      window_parity   <= window_parity ^ start;
      point_done      <= point_end;
      point_done_copy <= point_end;
      ignored_strobe  <= strobe & continuing;
      invalid_sample  <= continuing & ~adc_valid;
    end
  end

  // shots of the bank
  // The count of shots left is reset to zero, so the first window after a reset starts a bank.
  logic        shot_clock;
  logic [15:0] shots_left;
  logic        first_shot;
  logic        last_shot;
  logic        bank_start;

  assign last_shot  = (shots_left == '0);
  assign bank_start = window_start & last_shot;

  clock_gate u_shot_gate (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (scan_en),
    .gclk        (shot_clock)
  );

  always_ff @(posedge shot_clock or negedge rst_n) begin
    if (!rst_n) begin
      shots_left <= '0;
      first_shot <= 1'b0;
    end else begin
      shots_left <= (last_shot ? shots_cfg : shots_left) - 16'd1;
      first_shot <= last_shot;
    end
  end

  // bank settings
  logic bank_clock;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_start),
    .test_enable (scan_en),
    .gclk        (bank_clock)
  );

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_length     <= 7'(POINTS);
      bank_tone_count <= 4'(TONES);
      bank_shots      <= 16'd1;
    end else begin
      bank_length     <= window_length_cfg;
      bank_tone_count <= tone_count_cfg;
      bank_shots      <= shots_cfg;
    end
  end

  // weight request frame
  logic frame_first;
  logic frame_last;
  logic tag_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_frame <= 1'b0;
      tag_stage    <= 1'b0;
      point_ready  <= 1'b0;
    end else begin
      weight_frame <= point_done;
      tag_stage    <= weight_frame;
      point_ready  <= tag_stage;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_point      <= '0;
      weight_tone_count <= 4'(TONES);
      frame_first       <= 1'b0;
      frame_last        <= 1'b0;
    end else if (point_done_copy) begin
      weight_point      <= point;
      weight_tone_count <= bank_tone_count;
      frame_first       <= (point == '0);
      frame_last        <= last;
    end
  end

  // frame tag, point fields
  logic [POINT_BITS-1:0] tag_point;
  logic       tag_first;
  logic       tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_point <= '0;
      tag_first <= 1'b0;
      tag_last  <= 1'b0;
    end else if (tag_stage) begin
      tag_point <= weight_point;
      tag_first <= frame_first;
      tag_last  <= frame_last;
    end
  end

  // frame tag, window fields
  // They load on a window's first point and hold to its last. By then the next window may have
  // toggled the parity and, at a bank start, replaced the bank settings.
  logic        window_clock;
  logic        tag_parity;
  logic        tag_first_shot;
  logic        tag_last_shot;
  logic [3:0]  tag_tone_count;
  logic [6:0]  tag_length;
  logic [15:0] tag_shots;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (tag_stage & frame_first),
    .test_enable (scan_en),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_parity     <= 1'b0;
      tag_first_shot <= 1'b0;
      tag_last_shot  <= 1'b0;
      tag_tone_count <= 4'(TONES);
      tag_length     <= 7'(POINTS);
      tag_shots      <= 16'd1;
    end else begin
      tag_parity     <= window_parity;
      tag_first_shot <= first_shot;
      tag_last_shot  <= last_shot;
      tag_tone_count <= bank_tone_count;
      tag_length     <= bank_length;
      tag_shots      <= bank_shots;
    end
  end

  // invalid-sample flag of the open bank and of the last bank to end
  // A bank ends in the cycle after its last sample, while invalid_sample still holds that sample's flag,
  // so that sample counts in the ending bank. tag_last_shot is the bit on which the averager completes
  // the bank. The drain takes last_bank_invalid at most 15 cycles after it loads (8 tones), and the next
  // bank ends 16 or more cycles later.
  logic bank_end;
  logic bank_invalid;
  logic bank_invalid_next;

  assign bank_end = last & tag_last_shot;
  assign bank_invalid_next = bank_invalid | invalid_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_invalid      <= 1'b0;
      last_bank_invalid <= 1'b0;
    end else begin
      bank_invalid <= bank_invalid_next & ~bank_end;
      if (bank_end) begin
        last_bank_invalid <= bank_invalid_next;
      end
    end
  end

  assign frame_tag = '{
    tone:        3'd0,
    point:       6'(tag_point),
    first_point: tag_first,
    last_point:  tag_last,
    first_shot:  tag_first_shot,
    last_shot:   tag_last_shot,
    parity:      tag_parity,
    tone_count:  tag_tone_count
  };

  assign frame_window_length = tag_length;
  assign frame_shots = tag_shots;

endmodule

// Every point is multiplied by its tone's complex weight and the term is added into that tone's
// accumulator, which the window's first point loads. The weights are read three cycles ahead of
// their points, in the slots of each frame, and queued weight writes take the other cycles. On a
// window's last point the sum is rounded to the 32-bit integral, compared with the threshold copy that
// the window's parity selects, and sent on the result bus.

module kernel_unit
  import readout_pkg::*;
#(
  parameter int TONES = 6,
  parameter int POINTS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   pt_valid,
  input  logic [15:0]            pt_i,
  input  logic [15:0]            pt_q,
  input  point_tag_t             pt_tag,

  input  logic                   weight_frame,
  input  logic [$clog2(POINTS)-1:0] weight_point,
  input  logic [3:0]             weight_tone_count,
  input  logic                   window_start,
  input  logic                   window_parity,
  input  logic [TONES-1:0][31:0] threshold_cfg,

  input  logic                   wq_valid,
  input  logic [$clog2(POINTS)+2:0] wq_addr,
  input  logic [31:0]            wq_data,
  output logic                   wq_ready,

  output logic                   wmem_en,
  output logic                   wmem_write,
  output logic [$clog2(POINTS)+2:0] wmem_addr,
  output logic [31:0]            wmem_wdata,
  input  logic [31:0]            wmem_rdata,

  output logic                   res_valid,
  output logic [2:0]             res_tone,
  output logic                   res_state,
  output logic [31:0]            res_integral
);

  localparam int POINT_BITS = $clog2(POINTS);
  localparam int ADDRESS_BITS = POINT_BITS + 3;

  // weight reads, slot 0 straight from the frame pulse
  logic       read_active;
  logic [2:0] read_slot;
  logic [2:0] read_last_slot;
  logic [POINT_BITS-1:0]   read_point;
  logic                    weight_read;
  logic [ADDRESS_BITS-1:0] weight_read_address;

  assign weight_read = weight_frame | read_active;
  assign weight_read_address = weight_frame ? {3'd0, weight_point} : {read_slot, read_point};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_last_slot <= '0;
      read_point <= '0;
    end else if (weight_frame) begin
      read_active <= weight_tone_count > 4'd1;
      read_slot <= 3'd1;
      read_last_slot <= 3'(weight_tone_count - 4'd1);
      read_point <= weight_point;
    end else if (read_active) begin
      read_active <= read_slot != read_last_slot;
      read_slot <= read_slot + 3'd1;
    end
  end

  // weight memory port
  assign wq_ready = !weight_read;
  assign wmem_en = weight_read | wq_valid;
  assign wmem_write = !weight_read;
  assign wmem_addr = weight_read ? weight_read_address : wq_addr;
  assign wmem_wdata = wq_data;

  // partial products, each weight split into its signed high and unsigned low byte
  logic signed [15:0] point_i;
  logic signed [15:0] point_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [23:0] product_i_high;
  logic signed [23:0] product_i_low;
  logic signed [23:0] product_q_high;
  logic signed [23:0] product_q_low;

  assign point_i = pt_i;
  assign point_q = pt_q;
  assign weight_i = wmem_rdata[15:0];
  assign weight_q = wmem_rdata[31:16];

  // Each stage of the term is clocked only with a point in it, so the multipliers and adders see no new operands between points.
  logic product_clock;
  logic term_clock;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (pt_valid),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_i_high <= point_i * $signed(weight_i[15:8]);
    product_i_low <= point_i * $signed({1'b0, weight_i[7:0]});
    product_q_high <= point_q * $signed(weight_q[15:8]);
    product_q_low <= point_q * $signed({1'b0, weight_q[7:0]});
  end

  // point tags along the pipeline
  logic       product_valid;
  logic [2:0] product_tone;
  logic       product_first;
  logic       product_last;
  logic       product_parity;
  logic       term_valid;
  logic [2:0] term_tone;
  logic       term_first;
  logic       term_last;
  logic       term_parity;
  logic       sum_result;
  logic [2:0] sum_tone;
  logic       sum_parity;
  logic       integral_result;
  logic [2:0] integral_tone;
  logic       integral_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tone <= '0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_parity <= 1'b0;
      term_valid <= 1'b0;
      term_tone <= '0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term_parity <= 1'b0;
      sum_result <= 1'b0;
      sum_tone <= '0;
      sum_parity <= 1'b0;
      integral_result <= 1'b0;
      integral_tone <= '0;
      integral_parity <= 1'b0;
    end else begin
      product_valid <= pt_valid;
      product_tone <= pt_tag.tone;
      product_first <= pt_tag.first_point;
      product_last <= pt_tag.last_point;
      product_parity <= pt_tag.parity;
      term_valid <= product_valid;
      term_tone <= product_tone;
      term_first <= product_first;
      term_last <= product_last;
      term_parity <= product_parity;
      sum_result <= term_valid & term_last;
      sum_tone <= term_tone;
      sum_parity <= term_parity;
      integral_result <= sum_result;
      integral_tone <= sum_tone;
      integral_parity <= sum_parity;
    end
  end

  // accumulators, one per tone
  logic [TONES-1:0][38:0] accumulator;
  logic signed [38:0]     accumulator_term_tone;
  logic signed [38:0]     accumulator_integral_tone;

  always_comb begin
    accumulator_term_tone = '0;
    accumulator_integral_tone = '0;
    for (int t = 0; t < TONES; t++) begin
      if (term_tone == 3'(t)) begin
        accumulator_term_tone = accumulator[t];
      end
      if (integral_tone == 3'(t)) begin
        accumulator_integral_tone = accumulator[t];
      end
    end
  end

  // term PI*WI - PQ*WQ, and the accumulator it adds to
  // A tone's accumulator is read in the cycle of its write. Points of one tone come a frame apart, so the
  // previous write has landed.
  // The first point adds to 16, the rounding constant of the integral, so the integral needs no adder.
  logic signed [32:0] term_next;
  logic signed [32:0] term;
  logic signed [38:0] addend;

  assign term_next = (33'(product_i_high) <<< 8) + 33'(product_i_low) - (33'(product_q_high) <<< 8) - 33'(product_q_low);

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (term_clock)
  );

  always_ff @(posedge term_clock) begin
    term <= term_next;
  end

  assign addend = term_first ? 39'sd16 : accumulator_term_tone;

  logic signed [38:0] accumulator_next;

  assign accumulator_next = addend + 39'(term);

  for (genvar t = 0; t < TONES; t++) begin : g_accumulator
    logic        load;
    logic        gated_clk;
    logic [38:0] value;

    assign load = term_valid && term_tone == 3'(t);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= accumulator_next;
    end

    assign accumulator[t] = value;
  end

  // integral, rounded and saturated to 32 bits
  // It is taken from the accumulator in the cycle that loads the result, one stage after the window's last
  // term has landed. The tone's next write comes a frame later, so the accumulator still holds the window's sum.
  logic signed [33:0] rounded;
  logic               saturate;
  logic [31:0]        integral;

  assign rounded = 34'(accumulator_integral_tone >>> 5);
  assign saturate = rounded[33:31] != {3{rounded[31]}};
  assign integral = saturate ? {rounded[33], {31{!rounded[33]}}} : rounded[31:0];

  // threshold copies, one per window parity
  logic [1:0][TONES-1:0][31:0] threshold_copy;

  for (genvar c = 0; c < 2; c++) begin : g_threshold
    logic                   load;
    logic                   gated_clk;
    logic [TONES-1:0][31:0] value;

    assign load = window_start && window_parity == 1'(c);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= threshold_cfg;
    end

    assign threshold_copy[c] = value;
  end

  // compare and result
  logic signed [31:0] threshold;
  logic               result_gated_clk;

  always_comb begin
    threshold = '0;
    for (int t = 0; t < TONES; t++) begin
      if (integral_tone == 3'(t)) begin
        threshold = threshold_copy[integral_parity][t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= integral_result;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (integral_result),
    .test_enable (scan_en),
    .gclk        (result_gated_clk)
  );

  always_ff @(posedge result_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tone <= '0;
      res_state <= 1'b0;
      res_integral <= '0;
    end else begin
      res_tone <= integral_tone;
      res_state <= $signed(integral) > threshold;
      res_integral <= integral;
    end
  end

  // checks
  frame_reads_apart : assert property (@(posedge clk) disable iff (!rst_n) !(weight_frame && read_active));
  weight_ahead_of_point : assert property (@(posedge clk) disable iff (!rst_n) !pt_valid || ($past(weight_read, 3) && $past(weight_read_address, 3) == {pt_tag.tone, pt_tag.point[POINT_BITS-1:0]}));

  // Points of one tone reach the term stage a frame apart, in the same slot of every frame. The integral is
  // taken from the accumulator a stage after the window's last write, so the tone's next write must land later.
  for (genvar d = 1; d < 8; d++) begin : g_spacing
    tone_points_frame_apart : assert property (@(posedge clk) disable iff (!rst_n) !(term_valid && $past(term_valid, d) && $past(term_tone, d) == term_tone));
  end

  integral_before_next_write : assert property (@(posedge clk) disable iff (!rst_n) !(integral_result && $past(term_valid) && $past(term_tone) == integral_tone));

endmodule

// Point serializer: one tone per cycle in slots 0 to tone_count - 1 of every frame

module point_serializer
  import readout_pkg::*;
#(
  parameter int TONES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [TONES-1:0][15:0] point_i,
  input  logic [TONES-1:0][15:0] point_q,
  input  logic                   point_ready,
  input  point_tag_t             frame_tag,
  output logic                   pt_issue,
  output logic                   pt_valid,
  output logic [15:0]            pt_i,
  output logic [15:0]            pt_q,
  output point_tag_t             pt_tag,
  output logic                   bank_last_issue
);

  // next slot
  logic       issue;
  logic [2:0] tone;
  point_tag_t tag;

  assign tone  = point_ready ? 3'd0 : pt_tag.tone + 3'd1;
  assign issue = point_ready | (pt_valid & ({1'b0, pt_tag.tone} + 4'd1 < frame_tag.tone_count));
  assign pt_issue = issue;

  always_comb begin
    tag      = frame_tag;
    tag.tone = tone;
  end

  // The bank's last point leaves in this cycle. The averager takes the bank's record from the frame tag here,
  // since at eight tones the next window's fields replace it on the same edge.
  assign bank_last_issue = issue & tag.last_shot & tag.last_point & ({1'b0, tone} == tag.tone_count - 4'd1);

  // point of the slot's tone
  logic [15:0] slot_i;
  logic [15:0] slot_q;

  always_comb begin
    slot_i = '0;
    slot_q = '0;
    for (int t = 0; t < TONES; t++) begin
      if (tone == 3'(t)) begin
        slot_i = point_i[t];
        slot_q = point_q[t];
      end
    end
  end

  // output register
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
    end else begin
      pt_valid <= issue;
    end
  end

  point_tag_t issued_tag;

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      pt_i       <= '0;
      pt_q       <= '0;
      issued_tag <= '0;
    end else begin
      pt_i       <= slot_i;
      pt_q       <= slot_q;
      issued_tag <= tag;
    end
  end

  assign pt_tag = issued_tag;

endmodule

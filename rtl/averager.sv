// The averager adds every point into the I and Q sums of its tone and point index in the filling bank.
// A point outside the bank's first shot is read on port A in its slot and written back, with the point
// added, on port B five cycles after the slot. A first-shot point is written alone, so a bank is never
// cleared. The write of a bank's last point hands the bank to the drain and switches to the other bank,
// or, with the drain still busy, drops the bank and fills it again.

module averager
  import readout_pkg::*;
#(
  parameter int POINTS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pt_valid,
  input  logic [15:0]      pt_i,
  input  logic [15:0]      pt_q,
  input  point_tag_t       pt_tag,
  input  logic             bank_last_issue,
  input  logic [15:0]      frame_shots,
  input  logic [6:0]       frame_window_length,
  input  logic [3:0]       frame_tone_count,

  input  logic             drain_busy,
  input  logic             drain_rd_en,
  input  logic [$clog2(POINTS)+2:0] drain_rd_addr,

  output logic [1:0]       sum_rd_en,
  output logic [1:0][$clog2(POINTS)+2:0] sum_rd_addr,
  input  logic [1:0][31:0] sum_rd_i,
  input  logic [1:0][31:0] sum_rd_q,
  output logic [1:0]       sum_wr_en,
  output logic [1:0][$clog2(POINTS)+2:0] sum_wr_addr,
  output logic [1:0][31:0] sum_wr_i,
  output logic [1:0][31:0] sum_wr_q,
  output logic             sum_read_due,

  output logic             bank_done,
  output logic             done_bank,
  output logic [15:0]      done_sequence,
  output logic [15:0]      done_shots,
  output logic [6:0]       done_window_length,
  output logic [3:0]       done_tone_count,
  output logic             overrun
);

  localparam int POINT_BITS = $clog2(POINTS);
  localparam int ADDRESS_BITS = POINT_BITS + 3;

  logic filling_bank;

  // slot: read request and the bank's last point
  logic       read_request;
  logic [ADDRESS_BITS-1:0] point_address;
  logic       bank_last;

  assign point_address = {pt_tag.tone, pt_tag.point[POINT_BITS-1:0]};
  assign read_request = pt_valid & !pt_tag.first_shot;
  assign bank_last = pt_valid & pt_tag.last_shot & pt_tag.last_point & ({1'b0, pt_tag.tone} == pt_tag.tone_count - 4'd1);

  // port A: the filling bank for the averager, the other one for the drain
  for (genvar b = 0; b < 2; b++) begin : g_read_port
    assign sum_rd_en[b] = filling_bank == 1'(b) ? read_request : drain_rd_en;
    assign sum_rd_addr[b] = filling_bank == 1'(b) ? point_address : drain_rd_addr;
  end

  // three stages to the write request, matching the read data
  logic [2:0]       stage_valid;
  logic [2:0]       stage_first_shot;
  logic [2:0]       stage_bank_last;
  logic [2:0][ADDRESS_BITS-1:0] stage_address;
  logic [2:0][15:0] stage_i;
  logic [2:0][15:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first_shot <= '0;
      stage_bank_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], pt_valid};
      stage_first_shot <= {stage_first_shot[1:0], pt_tag.first_shot};
      stage_bank_last <= {stage_bank_last[1:0], bank_last};
    end
  end

  // The point stages shift only while a point is in them.
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pt_valid | stage_valid[0] | stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_address <= {stage_address[1:0], point_address};
    stage_i <= {stage_i[1:0], pt_i};
    stage_q <= {stage_q[1:0], pt_q};
  end

  // A read issued with a point leaves the macro as the point reaches the second stage.
  assign sum_read_due = stage_valid[1];

  // write request: read data plus the point, or the point alone in the first shot
  logic [31:0] point_i_extended;
  logic [31:0] point_q_extended;

  assign point_i_extended = 32'($signed(stage_i[2]));
  assign point_q_extended = 32'($signed(stage_q[2]));

  for (genvar b = 0; b < 2; b++) begin : g_write_port
    assign sum_wr_en[b] = stage_valid[2] && filling_bank == 1'(b);
    assign sum_wr_addr[b] = stage_address[2];
    assign sum_wr_i[b] = (stage_first_shot[2] ? 32'd0 : sum_rd_i[b]) + point_i_extended;
    assign sum_wr_q[b] = (stage_first_shot[2] ? 32'd0 : sum_rd_q[b]) + point_q_extended;
  end

  // bank decision on the write of its last point
  logic bank_complete;

  assign bank_complete = stage_bank_last[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_bank <= 1'b0;
      done_bank <= 1'b0;
      bank_done <= 1'b0;
      overrun <= 1'b0;
    end else begin
      bank_done <= bank_complete & !drain_busy;
      overrun <= bank_complete & drain_busy;
      if (bank_complete & !drain_busy) begin
        filling_bank <= !filling_bank;
        done_bank <= filling_bank;
      end
    end
  end

  // bank record, taken as the bank's last point is issued, a cycle ahead of its slot
  // The drain reads the record at bank_done, four cycles after the slot, and the next bank's record comes 16 or
  // more cycles later.
  logic        record_gated_clk;
  logic [15:0] record_count;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (bank_last_issue),
    .test_enable (scan_en),
    .gclk        (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      done_shots <= '0;
      done_window_length <= '0;
      done_tone_count <= '0;
    end else begin
      record_count <= record_count + 16'd1;
      done_shots <= frame_shots;
      done_window_length <= frame_window_length;
      done_tone_count <= frame_tone_count;
    end
  end

  // Every bank counts in its own record, dropped banks included, so the record count is one ahead of the bank's number.
  assign done_sequence = record_count - 16'd1;

  // checks
  for (genvar b = 0; b < 2; b++) begin : g_check
    read_write_apart : assert property (@(posedge clk) disable iff (!rst_n) !(sum_rd_en[b] && sum_wr_en[b] && sum_rd_addr[b] == sum_wr_addr[b]));
  end

  drain_on_other_bank : assert property (@(posedge clk) disable iff (!rst_n) !(drain_rd_en && done_bank == filling_bank));

endmodule

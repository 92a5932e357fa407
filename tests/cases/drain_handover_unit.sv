// Averager and drain together, with the scan enable held low, for the property proof of the drain's header

module drain_handover_unit
  import readout_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pt_valid,
  input  logic [15:0]      pt_i,
  input  logic [15:0]      pt_q,
  input  point_tag_t       pt_tag,
  input  logic             bank_last_issue,
  input  logic [15:0]      frame_shots,
  input  logic [6:0]       frame_window_length,
  input  logic [3:0]       frame_tone_count,
  input  logic             last_bank_invalid,
  input  logic [1:0][31:0] sum_rd_i,
  input  logic [1:0][31:0] sum_rd_q,
  input  logic             drain_ready,
  output logic [1:0]       sum_rd_en,
  output logic [1:0][8:0]  sum_rd_addr,
  output logic [1:0]       sum_wr_en,
  output logic [1:0][8:0]  sum_wr_addr,
  output logic [1:0][31:0] sum_wr_i,
  output logic [1:0][31:0] sum_wr_q,
  output logic             sum_read_due,
  output logic             drain_read_due,
  output logic             overrun,
  output logic             drain_valid,
  output logic [63:0]      drain_data
);

  logic        scan_en;
  logic        drain_busy;
  logic        drain_rd_en;
  logic [8:0]  drain_rd_addr;
  logic        bank_done;
  logic        done_bank;
  logic [15:0] done_sequence;
  logic [15:0] done_shots;
  logic [6:0]  done_window_length;
  logic [3:0]  done_tone_count;

  assign scan_en = 1'b0;

  averager u_averager (.*);

  drain_control u_drain (.*);

endmodule

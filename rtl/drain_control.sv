// The trace drain sends a bank handed over by the averager as one frame, the header followed by the
// bank's used words in address order, one read a cycle. Every read, and the header too, takes a credit
// of the output FIFO and passes through the same three-cycle slot pipeline, so the header never
// overtakes the previous frame's last words. A credit returns when its word leaves on drain_data.

module drain_control #(
  parameter int POINTS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bank_done,
  input  logic             done_bank,
  input  logic [15:0]      done_sequence,
  input  logic [15:0]      done_shots,
  input  logic [6:0]       done_window_length,
  input  logic [3:0]       done_tone_count,
  input  logic             last_bank_invalid,

  output logic             drain_busy,
  output logic             drain_rd_en,
  output logic [$clog2(POINTS)+2:0] drain_rd_addr,
  output logic             drain_read_due,
  input  logic [1:0][31:0] sum_rd_i,
  input  logic [1:0][31:0] sum_rd_q,

  input  logic             drain_ready,
  output logic             drain_valid,
  output logic [63:0]      drain_data
);

  // Five credits cover the loop from a read to the return of its credit: the wrapper's input flops, the macro, its output flop, the output register, and the edge that pops it. Fewer would stall the drain every loop.
  localparam int CREDITS = 5;
  localparam int BUFFER_DEPTH = CREDITS - 1;

  // frame fields
  logic        frame_gated_clk;
  logic        frame_bank;
  logic [15:0] frame_sequence;
  logic [15:0] frame_shots;
  logic [6:0]  frame_window_length;
  logic [3:0]  frame_tone_count;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (bank_done),
    .test_enable (scan_en),
    .gclk        (frame_gated_clk)
  );

  always_ff @(posedge frame_gated_clk) begin
    frame_bank <= done_bank;
    frame_sequence <= done_sequence;
    frame_shots <= done_shots;
    frame_window_length <= done_window_length;
    frame_tone_count <= done_tone_count;
  end

  // invalid-sample flag of the frame
  // Unlike the fields above it has a reset and a load enable on the free-running clock, because the
  // metal-only change builds it from a spare flop and a mux2.
  logic frame_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_invalid <= 1'b0;
    end else if (bank_done) begin
      frame_invalid <= last_bank_invalid;
    end
  end

  // credits
  logic [2:0] credits_used;
  logic       credit;
  logic       pop;
  logic       issue;

  assign credit = credits_used < 3'(CREDITS);
  assign pop = drain_valid & drain_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + 3'(issue) - 3'(pop);
    end
  end

  // header, then reads in address order
  logic       header_waiting;
  logic       reading;
  logic [2:0] read_tone;
  logic [$clog2(POINTS)-1:0] read_point;
  logic       header_issue;
  logic       read_issue;
  logic       tone_end;
  logic       frame_end;

  assign header_issue = (bank_done | header_waiting) & credit;
  assign read_issue = reading & credit;
  assign issue = header_issue | read_issue;
  assign tone_end = 7'(read_point) == frame_window_length - 7'd1;
  assign frame_end = tone_end && {1'b0, read_tone} == frame_tone_count - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_waiting <= 1'b0;
      reading <= 1'b0;
      read_tone <= '0;
      read_point <= '0;
    end else if (header_issue) begin
      header_waiting <= 1'b0;
      reading <= 1'b1;
      read_tone <= '0;
      read_point <= '0;
    end else if (bank_done) begin
      header_waiting <= 1'b1;
    end else if (read_issue) begin
      reading <= !frame_end;
      read_tone <= tone_end ? read_tone + 3'd1 : read_tone;
      read_point <= tone_end ? '0 : read_point + 1'b1;
    end
  end

  assign drain_busy = bank_done | header_waiting | reading;
  assign drain_rd_en = read_issue;
  assign drain_rd_addr = {read_tone, read_point};

  // slot pipeline, aligned with the read data
  logic [2:0] slot_valid;
  logic [2:0] slot_header;
  logic [2:0] slot_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_header <= '0;
      slot_bank <= '0;
    end else begin
      slot_valid <= {slot_valid[1:0], issue};
      slot_header <= {slot_header[1:0], header_issue};
      slot_bank <= {slot_bank[1:0], frame_bank};
    end
  end

  // A read leaves the macro as its slot reaches the second stage.
  assign drain_read_due = slot_valid[1];

  // word entering the FIFO
  logic        push;
  logic [63:0] header_word;
  logic [63:0] push_word;

  assign push = slot_valid[2];
  assign header_word = {frame_sequence, frame_shots, 15'd0, frame_invalid, 1'b0, frame_window_length, frame_tone_count, 3'd0, frame_bank};
  assign push_word = slot_header[2] ? header_word : {sum_rd_q[slot_bank[2]], sum_rd_i[slot_bank[2]]};

  // FIFO: buffer entries behind the output register
  logic [BUFFER_DEPTH-1:0][63:0] buffer;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    buffer_count;
  logic                          buffer_empty;
  logic                          output_free;
  logic                          take_buffer;
  logic                          take_push;
  logic                          store_push;
  logic                          output_load;
  logic                          output_gated_clk;

  assign buffer_empty = buffer_count == 3'd0;
  assign output_free = !drain_valid | pop;
  assign take_buffer = !buffer_empty & output_free;
  assign take_push = buffer_empty & push & output_free;
  assign store_push = push & !take_push;
  assign output_load = take_buffer | take_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(store_push);
      read_pointer <= read_pointer + 2'(take_buffer);
      buffer_count <= buffer_count + 3'(store_push) - 3'(take_buffer);
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic        load;
    logic        gated_clk;
    logic [63:0] word;

    assign load = store_push && write_pointer == 2'(e);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_word;
    end

    assign buffer[e] = word;
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= (drain_valid & !pop) | output_load;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_data <= '0;
    end else begin
      drain_data <= buffer_empty ? push_word : buffer[read_pointer];
    end
  end

  // checks
  idle_at_handover : assert property (@(posedge clk) disable iff (!rst_n) !(bank_done && (header_waiting || reading)));
  credits_bound_buffer : assert property (@(posedge clk) disable iff (!rst_n) !(store_push && buffer_count == 3'(BUFFER_DEPTH)));

endmodule

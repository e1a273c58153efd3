// Result path from the walker and the dispatcher to the fabric result port.
module result_path (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        code_valid,
  input  logic [1:0]  code,
  output logic        code_ready,

  input  logic        report_valid,
  input  logic [63:0] report_header,
  output logic        report_ready,

  input  logic        answer_valid,
  input  logic [63:0] answer_header,
  output logic        answer_ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        result_sent
);

  localparam int ADDR_BITS = 2;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic               word_clk;
  logic [63:0]        word;
  logic [63:0]        word_next;
  logic [5:0]         word_codes;
  logic               word_full;
  logic               push;
  logic               push_word;
  logic               push_report;
  logic               push_answer;
  logic [64:0]        push_data;     // bit 64 marks a header, the last entry of a result
  logic               opened;
  logic               broken;
  logic               wr_up;
  logic [ADDR_BITS:0] wr_count;
  logic               room;
  logic               rd_valid;
  logic [64:0]        rd_data;
  logic               rd_up;
  logic               pop;
  logic [63:0]        held [9];
  logic [8:0]         held_clk;
  logic [3:0]         words_in;
  logic [3:0]         total;
  logic               emitting;
  logic [3:0]         next_out;
  logic               load;
  logic               out_valid;

  // TRANSCRIPT WORD
  // Code j of a result goes to bits [2(j%32)+1:2(j%32)]. Slot 0 clears the rest of the word,
  // so a last partial word leaves with zero padding.
  icg u_word_gate (
    .clk         (core_clk),
    .enable      (code_valid),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  // Write each slot at a constant index. Yosys turns a write at a variable offset into a
  // part-select with a negative base, which Verilator reads from bit 0 and so loses every
  // code but the first of a word.
  always_comb begin
    word_next = word;
    if (word_codes[4:0] == 5'd0) begin
      word_next = 64'h0;
    end
    for (int i = 0; i < 32; i++) begin
      if (word_codes[4:0] == 5'(i)) begin
        word_next[2*i +: 2] = code;
      end
    end
  end

  always_ff @(posedge word_clk) begin
    word <= word_next;
  end

  assign word_full  = word_codes[5];
  assign code_ready = !word_full;

  // PUSH
  // Transcript words go first and the header last, which closes the result for the fabric side.
  // One push may still be on its way into the FIFO, so room leaves a slot for it.
  assign room = wr_up && ((wr_count + {{ADDR_BITS{1'b0}}, push}) < (ADDR_BITS+1)'(DEPTH));

  always_comb begin
    push_word   = 1'b0;
    push_report = 1'b0;
    push_answer = 1'b0;
    if (word_full) begin
      push_word = room || broken;
    end else if (report_valid && !report_ready) begin
      push_word   = (room || broken) && (word_codes != 6'd0);
      push_report = (room || broken) && (word_codes == 6'd0);
    end else if (answer_valid && !answer_ready && !opened && (word_codes == 6'd0)) begin
      push_answer = room;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_codes   <= 6'd0;
      push         <= 1'b0;
      opened       <= 1'b0;
      broken       <= 1'b0;
      report_ready <= 1'b0;
      answer_ready <= 1'b0;
      result_sent  <= 1'b0;
    end else begin
      push         <= ((push_word || push_report) && !broken) || push_answer;
      report_ready <= push_report;
      answer_ready <= push_answer;
      result_sent  <= (push_report && !broken) || push_answer;

      // A fabric reset after the first word of a result drops the rest of that result.
      if (!wr_up && opened) begin
        broken <= 1'b1;
      end

      if (push_word) begin
        word_codes <= 6'd0;
        opened     <= 1'b1;
      end else if (code_valid) begin
        word_codes <= word_codes + 6'd1;
      end

      if (push_report) begin
        opened <= 1'b0;
        broken <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_word) begin
      push_data <= {1'b0, word};
    end else if (push_report) begin
      push_data <= {1'b1, report_header};
    end else if (push_answer) begin
      push_data <= {1'b1, answer_header};
    end
  end

  // FIFO
  async_fifo #(
    .WIDTH      (65),
    .ADDR_BITS  (ADDR_BITS),
    .PORT_WRITE (1'b0)
  ) u_fifo (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_push   (push),
    .wr_data   (push_data),
    .wr_up     (wr_up),
    .wr_count  (wr_count),
    .rd_clk    (fabric_clk),
    .rd_rst_n  (fabric_rst_n),
    .rd_pop    (pop),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_up     (rd_up)
  );

  // RESULT BUFFER
  // A result leaves only once it is whole in the fabric domain, so the port never waits on the
  // walker inside a result. The header lands in entry 0 and word w in entry w + 1. A reset of
  // either domain empties the buffer, and the port starts again at a header.
  assign pop = rd_valid && !emitting;

  for (genvar i = 0; i < 9; i++) begin : g_held
    logic        held_enable;
    logic [63:0] held_word;

    if (i == 0) begin : g_header
      assign held_enable = pop && rd_data[64];
    end else begin : g_transcript
      assign held_enable = pop && !rd_data[64] && (words_in == 4'(i - 1));
    end

    icg u_gate (
      .clk         (fabric_clk),
      .enable      (held_enable),
      .test_enable (scan_en),
      .gclk        (held_clk[i])
    );

    always_ff @(posedge held_clk[i]) begin
      held_word <= rd_data[63:0];
    end

    assign held[i] = held_word;
  end

  always_ff @(posedge fabric_clk) begin
    if (!rd_up) begin
      words_in <= 4'd0;
      total    <= 4'd1;
      emitting <= 1'b0;
      next_out <= 4'd0;
    end else if (emitting) begin
      if (load) begin
        next_out <= next_out + 4'd1;
        if (next_out == total - 4'd1) begin
          emitting <= 1'b0;
          words_in <= 4'd0;
          next_out <= 4'd0;
        end
      end
    end else if (pop) begin
      if (rd_data[64]) begin
        total    <= words_in + 4'd1;
        emitting <= 1'b1;
      end else begin
        words_in <= words_in + 4'd1;
      end
    end
  end

  // RESULT PORT
  assign load = emitting && (!out_valid || res_ready);

  always_ff @(posedge fabric_clk) begin
    if (!rd_up) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (res_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (load) begin
      res_data <= held[next_out];
    end
  end

  assign res_valid = out_valid && rd_up;

endmodule

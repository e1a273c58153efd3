// Engine node on the register ring, with its identity, status and counters.
module ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        busy,
  input  logic        bt_wait,
  input  logic        job_done,
  input  logic        step_done,
  input  logic        pause_cycle,
  input  logic        job_cycle
);

  localparam logic [15:0] IDENTITY = 16'hE0E0;

  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_address;
  logic [15:0] req_data;
  logic        rsp_valid;
  logic        rsp_error;
  logic [15:0] rsp_data;
  logic        core_register;
  logic        waiting;
  logic        start;
  logic        ready;
  logic        done;
  logic [2:0]  held_select;
  logic        core_start;
  logic [15:0] held_value;
  logic [15:0] jobs_done;
  logic [15:0] steps_computed;
  logic [15:0] pause_cycles;
  logic [15:0] job_cycles;
  logic [1:0]  status;

  ring_node u_node (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_address (req_address),
    .req_data    (req_data),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_data    (rsp_data)
  );

  // RING SIDE DECODE
  // Every register is read-only, so writes are refused at once and never cross.
  assign core_register = !req_write && ((req_address[7:2] == 6'b000100) || (req_address == 8'h14));
  assign start = req_valid && core_register && ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      waiting     <= 1'b0;
      held_select <= 2'b00;
      rsp_valid   <= 1'b0;
      rsp_error   <= 1'b0;
      rsp_data    <= 16'h0000;
    end else begin
      rsp_valid <= 1'b0;
      if (req_valid && !start) begin
        rsp_valid <= 1'b1;
        rsp_error <= req_write || (req_address != 8'h00);
        rsp_data  <= req_write ? req_data : ((req_address == 8'h00) ? IDENTITY : 16'h0000);
      end
      if (start) begin
        waiting     <= 1'b1;
        held_select <= req_address[2:0];
      end
      if (waiting && done) begin
        waiting   <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_error <= 1'b0;
        rsp_data  <= held_value;
      end else if (waiting && !ready) begin
        waiting   <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_error <= 1'b1;
        rsp_data  <= 16'h0000;
      end
    end
  end

  // CORE CROSSING
  toggle_handshake u_handshake (
    .test_mode (1'b0),
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_start (start),
    .src_ready (ready),
    .src_done  (done),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_start (core_start)
  );

  // CORE COUNTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      jobs_done      <= 16'h0000;
      steps_computed <= 16'h0000;
      pause_cycles   <= 16'h0000;
      job_cycles     <= 16'h0000;
      status         <= 2'b00;
    end else begin
      status <= {bt_wait, busy};
      if (job_done) begin
        jobs_done <= jobs_done + 16'd1;
      end
      if (step_done) begin
        steps_computed <= steps_computed + 16'd1;
      end
      if (pause_cycle) begin
        pause_cycles <= pause_cycles + 16'd1;
      end
      if (job_cycle) begin
        job_cycles <= job_cycles + 16'd1;
      end
    end
  end

  // HELD READ DATA
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_value <= 16'h0000;
    end else if (core_start) begin
      case (held_select)
        3'd0:    held_value <= jobs_done;
        3'd1:    held_value <= {14'h0000, status};
        3'd2:    held_value <= steps_computed;
        3'd3:    held_value <= pause_cycles;
        default: held_value <= job_cycles;
      endcase
    end
  end

endmodule

// Reset link of a crossing whose port side may change only on its own clock edges.
module crossing_reset #(
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic test_mode,

  input  logic port_clk,
  input  logic port_rst_n,     // synchronized to port_clk
  output logic port_down,      // clears the port side's crossing state
  output logic port_up,

  input  logic inner_clk,
  input  logic inner_rst_n,    // synchronized to inner_clk
  output logic inner_clear,    // clears the inner side's crossing state
  output logic inner_up
);

  logic       inner_reset_n;
  logic       port_live;
  logic       inner_running;
  logic       inner_hold_n;
  logic       inner_held;
  logic       inner_waiting;
  logic       held_seen;
  logic [1:0] settle;

  // PORT SIDE
  // The inner reset is caught by a reset synchronizer, so a pulse of any length counts, and
  // reaches the port side's logic only through two more flops of the port clock.
  reset_sync #(.TEST_BYPASS(TEST_BYPASS)) u_inner_reset (
    .clk       (port_clk),
    .arst_n    (inner_rst_n),
    .test_mode (test_mode),
    .rst_n     (inner_reset_n)
  );

  sync_2ff #(.WIDTH(1)) u_inner_sync (
    .clk (port_clk),
    .d   (inner_reset_n),
    .q   (inner_running)
  );

  sync_2ff #(.WIDTH(1)) u_held_sync (
    .clk (port_clk),
    .d   (inner_held),
    .q   (held_seen)
  );

  // held_seen is read only two edges after the port side went down and after the inner reset
  // has passed, so that it was sampled after the inner side saw this reset and not left from an
  // earlier one. The own reset holds the inner side from its assertion on, through port_live,
  // so those edges run during it.
  always_ff @(posedge port_clk) begin
    if (!inner_running) begin
      port_down <= 1'b1;
      settle    <= 2'd0;
    end else if (!port_rst_n) begin
      port_down <= 1'b1;
      if (!port_down) begin
        settle <= 2'd0;
      end else if (settle != 2'd2) begin
        settle <= settle + 2'd1;
      end
    end else if (port_down) begin
      if (settle != 2'd2) begin
        settle <= settle + 2'd1;
      end else if (held_seen) begin
        port_down <= 1'b0;
      end
    end
  end

  assign port_up = port_rst_n && inner_running && !port_down;

  // INNER SIDE
  // The inner crossing state is cleared only while the port side is down, so the port side
  // never sees it jump. After its own reset the inner side waits for one such clear.
  assign port_live = port_rst_n && !port_down;

  reset_sync #(.TEST_BYPASS(TEST_BYPASS)) u_port_reset (
    .clk       (inner_clk),
    .arst_n    (port_live),
    .test_mode (test_mode),
    .rst_n     (inner_hold_n)
  );

  always_ff @(posedge inner_clk) begin
    inner_held <= !inner_hold_n;
  end

  always_ff @(posedge inner_clk) begin
    if (!inner_rst_n) begin
      inner_waiting <= 1'b1;
    end else if (!inner_hold_n) begin
      inner_waiting <= 1'b0;
    end
  end

  assign inner_clear = !inner_hold_n;
  assign inner_up = inner_rst_n && inner_hold_n && !inner_waiting;

endmodule

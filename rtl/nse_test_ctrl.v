// Test clock controller. A modulo-4 count of test_clk opens one clock gate per
// phase, giving four 100 MHz shift clocks one test period apart, or a single
// capture pulse on all four at the first edge of a frame. The synchronized scan_en
// is taken only at the last edge of a frame, and a change of kind closes the next
// frame, so the registered scan enable settles for a whole frame before it is used.
// The count and these registers are not scanned. test_mode low clears them at
// once, without a test_clk edge, so the scan enable is 0 whenever test_mode is
// low, from power-up on, even with test_clk stopped.
module nse_test_ctrl (
  input        test_clk,
  input        test_mode,
  input        scan_en,
  input        clk,
  input        ring_clk,
  output [3:0] lane_clk,
  output [3:0] lane_ring_clk,
  output [3:0] group_clk,
  output [3:0] group_ring_clk,
  output       scan_enable
);

  reg  [1:0] count_q;
  reg        closed_q;
  reg        scan_enable_q;
  wire       scan_en_sync;

  // Frame count
  always @(posedge test_clk or negedge test_mode) begin
    if (!test_mode)
      count_q <= 2'd0;
    else
      count_q <= count_q + 2'd1;
  end

  nse_sync u_scan_en_sync (
    .clk   (test_clk),
    .rst_n (test_mode),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // Frame kind, decided at the last edge of each frame
  wire frame_end = (count_q == 2'd3);

  always @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      closed_q <= 1'b1;
      scan_enable_q <= 1'b0;
    end else if (frame_end) begin
      closed_q <= (scan_en_sync != scan_enable_q);
      scan_enable_q <= scan_en_sync;
    end
  end

  // Gate pattern
  wire       shift_frame = ~closed_q & scan_enable_q;
  wire       capture_frame = ~closed_q & ~scan_enable_q;
  wire [3:0] count_is;
  wire [3:0] phase_enable;

  assign count_is[0] = (count_q == 2'd0);
  assign count_is[1] = (count_q == 2'd1);
  assign count_is[2] = (count_q == 2'd2);
  assign count_is[3] = (count_q == 2'd3);

  assign phase_enable[0] = (shift_frame | capture_frame) & count_is[0];
  assign phase_enable[1] = (shift_frame & count_is[1]) | (capture_frame & count_is[0]);
  assign phase_enable[2] = (shift_frame & count_is[2]) | (capture_frame & count_is[0]);
  assign phase_enable[3] = (shift_frame & count_is[3]) | (capture_frame & count_is[0]);

  // Phase gates
  wire [3:0] phase_clk;

  nse_clk_gate u_gate_ph0 (
    .clk         (test_clk),
    .enable      (phase_enable[0]),
    .test_enable (1'b0),
    .gclk        (phase_clk[0])
  );

  nse_clk_gate u_gate_ph1 (
    .clk         (test_clk),
    .enable      (phase_enable[1]),
    .test_enable (1'b0),
    .gclk        (phase_clk[1])
  );

  nse_clk_gate u_gate_ph2 (
    .clk         (test_clk),
    .enable      (phase_enable[2]),
    .test_enable (1'b0),
    .gclk        (phase_clk[2])
  );

  nse_clk_gate u_gate_ph3 (
    .clk         (test_clk),
    .enable      (phase_enable[3]),
    .test_enable (1'b0),
    .gclk        (phase_clk[3])
  );

  // Lane clocks, lane k on phase 3 - k
  nse_clk_mux u_lane_clk_mux0 (
    .clk0    (clk),
    .clk1    (phase_clk[3]),
    .select  (test_mode),
    .clk_out (lane_clk[0])
  );

  nse_clk_mux u_lane_clk_mux1 (
    .clk0    (clk),
    .clk1    (phase_clk[2]),
    .select  (test_mode),
    .clk_out (lane_clk[1])
  );

  nse_clk_mux u_lane_clk_mux2 (
    .clk0    (clk),
    .clk1    (phase_clk[1]),
    .select  (test_mode),
    .clk_out (lane_clk[2])
  );

  nse_clk_mux u_lane_clk_mux3 (
    .clk0    (clk),
    .clk1    (phase_clk[0]),
    .select  (test_mode),
    .clk_out (lane_clk[3])
  );

  nse_clk_mux u_lane_ring_mux0 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[3]),
    .select  (test_mode),
    .clk_out (lane_ring_clk[0])
  );

  nse_clk_mux u_lane_ring_mux1 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[2]),
    .select  (test_mode),
    .clk_out (lane_ring_clk[1])
  );

  nse_clk_mux u_lane_ring_mux2 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[1]),
    .select  (test_mode),
    .clk_out (lane_ring_clk[2])
  );

  nse_clk_mux u_lane_ring_mux3 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[0]),
    .select  (test_mode),
    .clk_out (lane_ring_clk[3])
  );

  // Top register groups, group g on phase g
  nse_clk_mux u_group_clk_mux0 (
    .clk0    (clk),
    .clk1    (phase_clk[0]),
    .select  (test_mode),
    .clk_out (group_clk[0])
  );

  nse_clk_mux u_group_clk_mux1 (
    .clk0    (clk),
    .clk1    (phase_clk[1]),
    .select  (test_mode),
    .clk_out (group_clk[1])
  );

  nse_clk_mux u_group_clk_mux2 (
    .clk0    (clk),
    .clk1    (phase_clk[2]),
    .select  (test_mode),
    .clk_out (group_clk[2])
  );

  nse_clk_mux u_group_clk_mux3 (
    .clk0    (clk),
    .clk1    (phase_clk[3]),
    .select  (test_mode),
    .clk_out (group_clk[3])
  );

  nse_clk_mux u_group_ring_mux0 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[0]),
    .select  (test_mode),
    .clk_out (group_ring_clk[0])
  );

  nse_clk_mux u_group_ring_mux1 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[1]),
    .select  (test_mode),
    .clk_out (group_ring_clk[1])
  );

  nse_clk_mux u_group_ring_mux2 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[2]),
    .select  (test_mode),
    .clk_out (group_ring_clk[2])
  );

  nse_clk_mux u_group_ring_mux3 (
    .clk0    (ring_clk),
    .clk1    (phase_clk[3]),
    .select  (test_mode),
    .clk_out (group_ring_clk[3])
  );

  assign scan_enable = scan_enable_q;

endmodule

// Kenitra-NSE top. Four lane partitions in a row share the gather crossbar and
// the value banks. The top also holds the descriptor slices, the test clock
// controller, the reset synchronizers and pipelines, and the top node of the
// configuration ring, whose packets run top node, lane 0 to lane 3, then through
// one return register to ring_out.
module kenitra_nse (
  input          clk,
  input          rst_n,

  input  [63:0]  nbr0_data,
  input          nbr0_valid,
  output         nbr0_ready,
  output [1:0]   tup0_valid,
  output [63:0]  tup0_index,
  output [127:0] tup0_value,
  output [47:0]  tup0_row,
  output [1:0]   tup0_last,
  output [1:0]   tup0_miss,
  input          tup0_ready,
  input  [63:0]  desc0_data,
  input          desc0_valid,
  output         desc0_ready,

  input  [63:0]  nbr1_data,
  input          nbr1_valid,
  output         nbr1_ready,
  output [1:0]   tup1_valid,
  output [63:0]  tup1_index,
  output [127:0] tup1_value,
  output [47:0]  tup1_row,
  output [1:0]   tup1_last,
  output [1:0]   tup1_miss,
  input          tup1_ready,
  input  [63:0]  desc1_data,
  input          desc1_valid,
  output         desc1_ready,

  input  [63:0]  nbr2_data,
  input          nbr2_valid,
  output         nbr2_ready,
  output [1:0]   tup2_valid,
  output [63:0]  tup2_index,
  output [127:0] tup2_value,
  output [47:0]  tup2_row,
  output [1:0]   tup2_last,
  output [1:0]   tup2_miss,
  input          tup2_ready,
  input  [63:0]  desc2_data,
  input          desc2_valid,
  output         desc2_ready,

  input  [63:0]  nbr3_data,
  input          nbr3_valid,
  output         nbr3_ready,
  output [1:0]   tup3_valid,
  output [63:0]  tup3_index,
  output [127:0] tup3_value,
  output [47:0]  tup3_row,
  output [1:0]   tup3_last,
  output [1:0]   tup3_miss,
  input          tup3_ready,
  input  [63:0]  desc3_data,
  input          desc3_valid,
  output         desc3_ready,

  input  [127:0] fill_data,
  input          fill_valid,
  output         fill_ready,

  input          ring_clk,
  input          ring_rst_n,
  input  [7:0]   ring_in_data,
  input          ring_in_valid,
  output [7:0]   ring_out_data,
  output         ring_out_valid,

  input          test_clk,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Clocks
  wire [3:0] lane_clk;
  wire [3:0] lane_ring_clk;
  wire [3:0] group_clk;
  wire [3:0] group_ring_clk;
  wire       scan_enable;

  nse_test_ctrl u_test_ctrl (
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk            (clk),
    .ring_clk       (ring_clk),
    .lane_clk       (lane_clk),
    .lane_ring_clk  (lane_ring_clk),
    .group_clk      (group_clk),
    .group_ring_clk (group_ring_clk),
    .scan_enable    (scan_enable)
  );

  // Core reset pipeline. The lanes and the crossbar register their reset once
  // more, and the other top logic takes the second register here, so every part
  // leaves reset in the same cycle.
  wire core_reset_sync_n;
  reg  core_reset_lane_q;
  reg  core_reset_top_q;

  nse_reset_sync u_core_reset_sync (
    .clk       (group_clk[0]),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_sync_n)
  );

  always @(posedge group_clk[0]) begin
    core_reset_lane_q <= core_reset_sync_n;
    core_reset_top_q <= core_reset_lane_q;
  end

  // Ring reset pipeline. The top ring logic leaves reset two ring cycles after the
  // lane nodes, so they are framed before the top node lets the first byte in.
  // The top's snapshot loop takes ring_reset_lane_q, which each lane registers
  // once more, so it leaves reset one ring cycle before the lane nodes' logic and
  // holds a copy of the core registers by the first cycle that accepts a packet.
  wire       ring_reset_sync_n;
  reg        ring_reset_lane_q;
  reg  [2:0] ring_reset_top_q;

  nse_reset_sync u_ring_reset_sync (
    .clk       (group_ring_clk[0]),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_sync_n)
  );

  always @(posedge group_ring_clk[0]) begin
    ring_reset_lane_q <= ring_reset_sync_n;
    ring_reset_top_q <= {ring_reset_top_q[1:0], ring_reset_lane_q};
  end

  wire ring_reset_top_n = ring_reset_top_q[2];

  // Top ring node, hop 0
  wire [7:0]  top_ring_data;
  wire        top_ring_valid;
  wire [3:0]  top_reg_addr;
  wire        top_reg_write;
  wire [31:0] top_reg_wdata;
  wire [31:0] top_reg_rdata;

  nse_ring_node u_ring_node (
    .ring_clk   (group_ring_clk[0]),
    .ring_rst_n (ring_reset_top_n),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (top_ring_data),
    .out_valid  (top_ring_valid),
    .reg_addr   (top_reg_addr),
    .reg_write  (top_reg_write),
    .reg_wdata  (top_reg_wdata),
    .reg_rdata  (top_reg_rdata)
  );

  wire [31:0] win_base;
  wire        fill_restart;
  wire [10:0] fill_pointer;
  wire        fill_beat;
  wire        conflict_cycle;

  // Top registers, spread so that each group holds about a quarter of the top's
  // own flops together with its descriptor slice
  nse_top_regs u_top_regs (
    .clk                 (group_clk[2]),
    .counter_clk         (group_clk[0]),
    .snapshot_clk        (group_clk[3]),
    .write_ring_clk      (group_ring_clk[3]),
    .scratch_ring_clk    (group_ring_clk[2]),
    .snapshot_ring_clk   (group_ring_clk[1]),
    .rst_n               (core_reset_top_q),
    .ring_rst_n          (ring_reset_top_n),
    .snapshot_ring_rst_n (ring_reset_lane_q),
    .reg_addr            (top_reg_addr),
    .reg_write           (top_reg_write),
    .reg_wdata           (top_reg_wdata),
    .reg_rdata           (top_reg_rdata),
    .fill_pointer        (fill_pointer),
    .fill_beat           (fill_beat),
    .conflict_cycle      (conflict_cycle),
    .win_base            (win_base),
    .fill_restart        (fill_restart)
  );

  // Descriptor slices, each on the group of its lane's phase
  wire [63:0] lane0_desc_data;
  wire        lane0_desc_valid;
  wire        lane0_desc_ready;

  nse_desc_slice u_desc_slice0 (
    .clk       (group_clk[3]),
    .rst_n     (core_reset_top_q),
    .in_data   (desc0_data),
    .in_valid  (desc0_valid),
    .in_ready  (desc0_ready),
    .out_data  (lane0_desc_data),
    .out_valid (lane0_desc_valid),
    .out_ready (lane0_desc_ready)
  );

  wire [63:0] lane1_desc_data;
  wire        lane1_desc_valid;
  wire        lane1_desc_ready;

  nse_desc_slice u_desc_slice1 (
    .clk       (group_clk[2]),
    .rst_n     (core_reset_top_q),
    .in_data   (desc1_data),
    .in_valid  (desc1_valid),
    .in_ready  (desc1_ready),
    .out_data  (lane1_desc_data),
    .out_valid (lane1_desc_valid),
    .out_ready (lane1_desc_ready)
  );

  wire [63:0] lane2_desc_data;
  wire        lane2_desc_valid;
  wire        lane2_desc_ready;

  nse_desc_slice u_desc_slice2 (
    .clk       (group_clk[1]),
    .rst_n     (core_reset_top_q),
    .in_data   (desc2_data),
    .in_valid  (desc2_valid),
    .in_ready  (desc2_ready),
    .out_data  (lane2_desc_data),
    .out_valid (lane2_desc_valid),
    .out_ready (lane2_desc_ready)
  );

  wire [63:0] lane3_desc_data;
  wire        lane3_desc_valid;
  wire        lane3_desc_ready;

  nse_desc_slice u_desc_slice3 (
    .clk       (group_clk[0]),
    .rst_n     (core_reset_top_q),
    .in_data   (desc3_data),
    .in_valid  (desc3_valid),
    .in_ready  (desc3_ready),
    .out_data  (lane3_desc_data),
    .out_valid (lane3_desc_valid),
    .out_ready (lane3_desc_ready)
  );

  // Gather ports, port q = 2 * lane + p
  wire [7:0]   greq_valid;
  wire [87:0]  greq_offset;
  wire [55:0]  greq_tag;
  wire [7:0]   gcredit;
  wire [7:0]   gret_valid;
  wire [55:0]  gret_tag;
  wire [511:0] gret_value;

  // Ring and scan links between lanes
  wire [7:0] lane0_ring_data;
  wire [7:0] lane1_ring_data;
  wire [7:0] lane2_ring_data;
  wire [7:0] lane3_ring_data;
  wire       lane0_ring_valid;
  wire       lane1_ring_valid;
  wire       lane2_ring_valid;
  wire       lane3_ring_valid;
  wire [7:0] lane0_scan_out;
  wire [7:0] lane1_scan_out;
  wire [7:0] lane2_scan_out;
  wire [7:0] lane3_scan_out;

  // Lane 0, phase 3
  nse_lane u_lane0 (
    .clk            (lane_clk[0]),
    .ring_clk       (lane_ring_clk[0]),
    .rst_n          (core_reset_lane_q),
    .ring_rst_n     (ring_reset_lane_q),
    .nbr_data       (nbr0_data),
    .nbr_valid      (nbr0_valid),
    .nbr_ready      (nbr0_ready),
    .tup_valid      (tup0_valid),
    .tup_index      (tup0_index),
    .tup_value      (tup0_value),
    .tup_row        (tup0_row),
    .tup_last       (tup0_last),
    .tup_miss       (tup0_miss),
    .tup_ready      (tup0_ready),
    .desc_data      (lane0_desc_data),
    .desc_valid     (lane0_desc_valid),
    .desc_ready     (lane0_desc_ready),
    .win_base       (win_base),
    .greq0_valid    (greq_valid[0]),
    .greq0_offset   (greq_offset[10:0]),
    .greq0_tag      (greq_tag[6:0]),
    .greq1_valid    (greq_valid[1]),
    .greq1_offset   (greq_offset[21:11]),
    .greq1_tag      (greq_tag[13:7]),
    .gcredit        (gcredit[1:0]),
    .gret0_valid    (gret_valid[0]),
    .gret0_tag      (gret_tag[6:0]),
    .gret0_value    (gret_value[63:0]),
    .gret1_valid    (gret_valid[1]),
    .gret1_tag      (gret_tag[13:7]),
    .gret1_value    (gret_value[127:64]),
    .ring_in_data   (top_ring_data),
    .ring_in_valid  (top_ring_valid),
    .ring_out_data  (lane0_ring_data),
    .ring_out_valid (lane0_ring_valid),
    .scan_in        (scan_in),
    .scan_out       (lane0_scan_out),
    .scan_en        (scan_enable)
  );

  // Lane 1, phase 2
  nse_lane u_lane1 (
    .clk            (lane_clk[1]),
    .ring_clk       (lane_ring_clk[1]),
    .rst_n          (core_reset_lane_q),
    .ring_rst_n     (ring_reset_lane_q),
    .nbr_data       (nbr1_data),
    .nbr_valid      (nbr1_valid),
    .nbr_ready      (nbr1_ready),
    .tup_valid      (tup1_valid),
    .tup_index      (tup1_index),
    .tup_value      (tup1_value),
    .tup_row        (tup1_row),
    .tup_last       (tup1_last),
    .tup_miss       (tup1_miss),
    .tup_ready      (tup1_ready),
    .desc_data      (lane1_desc_data),
    .desc_valid     (lane1_desc_valid),
    .desc_ready     (lane1_desc_ready),
    .win_base       (win_base),
    .greq0_valid    (greq_valid[2]),
    .greq0_offset   (greq_offset[32:22]),
    .greq0_tag      (greq_tag[20:14]),
    .greq1_valid    (greq_valid[3]),
    .greq1_offset   (greq_offset[43:33]),
    .greq1_tag      (greq_tag[27:21]),
    .gcredit        (gcredit[3:2]),
    .gret0_valid    (gret_valid[2]),
    .gret0_tag      (gret_tag[20:14]),
    .gret0_value    (gret_value[191:128]),
    .gret1_valid    (gret_valid[3]),
    .gret1_tag      (gret_tag[27:21]),
    .gret1_value    (gret_value[255:192]),
    .ring_in_data   (lane0_ring_data),
    .ring_in_valid  (lane0_ring_valid),
    .ring_out_data  (lane1_ring_data),
    .ring_out_valid (lane1_ring_valid),
    .scan_in        (lane0_scan_out),
    .scan_out       (lane1_scan_out),
    .scan_en        (scan_enable)
  );

  // Lane 2, phase 1
  nse_lane u_lane2 (
    .clk            (lane_clk[2]),
    .ring_clk       (lane_ring_clk[2]),
    .rst_n          (core_reset_lane_q),
    .ring_rst_n     (ring_reset_lane_q),
    .nbr_data       (nbr2_data),
    .nbr_valid      (nbr2_valid),
    .nbr_ready      (nbr2_ready),
    .tup_valid      (tup2_valid),
    .tup_index      (tup2_index),
    .tup_value      (tup2_value),
    .tup_row        (tup2_row),
    .tup_last       (tup2_last),
    .tup_miss       (tup2_miss),
    .tup_ready      (tup2_ready),
    .desc_data      (lane2_desc_data),
    .desc_valid     (lane2_desc_valid),
    .desc_ready     (lane2_desc_ready),
    .win_base       (win_base),
    .greq0_valid    (greq_valid[4]),
    .greq0_offset   (greq_offset[54:44]),
    .greq0_tag      (greq_tag[34:28]),
    .greq1_valid    (greq_valid[5]),
    .greq1_offset   (greq_offset[65:55]),
    .greq1_tag      (greq_tag[41:35]),
    .gcredit        (gcredit[5:4]),
    .gret0_valid    (gret_valid[4]),
    .gret0_tag      (gret_tag[34:28]),
    .gret0_value    (gret_value[319:256]),
    .gret1_valid    (gret_valid[5]),
    .gret1_tag      (gret_tag[41:35]),
    .gret1_value    (gret_value[383:320]),
    .ring_in_data   (lane1_ring_data),
    .ring_in_valid  (lane1_ring_valid),
    .ring_out_data  (lane2_ring_data),
    .ring_out_valid (lane2_ring_valid),
    .scan_in        (lane1_scan_out),
    .scan_out       (lane2_scan_out),
    .scan_en        (scan_enable)
  );

  // Lane 3, phase 0
  nse_lane u_lane3 (
    .clk            (lane_clk[3]),
    .ring_clk       (lane_ring_clk[3]),
    .rst_n          (core_reset_lane_q),
    .ring_rst_n     (ring_reset_lane_q),
    .nbr_data       (nbr3_data),
    .nbr_valid      (nbr3_valid),
    .nbr_ready      (nbr3_ready),
    .tup_valid      (tup3_valid),
    .tup_index      (tup3_index),
    .tup_value      (tup3_value),
    .tup_row        (tup3_row),
    .tup_last       (tup3_last),
    .tup_miss       (tup3_miss),
    .tup_ready      (tup3_ready),
    .desc_data      (lane3_desc_data),
    .desc_valid     (lane3_desc_valid),
    .desc_ready     (lane3_desc_ready),
    .win_base       (win_base),
    .greq0_valid    (greq_valid[6]),
    .greq0_offset   (greq_offset[76:66]),
    .greq0_tag      (greq_tag[48:42]),
    .greq1_valid    (greq_valid[7]),
    .greq1_offset   (greq_offset[87:77]),
    .greq1_tag      (greq_tag[55:49]),
    .gcredit        (gcredit[7:6]),
    .gret0_valid    (gret_valid[6]),
    .gret0_tag      (gret_tag[48:42]),
    .gret0_value    (gret_value[447:384]),
    .gret1_valid    (gret_valid[7]),
    .gret1_tag      (gret_tag[55:49]),
    .gret1_value    (gret_value[511:448]),
    .ring_in_data   (lane2_ring_data),
    .ring_in_valid  (lane2_ring_valid),
    .ring_out_data  (lane3_ring_data),
    .ring_out_valid (lane3_ring_valid),
    .scan_in        (lane2_scan_out),
    .scan_out       (lane3_scan_out),
    .scan_en        (scan_enable)
  );

  // Crossbar and banks
  nse_xbar u_xbar (
    .group_clk      (group_clk),
    .rst_n          (core_reset_lane_q),
    .test_mode      (test_mode),
    .greq_valid     (greq_valid),
    .greq_offset    (greq_offset),
    .greq_tag       (greq_tag),
    .gcredit        (gcredit),
    .gret_valid     (gret_valid),
    .gret_tag       (gret_tag),
    .gret_value     (gret_value),
    .fill_data      (fill_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_restart   (fill_restart),
    .fill_pointer   (fill_pointer),
    .fill_beat      (fill_beat),
    .conflict_cycle (conflict_cycle)
  );

  // Ring return from lane 3
  reg [7:0] ring_return_data_q;
  reg       ring_return_valid_q;

  always @(posedge group_ring_clk[0]) begin
    if (!ring_reset_top_n) begin
      ring_return_data_q <= 8'd0;
      ring_return_valid_q <= 1'b0;
    end else begin
      ring_return_data_q <= lane3_ring_data;
      ring_return_valid_q <= lane3_ring_valid;
    end
  end

  assign ring_out_data = ring_return_data_q;
  assign ring_out_valid = ring_return_valid_q;

  assign scan_out = lane3_scan_out;

endmodule

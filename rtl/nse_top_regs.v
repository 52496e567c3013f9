// Top configuration registers behind the top ring node. WIN_BASE is written in
// the core domain through a write handshake, and the core values that the ring
// reads cross as one snapshot. Each register set has its own clock port, so the
// top can spread them over its four register groups. The snapshot loop takes a
// ring reset of its own, which the top releases one ring cycle before the lane
// nodes' logic and three before its own ring logic, so that its first copy lands
// by the first ring cycle at which a packet is accepted.
module nse_top_regs (
  input         clk,
  input         counter_clk,
  input         snapshot_clk,
  input         write_ring_clk,
  input         scratch_ring_clk,
  input         snapshot_ring_clk,
  input         rst_n,
  input         ring_rst_n,
  input         snapshot_ring_rst_n,
  input  [3:0]  reg_addr,
  input         reg_write,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,
  input  [10:0] fill_pointer,
  input         fill_beat,
  input         conflict_cycle,
  output [31:0] win_base,
  output        fill_restart
);

  localparam [31:0] BLOCK_ID = 32'h4B4E5345;

  localparam [3:0] REG_ID         = 4'd0;
  localparam [3:0] REG_WIN_BASE   = 4'd1;
  localparam [3:0] REG_FILL_PTR   = 4'd2;
  localparam [3:0] REG_FILL_BEATS = 4'd3;
  localparam [3:0] REG_CONFLICTS  = 4'd4;
  localparam [3:0] REG_SCRATCH    = 4'd5;

  // Scratch
  reg [31:0] scratch_q;

  always @(posedge scratch_ring_clk) begin
    if (!ring_rst_n)
      scratch_q <= 32'd0;
    else if (reg_write && reg_addr == REG_SCRATCH)
      scratch_q <= reg_wdata;
  end

  // Window base write
  wire        win_base_write;
  wire [31:0] win_base_wdata;

  nse_ring_wxfer #(
    .AW (1)
  ) u_win_base_wxfer (
    .ring_clk   (write_ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_write (reg_write && reg_addr == REG_WIN_BASE),
    .ring_addr  (1'b0),
    .ring_wdata (reg_wdata),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_write (win_base_write),
    .core_addr  (),
    .core_wdata (win_base_wdata)
  );

  reg [31:0] win_base_q;
  reg        fill_restart_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      win_base_q <= 32'd0;
      fill_restart_q <= 1'b0;
    end else begin
      if (win_base_write)
        win_base_q <= win_base_wdata;
      fill_restart_q <= win_base_write;
    end
  end

  // Fill and conflict counters
  reg        fill_beat_q;
  reg        conflict_cycle_q;
  reg [31:0] fill_beats_q;
  reg [31:0] conflicts_q;

  always @(posedge counter_clk) begin
    if (!rst_n) begin
      fill_beat_q <= 1'b0;
      conflict_cycle_q <= 1'b0;
      fill_beats_q <= 32'd0;
      conflicts_q <= 32'd0;
    end else begin
      fill_beat_q <= fill_beat;
      conflict_cycle_q <= conflict_cycle;
      if (fill_beat_q)
        fill_beats_q <= fill_beats_q + 32'd1;
      if (conflict_cycle_q)
        conflicts_q <= conflicts_q + 32'd1;
    end
  end

  // Core snapshot
  wire [106:0] snapshot;

  nse_ring_snap #(
    .WIDTH (107)
  ) u_snap (
    .clk        (snapshot_clk),
    .rst_n      (rst_n),
    .core_value ({conflicts_q, fill_beats_q, fill_pointer, win_base_q}),
    .ring_clk   (snapshot_ring_clk),
    .ring_rst_n (snapshot_ring_rst_n),
    .ring_value (snapshot)
  );

  // Read mux
  reg [31:0] rdata;

  always @(*) begin
    case (reg_addr)
      REG_ID:         rdata = BLOCK_ID;
      REG_WIN_BASE:   rdata = snapshot[31:0];
      REG_FILL_PTR:   rdata = {21'd0, snapshot[42:32]};
      REG_FILL_BEATS: rdata = snapshot[74:43];
      REG_CONFLICTS:  rdata = snapshot[106:75];
      REG_SCRATCH:    rdata = scratch_q;
      default:        rdata = 32'd0;
    endcase
  end

  assign reg_rdata = rdata;
  assign win_base = win_base_q;
  assign fill_restart = fill_restart_q;

endmodule

// Four-state check that no control output of kenitra_nse is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam integer BLOCKS = 12;
  localparam integer FILL_BEATS = 8;
  localparam integer CORE_START_EDGE = 8;
  localparam integer RING_START_EDGE = 10;
  localparam integer RING_PACKET_EDGE = 8;
  localparam integer CHECK_CYCLES = 200;
  localparam integer REPORT_LIMIT = 10;

  // One block per stream word: row 7 is 300, 301, 309 (hits), row 8 is 5000, 5001
  // (misses, end of block), so the pad byte 00 is dropped.
  localparam [63:0] BLOCK_WORD = 64'h0001_2788_0801_02AC;
  localparam [63:0] DESC_HIT = 64'h0000_0003_0000_0007;
  localparam [63:0] DESC_MISS = 64'h8000_0002_0000_0008;

  // Clocks
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg test_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;
`ifndef TEST_CLK_STOPPED
  always #1.25 test_clk = ~test_clk;
`endif

  // Ports
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
`ifdef TEST_CLK_STOPPED
  // The test_mode strap settles from unknown to 0 at 1 ps, as it does at power-up.
  // An asynchronous clear sees that fall on silicon, and a flop cleared only at a
  // test_clk edge stays unknown.
  reg          test_mode = 1'bx;

  initial #0.001 test_mode = 1'b0;
`else
  reg          test_mode = 1'b0;
`endif
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  reg  [255:0] nbr_data = {256{1'bx}};
  reg  [3:0]   nbr_valid = 4'd0;
  wire [3:0]   nbr_ready;
  reg  [255:0] desc_data = {256{1'bx}};
  reg  [3:0]   desc_valid = 4'd0;
  wire [3:0]   desc_ready;
  wire [7:0]   tup_valid;
  wire [255:0] tup_index;
  wire [511:0] tup_value;
  wire [191:0] tup_row;
  wire [7:0]   tup_last;
  wire [7:0]   tup_miss;
  reg  [3:0]   tup_ready = 4'd0;

  reg  [127:0] fill_data = {128{1'bx}};
  reg          fill_valid = 1'b0;
  wire         fill_ready;

  reg  [7:0]   ring_in_data = 8'hxx;
  reg          ring_in_valid = 1'b0;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;

  kenitra_nse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .nbr0_data      (nbr_data[63:0]),
    .nbr0_valid     (nbr_valid[0]),
    .nbr0_ready     (nbr_ready[0]),
    .tup0_valid     (tup_valid[1:0]),
    .tup0_index     (tup_index[63:0]),
    .tup0_value     (tup_value[127:0]),
    .tup0_row       (tup_row[47:0]),
    .tup0_last      (tup_last[1:0]),
    .tup0_miss      (tup_miss[1:0]),
    .tup0_ready     (tup_ready[0]),
    .desc0_data     (desc_data[63:0]),
    .desc0_valid    (desc_valid[0]),
    .desc0_ready    (desc_ready[0]),
    .nbr1_data      (nbr_data[127:64]),
    .nbr1_valid     (nbr_valid[1]),
    .nbr1_ready     (nbr_ready[1]),
    .tup1_valid     (tup_valid[3:2]),
    .tup1_index     (tup_index[127:64]),
    .tup1_value     (tup_value[255:128]),
    .tup1_row       (tup_row[95:48]),
    .tup1_last      (tup_last[3:2]),
    .tup1_miss      (tup_miss[3:2]),
    .tup1_ready     (tup_ready[1]),
    .desc1_data     (desc_data[127:64]),
    .desc1_valid    (desc_valid[1]),
    .desc1_ready    (desc_ready[1]),
    .nbr2_data      (nbr_data[191:128]),
    .nbr2_valid     (nbr_valid[2]),
    .nbr2_ready     (nbr_ready[2]),
    .tup2_valid     (tup_valid[5:4]),
    .tup2_index     (tup_index[191:128]),
    .tup2_value     (tup_value[383:256]),
    .tup2_row       (tup_row[143:96]),
    .tup2_last      (tup_last[5:4]),
    .tup2_miss      (tup_miss[5:4]),
    .tup2_ready     (tup_ready[2]),
    .desc2_data     (desc_data[191:128]),
    .desc2_valid    (desc_valid[2]),
    .desc2_ready    (desc_ready[2]),
    .nbr3_data      (nbr_data[255:192]),
    .nbr3_valid     (nbr_valid[3]),
    .nbr3_ready     (nbr_ready[3]),
    .tup3_valid     (tup_valid[7:6]),
    .tup3_index     (tup_index[255:192]),
    .tup3_value     (tup_value[511:384]),
    .tup3_row       (tup_row[191:144]),
    .tup3_last      (tup_last[7:6]),
    .tup3_miss      (tup_miss[7:6]),
    .tup3_ready     (tup_ready[3]),
    .desc3_data     (desc_data[255:192]),
    .desc3_valid    (desc_valid[3]),
    .desc3_ready    (desc_ready[3]),
    .fill_data      (fill_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Resets at the minimum length, released away from every clock edge
  initial begin
    #100.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Edge 1 is the first rising edge with the reset high
  integer core_edges = 0;
  integer ring_edges = 0;

  always @(posedge clk) begin
    if (rst_n)
      core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n)
      ring_edges <= ring_edges + 1;
  end

  // Core stimulus
  // Inputs change at the falling edge and the handshakes are sampled 0.1 ns before
  // the rising edge, because the clocks reach the registers through cells and a
  // zero-delay netlist would otherwise race the bench.
  integer    nbr_sent [0:3];
  integer    desc_sent [0:3];
  integer    fill_sent = 0;
  reg  [3:0] nbr_taken = 4'd0;
  reg  [3:0] desc_taken = 4'd0;
  reg        fill_taken = 1'b0;
  integer    lane;

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      nbr_sent[lane] = 0;
      desc_sent[lane] = 0;
    end
  end

  always @(negedge clk) begin : core_drive
    reg traffic;

    traffic = core_edges >= CORE_START_EDGE + 2;

    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (nbr_taken[lane])
        nbr_sent[lane] = nbr_sent[lane] + 1;
      if (desc_taken[lane])
        desc_sent[lane] = desc_sent[lane] + 1;

      if (!nbr_valid[lane] || nbr_taken[lane]) begin
        if (traffic && nbr_sent[lane] < BLOCKS && (core_edges + lane) % 3 != 0) begin
          nbr_valid[lane] = 1'b1;
          nbr_data[lane * 64 +: 64] = BLOCK_WORD;
        end else begin
          nbr_valid[lane] = 1'b0;
          nbr_data[lane * 64 +: 64] = {64{1'bx}};
        end
      end

      if (!desc_valid[lane] || desc_taken[lane]) begin
        if (traffic && desc_sent[lane] < 2 * BLOCKS && (core_edges + lane) % 4 != 1) begin
          desc_valid[lane] = 1'b1;
          desc_data[lane * 64 +: 64] = desc_sent[lane] % 2 ? DESC_MISS : DESC_HIT;
        end else begin
          desc_valid[lane] = 1'b0;
          desc_data[lane * 64 +: 64] = {64{1'bx}};
        end
      end

      // Held low until the traffic starts, so that an output valid without a reset
      // cannot be flushed by a ready consumer before the checks begin
      tup_ready[lane] = traffic && (core_edges + 2 * lane) % 5 != 0;
    end

    if (fill_taken)
      fill_sent = fill_sent + 1;
    if (!fill_valid || fill_taken) begin
      if (traffic && fill_sent < FILL_BEATS && core_edges % 2 == 0) begin
        fill_valid = 1'b1;
        fill_data = {64'd2 * fill_sent + 64'd1, 64'd2 * fill_sent};
      end else begin
        fill_valid = 1'b0;
        fill_data = {128{1'bx}};
      end
    end
  end

  // Ring stimulus
  // One read of lane 3's register 0, whose header comes at the earliest edge that
  // the spec lets a packet in. It passes every node on its way to ring_out.
  integer ring_step = 0;

  always @(negedge ring_clk) begin : ring_drive
    if (ring_edges >= RING_PACKET_EDGE - 1 && ring_step < 5) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_step == 0 ? 8'h40 : 8'h00;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'hxx;
    end
    if (ring_edges >= RING_PACKET_EDGE - 1)
      ring_step = ring_step + 1;
  end

  // Checks
  integer errors = 0;
  integer reset_errors = 0;
  integer checked_cycles = 0;
  integer samples = 0;
  integer tuples [0:3];
  integer misses = 0;
  integer ring_busy = 0;

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1)
      tuples[lane] = 0;
  end

  task automatic check(input string name, input logic value, input logic in_reset);
    samples = samples + 1;
    if (value !== 1'b0 && value !== 1'b1 || in_reset && value !== 1'b0) begin
      errors = errors + 1;
      if (in_reset)
        reset_errors = reset_errors + 1;
      if (errors <= REPORT_LIMIT)
        $display("xcheck: %0.1f ns %s = %b%s", $realtime, name, value,
                 in_reset ? " in reset, must be 0" : "");
    end
  endtask

  always @(negedge clk) begin : core_check
    integer k;
    integer s;
    logic   core_check_on;
    logic   core_reset_check;
    logic   ring_check_on;
    logic   ring_reset_check;

    #0.4;
    nbr_taken = nbr_valid & nbr_ready;
    desc_taken = desc_valid & desc_ready;
    fill_taken = fill_valid & fill_ready;

    core_check_on = rst_n && core_edges >= CORE_START_EDGE;
    core_reset_check = !rst_n && $realtime >= 50.0;
    ring_check_on = ring_rst_n && ring_edges >= RING_START_EDGE;
    ring_reset_check = !ring_rst_n && $realtime >= 70.0;

    if (core_check_on || core_reset_check) begin
      for (k = 0; k < 4; k = k + 1) begin
        check($sformatf("nbr%0d_ready", k), nbr_ready[k], core_reset_check);
        check($sformatf("desc%0d_ready", k), desc_ready[k], core_reset_check);
        for (s = 0; s < 2; s = s + 1) begin
          check($sformatf("tup%0d_valid[%0d]", k, s), tup_valid[2 * k + s], core_reset_check);
          if (tup_valid[2 * k + s] === 1'b1) begin
            check($sformatf("tup%0d_last[%0d]", k, s), tup_last[2 * k + s], 1'b0);
            check($sformatf("tup%0d_miss[%0d]", k, s), tup_miss[2 * k + s], 1'b0);
            if (tup_ready[k]) begin
              tuples[k] = tuples[k] + 1;
              if (tup_miss[2 * k + s] === 1'b1)
                misses = misses + 1;
            end
          end
        end
      end
      check("fill_ready", fill_ready, core_reset_check);
    end

    if (ring_check_on || ring_reset_check) begin
      check("ring_out_valid", ring_out_valid, ring_reset_check);
      if (ring_check_on && ring_out_valid === 1'b1)
        ring_busy = ring_busy + 1;
    end

    if (core_check_on) begin
      checked_cycles = checked_cycles + 1;
      if (checked_cycles == CHECK_CYCLES)
        finish_run();
    end
  end

`ifdef TEST_CLK_STOPPED
  // Scan enable with test_clk stopped
  // Every lane's scan_en port and the net on every SE pin of the netlists must read 0
  // from the first cycle on, through both resets and the traffic.
  `include "scan_enable.svh"

  integer scan_enable_samples = 0;
  integer scan_enable_errors = 0;
  integer scan_enable_reports = 0;

  always @(negedge clk) begin : scan_enable_check
    integer index;

    #0.4;
    scan_enable_samples = scan_enable_samples + 1;
    if (scan_enable_signals !== {SCAN_ENABLE_SIGNALS{1'b0}}) begin
      scan_enable_errors = scan_enable_errors + 1;
      for (index = 0; index < SCAN_ENABLE_SIGNALS && scan_enable_reports < REPORT_LIMIT; index = index + 1) begin
        if (scan_enable_signals[index] !== 1'b0) begin
          scan_enable_reports = scan_enable_reports + 1;
          $display("xcheck: %0.1f ns %s = %b with test_mode %b, must be 0", $realtime,
                   scan_enable_name(index), scan_enable_signals[index], test_mode);
        end
      end
    end
  end

  task automatic finish_scan_enable;
    integer index;
    integer bad_signals;

    bad_signals = 0;
    for (index = 0; index < SCAN_ENABLE_SIGNALS; index = index + 1) begin
      if (scan_enable_signals[index] !== 1'b0)
        bad_signals = bad_signals + 1;
    end
    $display("xcheck: test_clk stopped, %0d scan enable signals (lane ports and the nets of %0d SE pins) in %0d samples, %0d samples not all 0, %0d signals not 0 at the end",
             SCAN_ENABLE_SIGNALS, SCAN_ENABLE_SE_PINS, scan_enable_samples, scan_enable_errors, bad_signals);
    if (scan_enable_samples < CHECK_CYCLES || scan_enable_errors != 0) begin
      $display("XCHECK FAIL: scan enable not 0 with test_mode low and test_clk stopped");
      $fatal(1);
    end
  endtask

`endif
  // Verdict
  // A run that moved no tuple, no miss or no ring packet did not exercise the qualified outputs,
  // so it fails as well.
  task automatic finish_run;
    integer total;

    total = tuples[0] + tuples[1] + tuples[2] + tuples[3];
    $display("xcheck: %0d cycles checked, %0d samples, tuples per lane %0d %0d %0d %0d, %0d misses, %0d samples of ring_out_valid high",
             checked_cycles, samples, tuples[0], tuples[1], tuples[2], tuples[3], misses, ring_busy);
`ifdef TEST_CLK_STOPPED
    finish_scan_enable();
`endif
    if (tuples[0] == 0 || tuples[1] == 0 || tuples[2] == 0 || tuples[3] == 0 || misses == 0 || ring_busy == 0) begin
      $display("XCHECK FAIL: the traffic did not reach every output");
      $fatal(1);
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d control samples unknown after reset, %0d not low in reset",
               errors - reset_errors, reset_errors);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(100.0 + 2.0 * CHECK_CYCLES);
    $display("XCHECK FAIL: watchdog, %0d cycles checked", checked_cycles);
    $fatal(1);
  end

endmodule

// Shift workload: random data through every scan chain at the shift rate

  // The chains must be full of random data before activity counts, so the run prints
  // the time the partition's longest chain (456 flops) has been refilled and the
  // time the shift ends. The power run takes its window from these two figures.
  localparam int SHIFT_FILL_FRAMES = 480;

  // Every chain ends on a phase 0 register, so in a shift frame scan_out may change
  // only after the frame's first edge
  bit shift_out_check;
  logic [7:0] shift_out_seen;

  always @(negedge test_clk) begin
    if (shift_out_check && frame_kind == FRAME_SHIFT && (test_edge - 1) % 4 != 0
        && scan_out !== shift_out_seen)
      fail($sformatf("scan_out changed at %s, not on phase 0", frame_text((test_edge - 1) % 4)));
    shift_out_seen = scan_out;
  end

  task automatic test_shift_load();
    int frames;
    int shifted;
    frames = 400;
    void'($value$plusargs("shift_frames=%d", frames));
    minimum_checked = 0;

    // Resets from power-up, released in the first capture frames
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_time = $realtime;
    ring_fall_time = $realtime;
    #200.0;
    start_test_mode(1'b1);
    core_release_check();

    // Shift frames with a fresh random bit on every scan_in each frame. The core reset
    // stays low through the shift: where a partition is simulated as its netlist, its
    // random chain contents reach the top's RTL as gather requests, and the crossbar's
    // checks would fire on them.
    @(negedge clk);
    rst_n = 1'b0;
    shift_out_check = 1'b1;
    set_scan_en(1'b1);
    shifted = 0;
    while (shifted < SHIFT_FILL_FRAMES + frames) begin
      @(frame_start);
      #0.5;
      if (frame_kind == FRAME_SHIFT) begin
        if (shifted == SHIFT_FILL_FRAMES)
          $display("FIGURE shift_full_ns %0.1f", $realtime - 0.5);
        shifted++;
      end
      scan_in = 8'(random32());
    end
    @(frame_start);
    $display("FIGURE shift_end_ns %0.1f", $realtime);

    // Back to capture
    set_scan_en(1'b0);
    scan_in = 8'd0;
    shift_out_check = 1'b0;
    @(frame_start);
    $display("shift_load: %0d shift frames, %0d with full chains, scan_en high from frame %0d to %0d",
             shifted, frames, scan_rise_frame, scan_fall_frame);
    if (scan_rise_frame >= scan_fall_frame)
      fail("scan_en did not rise and fall");
  endtask

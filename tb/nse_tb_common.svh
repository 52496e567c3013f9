// Bring-up, resets, windows and traffic steps used by every test

  real core_fall_time;
  real ring_fall_time;
  int core_release_edge;
  int minimum_checked;
  int lane_count;

  task automatic initialize();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    fill_valid = 1'b0;
    fill_data = 128'd0;
    fill_count = 0;
    fill_ptr = 0;
    fill_gap = 0;
    fill_fire = 1'b0;
    fill_pointer = 0;
    fill_beats = 0;
    for (int i = 0; i < WINDOW; i++)
      image[i] = 64'd0;
    lane_count = LANES;
    monitor_on = 1'b0;
    core_quiet_check = 1'b0;
    ring_quiet_check = 1'b0;
    ring_monitor_on = 1'b0;
    rx_count = 0;
    rx_active = 1'b0;
    ring_ready_edge = 0;
    last_byte_time = 0.0;
    win_base = 32'd0;
    minimum_checked = 1;
    gen_overlong = 0;
    gen_padded = 0;
    gen_junk = 0;
    gen_pad_junk = 50;
    gen_miss_percent = 10;
    gen_zero_percent = 3;
    gen_eob_percent = 10;
    for (int k = 0; k < lane_count; k++) begin
      nbr_valid[k] = 1'b0;
      nbr_data[k] = 64'd0;
      desc_valid[k] = 1'b0;
      desc_data[k] = 64'd0;
      tup_ready[k] = 1'b0;
      nbr_count[k] = 0;
      nbr_limit[k] = 0;
      nbr_ptr[k] = 0;
      nbr_gap[k] = 0;
      nbr_fire[k] = 1'b0;
      desc_count[k] = 0;
      desc_limit[k] = 0;
      desc_ptr[k] = 0;
      desc_gap[k] = 0;
      desc_fire[k] = 1'b0;
      expect_count[k] = 0;
      got_count[k] = 0;
      got_base[k] = 0;
      got_misses[k] = 0;
      got_rows[k] = 0;
      desc_taken[k] = 0;
      ready_mode[k] = READY_ALWAYS;
      ready_percent[k] = 100;
      stall_left[k] = 0;
      held[k] = 1'b0;
      ref_byte[k] = 0;
      ref_desc[k] = 0;
      gen_byte[k] = 0;
      model_tuples[k] = 0;
      model_rows[k] = 0;
      model_misses[k] = 0;
      model_errors[k] = 0;
    end
  endtask

  // Drops what is in flight after a core reset: tuples, unsent words and descriptors,
  // fill beats, the fill pointer, WIN_BASE and the counters. The stream restarts on a
  // word boundary.
  task automatic flush_core_model();
    for (int k = 0; k < lane_count; k++) begin
      expect_count[k] = got_count[k];
      got_base[k] = got_count[k];
      got_misses[k] = 0;
      got_rows[k] = 0;
      desc_taken[k] = 0;
      nbr_valid[k] = 1'b0;
      nbr_fire[k] = 1'b0;
      nbr_count[k] = nbr_ptr[k];
      nbr_limit[k] = nbr_ptr[k];
      gen_byte[k] = nbr_ptr[k] * 8;
      ref_byte[k] = nbr_ptr[k] * 8;
      desc_valid[k] = 1'b0;
      desc_fire[k] = 1'b0;
      desc_count[k] = desc_ptr[k];
      desc_limit[k] = desc_ptr[k];
      ref_desc[k] = desc_ptr[k];
      model_tuples[k] = 0;
      model_rows[k] = 0;
      model_misses[k] = 0;
      model_errors[k] = 0;
    end
    fill_valid = 1'b0;
    fill_fire = 1'b0;
    fill_count = fill_ptr;
    fill_pointer = 0;
    fill_beats = 0;
    win_base = 32'd0;
  endtask

  task automatic core_reset_assert();
    #(clk_period * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0));
    rst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_quiet_check = 1'b1;
    flush_core_model();
  endtask

  // Releases rst_n at a falling edge of clk once it has been low for length_ns. The first
  // rising edge that sees it high is E0; nbr_ready, desc_ready and fill_ready must be low
  // in the four cycles after E0 and high in the fifth.
  task automatic core_reset_release(input real length_ns);
    @(negedge clk);
    while ($realtime - core_fall_time < length_ns)
      @(negedge clk);
    core_quiet_check = 1'b0;
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    core_release_check();
  endtask

  // The readies must stay low in the four cycles that follow core_release_edge and
  // rise in the fifth
  task automatic core_release_check();
    for (int c = 0; c < 4; c++) begin
      @(negedge clk);
      if (nbr_ready !== 4'd0 || desc_ready !== 4'd0 || fill_ready !== 1'b0)
        fail($sformatf("ready high in cycle %0d after the core reset ends", c + 1));
      for (int k = 0; k < lane_count; k++)
        if (tup_valid[k] !== 2'b00)
          fail($sformatf("lane %0d: tup_valid high %0d cycles after the core reset", k, c));
    end
    @(negedge clk);
    if (nbr_ready !== 4'hF || desc_ready !== 4'hF || fill_ready !== 1'b1)
      fail($sformatf("readies not high in the fifth cycle after the core reset: nbr %b desc %b fill %b",
                     nbr_ready, desc_ready, fill_ready));
  endtask

  task automatic ring_reset_assert();
    #(10.0 * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0));
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_quiet_check = 1'b1;
  endtask

  // A packet is accepted from the 8th rising edge of ring_clk after ring_rst_n rises
  task automatic ring_reset_release(input real length_ns);
    @(negedge ring_clk);
    while ($realtime - ring_fall_time < length_ns)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_ready_edge = ring_cycle + 8;
    ring_in_valid = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_quiet_check = 1'b0;
    rx_active = 1'b0;
  endtask

  // Both resets together from a running block, at length_ns
  task automatic reset_both(input real length_ns);
    fork
      core_reset_assert();
      ring_reset_assert();
    join
    fork
      core_reset_release(length_ns);
      ring_reset_release(length_ns);
    join
    ring_expect(TOP, REG_ID, BLOCK_ID, "ID");
  endtask

  // The first packet after power-up reads a core register at the 8th or 9th edge
  task automatic bring_up();
    int choice;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_time = $realtime;
    ring_fall_time = $realtime;
    #200.0;
    choice = power_read_choice();
    ring_monitor_on = 1'b1;
    fork
      core_reset_release(200.0);
      first_read(choice / 2, 8 + choice % 2,
                 reset_value(target_hop(choice / 2), target_register(choice / 2)), 1'b1,
                 "after power-up");
    join
    monitor_on = 1'b1;
    ring_expect(TOP, REG_ID, BLOCK_ID, "ID");
  endtask

  // Windows
  task automatic set_window_body(input logic [31:0] base);
    ring_write(TOP, REG_WIN_BASE, base);
    @(posedge clk);
    win_base = base;
    fill_pointer = 0;
  endtask

  // Starts fill beats [fill_ptr, fill_ptr + beats) of random values
  task automatic fill_start_body(input int beats);
    @(posedge clk);
    for (int i = 0; i < beats; i++)
      fill_mem[(fill_count + i) % BEATS] = {random32(), random32(), random32(), random32()};
    if (fill_count + beats > BEATS)
      abort("fill memory full");
    fill_count = fill_count + beats;
  endtask

  task automatic fill_wait_body();
    for (int t = 0; fill_ptr < fill_count; t++) begin
      if (t > 20 * BEATS)
        abort("fill stream stalled");
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic fill_rewind_body();
    @(posedge clk);
    if (fill_ptr == fill_count) begin
      fill_ptr = 0;
      fill_count = 0;
    end
  endtask

  task automatic load_window_body(input logic [31:0] base, input int beats);
    set_window_body(base);
    fill_rewind_body();
    fill_start_body(beats);
    fill_wait_body();
  endtask

  // Traffic
  task automatic rewind_lanes_body();
    @(posedge clk);
    for (int k = 0; k < lane_count; k++) begin
      if (nbr_ptr[k] == nbr_count[k] && desc_ptr[k] == desc_count[k]
          && ref_desc[k] == desc_count[k] && gen_byte[k] % 8 == 0) begin
        nbr_ptr[k] = 0;
        nbr_count[k] = 0;
        nbr_limit[k] = 0;
        gen_byte[k] = 0;
        ref_byte[k] = 0;
        desc_ptr[k] = 0;
        desc_count[k] = 0;
        desc_limit[k] = 0;
        ref_desc[k] = 0;
      end
    end
  endtask

  task automatic decode_all_body();
    for (int k = 0; k < lane_count; k++)
      reference_decode(k);
  endtask

  task automatic release_lanes_body();
    @(posedge clk);
    for (int k = 0; k < lane_count; k++) begin
      nbr_limit[k] = nbr_count[k];
      desc_limit[k] = desc_count[k];
    end
  endtask

  function automatic int progress();
    int sum;
    sum = fill_ptr;
    for (int k = 0; k < lane_count; k++)
      sum += got_count[k] + nbr_ptr[k] + desc_ptr[k];
    return sum;
  endfunction

  task automatic show_lanes();
    for (int k = 0; k < lane_count; k++)
      $display("lane %0d: %0d of %0d tuples, %0d of %0d words, %0d of %0d descriptors", k,
               got_count[k], expect_count[k], nbr_ptr[k], nbr_limit[k], desc_ptr[k],
               desc_limit[k]);
  endtask

  // Waits for every expected tuple, failing when nothing moves for stall_limit cycles
  task automatic drain_body(input int stall_limit);
    int last;
    int quiet;
    bit done;
    last = progress();
    quiet = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      for (int k = 0; k < lane_count; k++)
        if (got_count[k] < expect_count[k] || nbr_ptr[k] < nbr_limit[k]
            || desc_ptr[k] < desc_limit[k])
          done = 1'b0;
      if (progress() != last) begin
        last = progress();
        quiet = 0;
      end else if (++quiet > stall_limit) begin
        show_lanes();
        abort($sformatf("no progress for %0d cycles: tuples missing", stall_limit));
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic run_traffic_start_body();
    decode_all_body();
    release_lanes_body();
  endtask

  task automatic run_traffic_body();
    decode_all_body();
    release_lanes_body();
    drain_body(3000);
  endtask

  // Reads every counter in one burst of packets and compares it with the model
  task automatic check_counters_body();
    logic [31:0] expected [PACKETS];
    string name [PACKETS];
    int n;
    snapshot_wait();
    n = 0;
    expected[0] = win_base;
    name[0] = "WIN_BASE";
    tx_header[0] = header(1'b0, TOP, REG_WIN_BASE);
    expected[1] = fill_pointer;
    name[1] = "FILL_PTR";
    tx_header[1] = header(1'b0, TOP, REG_FILL_PTR);
    expected[2] = fill_beats;
    name[2] = "FILL_BEATS";
    tx_header[2] = header(1'b0, TOP, REG_FILL_BEATS);
    n = 3;
    for (int k = 0; k < lane_count; k++) begin
      for (int register = REG_TUPLES; register <= REG_STATUS; register++) begin
        tx_header[n] = header(1'b0, k + 1, register);
        case (register)
          REG_TUPLES: expected[n] = model_tuples[k];
          REG_ROWS: expected[n] = model_rows[k];
          REG_MISSES: expected[n] = model_misses[k];
          REG_ERRORS: expected[n] = model_errors[k];
          default: expected[n] = 32'd1;
        endcase
        name[n] = $sformatf("lane %0d register %0d", k, register);
        n++;
      end
    end
    for (int i = 0; i < n; i++) begin
      tx_value[i] = random32();
      tx_length[i] = 5;
    end
    ring_send(n, 1, 1'b1);
    for (int i = 0; i < n; i++)
      if (reply_value[i] !== expected[i])
        fail($sformatf("ring: %s reads %08h, expected %08h", name[i], reply_value[i],
                       expected[i]));
  endtask

  task automatic set_ready_body(input int mode, input int percent);
    @(posedge clk);
    for (int k = 0; k < lane_count; k++) begin
      ready_mode[k] = mode;
      ready_percent[k] = percent;
      stall_left[k] = 0;
    end
  endtask

  task automatic set_gaps_body(input int nbr, input int desc, input int fill);
    @(posedge clk);
    for (int k = 0; k < lane_count; k++) begin
      nbr_gap[k] = nbr;
      desc_gap[k] = desc;
    end
    fill_gap = fill;
  endtask

  task automatic finish_test();
    int tuples;
    tuples = 0;
    for (int k = 0; k < lane_count; k++) begin
      tuples += got_count[k];
      if (got_count[k] != expect_count[k])
        fail($sformatf("lane %0d: %0d of %0d expected tuples at the end", k, got_count[k],
                       expect_count[k]));
    end
    $display("%s: %0d tuples checked, %0.1f us", test_name, tuples, $realtime / 1000.0);
    if (tuples < minimum_checked)
      fail($sformatf("only %0d tuples checked, at least %0d needed", tuples, minimum_checked));
    if (errors != 0) begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

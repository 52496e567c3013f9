// Test sequences

  logic [63:0] file_words [WORDS];
  logic [127:0] file_tuples [TUPLES];
  logic [31:0] file_meta [16];

  // Rows of consecutive offsets [low, high) in rows of up to 64 neighbors
  task automatic gen_sweep_body(input int k, input int low, input int high);
    for (int offset = low; offset < high; offset += 64) begin
      int count;
      count = (high - offset < 64) ? high - offset : 64;
      gen_row_body(k, count, win_base + 32'(offset), DELTA_ONE, chance(20));
    end
    gen_close_body(k);
  endtask

  // Rows whose neighbors all fall on one bank
  task automatic gen_bank_rows_body(input int k, input int rows, input int bank, input int count);
    for (int r = 0; r < rows; r++)
      gen_row_body(k, count, win_base + 32'(8 * random_range(0, 255 - count) + bank), DELTA_BANK,
              1'b0);
    gen_close_body(k);
  endtask

  // Sustained workload from the model's files
  task automatic test_workload();
    string folder;
    int counts [LANES][3];
    int start_cycle;
    int start_sum;
    int end_sum;
    int tuples;
    logic [31:0] conflicts;
    folder = "tests/cases/sustained";
    void'($value$plusargs("cases=%s", folder));
    for (int i = 0; i < 16; i++)
      file_meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/meta.hex"}, file_meta);
    for (int k = 0; k < lane_count; k++)
      for (int j = 0; j < 3; j++) begin
        counts[k][j] = int'(file_meta[1 + 3 * k + j]);
        if (counts[k][j] <= 0 || counts[k][j] > (j == 0 ? WORDS : j == 1 ? DESCS : TUPLES))
          abort($sformatf("%s/meta.hex: lane %0d count %0d out of range", folder, k, counts[k][j]));
      end
    minimum_checked = 4 * 8192;

    bring_up();
    set_window(file_meta[0]);
    for (int i = 0; i < 1024; i++)
      fill_mem[i] = 128'hx;
    $readmemh({folder, "/fill.hex"}, fill_mem, 0, 1023);
    fill_count = 1024;
    fill_wait();

    // Streams, descriptors and the reference's tuples, checked against the file
    for (int k = 0; k < lane_count; k++) begin
      $readmemh($sformatf("%s/lane%0d_nbr.hex", folder, k), file_words, 0, counts[k][0] - 1);
      for (int i = 0; i < counts[k][0]; i++)
        nbr_mem[k][i] = file_words[i];
      nbr_count[k] = counts[k][0];
      gen_byte[k] = 8 * counts[k][0];
      $readmemh($sformatf("%s/lane%0d_desc.hex", folder, k), file_words, 0, counts[k][1] - 1);
      for (int i = 0; i < counts[k][1]; i++)
        desc_mem[k][i] = file_words[i];
      desc_count[k] = counts[k][1];
      reference_decode(k);
      $readmemh($sformatf("%s/lane%0d_expect.hex", folder, k), file_tuples, 0,
                counts[k][2] - 1);
      if (expect_count[k] != counts[k][2])
        fail($sformatf("lane %0d: reference gives %0d tuples, the file %0d", k,
                       expect_count[k], counts[k][2]));
      for (int i = 0; i < counts[k][2] && i < expect_count[k]; i++)
        if (file_tuples[i] !== expect_mem[k][i]) begin
          fail($sformatf("lane %0d: expected file tuple %0d is %s, reference %s", k, i,
                         tuple_text(file_tuples[i]), tuple_text(expect_mem[k][i])));
          break;
        end
    end

    // Descriptors go first, then all four streams start in one cycle
    @(posedge clk);
    for (int k = 0; k < lane_count; k++)
      desc_limit[k] = desc_count[k];
    repeat (30) @(posedge clk);
    for (int k = 0; k < lane_count; k++)
      nbr_limit[k] = nbr_count[k];

    // Steady window: 4,096 cycles from 8 cycles after the last lane's first tuple
    for (int t = 0; got_count[0] == 0 || got_count[1] == 0 || got_count[2] == 0
                    || got_count[3] == 0; t++) begin
      if (t > 2000) begin
        show_lanes();
        abort("workload: a lane gives no tuples");
      end
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    start_cycle = cycle;
    start_sum = got_count[0] + got_count[1] + got_count[2] + got_count[3];
    $display("FIGURE steady_start_ns %0d", int'($realtime));
    repeat (4096) @(posedge clk);
    end_sum = got_count[0] + got_count[1] + got_count[2] + got_count[3];
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    for (int k = 0; k < lane_count; k++)
      if (got_count[k] >= expect_count[k])
        fail($sformatf("lane %0d ran out of tuples inside the steady window", k));
    tuples = end_sum - start_sum;
    $display("steady window: cycles %0d to %0d, %0d tuples", start_cycle, cycle, tuples);
    $display("FIGURE tuples_per_kcycle %0d", tuples * 1000 / 4096);

    drain(3000);
    check_counters();
    ring_read(TOP, REG_CONFLICTS, conflicts);
    $display("CONFLICTS %0d", conflicts);
  endtask

  // Rows entering an idle lane: port-to-port latency of the first two neighbors
  task automatic test_latency();
    int worst;
    int samples;
    int first_tuple [LANES];
    bit active [LANES];
    minimum_checked = 100;
    bring_up();
    load_window(random32(), 1024);
    worst = 0;
    samples = 0;
    for (int pass = 0; pass < 6; pass++) begin
      for (int r = 0; r < 8; r++) begin
        rewind_lanes();
        for (int k = 0; k < lane_count; k++) begin
          active[k] = pass >= 4 || pass == k;
          first_tuple[k] = expect_count[k];
          if (active[k]) begin
            int bank;
            bank = (2 * k + 2 * r) % 8;
            gen_row(k, random_range(2, 6), win_base + 32'(8 * random_range(0, 250) + bank),
                    pass == 5 ? DELTA_SPREAD : DELTA_ONE, 1'b1);
          end
        end
        decode_all();
        @(posedge clk);
        for (int k = 0; k < lane_count; k++)
          desc_limit[k] = desc_count[k];
        repeat (20) @(posedge clk);
        for (int k = 0; k < lane_count; k++)
          nbr_limit[k] = nbr_count[k];
        drain(500);
        for (int k = 0; k < lane_count; k++)
          if (active[k]) begin
            int latency;
            latency = got_time[k][(first_tuple[k] + 1) % TUPLES];
            if (got_time[k][first_tuple[k] % TUPLES] > latency)
              latency = got_time[k][first_tuple[k] % TUPLES];
            latency = latency - nbr_time[k][0];
            if (nbr_time[k][0] - desc_time[k][0] < 8)
              fail($sformatf("lane %0d: descriptor only %0d cycles ahead", k,
                             nbr_time[k][0] - desc_time[k][0]));
            if (latency != IDLE_DEPTH + 10)
              fail($sformatf("lane %0d: first two tuples %0d cycles after the first word, expected %0d",
                             k, latency, IDLE_DEPTH + 10));
            if (latency > worst)
              worst = latency;
            samples++;
          end
      end
    end
    $display("latency: %0d rows, worst port-to-port %0d cycles", samples, worst);
    $display("FIGURE gather_latency_cycles %0d", worst - IDLE_DEPTH);
  endtask

  // Every lane through every bank, then all lanes on one bank, then out-of-order returns
  task automatic test_banks();
    logic [31:0] conflicts;
    minimum_checked = 8000;
    bring_up();
    load_window(random32(), 1024);

    rewind_lanes();
    for (int k = 0; k < lane_count; k++) begin
      for (int r = 0; r < 16; r++)
        gen_row(k, 32, win_base + 32'(8 * random_range(0, 200) + (r + k) % 8), DELTA_ONE,
                1'b0);
      for (int r = 0; r < 8; r++)
        gen_row(k, 24, win_base + 32'(8 * random_range(0, 200) + (r + k) % 8), DELTA_BANK,
                1'b0);
      gen_close(k);
    end
    run_traffic();

    rewind_lanes();
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < lane_count; k++)
        gen_bank_rows(k, 1, r, 64);
    run_traffic();
    snapshot_wait();
    ring_read(TOP, REG_CONFLICTS, conflicts);
    if (conflicts == 0)
      fail("CONFLICTS is 0 after all lanes met on one bank");

    rewind_lanes();
    for (int r = 0; r < 6; r++) begin
      gen_row(0, 64, win_base + 32'(random_range(0, 1900)), DELTA_ONE, 1'b0);
      gen_row(1, 64, win_base + 32'(random_range(0, 1900)), DELTA_TWO, 1'b0);
      for (int k = 2; k < lane_count; k++)
        gen_bank_rows(k, 1, 0, 64);
    end
    gen_close(0);
    gen_close(1);
    run_traffic();

    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      for (int r = 0; r < 30; r++)
        gen_row(k, random_range(8, 40), hit_index(0, WINDOW - 1),
                chance(50) ? DELTA_SPREAD : DELTA_RANDOM, chance(10));
    for (int k = 0; k < lane_count; k++)
      gen_close(k);
    run_traffic();
    check_counters();
  endtask

  // Ports competing for one bank. A bank picks among eight ports round-robin, so a port
  // that keeps asking is offered within eight offers. With every port asking for that
  // bank alone, each offer is taken in the next cycle and the bank offers once a cycle.
  localparam int OFFER_BOUND = 8;
  localparam int BURSTS = 96;

  task automatic start_lanes_together();
    decode_all();
    @(posedge clk);
    for (int k = 0; k < lane_count; k++)
      desc_limit[k] = desc_count[k];
    repeat (20) @(posedge clk);
    for (int k = 0; k < lane_count; k++)
      nbr_limit[k] = nbr_count[k];
  endtask

  task automatic test_fairness();
    int first_tuple [LANES];
    int first_word;
    int longest;
    int last_port [8];
    int out_of_order [8];
    minimum_checked = 2000;
    bring_up();
    load_window(random32(), 1024);

    // Sustained contest of all eight ports, on each bank in turn
    longest = 0;
    for (int bank = 0; bank < 8; bank++) begin
      rewind_lanes();
      for (int k = 0; k < lane_count; k++) begin
        first_tuple[k] = expect_count[k];
        gen_bank_rows(k, 1, bank, 64);
      end
      start_lanes_together();
      drain(3000);
      first_word = nbr_time[0][0];
      for (int k = 0; k < lane_count; k++) begin
        int wait_cycles;
        if (nbr_time[k][0] != first_word)
          fail($sformatf("fairness: lane %0d started in cycle %0d, lane 0 in %0d", k,
                         nbr_time[k][0], first_word));
        wait_cycles = got_time[k][first_tuple[k] % TUPLES] - first_word - (IDLE_DEPTH + 10);
        if (wait_cycles >= OFFER_BOUND)
          fail($sformatf("fairness: lane %0d waited %0d cycles on bank %0d for its first tuple, at most %0d since a port is offered within %0d offers",
                         k, wait_cycles, bank, OFFER_BOUND - 1, OFFER_BOUND));
        for (int i = first_tuple[k] + 1; i < expect_count[k]; i++) begin
          int gap;
          gap = got_time[k][i % TUPLES] - got_time[k][(i - 1) % TUPLES];
          if (gap > longest)
            longest = gap;
          if (gap > OFFER_BOUND)
            fail($sformatf("fairness: lane %0d tuple %0d came %0d cycles after the one before on bank %0d, at most %0d since a port is offered within %0d offers",
                           k, i, gap, bank, OFFER_BOUND, OFFER_BOUND));
        end
      end
    end
    $display("fairness: eight ports on each bank, longest gap %0d cycles", longest);

    // Bursts of one gather from each of two to four lanes, issued in one cycle, with
    // the bank idle between bursts. The pointer stays just past the port offered last,
    // so a burst is served in port order from there, whatever the idle time.
    for (int bank = 0; bank < 8; bank++) begin
      last_port[bank] = -1;
      out_of_order[bank] = 0;
    end
    for (int burst = 0; burst < BURSTS; burst++) begin
      bit active [LANES];
      int port [LANES];
      int served [LANES];
      int expected [LANES];
      int lowest_first [LANES];
      int bank;
      int members;
      int latest;
      bank = burst % 8;
      do begin
        members = 0;
        for (int k = 0; k < lane_count; k++) begin
          active[k] = chance(60);
          members += int'(active[k]);
        end
      end while (members < 2);

      // ROB entry n of a lane goes on port n[0]
      rewind_lanes();
      for (int k = 0; k < lane_count; k++) begin
        first_tuple[k] = expect_count[k];
        port[k] = 2 * k + (expect_count[k] - got_base[k]) % 2;
        if (active[k])
          gen_row(k, 1, win_base + 32'(8 * random_range(0, 255) + bank), DELTA_ONE, 1'b1);
      end
      start_lanes_together();
      drain(500);

      // Cycles waited, then the order from the last pointer
      first_word = -1;
      for (int k = 0; k < lane_count; k++)
        if (active[k]) begin
          if (first_word < 0)
            first_word = nbr_time[k][0];
          if (nbr_time[k][0] != first_word)
            fail($sformatf("fairness: burst %0d, lane %0d started in cycle %0d, not %0d", burst, k,
                           nbr_time[k][0], first_word));
          served[k] = got_time[k][first_tuple[k] % TUPLES] - first_word - (IDLE_DEPTH + 10);
          if (served[k] >= OFFER_BOUND)
            fail($sformatf("fairness: burst %0d, lane %0d waited %0d cycles on bank %0d, at most %0d since a port is offered within %0d offers",
                           burst, k, served[k], bank, OFFER_BOUND - 1, OFFER_BOUND));
        end
      if (last_port[bank] < 0)
        for (int k = 0; k < lane_count; k++)
          if (active[k] && served[k] == 0)
            last_port[bank] = (port[k] + 7) % 8;
      for (int k = 0; k < lane_count; k++) begin
        expected[k] = 0;
        lowest_first[k] = 0;
        for (int j = 0; j < lane_count; j++)
          if (active[j] && j != k) begin
            if ((port[j] - last_port[bank] + 7) % 8 < (port[k] - last_port[bank] + 7) % 8)
              expected[k]++;
            if (port[j] < port[k])
              lowest_first[k]++;
          end
      end
      latest = -1;
      for (int k = 0; k < lane_count; k++)
        if (active[k]) begin
          if (served[k] != expected[k])
            fail($sformatf("fairness: burst %0d, lane %0d (port %0d) served after %0d other offers on bank %0d, round-robin from the port after %0d gives %0d",
                           burst, k, port[k], served[k], bank, last_port[bank], expected[k]));
          if (expected[k] != lowest_first[k])
            out_of_order[bank]++;
          if (latest < 0 || served[k] > served[latest])
            latest = k;
        end
      last_port[bank] = port[latest];
    end

    // Without these a pointer that fell back to port 0 when idle would pass
    for (int bank = 0; bank < 8; bank++) begin
      $display("fairness: %0d bursts on bank %0d, %0d gathers served out of port order",
               BURSTS / 8, bank, out_of_order[bank]);
      if (out_of_order[bank] < 2)
        fail($sformatf("fairness: only %0d gathers on bank %0d were due out of port order, at least 2 needed",
                       out_of_order[bank], bank));
    end

    // A port's kept offer under fill beats
    hidden_offers();
  endtask

  // Kept offers under a fill beat in every cycle. The fill rewrites the values the
  // window holds, so a gather reads the same value before or after a beat. Lane 0's
  // port 0 asks for banks 2, 4, 6, 0, 2, 2, then E on bank 1, then 4, 6, 0, 2 and so
  // on, a bank a cycle in step with the fill. Port 1 mostly asks for the bank two pairs
  // ahead, so a bank's two requests come two cycles apart. The second bank-2 entry is
  // offered a cycle late and arrives with E, which comes first in the port's order. In
  // one of the four fill phases bank 1 is hidden then and in every fourth cycle after,
  // just when the port's pointer comes round to it again. A pointer that passes a
  // hidden offer, or moves past the bank taken, leaves E waiting until the ROB is full.
  //
  // A kept offer is taken by the eighth cycle in which the port's first offer is
  // visible. The pointer stops on a hidden first offer, which the next beat uncovers,
  // so that is at the latest the 16th cycle of the offer, 15 cycles late. The lane
  // issues the row two a cycle from 7 cycles after its first word t, and the cycle
  // table gives 10 more to tup_, so tuple i is due by t + 17 + i / 2 + 15.
  localparam int KEPT_OFFER_CYCLES = 16;
  localparam int HIDDEN_ROW = 256;
  localparam int HIDDEN_BEATS = 320;
  localparam int HIDDEN_ENTRY = 12;

  task automatic hidden_offers();
    int banks [HIDDEN_ROW];
    int phase_seen [4];
    int worst;

    // Port 0 on the even neighbors, port 1 on the odd ones
    for (int j = 0; j < HIDDEN_ROW / 2; j++) begin
      banks[2 * j] = (j < 5 ? 2 * j + 2 : 2 * j - 2) % 8;
      banks[2 * j + 1] = (banks[2 * j] + 4) % 8;
    end
    banks[HIDDEN_ENTRY - 2] = 2;
    banks[HIDDEN_ENTRY - 1] = 5;
    banks[HIDDEN_ENTRY] = 1;
    banks[HIDDEN_ENTRY + 1] = 7;
    for (int pair = 0; pair < 4; pair++)
      phase_seen[pair] = 0;
    worst = 0;

    for (int phase = 0; phase < 4; phase++) begin
      int first_tuple;
      int first_word;
      int fill_start;
      int entry_beat;
      int hidden_pair;
      int late;
      int offset;

      // Row on an even ROB entry, so that E goes on port 0
      rewind_lanes();
      if ((expect_count[0] - got_base[0]) % 2 != 0) begin
        gen_row(0, 1, hit_index(0, WINDOW - 1), DELTA_ONE, 1'b1);
        run_traffic();
        rewind_lanes();
      end
      first_tuple = expect_count[0];
      desc_mem[0][desc_count[0]] = {1'b0, 31'(HIDDEN_ROW), random32()};
      desc_count[0]++;
      offset = 8 * random_range(0, 100) + banks[0];
      put_varint(0, win_base + 32'(offset));
      for (int i = 1; i < HIDDEN_ROW; i++)
        put_varint(0, 32'((banks[i] - banks[i - 1] + 7) % 8 + 1));
      gen_close(0);
      decode_all();

      // Fill from the descriptor on, the stream phase cycles later
      fill_rewind();
      @(posedge clk);
      fill_start = fill_pointer;
      for (int i = 0; i < HIDDEN_BEATS; i++)
        fill_mem[i] = {image[(fill_start + 2 * i + 1) % WINDOW],
                       image[(fill_start + 2 * i) % WINDOW]};
      fill_count = HIDDEN_BEATS;
      desc_limit[0] = desc_count[0];
      repeat (20 + phase) @(posedge clk);
      nbr_limit[0] = nbr_count[0];
      drain(3000);
      fill_wait();

      // The beat accepted in E's issue cycle hides its pair in E's offer cycle
      first_word = nbr_time[0][0];
      for (int i = 1; i < HIDDEN_BEATS; i++)
        if (fill_time[i] != fill_time[0] + i)
          fail($sformatf("hidden offers: fill beat %0d in cycle %0d, not %0d, though fill_ready stays high",
                         i, fill_time[i], fill_time[0] + i));
      entry_beat = first_word + IDLE_DEPTH + HIDDEN_ENTRY / 2 - fill_time[0];
      if (entry_beat < 0 || fill_time[0] + HIDDEN_BEATS
                            < first_word + IDLE_DEPTH + 10 + HIDDEN_ROW / 2 + KEPT_OFFER_CYCLES)
        abort("hidden offers: the fill does not cover the row");
      hidden_pair = (fill_start / 2 + entry_beat) % 4;
      phase_seen[hidden_pair]++;

      // Waits against the bound
      late = 0;
      for (int i = 0; i < HIDDEN_ROW; i++) begin
        int waited;
        waited = got_time[0][(first_tuple + i) % TUPLES] - first_word - (IDLE_DEPTH + 10) - i / 2;
        if (waited > worst)
          worst = waited;
        if (waited >= KEPT_OFFER_CYCLES) begin
          if (late == 0)
            fail($sformatf("hidden offers: lane 0 port %0d bank %0d, neighbor %0d of the row waited %0d cycles, at most %0d since a kept offer is taken within %0d cycles with a fill beat in every cycle (pair %0d hidden in E's offer cycle)",
                           i % 2, banks[i], i, waited, KEPT_OFFER_CYCLES - 1, KEPT_OFFER_CYCLES,
                           hidden_pair));
          late++;
        end
      end
      if (late > 1)
        $display("hidden offers: %0d later tuples of the row came late behind it", late - 1);
    end

    for (int pair = 0; pair < 4; pair++)
      if (phase_seen[pair] != 1)
        fail($sformatf("hidden offers: pair %0d hidden in E's offer cycle in %0d of the four phases, not 1",
                       pair, phase_seen[pair]));
    $display("hidden offers: four fill phases, longest wait %0d cycles", worst);
  endtask

  // Output back-pressure, a full reorder buffer and full request windows
  task automatic test_backpressure();
    logic [31:0] status;
    minimum_checked = 10000;
    bring_up();
    load_window(random32(), 1024);

    set_ready(READY_RANDOM, 50);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 40);
    run_traffic();

    set_ready(READY_RANDOM, 10);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 15);
    run_traffic();

    set_ready(READY_BURSTS, 2);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 40);
    run_traffic();

    // Long stall: the ROB fills and the stream must stop
    set_ready(READY_NEVER, 0);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++) begin
      for (int r = 0; r < 20; r++)
        gen_row(k, 64, hit_index(0, WINDOW - 1), DELTA_SPREAD, 1'b0);
      gen_close(k);
    end
    decode_all();
    release_lanes();
    repeat (3000) @(posedge clk);
    for (int k = 0; k < lane_count; k++) begin
      if (nbr_ready[k] !== 1'b0 || nbr_ptr[k] >= nbr_count[k])
        fail($sformatf("lane %0d: stream not stopped by a full ROB", k));
      ring_read(k + 1, REG_STATUS, status);
      if (status[0] !== 1'b0)
        fail($sformatf("lane %0d: STATUS shows idle with tuples waiting", k));
    end
    set_ready(READY_ALWAYS, 100);
    drain(3000);

    // All eight ports on one bank with random output stalls
    set_ready(READY_RANDOM, 40);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_bank_rows(k, 12, 3, 64);
    run_traffic();
    set_ready(READY_ALWAYS, 100);
    check_counters();
  endtask

  // Window fills
  task automatic test_fill();
    logic [31:0] base;
    real start_time;
    minimum_checked = 10000;
    bring_up();

    // Two windows at one base: the second fill must replace the first
    base = random32();
    load_window(base, 1030);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 512 * k, 512 * k + 512);
    run_traffic();
    check_counters();
    load_window(base, 1024);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 512 * ((k + 1) % 4), 512 * ((k + 1) % 4) + 512);
    run_traffic();

    // Gathers on the first half while the second half fills
    set_window(random32());
    fill_rewind();
    fill_start(512);
    fill_wait();
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 256 * k, 256 * k + 256);
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 256 * ((k + 2) % 4), 256 * ((k + 2) % 4) + 256);
    decode_all();
    set_gaps(0, 0, 30);
    fill_start(512);
    release_lanes();
    drain(3000);
    fill_wait();
    set_gaps(0, 0, 0);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 1024 + 256 * k, 1024 + 256 * k + 256);
    run_traffic();
    check_counters();

    // First beat of a new window 3 ring cycles after the WIN_BASE packet's last byte
    load_window(random32(), 300);
    base = random32();
    fill_rewind();
    start_time = last_byte_time;
    fork
      ring_write(TOP, REG_WIN_BASE, base);
      begin
        while (last_byte_time == start_time)
          @(posedge clk);
        @(posedge clk);
        while ($realtime + clk_period < last_byte_time + 30.0)
          @(posedge clk);
        win_base = base;
        fill_pointer = 0;
        for (int i = 0; i < 1024; i++)
          fill_mem[i] = {random32(), random32(), random32(), random32()};
        fill_count = 1024;
      end
    join
    fill_wait();
    if ((real'(fill_time[0]) - 0.5) * clk_period < last_byte_time + 30.0
        || (real'(fill_time[0]) - 0.5) * clk_period > last_byte_time + 30.0 + 2.0 * clk_period)
      abort("fill: first beat of the new window not sent 3 ring cycles after the packet");
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 512 * k, 512 * k + 512);
    run_traffic();
    check_counters();

    // A short window of 500 beats, then a new window
    load_window(random32(), 500);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 250 * k, 250 * k + 250);
    run_traffic();
    check_counters();
    load_window(random32(), 1024);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 512 * k, 512 * k + 512);
    run_traffic();
    check_counters();
  endtask

  // Malformed and unusual streams
  task automatic test_malformed();
    minimum_checked = 5000;
    bring_up();
    load_window(32'hFFFF_FC00, 1024);

    // Overlong varints, padded encodings and bits above 31
    gen_overlong = 15;
    gen_padded = 15;
    gen_junk = 10;
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 40);
    run_traffic();
    check_counters();
    gen_overlong = 0;
    gen_padded = 0;
    gen_junk = 0;

    // Zero-count rows, with and without the end-of-block flag
    gen_zero_percent = 40;
    gen_eob_percent = 40;
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 60);
    run_traffic();
    gen_zero_percent = 3;
    gen_eob_percent = 10;

    // Index wrap at 2^32, inside and outside the window
    rewind_lanes();
    for (int k = 0; k < lane_count; k++) begin
      gen_row(k, 40, 32'hFFFF_FFF0 - 32'(k), DELTA_ONE, 1'b0);
      gen_row(k, 3, 32'hFFFF_FFFF, DELTA_SMALL, 1'b0);
      gen_row(k, 30, random32(), DELTA_RANDOM, 1'b0);
      gen_row(k, 20, 32'h0000_0400 - 32'(10 + k), DELTA_ONE, 1'b1);
      gen_row(k, 20, 32'hFFFF_FBF8 + 32'(k), DELTA_ONE, 1'b0);
      gen_random_rows(k, 20);
    end
    run_traffic();

    // End-of-block padding that looks like varints, and rows that start mid-word
    gen_pad_junk = 100;
    gen_eob_percent = 30;
    rewind_lanes();
    for (int k = 0; k < lane_count; k++) begin
      for (int r = 0; r < 80; r++)
        gen_row(k, random_range(1, 3), chance(20) ? miss_index() : hit_index(0, WINDOW - 1),
                DELTA_SMALL, chance(30));
      gen_close(k);
    end
    run_traffic();
    gen_overlong = 30;
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 30);
    run_traffic();
    check_counters();
    gen_overlong = 0;

    // Long rows whose remaining count borrows across the 7-bit parts of its high half
    rewind_lanes();
    for (int k = 0; k < lane_count; k++) begin
      gen_row(k, 8 * 128 + 3, hit_index(0, 900), DELTA_ONE, 1'b0);
      gen_random_rows(k, 4);
    end
    run_traffic();
    check_counters();

    // Counts of 2^22 and 2^28 and more, cut short by a core reset
    long_row(31'h0040_0024);
    long_row(31'h1000_0024);
  endtask

  // Sends the first neighbors of a row with a count far beyond them. The lane must emit
  // them without a last flag and then wait for more stream, until the core reset.
  task automatic long_row(input logic [30:0] count);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++) begin
      logic [31:0] id;
      logic [31:0] index;
      logic [31:0] offset;
      bit miss;
      id = random32();
      desc_mem[k][desc_count[k]] = {1'b0, count, id};
      desc_count[k]++;
      index = hit_index(0, 1500);
      put_varint(k, index);
      for (int i = 0; i < 64 || gen_byte[k] % 8 != 0; i++) begin
        if (i > 0) begin
          index = index + 32'd1;
          put_varint(k, 32'd1);
        end
        offset = index - win_base;
        miss = offset >= WINDOW;
        expect_mem[k][expect_count[k] % TUPLES] = {6'd0, miss, 1'b0, id[23:0], index,
                                                   miss ? 64'd0 : image[offset[10:0]]};
        expect_row[k][expect_count[k] % TUPLES] = model_rows[k];
        expect_count[k]++;
      end
      ref_desc[k] = desc_count[k];
      ref_byte[k] = gen_byte[k];
    end
    release_lanes();
    drain(500);
    core_reset_assert();
    core_reset_release(100.0);
  endtask

  // Register values after reset: ring-domain and core-domain
  function automatic logic [31:0] reset_value(input int hop, input int register);
    if (hop == TOP)
      return register == REG_ID ? BLOCK_ID : 32'd0;
    return register == REG_STATUS ? 32'd1 : 32'd0;
  endfunction

  logic [31:0] scratch [5];

  task automatic check_scratch_body();
    for (int hop = 0; hop < 5; hop++)
      ring_expect(hop, REG_SCRATCH, scratch[hop], $sformatf("hop %0d SCRATCH", hop));
  endtask

  task automatic write_scratch_body();
    for (int hop = 0; hop < 5; hop++) begin
      scratch[hop] = random32();
      tx_header[hop] = header(1'b1, hop, REG_SCRATCH);
      tx_value[hop] = scratch[hop];
      tx_length[hop] = 5;
    end
    ring_send(5, 1, 1'b1);
  endtask

  // Sends one packet raw: header sampled at ring edge header_edge, no reply check
  real last_raw_time;

  task automatic ring_raw(input logic [7:0] head, input logic [31:0] value, input int header_edge);
    if (header_edge == 0)
      @(negedge ring_clk);
    while (ring_cycle + 1 < header_edge)
      @(negedge ring_clk);
    for (int b = 0; b < 5; b++) begin
      ring_in_valid = 1'b1;
      ring_in_data = b == 0 ? head : value[8 * (b - 1) +: 8];
      last_raw_time = $realtime + 5.0;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic test_ring();
    logic [31:0] written [5][16];
    logic [31:0] value;
    logic [31:0] window;
    logic [31:0] bait;
    minimum_checked = 1000;
    bring_up();

    // Reset values of every register of every node
    for (int hop = 0; hop < 5; hop++) begin
      for (int register = 0; register < 16; register++) begin
        tx_header[register] = header(1'b0, hop, register);
        tx_value[register] = random32();
        tx_length[register] = 5;
      end
      ring_send(16, 1, 1'b1);
      for (int register = 0; register < 16; register++)
        if (reply_value[register] !== reset_value(hop, register))
          fail($sformatf("ring: hop %0d register %0d reads %08h after reset, expected %08h",
                         hop, register, reply_value[register], reset_value(hop, register)));
    end

    // Writes to every register, back to back, then read back
    for (int hop = 0; hop < 5; hop++) begin
      for (int register = 0; register < 16; register++) begin
        written[hop][register] = random32();
        tx_header[register] = header(1'b1, hop, register);
        tx_value[register] = written[hop][register];
        tx_length[register] = 5;
      end
      ring_send(16, 1, 1'b1);
    end
    win_base = written[TOP][REG_WIN_BASE];
    fill_pointer = 0;
    snapshot_wait();
    for (int hop = 0; hop < 5; hop++) begin
      for (int register = 0; register < 16; register++) begin
        tx_header[register] = header(1'b0, hop, register);
        tx_value[register] = random32();
        tx_length[register] = 5;
      end
      ring_send(16, 1, 1'b1);
      for (int register = 0; register < 16; register++) begin
        logic [31:0] expected;
        expected = reset_value(hop, register);
        if (register == REG_SCRATCH || (hop == TOP && register == REG_WIN_BASE))
          expected = written[hop][register];
        if (reply_value[register] !== expected)
          fail($sformatf("ring: hop %0d register %0d reads %08h after a write, expected %08h",
                         hop, register, reply_value[register], expected));
      end
      scratch[hop] = written[hop][REG_SCRATCH];
    end

    // Hop counts 5 to 7 belong to no node
    for (int hop = 5; hop < 8; hop++) begin
      tx_header[hop - 5] = header(1'b1, hop, REG_SCRATCH);
      tx_value[hop - 5] = random32();
      tx_length[hop - 5] = 5;
    end
    ring_send(3, 1, 1'b1);
    check_scratch();

    // A short packet writes nothing; bytes after the fifth pass unchanged
    tx_header[0] = header(1'b1, 3, REG_SCRATCH);
    tx_value[0] = random32();
    tx_length[0] = 3;
    tx_header[1] = header(1'b1, 2, REG_SCRATCH);
    tx_value[1] = random32();
    tx_length[1] = 8;
    ring_send(2, 1, 1'b1);
    scratch[2] = tx_value[1];
    check_scratch();

    // Counters under traffic, and writes to read-only registers
    load_window(random32(), 1024);
    gen_overlong = 5;
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 20);
    run_traffic();
    gen_overlong = 0;
    snapshot_wait();
    for (int hop = 0; hop < 5; hop++) begin
      for (int register = 0; register < 5; register++) begin
        tx_header[register] = header(1'b1, hop, hop == TOP ? (register == 1 ? 0 : register)
                                                                : register);
        tx_value[register] = random32();
        tx_length[register] = 5;
      end
      ring_send(5, 1, 1'b1);
    end
    check_counters();

    // Packets around the end of a ring reset. Data bytes look like headers of
    // WIN_BASE and SCRATCH writes, so a lost header would show.
    window = win_base;
    bait = 32'h8595_C581;
    for (int edge_offset = -6; edge_offset <= 12; edge_offset++) begin
      write_scratch();
      ring_reset_assert();
      for (int hop = 0; hop < 5; hop++)
        scratch[hop] = 32'd0;
      @(negedge ring_clk);
      while ($realtime - ring_fall_time < 100.0)
        @(negedge ring_clk);
      if (edge_offset <= 0) begin
        for (int b = edge_offset; b < 5 + edge_offset; b++) begin
          if (b == 1) begin
            ring_rst_n = 1'b1;
            ring_quiet_check = 1'b0;
          end
          ring_in_valid = 1'b1;
          ring_in_data = b == edge_offset ? header(1'b1, 4, REG_SCRATCH)
                                          : bait[8 * (b - edge_offset - 1) +: 8];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_rst_n = 1'b1;
        ring_quiet_check = 1'b0;
      end else begin
        ring_rst_n = 1'b1;
        ring_quiet_check = 1'b0;
        ring_raw(header(1'b1, 4, REG_SCRATCH), bait, ring_cycle + edge_offset);
      end
      ring_ready_edge = ring_cycle + 10;
      repeat (12) @(negedge ring_clk);
      ring_quiet_check = 1'b0;
      rx_active = 1'b0;
      ring_read(4, REG_SCRATCH, value);
      if (edge_offset >= 8 ? value !== bait : (value !== bait && value !== 32'd0))
        fail($sformatf("ring: packet at edge %0d after the ring reset left SCRATCH %08h",
                       edge_offset, value));
      scratch[4] = value;
      check_scratch();
      ring_expect(TOP, REG_WIN_BASE, window, "WIN_BASE after a ring reset");
    end

    // A ring reset in each byte of a SCRATCH packet whose data bytes are WIN_BASE
    // headers, the host sending on through the reset
    for (int cut = 0; cut < 6; cut++) begin
      write_scratch();
      fork
        begin
          for (int b = 0; b < 12; b++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = b == 0 ? header(1'b1, 4, REG_SCRATCH) : 8'h81;
          end
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
        begin
          repeat (cut + 1) @(negedge ring_clk);
          ring_reset_assert();
        end
      join
      for (int hop = 0; hop < 5; hop++)
        scratch[hop] = 32'd0;
      ring_reset_release(100.0);
      check_scratch();
      ring_expect(TOP, REG_WIN_BASE, window, "WIN_BASE after a ring reset in a packet");
    end

    // A burst of valid bytes across the end of the reset is dropped whole
    write_scratch();
    ring_reset_assert();
    for (int hop = 0; hop < 5; hop++)
      scratch[hop] = 32'd0;
    @(negedge ring_clk);
    while ($realtime - ring_fall_time < 100.0)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h85;
    ring_rst_n = 1'b1;
    repeat (16) @(negedge ring_clk);
    ring_in_data = 8'h81;
    repeat (4) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_ready_edge = ring_cycle + 2;
    repeat (10) @(negedge ring_clk);
    ring_quiet_check = 1'b0;
    rx_active = 1'b0;
    check_scratch();
    ring_expect(TOP, REG_WIN_BASE, window, "WIN_BASE after a long burst");
    write_scratch();
    check_scratch();

    // Core registers read at the first edges that take a packet
    first_reads();
  endtask

  // Resets alone, together, at their minimum length and across a clock crossing
  task automatic test_resets();
    logic [31:0] base;
    logic [31:0] value;
    int first_word [LANES];
    int first_desc [LANES];
    minimum_checked = 5000;
    bring_up();
    base = random32() | 32'h0001_0000;
    load_window(base, 1024);
    write_scratch();

    // Core reset alone in mid-traffic, with ring work during it and a transfer on every
    // port in the first cycle its ready is high
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 50);
    run_traffic_start();
    repeat (random_range(200, 500)) @(posedge clk);
    core_reset_assert();
    ring_write(1, REG_SCRATCH, 32'h0000_1234);
    scratch[1] = 32'h0000_1234;
    ring_write(TOP, REG_WIN_BASE, 32'hABCD_0000);
    check_scratch();
    for (int k = 0; k < lane_count; k++) begin
      first_word[k] = nbr_count[k];
      first_desc[k] = desc_count[k];
      for (int r = 0; r < 5; r++)
        gen_row(k, random_range(2, 20), hit_index(64, WINDOW - 1), DELTA_SMALL, 1'b0);
      gen_close(k);
    end
    decode_all();
    fill_rewind();
    fill_start(4);
    release_lanes();
    core_reset_release(1000.0);
    drain(2000);
    for (int k = 0; k < lane_count; k++)
      if (nbr_time[k][first_word[k]] != core_release_edge + 5
          || desc_time[k][first_desc[k]] != core_release_edge + 5)
        fail($sformatf("lane %0d: first transfer after the core reset not in the first ready cycle",
                       k));
    if (fill_time[0] != core_release_edge + 5)
      fail("fill: first beat after the core reset not in the first ready cycle");
    check_counters();
    check_scratch();
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_sweep(k, 0, 8);
    run_traffic();

    // Ring reset alone in mid-traffic: the core runs on
    set_window(base);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 50);
    run_traffic_start();
    repeat (random_range(100, 400)) @(posedge clk);
    ring_reset_assert();
    for (int hop = 0; hop < 5; hop++)
      scratch[hop] = 32'd0;
    ring_reset_release(100.0);
    drain(3000);
    check_counters();
    check_scratch();

    // Both resets together at their minimum length in mid-traffic
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 50);
    run_traffic_start();
    repeat (random_range(100, 400)) @(posedge clk);
    fork
      core_reset_assert();
      begin
        #(real'(random_range(0, 30)));
        ring_reset_assert();
      end
    join
    for (int hop = 0; hop < 5; hop++)
      scratch[hop] = 32'd0;
    fork
      core_reset_release(100.0);
      ring_reset_release(100.0);
    join
    check_counters();
    check_scratch();

    // Minimum-length resets from random states: traffic, fill and ring packets in flight
    for (int trial = 0; trial < 6; trial++) begin
      int kind;
      kind = trial % 3;
      load_window(random32(), 1024);
      write_scratch();
      rewind_lanes();
      for (int k = 0; k < lane_count; k++)
        gen_random_rows(k, 30);
      run_traffic_start();

      // The beats rewrite the values the banks hold, so gathers meeting them on a
      // word read the same value in either order
      fill_rewind();
      @(posedge clk);
      for (int i = 0; i < 200; i++)
        fill_mem[i] = {image[(fill_pointer + 2 * i + 1) % WINDOW],
                       image[(fill_pointer + 2 * i) % WINDOW]};
      fill_count = 200;
      repeat (random_range(20, 300)) @(posedge clk);
      fork
        begin
          for (int i = 0; i < 3; i++) begin
            tx_header[i] = header(1'b1, 1 + i, REG_SCRATCH);
            tx_value[i] = random32();
            tx_length[i] = 5;
          end
          ring_send(3, 1, kind == 0);
        end
        begin
          repeat (random_range(0, 150)) @(posedge clk);
          if (kind != 1)
            core_reset_assert();
          if (kind != 0)
            ring_reset_assert();
        end
      join
      if (kind == 0)
        for (int i = 0; i < 3; i++)
          scratch[1 + i] = tx_value[i];
      else
        for (int hop = 0; hop < 5; hop++)
          scratch[hop] = 32'd0;
      fork
        if (kind != 1)
          core_reset_release(100.0);
        if (kind != 0)
          ring_reset_release(100.0);
      join
      if (kind == 1) begin
        drain(3000);
        fill_wait();
      end
      repeat (20) @(negedge ring_clk);
      rx_active = 1'b0;
      check_scratch();
      check_counters();
      load_window(random32(), 1024);
      rewind_lanes();
      for (int k = 0; k < lane_count; k++)
        gen_random_rows(k, 10);
      run_traffic();
      check_counters();
    end

    // Core reset in each clk cycle of a WIN_BASE write crossing
    for (int offset = 0; offset < 45; offset++) begin
      ring_raw(header(1'b1, TOP, REG_WIN_BASE), random32(), 0);
      while ($realtime < last_raw_time + real'(offset) * clk_period)
        #0.1;
      core_reset_assert();
      core_reset_release(100.0);
      repeat (8) @(negedge ring_clk);
      rx_active = 1'b0;
      snapshot_wait();
      ring_expect(TOP, REG_WIN_BASE, 32'd0, $sformatf("WIN_BASE after a core reset at %0d", offset));
      value = random32();
      set_window(value);
      snapshot_wait();
      ring_expect(TOP, REG_WIN_BASE, value, "WIN_BASE written after a core reset");
    end

    // Ring reset in each half ring cycle of a WIN_BASE write crossing
    for (int offset = 0; offset < 45; offset += 5) begin
      logic [31:0] old;
      old = win_base;
      value = random32();
      ring_raw(header(1'b1, TOP, REG_WIN_BASE), value, 0);
      while ($realtime < last_raw_time + real'(offset) * clk_period)
        #0.1;
      ring_reset_assert();
      ring_reset_release(100.0);
      snapshot_wait();
      ring_read(TOP, REG_WIN_BASE, win_base);
      if (win_base !== old && win_base !== value)
        fail($sformatf("WIN_BASE %08h after a ring reset in its write, neither %08h nor %08h",
                       win_base, old, value));
      value = random32();
      set_window(value);
      snapshot_wait();
      ring_expect(TOP, REG_WIN_BASE, value, "WIN_BASE written after a ring reset");
    end
    for (int hop = 0; hop < 5; hop++)
      scratch[hop] = 32'd0;
    check_scratch();
    load_window(win_base, 1024);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 20);
    run_traffic();
    check_counters();
  endtask

  // Random traffic, one seed after another with both resets between them
  task automatic test_random(input int seed, input int seeds);
    minimum_checked = 5000 * seeds;
    bring_up();
    for (int run = 0; run < seeds; run++) begin
      if (run > 0)
        reset_both(200.0);
      reseed(seed + run);
      $display("random: seed %0d from %0.1f us", seed + run, $realtime / 1000.0);
      random_phases();
    end
  endtask

  task automatic random_phases();
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] base;
      base = chance(30) ? 32'hFFFF_F000 + 32'(random_range(0, 4095)) : random32();
      load_window(base, 1024);
      gen_overlong = chance(30) ? 5 : 0;
      gen_padded = random_range(0, 10);
      gen_junk = random_range(0, 5);
      gen_miss_percent = random_range(0, 40);
      gen_eob_percent = random_range(0, 40);
      set_gaps(random_range(0, 50), random_range(0, 50), 0);
      case (random_range(0, 3))
        0: set_ready(READY_ALWAYS, 100);
        1: set_ready(READY_RANDOM, random_range(20, 90));
        2: set_ready(READY_BURSTS, random_range(1, 5));
        default: set_ready(READY_RANDOM, 97);
      endcase
      rewind_lanes();
      for (int k = 0; k < lane_count; k++)
        gen_random_rows(k, random_range(20, 60));
      run_traffic();
      check_counters();
    end
  endtask

  // Counter reads under heavy traffic. A read must lie between the count the bench
  // had 16 ring cycles before the header reached the node and the count at the reply,
  // and never fall below the previous read of the same register.
  int counter_done [LANES][4];
  int counter_history [LANES][4][256];
  logic [31:0] counter_last [LANES][3];
  int counter_inside;

  // Counts of finished transfers: tuples, rows whose last tuple has left, misses and
  // descriptors taken, all since the last core reset
  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      counter_done[k][0] = got_count[k] - got_base[k];
      counter_done[k][1] = got_rows[k];
      counter_done[k][2] = got_misses[k];
      counter_done[k][3] = desc_taken[k];
    end
  end

  always @(posedge ring_clk) begin
    for (int k = 0; k < LANES; k++)
      for (int j = 0; j < 4; j++)
        counter_history[k][j][(ring_cycle + 1) % 256] = counter_done[k][j];
  end

  task automatic counter_burst();
    int lane [PACKETS];
    int register [PACKETS];
    int n;
    n = 0;
    for (int k = 0; k < lane_count; k++)
      for (int r = REG_TUPLES; r <= REG_MISSES; r++) begin
        lane[n] = k;
        register[n] = r;
        n++;
      end
    for (int i = n - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = lane[i];
      lane[i] = lane[j];
      lane[j] = swap;
      swap = register[i];
      register[i] = register[j];
      register[j] = swap;
    end
    for (int i = 0; i < n; i++) begin
      tx_header[i] = header(1'b0, lane[i] + 1, register[i]);
      tx_value[i] = random32();
      tx_length[i] = 5;
    end
    ring_send(n, random_range(1, 3), 1'b1);

    for (int i = 0; i < n; i++) begin
      int k;
      int r;
      int node;
      int low;
      int high;
      logic [31:0] value;
      k = lane[i];
      r = register[i];
      node = tx_edge[i] + k + 1;
      low = counter_history[k][r][(node - 16) % 256];
      high = counter_history[k][r == REG_ROWS ? 3 : r][(tx_edge[i] + RING_LATENCY) % 256];
      value = reply_value[i];
      if (value < counter_last[k][r])
        fail($sformatf("ring: lane %0d register %0d fell from %0d to %0d", k, r,
                       counter_last[k][r], value));
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("ring: lane %0d register %0d reads %0d, outside %0d to %0d", k, r,
                       value, low, high));
      counter_last[k][r] = value;
      if (low > 0 && got_count[k] < expect_count[k])
        counter_inside++;
    end
  endtask

  task automatic test_counters();
    bit running;
    minimum_checked = 20000;
    bring_up();
    load_window(random32(), 1024);
    gen_miss_percent = 25;
    set_ready(READY_RANDOM, 95);
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_random_rows(k, 600);
    for (int k = 0; k < lane_count; k++)
      for (int r = 0; r < 3; r++)
        counter_last[k][r] = 32'd0;
    counter_inside = 0;
    run_traffic_start();
    running = 1'b1;
    while (running) begin
      counter_burst();
      running = 1'b0;
      for (int k = 0; k < lane_count; k++)
        if (got_count[k] < expect_count[k])
          running = 1'b1;
    end
    drain(3000);
    snapshot_wait();
    counter_burst();
    check_counters();
    $display("counters: %0d reads inside the traffic", counter_inside);
    if (counter_inside < 60)
      fail($sformatf("only %0d counter reads fell inside the traffic", counter_inside));
  endtask

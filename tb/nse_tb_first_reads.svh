// Reads of core registers at the first ring edges that take a packet

  // Targets 0 to 3 are WIN_BASE to CONFLICTS of the top, 4 to 8 the core
  // registers of lane 0. A choice is a target and an edge, 8 + choice % 2.
  localparam int FIRST_TARGETS = 9;
  localparam int FIRST_CONFLICTS = 3;
  localparam int FIRST_STATUS = 8;

  logic [31:0] steady [FIRST_TARGETS];

  function automatic int target_hop(input int target);
    return target < 4 ? TOP : 1;
  endfunction

  function automatic int target_register(input int target);
    return target < 4 ? REG_WIN_BASE + target : REG_TUPLES + target - 4;
  endfunction

  function automatic string target_name(input int target);
    case (target)
      0: return "WIN_BASE";
      1: return "FILL_PTR";
      2: return "FILL_BEATS";
      3: return "CONFLICTS";
      4: return "lane 0 TUPLES";
      5: return "lane 0 ROWS";
      6: return "lane 0 MISSES";
      7: return "lane 0 ERRORS";
      default: return "lane 0 STATUS";
    endcase
  endfunction

  // Each run of the sign-off bench starts with another choice. +power_read=N sets it.
  function automatic int power_read_choice();
    int choice;
    if ($value$plusargs("power_read=%d", choice))
      return choice;
    case (test_name)
      "workload": return 0;
      "latency": return 3;
      "banks": return 4;
      "fairness": return 7;
      "backpressure": return 8;
      "fill": return 11;
      "malformed": return 12;
      "ring": return 15;
      "resets": return 16;
      "random": return 10;
      "counters": return 17;
      default: return 1;
    endcase
  endfunction

  // Releases ring_rst_n once it has been low for 100 ns and reads the target with its
  // header sampled at the given edge after the release. A later read must give the
  // same value, and it stands in for the expected one where the bench has no model of
  // the register (known low).
  task automatic first_read(input int target, input int edge_number, input logic [31:0] expected,
                            input bit known, input string situation);
    int release_cycle;
    int start;
    int slot;
    int hop;
    int register;
    logic [31:0] later;
    string name;
    hop = target_hop(target);
    register = target_register(target);
    name = $sformatf("%s (hop %0d register %0d) at edge %0d %s", target_name(target), hop,
                     register, edge_number, situation);

    @(negedge ring_clk);
    while ($realtime - ring_fall_time < 100.0)
      @(negedge ring_clk);
    rx_active = 1'b0;
    start = rx_count;
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    release_cycle = ring_cycle;
    ring_ready_edge = release_cycle + 8;
    ring_raw(header(1'b0, hop, register), random32(), release_cycle + edge_number);
    ring_quiet_check = 1'b0;
    for (int t = 0; t < RING_LATENCY + 10 && rx_count == start; t++)
      @(negedge ring_clk);
    ring_read(hop, register, later);

    if (!known) begin
      expected = later;
      if (later == reset_value(hop, register))
        fail($sformatf("first reads: %s, the register did not move from %08h", name, later));
    end
    slot = start % PACKETS;
    if (rx_count == start) begin
      fail($sformatf("first reads: %s, no reply", name));
    end else begin
      if (rx_length[slot] != 5 || rx_header[slot] !== header(1'b0, hop - 5, register)
          || rx_edge[slot] - (release_cycle + edge_number) != RING_LATENCY)
        fail($sformatf("first reads: %s, reply of %0d bytes with header %02h after %0d cycles",
                       name, rx_length[slot], rx_header[slot],
                       rx_edge[slot] - (release_cycle + edge_number)));
      if (rx_value[slot] !== expected)
        fail($sformatf("first reads: %s reads %08h, expected %08h", name, rx_value[slot],
                       expected));
    end
    if (later !== expected)
      fail($sformatf("first reads: %s, a later read gives %08h, expected %08h", name, later,
                     expected));
  endtask

  // Moves every lane 0 counter and CONFLICTS, then stalls lane 0 inside a long row,
  // so that STATUS reads 0 and nothing moves until the row is let go. Only
  // CONFLICTS is left out of steady, since the bench does not model it.
  task automatic stall_lane_zero();
    int overlong;
    overlong = gen_overlong;

    // All eight ports on one bank, then misses and overlong varints on lane 0
    rewind_lanes();
    for (int k = 0; k < lane_count; k++)
      gen_bank_rows(k, 1, 5, 16);
    gen_row(0, 6, miss_index(), DELTA_SMALL, 1'b0);
    gen_overlong = 100;
    gen_row(0, 3, hit_index(0, WINDOW - 1), DELTA_SMALL, 1'b0);
    gen_overlong = overlong;
    gen_close(0);
    run_traffic();

    steady[0] = win_base;
    steady[1] = 32'(fill_pointer);
    steady[2] = 32'(fill_beats);
    steady[4] = 32'(model_tuples[0]);
    steady[5] = 32'(model_rows[0]);
    steady[6] = 32'(model_misses[0]);
    steady[7] = 32'(model_errors[0]);
    steady[FIRST_STATUS] = 32'd0;
    for (int target = 4; target < FIRST_STATUS; target++)
      if (steady[target] == 32'd0)
        abort($sformatf("first reads: %s did not move", target_name(target)));

    // The ROB fills long before the row ends, so the row is never retired
    set_ready(READY_NEVER, 0);
    rewind_lanes();
    gen_row(0, 600, hit_index(0, WINDOW - 1), DELTA_ONE, 1'b0);
    gen_close(0);
    run_traffic_start();
    repeat (400) @(posedge clk);
    if (nbr_ready[0] !== 1'b0 || nbr_ptr[0] >= nbr_count[0])
      abort("first reads: lane 0 not stalled by its full ROB");
  endtask

  task automatic first_reads();
    // After a ring reset alone, with the core registers away from their reset values
    load_window(random32() | 32'h0000_1000, 1024);
    fill_start(random_range(20, 200));
    fill_wait();
    stall_lane_zero();
    snapshot_wait();
    ring_read(TOP, REG_CONFLICTS, steady[FIRST_CONFLICTS]);
    if (steady[FIRST_CONFLICTS] == 32'd0)
      abort("first reads: CONFLICTS did not move");
    for (int choice = 0; choice < 2 * FIRST_TARGETS; choice++) begin
      ring_reset_assert();
      first_read(choice / 2, 8 + choice % 2, steady[choice / 2], 1'b1, "after a ring reset alone");
    end

    // After both resets, released together, then with the core released first and its
    // registers moved before the ring leaves reset. WIN_BASE can only be written over
    // the ring, so it keeps its reset value.
    for (int choice = 0; choice < 4 * FIRST_TARGETS; choice++) begin
      int target;
      bit together;
      target = choice / 4;
      together = choice % 2 == 0;
      fork
        core_reset_assert();
        ring_reset_assert();
      join
      set_ready(READY_ALWAYS, 100);
      if (together) begin
        fork
          core_reset_release(100.0);
          first_read(target, 8 + choice / 2 % 2,
                     reset_value(target_hop(target), target_register(target)), 1'b1,
                     "after both resets together");
        join
      end else begin
        core_reset_release(100.0);
        fill_rewind();
        fill_start(random_range(20, 60));
        fill_wait();
        stall_lane_zero();
        first_read(target, 8 + choice / 2 % 2, steady[target], target != FIRST_CONFLICTS,
                   "after both resets, the core released first");
      end
    end

    // The stalled row drains, and every counter matches the model
    for (int hop = 0; hop < 5; hop++)
      scratch[hop] = 32'd0;
    set_ready(READY_ALWAYS, 100);
    drain(3000);
    check_counters();
    check_scratch();
  endtask

  task automatic test_first_reads();
    minimum_checked = 1000;
    bring_up();
    first_reads();
  endtask

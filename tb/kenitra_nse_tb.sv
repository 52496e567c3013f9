`timescale 1ns/1ps

// Self-checking top-level testbench of kenitra_nse
module kenitra_nse_tb;

  localparam int LANES = 4;
  localparam int WORDS = 16384;
  localparam int DESCS = 4096;
  localparam int TUPLES = 32768;
  localparam int BEATS = 4096;
  localparam int PACKETS = 64;
  localparam int WINDOW = 2048;
  localparam int IDLE_DEPTH = 7;

  // Clocks. In test mode clk and ring_clk stop and follow the capture pulses instead
  // (clk_follow, ring_follow), so the stream, tuple and ring code runs unchanged.
  real clk_period;
  logic clk;
  logic ring_clk;
  logic test_clk;
  bit clk_follow;
  bit ring_follow;
  bit test_clk_run;
  int cycle;
  int ring_cycle;

  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (!clk_follow)
        clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      if (!ring_follow)
        ring_clk = ~ring_clk;
    end
  end

  // test_clk stops low when test_clk_run falls
  initial begin
    test_clk = 1'b0;
    test_clk_run = 1'b1;
    #0.7;
    forever begin
      #1.25;
      if (test_clk_run || test_clk)
        test_clk = ~test_clk;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Ports
  logic rst_n;
  logic ring_rst_n;
  logic [63:0] nbr_data [LANES];
  logic [LANES-1:0] nbr_valid;
  wire [LANES-1:0] nbr_ready;
  logic [63:0] desc_data [LANES];
  logic [LANES-1:0] desc_valid;
  wire [LANES-1:0] desc_ready;
  wire [LANES-1:0][1:0] tup_valid;
  wire [LANES-1:0][63:0] tup_index;
  wire [LANES-1:0][127:0] tup_value;
  wire [LANES-1:0][47:0] tup_row;
  wire [LANES-1:0][1:0] tup_last;
  wire [LANES-1:0][1:0] tup_miss;
  logic [LANES-1:0] tup_ready;
  logic [127:0] fill_data;
  logic fill_valid;
  wire fill_ready;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  kenitra_nse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .nbr0_data      (nbr_data[0]),
    .nbr0_valid     (nbr_valid[0]),
    .nbr0_ready     (nbr_ready[0]),
    .nbr1_data      (nbr_data[1]),
    .nbr1_valid     (nbr_valid[1]),
    .nbr1_ready     (nbr_ready[1]),
    .nbr2_data      (nbr_data[2]),
    .nbr2_valid     (nbr_valid[2]),
    .nbr2_ready     (nbr_ready[2]),
    .nbr3_data      (nbr_data[3]),
    .nbr3_valid     (nbr_valid[3]),
    .nbr3_ready     (nbr_ready[3]),
    .tup0_valid     (tup_valid[0]),
    .tup0_index     (tup_index[0]),
    .tup0_value     (tup_value[0]),
    .tup0_row       (tup_row[0]),
    .tup0_last      (tup_last[0]),
    .tup0_miss      (tup_miss[0]),
    .tup0_ready     (tup_ready[0]),
    .tup1_valid     (tup_valid[1]),
    .tup1_index     (tup_index[1]),
    .tup1_value     (tup_value[1]),
    .tup1_row       (tup_row[1]),
    .tup1_last      (tup_last[1]),
    .tup1_miss      (tup_miss[1]),
    .tup1_ready     (tup_ready[1]),
    .tup2_valid     (tup_valid[2]),
    .tup2_index     (tup_index[2]),
    .tup2_value     (tup_value[2]),
    .tup2_row       (tup_row[2]),
    .tup2_last      (tup_last[2]),
    .tup2_miss      (tup_miss[2]),
    .tup2_ready     (tup_ready[2]),
    .tup3_valid     (tup_valid[3]),
    .tup3_index     (tup_index[3]),
    .tup3_value     (tup_value[3]),
    .tup3_row       (tup_row[3]),
    .tup3_last      (tup_last[3]),
    .tup3_miss      (tup_miss[3]),
    .tup3_ready     (tup_ready[3]),
    .desc0_data     (desc_data[0]),
    .desc0_valid    (desc_valid[0]),
    .desc0_ready    (desc_ready[0]),
    .desc1_data     (desc_data[1]),
    .desc1_valid    (desc_valid[1]),
    .desc1_ready    (desc_ready[1]),
    .desc2_data     (desc_data[2]),
    .desc2_valid    (desc_valid[2]),
    .desc2_ready    (desc_ready[2]),
    .desc3_data     (desc_data[3]),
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

  // Error reporting
  int errors;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors > 10)
      return;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors == 10) begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL: %s", test_name);
    $finish;
  endtask

  // Pseudo-random numbers, independent of the simulator's generator
  logic [63:0] rng_state;

  function automatic void reseed(input int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
  endfunction

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Stream and descriptor sources
  logic [63:0] nbr_mem [LANES][WORDS];
  int nbr_count [LANES];
  int nbr_limit [LANES];
  int nbr_ptr [LANES];
  int nbr_time [LANES][WORDS];
  int nbr_gap [LANES];
  bit nbr_fire [LANES];

  logic [63:0] desc_mem [LANES][DESCS];
  int desc_count [LANES];
  int desc_limit [LANES];
  int desc_ptr [LANES];
  int desc_time [LANES][DESCS];
  int desc_gap [LANES];
  bit desc_fire [LANES];
  int desc_taken [LANES];

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (nbr_fire[k]) begin
        nbr_time[k][nbr_ptr[k]] = cycle;
        nbr_ptr[k]++;
        nbr_valid[k] = 1'b0;
      end
      if (!nbr_valid[k] && nbr_ptr[k] < nbr_limit[k] && nbr_ptr[k] < nbr_count[k])
        nbr_valid[k] = !chance(nbr_gap[k]);
      if (nbr_valid[k])
        nbr_data[k] = nbr_mem[k][nbr_ptr[k]];
      else
        nbr_data[k] = {random32(), random32()};
      nbr_fire[k] = nbr_valid[k] && nbr_ready[k];

      if (desc_fire[k]) begin
        desc_time[k][desc_ptr[k]] = cycle;
        desc_ptr[k]++;
        desc_taken[k]++;
        desc_valid[k] = 1'b0;
      end
      if (!desc_valid[k] && desc_ptr[k] < desc_limit[k] && desc_ptr[k] < desc_count[k])
        desc_valid[k] = !chance(desc_gap[k]);
      if (desc_valid[k])
        desc_data[k] = desc_mem[k][desc_ptr[k]];
      else
        desc_data[k] = {random32(), random32()};
      desc_fire[k] = desc_valid[k] && desc_ready[k];
    end
  end

  // Fill source and the window image it leaves in the banks
  logic [127:0] fill_mem [BEATS];
  int fill_count;
  int fill_ptr;
  int fill_gap;
  bit fill_fire;
  int fill_pointer;
  int fill_beats;
  int fill_time [BEATS];
  logic [63:0] image [WINDOW];

  always @(negedge clk) begin
    if (fill_fire) begin
      fill_time[fill_ptr] = cycle;
      image[fill_pointer] = fill_mem[fill_ptr][63:0];
      image[fill_pointer + 1] = fill_mem[fill_ptr][127:64];
      fill_pointer = (fill_pointer + 2) % WINDOW;
      fill_beats++;
      fill_ptr++;
      fill_valid = 1'b0;
    end
    if (!fill_valid && fill_ptr < fill_count)
      fill_valid = !chance(fill_gap);
    if (fill_valid)
      fill_data = fill_mem[fill_ptr];
    else
      fill_data = {random32(), random32(), random32(), random32()};
    fill_fire = fill_valid && fill_ready;
  end

  // Tuple sinks and scoreboard
  logic [127:0] expect_mem [LANES][TUPLES];
  int expect_row [LANES][TUPLES];
  int expect_count [LANES];
  int got_count [LANES];
  int got_misses [LANES];
  int got_rows [LANES];
  int got_base [LANES];
  int got_time [LANES][TUPLES];
  int ready_mode [LANES];
  int ready_percent [LANES];
  int stall_left [LANES];
  bit monitor_on;
  bit held [LANES];
  logic [1:0] held_valid [LANES];
  logic [63:0] held_index [LANES];
  logic [127:0] held_value [LANES];
  logic [47:0] held_row [LANES];
  logic [1:0] held_last [LANES];
  logic [1:0] held_miss [LANES];

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER = 3;

  function automatic string tuple_text(input logic [127:0] tuple);
    return $sformatf("index %08h value %016h row %06h last %0d miss %0d",
                     tuple[95:64], tuple[63:0], tuple[119:96], tuple[120], tuple[121]);
  endfunction

  task automatic take_tuple(input int k, input logic [127:0] tuple);
    if (got_count[k] >= expect_count[k]) begin
      fail($sformatf("lane %0d: tuple %0d not expected (extra or duplicate): %s",
                     k, got_count[k], tuple_text(tuple)));
    end else if (tuple !== expect_mem[k][got_count[k]]) begin
      fail($sformatf("lane %0d: tuple %0d is %s, expected %s", k, got_count[k],
                     tuple_text(tuple), tuple_text(expect_mem[k][got_count[k]])));
    end
    got_time[k][got_count[k] % TUPLES] = cycle + 1;
    if (tuple[121])
      got_misses[k]++;
    got_rows[k] = expect_row[k][got_count[k] % TUPLES] + int'(tuple[120]);
    got_count[k]++;
  endtask

  function automatic bit next_ready(input int k);
    case (ready_mode[k])
      READY_RANDOM: return chance(ready_percent[k]);
      READY_BURSTS: begin
        if (stall_left[k] > 0) begin
          stall_left[k]--;
          return stall_left[k] == 0;
        end
        if (chance(ready_percent[k]))
          stall_left[k] = random_range(1, 300);
        return 1'b1;
      end
      READY_NEVER: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [1:0] valid;
      bit ready;
      valid = tup_valid[k];
      if (monitor_on) begin
        if (valid == 2'b10)
          fail($sformatf("lane %0d: tup_valid[1] without tup_valid[0]", k));
        // A core reset drops a held tuple
        if (held[k] && rst_n && (valid !== held_valid[k] || tup_index[k] !== held_index[k]
                                 || tup_row[k] !== held_row[k] || tup_last[k] !== held_last[k]
                                 || tup_miss[k] !== held_miss[k]
                                 || tup_value[k][63:0] !== held_value[k][63:0]
                                 || (valid[1] && tup_value[k][127:64] !== held_value[k][127:64])))
          fail($sformatf("lane %0d: tuple word changed while tup_ready was low", k));
      end
      ready = next_ready(k);
      tup_ready[k] = ready;
      held[k] = 1'b0;
      if (monitor_on && valid[0]) begin
        if (ready) begin
          take_tuple(k, {6'd0, tup_miss[k][0], tup_last[k][0], tup_row[k][23:0],
                         tup_index[k][31:0], tup_value[k][63:0]});
          if (valid[1])
            take_tuple(k, {6'd0, tup_miss[k][1], tup_last[k][1], tup_row[k][47:24],
                           tup_index[k][63:32], tup_value[k][127:64]});
        end else begin
          held[k] = 1'b1;
          held_valid[k] = valid;
          held_index[k] = tup_index[k];
          held_value[k] = tup_value[k];
          held_row[k] = tup_row[k];
          held_last[k] = tup_last[k];
          held_miss[k] = tup_miss[k];
        end
      end
    end
  end

  // Reset-state checks: every ready and valid low while the core is in reset
  bit core_quiet_check;
  bit ring_quiet_check;

  always @(negedge clk) begin
    if (core_quiet_check) begin
      if (nbr_ready !== 4'd0 || desc_ready !== 4'd0 || fill_ready !== 1'b0)
        fail($sformatf("ready high in core reset: nbr %b desc %b fill %b",
                       nbr_ready, desc_ready, fill_ready));
      for (int k = 0; k < LANES; k++)
        if (tup_valid[k] !== 2'b00)
          fail($sformatf("lane %0d: tup_valid high in core reset", k));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_quiet_check && ring_out_valid !== 1'b0)
      fail("ring_out_valid high in ring reset");
  end

  // Reference model counters since the last core reset
  int model_tuples [LANES];
  int model_rows [LANES];
  int model_misses [LANES];
  int model_errors [LANES];
  logic [31:0] win_base;

  `include "nse_tb_ring.svh"
  `include "nse_tb_ref.svh"
  `include "nse_tb_common.svh"
  `include "nse_tb_steps.svh"
  `include "nse_tb_tests.svh"
  `include "nse_tb_frames.svh"
  `include "nse_tb_first_reads.svh"
  `include "nse_shift_workload.svh"

  // Watchdog
  real watchdog_us;

  initial begin
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    abort($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
  end

  // Test selection
  initial begin
    int seed;
    int seeds;
    errors = 0;
    seed = 1;
    seeds = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    reseed(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    initialize();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "banks": test_banks();
      "fairness": test_fairness();
      "backpressure": test_backpressure();
      "fill": test_fill();
      "malformed": test_malformed();
      "ring": test_ring();
      "resets": test_resets();
      "random": test_random(seed, seeds);
      "capture": test_capture();
      "counters": test_counters();
      "first_reads": test_first_reads();
      "shift_load": test_shift_load();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule

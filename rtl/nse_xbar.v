// Gather crossbar between the eight lane ports, each with an 8-entry request window,
// and the eight value banks. In the first allocation cycle every bank picks one port
// round-robin among those holding a request for it and registers an offer of that
// port's oldest entry. In the second every port accepts one of its offers
// round-robin, while the offered word already goes on to the bank address register
// and is read there. Only an accepted offer returns, through the port's return
// register beside the lane, 5 cycles after greq.
module nse_xbar (
  input [3:0] group_clk,
  input rst_n,
  input test_mode,
  input [7:0] greq_valid,
  input [87:0] greq_offset,
  input [55:0] greq_tag,
  output [7:0] gcredit,
  output [7:0] gret_valid,
  output [55:0] gret_tag,
  output [511:0] gret_value,
  input [127:0] fill_data,
  input fill_valid,
  output fill_ready,
  input fill_restart,
  output [10:0] fill_pointer,
  output fill_beat,
  output reg conflict_cycle);

  // Lane k's ports run on group 3 - k and bank b on group b / 2. Each arbiter runs
  // with the port or bank it serves, as do each bank's offer and stage registers, and
  // the fill data is split evenly. The fill control sits on group 0 and the conflict flag on
  // group 1.
  reg [3:0] group_rst_n;

  wire [63:0] window_request;
  wire [511:0] window_word;
  wire [63:0] accept;
  wire [7:0] issue_valid;
  wire [63:0] issue_bank;
  wire [55:0] issue_tag;
  wire [63:0] bank_grant;
  wire [7:0] bank_allocated;
  wire [7:0] bank_hold;
  wire [7:0] bank_advance;
  wire [63:0] offer;
  wire [63:0] offer_next;
  wire [63:0] stage_word_next;
  wire [7:0] port_accepted;
  wire [7:0] fill_bank;
  wire [7:0] fill_write;
  wire [7:0] fill_word;
  wire [127:0] write_data;
  wire [511:0] read_data;
  reg [63:0] offer_word;
  wire [63:0] bank_request;
  wire [63:0] port_offer;
  wire [63:0] visible;
  wire [63:0] port_visible;
  reg [63:0] bank_accept;
  wire [7:0] stage_valid;
  reg [63:0] stage_word;
  reg [7:0] waiting;

  genvar g;
  genvar q;
  genvar b;
  integer u;
  integer v;
  integer w;
  integer z;
  integer p;
  integer c;
  integer d;

  // one reset register per group
  for (g = 0; g < 4; g = g + 1) begin : g_reset
    always @(posedge group_clk[g]) begin
      group_rst_n[g] <= rst_n;
    end
  end

  // request windows
  for (q = 0; q < 8; q = q + 1) begin : g_window
    nse_xbar_window u_window (
      .clk(group_clk[3 - q / 2]),
      .rst_n(group_rst_n[3 - q / 2]),
      .test_mode(test_mode),
      .write_valid(greq_valid[q]),
      .write_offset(greq_offset[11*q +: 11]),
      .write_tag(greq_tag[7*q +: 7]),
      .bank_request(window_request[8*q +: 8]),
      .bank_word(window_word[64*q +: 64]),
      .accept(accept[8*q +: 8]),
      .issue_valid(issue_valid[q]),
      .issue_bank(issue_bank[8*q +: 8]),
      .issue_tag(issue_tag[7*q +: 7]));
  end

  assign gcredit = issue_valid;

  // Offer stage: bank_request[8*b+q] is port q asking for bank b. The port whose offer
  // is in flight is left out, because if it accepts now, its entry leaves the window
  // only at this edge and a second offer would name that entry again.
  for (b = 0; b < 8; b = b + 1) begin : g_request
    for (q = 0; q < 8; q = q + 1) begin : g_port
      assign bank_request[8*b+q] = window_request[8*q+b] & ~offer[8*b+q];
    end
  end

  for (b = 0; b < 8; b = b + 1) begin : g_bank_arbiter
    nse_xbar_arbiter u_arbiter (
      .clk(group_clk[b / 2]),
      .rst_n(group_rst_n[b / 2]),
      .request(bank_request[8*b +: 8]),
      .eligible(bank_request[8*b +: 8]),
      .advance(bank_advance[b]),
      .grant(bank_grant[8*b +: 8]));
  end

  // word of the oldest entry of the picked port
  always @* begin
    offer_word = 64'd0;
    for (w = 0; w < 8; w = w + 1) begin
      for (z = 0; z < 8; z = z + 1) begin
        offer_word[8*w +: 8] = offer_word[8*w +: 8] | ({8{bank_grant[8*w+z]}} & window_word[64*z+8*w +: 8]);
      end
    end
  end

  // A bank keeps an offer until its port accepts it and only then picks again, so its
  // pointer moves past a port exactly once per accepted offer. A fill beat hides the
  // offer from its port for the cycle in which it takes the bank address register,
  // and the offer stays. The visible copy of the offer is its own register, so that
  // the ports' acceptance starts from flops.
  for (b = 0; b < 8; b = b + 1) begin : g_offer
    reg [7:0] offered_port;
    reg [7:0] visible_port;

    assign bank_hold[b] = |offer[8*b +: 8] & ~bank_allocated[b];
    assign bank_advance[b] = ~bank_hold[b] & |bank_request[8*b +: 8];
    assign offer_next[8*b +: 8] = bank_hold[b] ? offer[8*b +: 8] : bank_grant[8*b +: 8];
    assign stage_word_next[8*b +: 8] = bank_hold[b] ? stage_word[8*b +: 8] : offer_word[8*b +: 8];

    always @(posedge group_clk[b / 2]) begin
      if (!group_rst_n[b / 2]) begin
        offered_port <= 8'd0;
      end else begin
        offered_port <= offer_next[8*b +: 8];
      end
    end

    always @(posedge group_clk[b / 2]) begin
      if (!group_rst_n[b / 2]) begin
        visible_port <= 8'd0;
      end else begin
        visible_port <= offer_next[8*b +: 8] & {8{~fill_bank[b]}};
      end
    end

    assign offer[8*b +: 8] = offered_port;
    assign visible[8*b +: 8] = visible_port;
    assign stage_valid[b] = |visible_port;

    always @(posedge group_clk[b / 2]) begin
      stage_word[8*b +: 8] <= stage_word_next[8*b +: 8];
    end
  end

  // Acceptance stage: port_offer[8*q+b] is bank b offering port q. A port takes the
  // first offer in its round-robin order that no fill hides. When a hidden offer comes
  // first, its pointer stops on that bank rather than passing it, so a fill delays
  // that offer by a cycle but never sends the pointer round past it.
  for (q = 0; q < 8; q = q + 1) begin : g_offered
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      assign port_offer[8*q+b] = offer[8*b+q];
      assign port_visible[8*q+b] = visible[8*b+q];
    end
  end

  for (q = 0; q < 8; q = q + 1) begin : g_port_arbiter
    nse_xbar_arbiter u_arbiter (
      .clk(group_clk[3 - q / 2]),
      .rst_n(group_rst_n[3 - q / 2]),
      .request(port_offer[8*q +: 8]),
      .eligible(port_visible[8*q +: 8]),
      .advance(|port_offer[8*q +: 8]),
      .grant(accept[8*q +: 8]));
  end

  // acceptance per bank
  always @* begin
    for (u = 0; u < 8; u = u + 1) begin
      for (v = 0; v < 8; v = v + 1) begin
        bank_accept[8*u+v] = accept[8*v+u];
      end
    end
  end

  for (b = 0; b < 8; b = b + 1) begin : g_allocated
    assign bank_allocated[b] = |bank_accept[8*b +: 8];
  end

  for (q = 0; q < 8; q = q + 1) begin : g_accepted
    assign port_accepted[q] = |accept[8*q +: 8];
  end

  // A port conflicts when it held a request with no offer in flight in the cycle
  // before and accepts nothing now.
  always @(posedge group_clk[1]) begin
    if (!group_rst_n[1]) begin
      waiting <= 8'd0;
      conflict_cycle <= 1'b0;
    end else begin
      for (p = 0; p < 8; p = p + 1) begin
        waiting[p] <= |(window_request[8*p +: 8] & ~port_offer[8*p +: 8]);
      end
      conflict_cycle <= |(waiting & ~port_accepted);
    end
  end

  // fill path
  nse_xbar_fill_ctrl u_fill_ctrl (
    .clk(group_clk[0]),
    .rst_n(group_rst_n[0]),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_restart(fill_restart),
    .fill_bank(fill_bank),
    .fill_write(fill_write),
    .fill_word(fill_word),
    .fill_pointer(fill_pointer),
    .fill_beat(fill_beat));

  for (g = 0; g < 4; g = g + 1) begin : g_fill_slice
    nse_xbar_fill_slice u_fill_slice (
      .clk(group_clk[g]),
      .fill_data(fill_data[32*g +: 32]),
      .write_data(write_data[32*g +: 32]));
  end

  // bank slices, word 0 of a beat on the even banks
  for (b = 0; b < 8; b = b + 1) begin : g_bank
    nse_xbar_bank u_slice (
      .clk(group_clk[b / 2]),
      .rst_n(group_rst_n[b / 2]),
      .test_mode(test_mode),
      .gather_valid(stage_valid[b]),
      .gather_word(stage_word[8*b +: 8]),
      .fill_write(fill_write[b]),
      .fill_word(fill_word),
      .write_data(write_data[64*(b % 2) +: 64]),
      .read_data(read_data[64*b +: 64]));
  end

  // return paths beside the lanes
  for (q = 0; q < 8; q = q + 1) begin : g_return
    nse_xbar_return u_return (
      .clk(group_clk[3 - q / 2]),
      .rst_n(group_rst_n[3 - q / 2]),
      .test_mode(test_mode),
      .issue_valid(issue_valid[q]),
      .issue_bank(issue_bank[8*q +: 8]),
      .issue_tag(issue_tag[7*q +: 7]),
      .read_data(read_data),
      .gret_valid(gret_valid[q]),
      .gret_tag(gret_tag[7*q +: 7]),
      .gret_value(gret_value[64*q +: 64]));
  end

  // Checks start after four reset cycles in a row. The reset register itself starts
  // unknown in simulation and may read high before the reset reaches it.
  reg [3:0] reset_run = 4'd0;

  always @(posedge group_clk[0]) begin
    if (!group_rst_n[0]) begin
      reset_run <= {reset_run[2:0], 1'b1};
    end else begin
      reset_run <= {4{reset_run[3]}};
    end
  end

  // The checks of this module and of its windows, bank slices and return paths hold
  // in functional mode only (test_mode low). In test mode the groups clock on
  // different phases and the lanes' scan chains drive greq, so registers of two
  // groups, and the requests against the windows, no longer keep these relations.
  // test_mode reaches nothing else here, so synthesis removes it with the checks.

  // An offer in flight still has its entry, the word registered with it is the
  // oldest entry's word when it is accepted, and a bank never offers again the port
  // whose offer it has just had accepted.
  always @(posedge group_clk[0]) begin
    if (group_rst_n[0] && reset_run[3] && !test_mode) begin
      assert ((port_offer & ~window_request) == 64'd0);
      assert ((bank_accept & bank_grant) == 64'd0);
      assert ((accept & ~port_offer) == 64'd0);
      assert ((accept & ~port_visible) == 64'd0);
      assert ((visible & ~offer) == 64'd0);
      for (c = 0; c < 8; c = c + 1) begin
        assert ((accept[8*c +: 8] & (accept[8*c +: 8] - 8'd1)) == 8'd0);
      end
    end
  end

  for (b = 0; b < 8; b = b + 1) begin : g_check
    always @(posedge group_clk[0]) begin
      if (group_rst_n[0] && reset_run[3] && !test_mode) begin
        assert ((offer[8*b +: 8] & (offer[8*b +: 8] - 8'd1)) == 8'd0);
        assert (!stage_valid[b] || (offer[8*b +: 8] != 8'd0));
        for (d = 0; d < 8; d = d + 1) begin
          assert (!bank_accept[8*b+d] || (stage_word[8*b +: 8] == window_word[64*d+8*b +: 8]));
        end
      end
    end
  end

endmodule

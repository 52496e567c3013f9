// Request window of one gather port at the top. Entries sit in unordered slots, and
// an age bit per pair of slots records which of the two was written first, so the
// oldest entry for a bank is found from flops alone and an accepted entry leaves by
// clearing its slot. The per-bank request vector is kept in its own register and
// updated from the acceptance, so the offer stage starts from flops and the window
// update after the accept is one mux deep.
module nse_xbar_window (
  input clk,
  input rst_n,
  input test_mode,
  input write_valid,
  input [10:0] write_offset,
  input [6:0] write_tag,
  output reg [7:0] bank_request,
  output reg [63:0] bank_word,
  input [7:0] accept,
  output reg issue_valid,
  output reg [7:0] issue_bank,
  output reg [6:0] issue_tag);

  reg [63:0] entry_bank;
  reg [63:0] entry_word;
  reg [55:0] entry_tag;
  reg [27:0] age;
  reg [6:0] removed_tag;
  reg [7:0] free_slot;

  wire [7:0] write_bank;
  wire [7:0] valid;
  wire [7:0] write_here;
  wire [7:0] taken;
  wire [7:0] free_idle;
  wire [7:0] free_after_write;
  wire [7:0] free_next;
  wire [63:0] older;
  wire [63:0] column;
  wire [63:0] oldest;
  wire [63:0] oldest_slot;
  wire [7:0] multiple;
  wire [7:0] remove;

  genvar i;
  genvar j;
  genvar b;
  integer k;
  integer m;
  integer n;
  integer r;
  integer e;
  integer d;
  integer c;

  // bank one-hot of the new entry
  assign write_bank = 8'd1 << write_offset[2:0];

  for (i = 0; i < 8; i = i + 1) begin : g_valid
    assign valid[i] = |entry_bank[8*i +: 8];
  end

  // A new entry takes the slot in free_slot, the lowest slot that was free in the
  // cycle before. It leaves out a slot cleared at the last edge, which is safe because
  // that slot's credit reaches the lane at that edge and its request comes a cycle
  // later at the earliest. Both choices of the next free slot come from flops, so the
  // request input only selects between them.
  assign write_here = {8{write_valid}} & free_slot;
  assign taken = valid | free_slot;

  for (i = 0; i < 8; i = i + 1) begin : g_free
    if (i == 0) begin : g_first
      assign free_idle[i] = ~valid[i];
      assign free_after_write[i] = ~taken[i];
    end else begin : g_later
      assign free_idle[i] = ~valid[i] & (&valid[i-1:0]);
      assign free_after_write[i] = ~taken[i] & (&taken[i-1:0]);
    end
  end

  assign free_next = write_valid ? free_after_write : free_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= 8'd1;
    end else begin
      free_slot <= free_next;
    end
  end

  // age order: older[8*i+j] is slot j written before slot i
  for (i = 0; i < 8; i = i + 1) begin : g_older
    for (j = 0; j < 8; j = j + 1) begin : g_pair
      if (j < i) begin : g_below
        assign older[8*i+j] = age[j*(15-j)/2 + i - j - 1];
      end else if (j > i) begin : g_above
        assign older[8*i+j] = ~age[i*(15-i)/2 + j - i - 1];
      end else begin : g_same
        assign older[8*i+j] = 1'b0;
      end
    end
  end

  // A write makes its slot younger than every other. The age bits have no reset,
  // because every bit of an empty slot is masked and is set again when it is written.
  always @(posedge clk) begin
    for (m = 0; m < 7; m = m + 1) begin
      for (n = m + 1; n < 8; n = n + 1) begin
        if (write_here[n]) begin
          age[m*(15-m)/2 + n - m - 1] <= 1'b1;
        end else if (write_here[m]) begin
          age[m*(15-m)/2 + n - m - 1] <= 1'b0;
        end
      end
    end
  end

  // oldest entry for each bank: column[8*b+i] is slot i asking for bank b
  for (b = 0; b < 8; b = b + 1) begin : g_oldest
    for (i = 0; i < 8; i = i + 1) begin : g_slot
      assign column[8*b+i] = entry_bank[8*i+b];
      assign oldest[8*b+i] = column[8*b+i] & ~|(column[8*b +: 8] & older[8*i +: 8]);
    end
    assign multiple[b] = |(column[8*b +: 8] & ~oldest[8*b +: 8]);
  end

  // word of the oldest entry for each bank, ready before the bank picks settle
  always @* begin
    bank_word = 64'd0;
    for (k = 0; k < 64; k = k + 1) begin
      bank_word[8*(k/8) +: 8] = bank_word[8*(k/8) +: 8] | ({8{oldest[k]}} & entry_word[8*(k%8) +: 8]);
    end
  end

  // slot of the accepted entry
  for (i = 0; i < 8; i = i + 1) begin : g_remove
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      assign oldest_slot[8*i+b] = oldest[8*b+i];
    end
    assign remove[i] = |(accept & oldest_slot[8*i +: 8]);
  end

  always @* begin
    removed_tag = 7'd0;
    for (r = 0; r < 8; r = r + 1) begin
      removed_tag = removed_tag | ({7{remove[r]}} & entry_tag[7*r +: 7]);
    end
  end

  // slot update
  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (!rst_n) begin
        entry_bank[8*e +: 8] <= 8'd0;
      end else if (write_here[e]) begin
        entry_bank[8*e +: 8] <= write_bank;
      end else if (remove[e]) begin
        entry_bank[8*e +: 8] <= 8'd0;
      end
    end
  end

  always @(posedge clk) begin
    for (d = 0; d < 8; d = d + 1) begin
      if (write_here[d]) begin
        entry_word[8*d +: 8] <= write_offset[10:3];
        entry_tag[7*d +: 7] <= write_tag;
      end
    end
  end

  // An accept for bank b removes its oldest entry, so the bank stays requested only when
  // a second entry names it or a new one arrives.
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_request <= 8'd0;
    end else begin
      bank_request <= ({8{write_valid}} & write_bank) | (accept & multiple) | (~accept & bank_request);
    end
  end

  // credit and issue record of the accepted entry
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |accept;
    end
  end

  always @(posedge clk) begin
    issue_bank <= accept;
    issue_tag <= removed_tag;
  end

  // Checks start after four reset cycles in a row. The reset register itself starts
  // unknown in simulation and may read high before the reset reaches it.
  reg [3:0] reset_run = 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_run <= {reset_run[2:0], 1'b1};
    end else begin
      reset_run <= {4{reset_run[3]}};
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n && reset_run[3] && !test_mode) begin
      assert (!write_valid || (free_slot != 8'd0));
      assert ((free_slot & valid) == 8'd0);
      assert ((accept & ~bank_request) == 8'd0);
      assert ((accept & (accept - 8'd1)) == 8'd0);
      assert ((remove & (remove - 8'd1)) == 8'd0);
      assert ((remove != 8'd0) == (accept != 8'd0));
      for (c = 0; c < 8; c = c + 1) begin
        assert (bank_request[c] == |column[8*c +: 8]);
      end
    end
  end

endmodule

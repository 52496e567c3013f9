// Flat eight-way round-robin arbiter. The register marks the requesters above the
// last winner, and the lowest request among them wins, else the lowest request of
// all. The mark moves only when advance is high, which the caller raises when it
// uses the grant.
module nse_xbar_arbiter (
  input clk,
  input rst_n,
  input [7:0] request,
  input advance,
  output [7:0] grant);

  reg [7:0] above;
  reg [7:0] first_masked;
  reg [7:0] first_request;
  reg [7:0] next_above;

  wire [7:0] masked;
  wire any_masked;

  integer j;
  integer h;

  assign masked = request & above;
  assign any_masked = |masked;

  // lowest request, with and without the mark
  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      first_masked[j] = masked[j] & ~|(masked & ((8'd1 << j) - 8'd1));
      first_request[j] = request[j] & ~|(request & ((8'd1 << j) - 8'd1));
    end
  end

  assign grant = any_masked ? first_masked : first_request;

  // mark after the winner
  always @* begin
    for (h = 0; h < 8; h = h + 1) begin
      next_above[h] = |(grant & ((8'd1 << h) - 8'd1));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      above <= 8'd0;
    end else if (advance) begin
      above <= next_above;
    end
  end

endmodule

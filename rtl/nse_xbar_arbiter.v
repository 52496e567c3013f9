// Flat eight-way round-robin arbiter. The register marks the requesters above the
// last winner, and the lowest eligible request among them wins, else the lowest
// eligible request of all. A request that is not eligible keeps its place, since the
// mark stops on it when it comes first. The mark moves only when advance is high,
// which the caller raises when it uses the grant.
module nse_xbar_arbiter (
  input clk,
  input rst_n,
  input [7:0] request,
  input [7:0] eligible,
  input advance,
  output [7:0] grant);

  reg [7:0] above;
  reg [7:0] first_masked;
  reg [7:0] first_request;
  reg [7:0] first_eligible_masked;
  reg [7:0] first_eligible;
  reg [7:0] next_above;

  wire [7:0] masked;
  wire [7:0] eligible_masked;
  wire [7:0] first;
  wire any_masked;
  wire any_eligible_masked;

  integer j;
  integer h;

  assign masked = request & above;
  assign eligible_masked = eligible & above;
  assign any_masked = |masked;
  assign any_eligible_masked = |eligible_masked;

  // lowest request, with and without the mark
  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      first_masked[j] = masked[j] & ~|(masked & ((8'd1 << j) - 8'd1));
      first_request[j] = request[j] & ~|(request & ((8'd1 << j) - 8'd1));
      first_eligible_masked[j] = eligible_masked[j] & ~|(eligible_masked & ((8'd1 << j) - 8'd1));
      first_eligible[j] = eligible[j] & ~|(eligible & ((8'd1 << j) - 8'd1));
    end
  end

  assign first = any_masked ? first_masked : first_request;
  assign grant = any_eligible_masked ? first_eligible_masked : first_eligible;

  // mark after the first request, or on it when it was not eligible
  always @* begin
    for (h = 0; h < 8; h = h + 1) begin
      next_above[h] = |(first & ((8'd1 << h) - 8'd1)) | (first[h] & ~eligible[h]);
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

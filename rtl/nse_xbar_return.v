// Return path of one gather port, placed beside its lane. The issue record of an
// accepted entry is loaded with the bank address register, follows the bank read by
// one register, then selects that bank's output bus into the return register that
// drives gret.
module nse_xbar_return (
  input clk,
  input rst_n,
  input test_mode,
  input issue_valid,
  input [7:0] issue_bank,
  input [6:0] issue_tag,
  input [511:0] read_data,
  output reg gret_valid,
  output reg [6:0] gret_tag,
  output reg [63:0] gret_value);

  reg read_valid;
  reg [7:0] read_bank;
  reg [6:0] read_tag;
  reg [63:0] selected;

  integer b;

  // record beside the lane during the bank read
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    read_bank <= issue_bank;
    read_tag <= issue_tag;
  end

  // return mux
  always @* begin
    selected = 64'd0;
    for (b = 0; b < 8; b = b + 1) begin
      selected = selected | ({64{read_bank[b]}} & read_data[64*b +: 64]);
    end
  end

  // return register
  always @(posedge clk) begin
    if (!rst_n) begin
      gret_valid <= 1'b0;
    end else begin
      gret_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    gret_tag <= read_tag;
    gret_value <= selected;
  end

  // Checks start after four reset cycles in a row. The reset register itself starts
  // unknown in simulation and may read high before the reset reaches it, and four
  // cycles clear the window and the two issue records behind it.
  reg [3:0] reset_run = 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_run <= {reset_run[2:0], 1'b1};
    end else begin
      reset_run <= {4{reset_run[3]}};
    end
  end

  // One bank at most may load the return register in a cycle. Two would mean that
  // the return paths of two banks differ in latency.
  always @(posedge clk) begin
    if (rst_n && reset_run[3] && !test_mode) begin
      assert ((read_bank & (read_bank - 8'd1)) == 8'd0);
      assert (read_valid == (read_bank != 8'd0));
    end
  end

endmodule

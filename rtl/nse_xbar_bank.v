// Bank slice: the bank address register beside one value bank, loaded by a fill
// write or by the allocator's grant.
module nse_xbar_bank (
  input clk,
  input rst_n,
  input test_mode,
  input gather_valid,
  input [7:0] gather_word,
  input fill_write,
  input [7:0] fill_word,
  input [63:0] write_data,
  output [63:0] read_data);

  reg enable;
  reg write;
  reg [7:0] address;

  // bank address register, fill first
  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= fill_write | gather_valid;
    end
  end

  always @(posedge clk) begin
    write <= fill_write;
    address <= fill_write ? fill_word : gather_word;
  end

  nse_bank_ram u_bank (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data));

  // Checks start after four reset cycles in a row, because the reset register itself
  // starts unknown in simulation and may read high before the reset reaches it.
  reg [3:0] reset_run = 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_run <= {reset_run[2:0], 1'b1};
    end else begin
      reset_run <= {4{reset_run[3]}};
    end
  end

  // the allocator never grants a bank that a fill holds
  always @(posedge clk) begin
    if (rst_n && reset_run[3] && !test_mode) begin
      assert (!(fill_write && gather_valid));
    end
  end

endmodule

// Fill control beside the north fill pins. A beat in the fill register loads the
// bank address registers two cycles later at the fill pointer, word 0 in the even
// bank of the pointer's pair and word 1 in the odd bank above it. Its two banks are
// marked in the cycle the beat sits in the register, so that the offers loaded at
// the next edge stay hidden from the ports in the cycle in which the fill takes the
// bank address registers. The pair is decoded from the next pointer into its own
// register, because the mark is applied at the end of the offer path.
module nse_xbar_fill_ctrl (
  input clk,
  input rst_n,
  input fill_valid,
  output reg fill_ready,
  input fill_restart,
  output [7:0] fill_bank,
  output [7:0] fill_write,
  output reg [7:0] fill_word,
  output [10:0] fill_pointer,
  output fill_beat);

  reg beat;
  reg [9:0] pointer;
  reg [3:0] pair;
  reg [3:0] write_pair;

  wire [9:0] pointer_next;

  // ready one cycle after the reset register, as on the lane inputs
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= fill_valid & fill_ready;
    end
  end

  // A restart wins over the advance of a beat in the same cycle. That beat still
  // takes the old pointer.
  assign pointer_next = fill_restart ? 10'd0 : pointer + {9'd0, beat};

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 10'd0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // banks of the next beat
  always @(posedge clk) begin
    if (!rst_n) begin
      pair <= 4'd0;
    end else begin
      pair <= {4{fill_valid & fill_ready}} & (4'd1 << pointer_next[1:0]);
    end
  end

  assign fill_bank = {pair[3], pair[3], pair[2], pair[2], pair[1], pair[1], pair[0], pair[0]};

  // write stage, level with the request stage of the gathers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pair <= 4'd0;
    end else begin
      write_pair <= pair;
    end
  end

  always @(posedge clk) begin
    fill_word <= pointer[9:2];
  end

  assign fill_write = {write_pair[3], write_pair[3], write_pair[2], write_pair[2], write_pair[1], write_pair[1], write_pair[0], write_pair[0]};

  assign fill_pointer = {pointer, 1'b0};
  assign fill_beat = beat;

endmodule

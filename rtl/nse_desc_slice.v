// Descriptor register slice between the north pins and a lane: the two-entry
// control of nse_skid, with data registers of its own that load without
// regard to in_valid. The spare entry takes in_data whenever it is empty,
// which is when the slice's registered ready is high, and the main entry
// takes the spare entry or in_data whenever it is free. The port's valid
// thus reaches only the skid's three control registers, and each data pin
// one mux ahead of its register. A register whose entry is not valid may
// hold any value, and nothing reads it. The skid's own one-bit data path
// drives nothing and is removed by synthesis.
//
// The slice took its data through nse_skid before, whose data enables take
// in_valid: the routed top's worst setup path ran from desc0_valid through
// that enable's fanout into the data registers (runs/top_route_11.rst), and
// the hold cells that capture mode asks for on the same pins then had no
// setup left.
module nse_desc_slice (
  input         clk,
  input         rst_n,
  input  [63:0] in_data,
  input         in_valid,
  output        in_ready,
  output [63:0] out_data,
  output        out_valid,
  input         out_ready
);

  reg [63:0] main_data;
  reg [63:0] spare_data;

  // ready is high exactly while the spare entry is empty, outside reset
  nse_skid #(
    .WIDTH (1)
  ) u_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

  wire main_free = ~out_valid | out_ready;

  always @(posedge clk) begin
    if (main_free) begin
      if (in_ready)
        main_data <= in_data;
      else
        main_data <= spare_data;
    end
    if (in_ready)
      spare_data <= in_data;
  end

  assign out_data = main_data;

endmodule

// One pipeline stage of the neighbour's pass-through bus.
module amu_pass_stage (
  input  wire         clk,
  input  wire [511:0] data_in,
  output wire [511:0] data_out
);

  // The stage carries no reset and no clock gate, so it is a plain column of flops.
  reg [511:0] data;

  always @(posedge clk) begin
    data <= data_in;
  end

  assign data_out = data;

endmodule

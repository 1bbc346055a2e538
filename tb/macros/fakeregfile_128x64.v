// Behavioural model of the 128x64 register file macro, with the pins of its LEF and Liberty.
module fakeregfile_128x64 (
  input  wire                rclk,
  input  wire                ren_in,
  input  wire [6:0]   raddr_in,
  output reg  [63:0]         rdata_out,
  input  wire                wclk,
  input  wire                wen_in,
  input  wire [6:0]   waddr_in,
  input  wire [63:0]         wdata_in,
  input  wire [63:0]         wmask_in
);

  reg [63:0] memory [0:128-1];

  // READ PORT
  // A read of the word that is written on the same edge returns unknown data.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule

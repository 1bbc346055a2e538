// Synchronizes an active-low reset input and gives an active-high synchronous reset.
module amu_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_out
);

  reg stage1;
  reg stage2;

  // Both stages load the pin, so assertion and release each take two edges.
  always @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  // In test the pin drives the reset directly, so a tester controls it in one cycle.
  assign reset_out = test_mode ? ~reset_n_in : stage2;

endmodule

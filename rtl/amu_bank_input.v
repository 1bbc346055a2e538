// Bank input register at the request pins, with the ready and credit registers.
module amu_bank_input (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         req_valid,
  input  wire [1:0]   req_port,
  input  wire [351:0] req_flit,
  output wire         req_ready,
  output wire         req_credit,

  input  wire         dispatch_valid,
  output wire         in_valid,
  output wire [319:0] in_packet
);

  // INPUT REGISTER
  // Only the fields that the bank uses are captured: address bits [15:10], the bank field and
  // the reserved header bits are dropped at the pins.
  reg  [3:0]   opcode;
  reg  [3:0]   mask;
  reg  [15:0]  tag;
  reg  [1:0]   port;
  reg  [295:0] elements;
  wire         input_clk;

  amu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  wire [295:0] flit_elements;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_element
      assign flit_elements[74*e +: 10] = req_flit[32 + 80*e +: 10];
      assign flit_elements[74*e + 10 +: 64] = req_flit[48 + 80*e +: 64];
    end
  endgenerate

  always @(posedge input_clk) begin
    opcode <= req_flit[3:0];
    mask <= req_flit[7:4];
    tag <= req_flit[25:10];
    port <= req_port;
    elements <= flit_elements;
  end

  // PENDING ENTRY FORMAT
  // Opcodes 0 to 2 keep their value and every undefined opcode is stored as 3.
  wire       defined;
  wire [1:0] opcode_code;

  assign defined = (opcode[3:2] == 2'b00) & (opcode[1:0] != 2'b11);
  assign opcode_code = defined ? opcode[1:0] : 2'd3;
  assign in_packet = {elements, port, tag, mask, opcode_code};

  // VALID, READY AND CREDIT
  reg  valid;
  reg  ready;
  reg  credit;
  wire control_enable;
  wire control_clk;

  assign control_enable = reset | req_valid | valid | ~ready | dispatch_valid | credit;

  amu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      valid <= 1'b0;
      ready <= 1'b0;
      credit <= 1'b0;
    end else begin
      valid <= req_valid;
      ready <= 1'b1;
      credit <= dispatch_valid;
    end
  end

  assign in_valid = valid;
  assign req_ready = ready;
  assign req_credit = credit;

endmodule

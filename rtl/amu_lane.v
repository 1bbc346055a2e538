// Lane read-modify-write pipeline on its own data SRAM, with input FIFO and result queue.
module amu_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         dispatch_valid,
  input  wire [3:0]   element_select,
  input  wire [7:0]   element_rank,
  input  wire [27:0]  element_word,
  input  wire [255:0] element_operand,
  input  wire [1:0]   packet_opcode,
  input  wire [5:0]   packet_entry,
  input  wire [9:0]   packet_age,
  output wire         accept,

  output wire         result_valid,
  output wire [63:0]  result_value,
  output wire [5:0]   result_entry,
  output wire [1:0]   result_index,
  output wire [9:0]   result_age,
  output wire         spare_result_unchanged,
  input  wire         result_pop
);

  localparam QUEUE_DEPTH = 4'd8;

  reg         l1_valid;
  reg         l2_valid;
  reg         l3_valid;

  reg  [6:0]  l3_word;
  reg  [63:0] l3_new;
  reg  [63:0] l3_old;
  reg         l3_write;
  reg  [5:0]  l3_entry;
  reg  [1:0]  l3_index;
  reg  [9:0]  l3_age;
  reg         spare_l3_unchanged;   // ECO spare, low in the base revision

  reg  [63:0] retired_value;

  wire [3:0]  queue_count;

  // INPUT FIFO
  wire        issue;
  wire        fifo_valid;
  wire [6:0]  fifo_word;
  wire [63:0] fifo_operand;
  wire [1:0]  fifo_index;
  wire [1:0]  fifo_opcode;
  wire [5:0]  fifo_entry;
  wire [9:0]  fifo_age;

  amu_lane_fifo u_fifo (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .dispatch_valid  (dispatch_valid),
    .element_select  (element_select),
    .element_rank    (element_rank),
    .element_word    (element_word),
    .element_operand (element_operand),
    .packet_opcode   (packet_opcode),
    .packet_entry    (packet_entry),
    .packet_age      (packet_age),
    .accept          (accept),
    .pop             (issue),
    .head_valid      (fifo_valid),
    .head_word       (fifo_word),
    .head_operand    (fifo_operand),
    .head_index      (fifo_index),
    .head_opcode     (fifo_opcode),
    .head_entry      (fifo_entry),
    .head_age        (fifo_age)
  );

  // L0 ISSUE GATE
  // An element issues only when the result queue has room for it behind everything in L1 to L3,
  // so nothing stalls after issue and the forward distances stay fixed.
  wire [3:0] in_flight;

  assign in_flight = {3'b000, l1_valid} + {3'b000, l2_valid} + {3'b000, l3_valid};
  assign issue = fifo_valid & (queue_count + in_flight < QUEUE_DEPTH);

  // DATA SRAM
  wire [63:0] read_data;
  wire        write_enable;

  assign write_enable = l3_valid & l3_write & ~reset;

  amu_sram_128x64 u_data (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue),
    .read_address  (fifo_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (l3_word),
    .write_data    (l3_new)
  );

  // STAGE VALIDS
  wire control_enable;
  wire control_clk;

  assign control_enable = reset | issue | l1_valid | l2_valid | l3_valid;

  amu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
    end else begin
      l1_valid <= issue;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
    end
  end

  // L1 READ
  // The element three ahead writes its word on the edge that launches this read, and the SRAM
  // returns unknown data for that word, so the match is taken here against the L3 address.
  reg  [6:0]  l1_word;
  reg  [63:0] l1_operand;
  reg  [1:0]  l1_opcode;
  reg  [5:0]  l1_entry;
  reg  [1:0]  l1_index;
  reg  [9:0]  l1_age;
  reg         l1_forward;
  wire        l1_clk;

  amu_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always @(posedge l1_clk) begin
    l1_word <= fifo_word;
    l1_operand <= fifo_operand;
    l1_opcode <= fifo_opcode;
    l1_entry <= fifo_entry;
    l1_index <= fifo_index;
    l1_age <= fifo_age;
    l1_forward <= l3_valid & (fifo_word == l3_word);
  end

  // L2 OPERAND REGISTERS
  // Word matches against the elements one and two ahead are registered here, so the
  // one-cycle loop in L2 sees only a registered mux select.
  reg  [6:0]  l2_word;
  reg  [63:0] l2_operand;
  reg  [1:0]  l2_opcode;
  reg  [5:0]  l2_entry;
  reg  [1:0]  l2_index;
  reg  [9:0]  l2_age;
  reg         l2_match_one;
  reg         l2_match_two;
  reg  [63:0] l2_read_data;
  wire        l2_clk;

  amu_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always @(posedge l2_clk) begin
    l2_word <= l1_word;
    l2_operand <= l1_operand;
    l2_opcode <= l1_opcode;
    l2_entry <= l1_entry;
    l2_index <= l1_index;
    l2_age <= l1_age;
    l2_match_one <= l2_valid & (l1_word == l2_word);
    l2_match_two <= l3_valid & (l1_word == l3_word);
    l2_read_data <= l1_forward ? retired_value : read_data;
  end

  // L2 EXECUTE
  wire [63:0] old_value;
  wire [63:0] sum;
  wire        operand_less;
  wire        low_equal;
  reg  [63:0] new_value;

  assign old_value = l2_match_one ? l3_new : (l2_match_two ? retired_value : l2_read_data);
  assign sum = old_value + l2_operand;
  assign operand_less = l2_operand < old_value;
  assign low_equal = old_value[31:0] == l2_operand[31:0];

  always @(*) begin
    case (l2_opcode)
      2'd0: new_value = sum;
      2'd1: new_value = operand_less ? l2_operand : old_value;
      2'd2: new_value = low_equal ? {old_value[63:32], l2_operand[63:32]} : old_value;
      default: new_value = old_value;
    endcase
  end

  // L2 RESULT REGISTER
  wire l3_clk;

  amu_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always @(posedge l3_clk) begin
    l3_word <= l2_word;
    l3_new <= new_value;
    l3_old <= old_value;
    l3_write <= l2_opcode != 2'd3;
    l3_entry <= l2_entry;
    l3_index <= l2_index;
    l3_age <= l2_age;
    spare_l3_unchanged <= 1'b0;
  end

  // L3 REGISTER
  // It holds the value written at the last edge for the element two behind.
  wire retired_clk;

  amu_clock_gate u_retired_gate (
    .clk         (clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (retired_clk)
  );

  always @(posedge retired_clk) begin
    retired_value <= l3_new;
  end

  // RESULT QUEUE
  amu_result_queue u_results (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .push_valid           (l3_valid),
    .push_value           (l3_old),
    .push_entry           (l3_entry),
    .push_index           (l3_index),
    .push_age             (l3_age),
    .spare_push_unchanged (spare_l3_unchanged),
    .count                (queue_count),
    .head_valid           (result_valid),
    .head_value           (result_value),
    .head_entry           (result_entry),
    .head_index           (result_index),
    .head_age             (result_age),
    .spare_head_unchanged (spare_result_unchanged),
    .pop                  (result_pop)
  );

endmodule

// Dispatch of the head pending packet to the lane FIFOs and an assembly entry.
module amu_dispatch #(
  parameter LANES = 8
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,

  input  wire               head_valid,
  input  wire [319:0]       head_packet,

  input  wire [LANES-1:0]   lane_accept,
  input  wire               entry_available,
  input  wire [5:0]         free_entry,
  input  wire               completion_space,

  output wire               dispatch_valid,
  output wire [4*LANES-1:0] element_select,
  output wire [7:0]         element_rank,
  output wire [27:0]        element_word,
  output wire [255:0]       element_operand,
  output wire [1:0]         packet_opcode,
  output wire [5:0]         packet_entry,
  output wire [9:0]         packet_age,

  output wire [3:0]         alloc_mask,
  output wire [15:0]        alloc_tag,
  output wire [1:0]         alloc_port,
  output wire               spare_alloc_error,
  output wire               spare_error_status
);

  localparam LANE_BITS = (LANES > 4) ? 3 : 2;

  // HEAD FIELDS
  wire [3:0]           mask;
  wire [4*LANE_BITS-1:0] lane;

  assign packet_opcode = head_packet[1:0];
  assign mask = head_packet[5:2];
  assign alloc_mask = mask;
  assign alloc_tag = head_packet[21:6];
  assign alloc_port = head_packet[23:22];

  genvar e;
  genvar l;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_element
      wire [9:0] address;

      assign address = head_packet[24 + 74*e +: 10];
      assign lane[LANE_BITS*e +: LANE_BITS] = address[LANE_BITS-1:0];
      assign element_word[7*e +: 7] = address[LANE_BITS +: 7];
      assign element_operand[64*e +: 64] = head_packet[34 + 74*e +: 64];
    end
  endgenerate

  // LANE SELECTS
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      localparam [LANE_BITS-1:0] LANE = l;

      for (e = 0; e < 4; e = e + 1) begin : g_select
        assign element_select[4*l + e] = mask[e] & (lane[LANE_BITS*e +: LANE_BITS] == LANE);
      end
    end
  endgenerate

  // ELEMENT RANKS
  // The rank of an element is the number of earlier present elements for the same lane, and
  // gives its FIFO slot after the lane's tail.
  wire [2:0] same_lane;
  wire [1:0] before_three;

  assign same_lane[0] = mask[0] & (lane[0 +: LANE_BITS] == lane[LANE_BITS +: LANE_BITS]);
  assign same_lane[1] = mask[0] & (lane[0 +: LANE_BITS] == lane[2*LANE_BITS +: LANE_BITS]);
  assign same_lane[2] = mask[1] & (lane[LANE_BITS +: LANE_BITS] == lane[2*LANE_BITS +: LANE_BITS]);

  assign before_three = {1'b0, mask[0] & (lane[0 +: LANE_BITS] == lane[3*LANE_BITS +: LANE_BITS])}
                      + {1'b0, mask[1] & (lane[LANE_BITS +: LANE_BITS] == lane[3*LANE_BITS +: LANE_BITS])}
                      + {1'b0, mask[2] & (lane[2*LANE_BITS +: LANE_BITS] == lane[3*LANE_BITS +: LANE_BITS])};

  assign element_rank[1:0] = 2'd0;
  assign element_rank[3:2] = {1'b0, same_lane[0]};
  assign element_rank[5:4] = {1'b0, same_lane[1]} + {1'b0, same_lane[2]};
  assign element_rank[7:6] = before_three;

  // DISPATCH DECISION
  // A packet with no element completes at allocation, so it needs room in the completion queue.
  assign dispatch_valid = head_valid & (&lane_accept) & entry_available
                        & ((mask != 4'd0) | completion_space);
  assign packet_entry = free_entry;

  // DISPATCH AGE AND SPARE STATUS
  reg  [9:0] age;
  reg        spare_error_seen;    // ECO spare, low in the base revision
  wire       age_clk;

  amu_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (reset | dispatch_valid),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always @(posedge age_clk) begin
    if (reset) begin
      age <= 10'd0;
      spare_error_seen <= 1'b0;
    end else begin
      age <= age + 10'd1;
      spare_error_seen <= 1'b0;
    end
  end

  assign packet_age = age;
  assign spare_alloc_error = 1'b0;   // ECO spare, header error bit
  assign spare_error_status = spare_error_seen;

endmodule

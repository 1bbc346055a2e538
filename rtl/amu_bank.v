// Bank partition of the AMU tile: pending queue, dispatch, lanes and response assembly.
module amu_bank #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         req_valid,
  input  wire [1:0]   req_port,
  input  wire [351:0] req_flit,
  output wire         req_ready,
  output wire         req_credit,

  output wire         rsp_done_valid,
  output wire [1:0]   rsp_done_port,
  input  wire         rsp_grant_valid,
  input  wire [1:0]   rsp_grant_port,
  output wire         rsp_valid,
  output wire [1:0]   rsp_port,
  output wire [287:0] rsp_flit,

  output wire [1:0]   spare_out,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // RESET
  wire reset;

  amu_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (reset)
  );

  // INPUT REGISTER
  wire         dispatch_valid;
  wire         in_valid;
  wire [319:0] in_packet;

  amu_bank_input u_input (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_port       (req_port),
    .req_flit       (req_flit),
    .req_ready      (req_ready),
    .req_credit     (req_credit),
    .dispatch_valid (dispatch_valid),
    .in_valid       (in_valid),
    .in_packet      (in_packet)
  );

  // PENDING QUEUE
  wire         head_valid;
  wire [319:0] head_packet;

  amu_pending_queue u_pending (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_packet      (in_packet),
    .head_valid     (head_valid),
    .head_packet    (head_packet),
    .dispatch_valid (dispatch_valid)
  );

  // DISPATCH
  wire [LANES-1:0]   lane_accept;
  wire               entry_available;
  wire [5:0]         free_entry;
  wire               completion_space;
  wire [4*LANES-1:0] element_select;
  wire [7:0]         element_rank;
  wire [27:0]        element_word;
  wire [255:0]       element_operand;
  wire [1:0]         packet_opcode;
  wire [5:0]         packet_entry;
  wire [9:0]         packet_age;
  wire [3:0]         alloc_mask;
  wire [15:0]        alloc_tag;
  wire [1:0]         alloc_port;
  wire               spare_alloc_error;
  wire               spare_error_status;

  amu_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_packet        (head_packet),
    .lane_accept        (lane_accept),
    .entry_available    (entry_available),
    .free_entry         (free_entry),
    .completion_space   (completion_space),
    .dispatch_valid     (dispatch_valid),
    .element_select     (element_select),
    .element_rank       (element_rank),
    .element_word       (element_word),
    .element_operand    (element_operand),
    .packet_opcode      (packet_opcode),
    .packet_entry       (packet_entry),
    .packet_age         (packet_age),
    .alloc_mask         (alloc_mask),
    .alloc_tag          (alloc_tag),
    .alloc_port         (alloc_port),
    .spare_alloc_error  (spare_alloc_error),
    .spare_error_status (spare_error_status)
  );

  // LANES
  wire [LANES-1:0]    lane_valid;
  wire [64*LANES-1:0] lane_value;
  wire [6*LANES-1:0]  lane_entry;
  wire [2*LANES-1:0]  lane_index;
  wire [10*LANES-1:0] lane_age;
  wire [LANES-1:0]    spare_lane_unchanged;
  wire [LANES-1:0]    lane_pop;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      amu_lane u_lane (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .dispatch_valid         (dispatch_valid),
        .element_select         (element_select[4*l +: 4]),
        .element_rank           (element_rank),
        .element_word           (element_word),
        .element_operand        (element_operand),
        .packet_opcode          (packet_opcode),
        .packet_entry           (packet_entry),
        .packet_age             (packet_age),
        .accept                 (lane_accept[l]),
        .result_valid           (lane_valid[l]),
        .result_value           (lane_value[64*l +: 64]),
        .result_entry           (lane_entry[6*l +: 6]),
        .result_index           (lane_index[2*l +: 2]),
        .result_age             (lane_age[10*l +: 10]),
        .spare_result_unchanged (spare_lane_unchanged[l]),
        .result_pop             (lane_pop[l])
      );
    end
  endgenerate

  // RESPONSE ASSEMBLY
  amu_assembly #(
    .LANES (LANES)
  ) u_assembly (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .alloc_valid          (dispatch_valid),
    .alloc_mask           (alloc_mask),
    .alloc_tag            (alloc_tag),
    .alloc_port           (alloc_port),
    .spare_alloc_error    (spare_alloc_error),
    .entry_available      (entry_available),
    .free_entry           (free_entry),
    .completion_space     (completion_space),
    .lane_valid           (lane_valid),
    .lane_value           (lane_value),
    .lane_entry           (lane_entry),
    .lane_index           (lane_index),
    .lane_age             (lane_age),
    .spare_lane_unchanged (spare_lane_unchanged),
    .lane_pop             (lane_pop),
    .rsp_done_valid       (rsp_done_valid),
    .rsp_done_port        (rsp_done_port),
    .rsp_grant_valid      (rsp_grant_valid),
    .rsp_grant_port       (rsp_grant_port),
    .rsp_valid            (rsp_valid),
    .rsp_port             (rsp_port),
    .rsp_flit             (rsp_flit)
  );

  // SPARE AND SCAN OUTPUTS
  // The flow stitches the scan chains, so the RTL ties the chain outputs low.
  assign spare_out = {1'b0, spare_error_status};
  assign scan_out = 20'd0;

endmodule

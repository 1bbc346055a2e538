// AMU tile: ingress queues, request and response switches, four banks and the APB block.
module amu_tile (
  input  wire         req0_valid,
  input  wire [351:0] req0_flit,
  output wire         req0_ready,
  output wire         req0_credit,

  input  wire         req1_valid,
  input  wire [351:0] req1_flit,
  output wire         req1_ready,
  output wire         req1_credit,

  input  wire         req2_valid,
  input  wire [351:0] req2_flit,
  output wire         req2_ready,
  output wire         req2_credit,

  input  wire         req3_valid,
  input  wire [351:0] req3_flit,
  output wire         req3_ready,
  output wire         req3_credit,

  output wire         rsp0_valid,
  output wire [287:0] rsp0_flit,
  input  wire         rsp0_ready,
  input  wire         rsp0_credit,

  output wire         rsp1_valid,
  output wire [287:0] rsp1_flit,
  input  wire         rsp1_ready,
  input  wire         rsp1_credit,

  output wire         rsp2_valid,
  output wire [287:0] rsp2_flit,
  input  wire         rsp2_ready,
  input  wire         rsp2_credit,

  output wire         rsp3_valid,
  output wire [287:0] rsp3_flit,
  input  wire         rsp3_ready,
  input  wire         rsp3_credit,

  input  wire [511:0] pass_east_in,
  output wire [511:0] pass_east_out,
  input  wire [511:0] pass_west_in,
  output wire [511:0] pass_west_out,

  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [111:0] scan_in,
  output wire [111:0] scan_out
);

  // CORE RESET
  // The synchronized reset drives the banks, which synchronize it again and so leave reset
  // two cycles after the top.
  wire core_reset;
  wire bank_reset_n;

  amu_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset)
  );

  assign bank_reset_n = ~core_reset;

  // INGRESS
  wire [3:0]    input_valid;
  wire [7:0]    input_bank;
  wire [1407:0] input_flit;
  wire [39:0]   arrival_stamp;
  wire [15:0]   front_valid;
  wire [15:0]   front_ready;
  wire [159:0]  front_stamp;
  wire [15:0]   second_valid;
  wire [159:0]  second_stamp;
  wire [15:0]   bypass_candidate;
  wire [15:0]   front_reading;
  wire [15:0]   front_slot;
  wire [31:0]   slot_from_read;
  wire [31:0]   slot_from_input;
  wire [1407:0] read_flit;
  wire [15:0]   grant;
  wire [15:0]   bypass_taken;
  wire [15:0]   urgent;

  amu_ingress u_ingress0 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .req_valid        (req0_valid),
    .req_flit         (req0_flit),
    .req_ready        (req0_ready),
    .req_credit       (req0_credit),
    .input_valid      (input_valid[0]),
    .input_bank       (input_bank[1:0]),
    .input_flit       (input_flit[351:0]),
    .read_flit        (read_flit[351:0]),
    .arrival_stamp    (arrival_stamp[9:0]),
    .front_valid      (front_valid[3:0]),
    .front_ready      (front_ready[3:0]),
    .front_stamp      (front_stamp[39:0]),
    .second_valid     (second_valid[3:0]),
    .second_stamp     (second_stamp[39:0]),
    .bypass_candidate (bypass_candidate[3:0]),
    .front_reading    (front_reading[3:0]),
    .front_slot       (front_slot[3:0]),
    .slot_from_read   (slot_from_read[7:0]),
    .slot_from_input  (slot_from_input[7:0]),
    .grant            (grant[3:0]),
    .bypass_taken     (bypass_taken[3:0]),
    .urgent           (urgent[3:0])
  );

  amu_ingress u_ingress1 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .req_valid        (req1_valid),
    .req_flit         (req1_flit),
    .req_ready        (req1_ready),
    .req_credit       (req1_credit),
    .input_valid      (input_valid[1]),
    .input_bank       (input_bank[3:2]),
    .input_flit       (input_flit[703:352]),
    .read_flit        (read_flit[703:352]),
    .arrival_stamp    (arrival_stamp[19:10]),
    .front_valid      (front_valid[7:4]),
    .front_ready      (front_ready[7:4]),
    .front_stamp      (front_stamp[79:40]),
    .second_valid     (second_valid[7:4]),
    .second_stamp     (second_stamp[79:40]),
    .bypass_candidate (bypass_candidate[7:4]),
    .front_reading    (front_reading[7:4]),
    .front_slot       (front_slot[7:4]),
    .slot_from_read   (slot_from_read[15:8]),
    .slot_from_input  (slot_from_input[15:8]),
    .grant            (grant[7:4]),
    .bypass_taken     (bypass_taken[7:4]),
    .urgent           (urgent[7:4])
  );

  amu_ingress u_ingress2 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .req_valid        (req2_valid),
    .req_flit         (req2_flit),
    .req_ready        (req2_ready),
    .req_credit       (req2_credit),
    .input_valid      (input_valid[2]),
    .input_bank       (input_bank[5:4]),
    .input_flit       (input_flit[1055:704]),
    .read_flit        (read_flit[1055:704]),
    .arrival_stamp    (arrival_stamp[29:20]),
    .front_valid      (front_valid[11:8]),
    .front_ready      (front_ready[11:8]),
    .front_stamp      (front_stamp[119:80]),
    .second_valid     (second_valid[11:8]),
    .second_stamp     (second_stamp[119:80]),
    .bypass_candidate (bypass_candidate[11:8]),
    .front_reading    (front_reading[11:8]),
    .front_slot       (front_slot[11:8]),
    .slot_from_read   (slot_from_read[23:16]),
    .slot_from_input  (slot_from_input[23:16]),
    .grant            (grant[11:8]),
    .bypass_taken     (bypass_taken[11:8]),
    .urgent           (urgent[11:8])
  );

  amu_ingress u_ingress3 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .req_valid        (req3_valid),
    .req_flit         (req3_flit),
    .req_ready        (req3_ready),
    .req_credit       (req3_credit),
    .input_valid      (input_valid[3]),
    .input_bank       (input_bank[7:6]),
    .input_flit       (input_flit[1407:1056]),
    .read_flit        (read_flit[1407:1056]),
    .arrival_stamp    (arrival_stamp[39:30]),
    .front_valid      (front_valid[15:12]),
    .front_ready      (front_ready[15:12]),
    .front_stamp      (front_stamp[159:120]),
    .second_valid     (second_valid[15:12]),
    .second_stamp     (second_stamp[159:120]),
    .bypass_candidate (bypass_candidate[15:12]),
    .front_reading    (front_reading[15:12]),
    .front_slot       (front_slot[15:12]),
    .slot_from_read   (slot_from_read[31:24]),
    .slot_from_input  (slot_from_input[31:24]),
    .grant            (grant[15:12]),
    .bypass_taken     (bypass_taken[15:12]),
    .urgent           (urgent[15:12])
  );

  // REQUEST SWITCH
  wire [3:0]    bank_req_valid;
  wire [7:0]    bank_req_port;
  wire [1407:0] bank_req_flit;
  wire [3:0]    bank_req_ready;
  wire [3:0]    bank_req_credit;
  wire          banks_ready;

  amu_request_switch u_request_switch (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .input_valid      (input_valid),
    .input_bank       (input_bank),
    .input_flit       (input_flit),
    .arrival_stamp    (arrival_stamp),
    .front_valid      (front_valid),
    .front_ready      (front_ready),
    .front_stamp      (front_stamp),
    .second_valid     (second_valid),
    .second_stamp     (second_stamp),
    .bypass_candidate (bypass_candidate),
    .front_reading    (front_reading),
    .front_slot       (front_slot),
    .slot_from_read   (slot_from_read),
    .slot_from_input  (slot_from_input),
    .read_flit        (read_flit),
    .grant            (grant),
    .bypass_taken     (bypass_taken),
    .urgent           (urgent),
    .bank_req_ready   (bank_req_ready),
    .bank_req_credit  (bank_req_credit),
    .bank_req_valid   (bank_req_valid),
    .bank_req_port    (bank_req_port),
    .bank_req_flit    (bank_req_flit),
    .banks_ready      (banks_ready)
  );

  // BANKS
  wire [3:0]    bank_done_valid;
  wire [7:0]    bank_done_port;
  wire [3:0]    bank_grant_valid;
  wire [7:0]    bank_grant_port;
  wire [3:0]    bank_rsp_valid;
  wire [7:0]    bank_rsp_port;
  wire [1151:0] bank_rsp_flit;
  wire [7:0]    bank_spare;

  amu_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .req_valid       (bank_req_valid[0]),
    .req_port        (bank_req_port[1:0]),
    .req_flit        (bank_req_flit[351:0]),
    .req_ready       (bank_req_ready[0]),
    .req_credit      (bank_req_credit[0]),
    .rsp_done_valid  (bank_done_valid[0]),
    .rsp_done_port   (bank_done_port[1:0]),
    .rsp_grant_valid (bank_grant_valid[0]),
    .rsp_grant_port  (bank_grant_port[1:0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_port        (bank_rsp_port[1:0]),
    .rsp_flit        (bank_rsp_flit[287:0]),
    .spare_out       (bank_spare[1:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[51:32]),
    .scan_out        (scan_out[51:32])
  );

  amu_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .req_valid       (bank_req_valid[1]),
    .req_port        (bank_req_port[3:2]),
    .req_flit        (bank_req_flit[703:352]),
    .req_ready       (bank_req_ready[1]),
    .req_credit      (bank_req_credit[1]),
    .rsp_done_valid  (bank_done_valid[1]),
    .rsp_done_port   (bank_done_port[3:2]),
    .rsp_grant_valid (bank_grant_valid[1]),
    .rsp_grant_port  (bank_grant_port[3:2]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_port        (bank_rsp_port[3:2]),
    .rsp_flit        (bank_rsp_flit[575:288]),
    .spare_out       (bank_spare[3:2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[71:52]),
    .scan_out        (scan_out[71:52])
  );

  amu_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .req_valid       (bank_req_valid[2]),
    .req_port        (bank_req_port[5:4]),
    .req_flit        (bank_req_flit[1055:704]),
    .req_ready       (bank_req_ready[2]),
    .req_credit      (bank_req_credit[2]),
    .rsp_done_valid  (bank_done_valid[2]),
    .rsp_done_port   (bank_done_port[5:4]),
    .rsp_grant_valid (bank_grant_valid[2]),
    .rsp_grant_port  (bank_grant_port[5:4]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_port        (bank_rsp_port[5:4]),
    .rsp_flit        (bank_rsp_flit[863:576]),
    .spare_out       (bank_spare[5:4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[91:72]),
    .scan_out        (scan_out[91:72])
  );

  amu_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_reset_n),
    .req_valid       (bank_req_valid[3]),
    .req_port        (bank_req_port[7:6]),
    .req_flit        (bank_req_flit[1407:1056]),
    .req_ready       (bank_req_ready[3]),
    .req_credit      (bank_req_credit[3]),
    .rsp_done_valid  (bank_done_valid[3]),
    .rsp_done_port   (bank_done_port[7:6]),
    .rsp_grant_valid (bank_grant_valid[3]),
    .rsp_grant_port  (bank_grant_port[7:6]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_port        (bank_rsp_port[7:6]),
    .rsp_flit        (bank_rsp_flit[1151:864]),
    .spare_out       (bank_spare[7:6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[111:92]),
    .scan_out        (scan_out[111:92])
  );

  // Bit 1 of each bank's spare outputs has no use at the top in either revision.
  wire [3:0] bank_spare_unused;

  assign bank_spare_unused = {bank_spare[7], bank_spare[5], bank_spare[3], bank_spare[1]};

  // RESPONSE SWITCH
  wire [3:0]    rsp_valid;
  wire [1151:0] rsp_flit;

  amu_response_switch u_response_switch (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .bank_done_valid  (bank_done_valid),
    .bank_done_port   (bank_done_port),
    .bank_grant_valid (bank_grant_valid),
    .bank_grant_port  (bank_grant_port),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_port    (bank_rsp_port),
    .bank_rsp_flit    (bank_rsp_flit),
    .rsp_ready        ({rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready}),
    .rsp_credit       ({rsp3_credit, rsp2_credit, rsp1_credit, rsp0_credit}),
    .rsp_valid        (rsp_valid),
    .rsp_flit         (rsp_flit)
  );

  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp0_flit = rsp_flit[287:0];
  assign rsp1_flit = rsp_flit[575:288];
  assign rsp2_flit = rsp_flit[863:576];
  assign rsp3_flit = rsp_flit[1151:864];

  // APB REGISTERS
  amu_apb_regs u_apb_regs (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request_accepted (input_valid),
    .response_sent    (rsp_valid),
    .bank_sent        (bank_req_valid),
    .banks_ready      (banks_ready),
    .spare_error_in   (bank_spare[0] | bank_spare[2] | bank_spare[4] | bank_spare[6])
  );

  // PASS-THROUGH STAGES
  wire [511:0] pass_east_middle;
  wire [511:0] pass_west_middle;

  amu_pass_stage u_pass_east0 (
    .clk      (clk),
    .data_in  (pass_east_in),
    .data_out (pass_east_middle)
  );

  amu_pass_stage u_pass_east1 (
    .clk      (clk),
    .data_in  (pass_east_middle),
    .data_out (pass_east_out)
  );

  amu_pass_stage u_pass_west0 (
    .clk      (clk),
    .data_in  (pass_west_in),
    .data_out (pass_west_middle)
  );

  amu_pass_stage u_pass_west1 (
    .clk      (clk),
    .data_in  (pass_west_middle),
    .data_out (pass_west_out)
  );

  // SCAN
  // The top's own chains are stitched by the flow, so their outputs are tied low here.
  wire [31:0] scan_in_unused;

  assign scan_in_unused = scan_in[31:0];
  assign scan_out[31:0] = 32'd0;

endmodule

// Request switch: arrival stamps, oldest-first grant for each bank, bank credits and crossbar.
module amu_request_switch (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire [3:0]    input_valid,
  input  wire [7:0]    input_bank,
  input  wire [1407:0] input_flit,         // capture paths, [352*port]
  output wire [39:0]   arrival_stamp,

  input  wire [15:0]   front_valid,        // [4*port + bank]
  input  wire [15:0]   front_ready,
  input  wire [159:0]  front_stamp,        // [40*port + 10*bank]
  input  wire [15:0]   second_valid,
  input  wire [159:0]  second_stamp,
  input  wire [15:0]   bypass_candidate,
  input  wire [15:0]   front_reading,
  input  wire [15:0]   front_slot,
  input  wire [31:0]   slot_from_read,     // [8*port + 2*bank + slot]
  input  wire [31:0]   slot_from_input,
  input  wire [1407:0] read_flit,          // refill paths, [352*port]
  output wire [15:0]   grant,              // [4*port + bank], the first packet of the list leaves
  output wire [15:0]   bypass_taken,       // the input packet leaves on its capture path
  output wire [15:0]   urgent,             // the first packet of the list is its bank's oldest

  input  wire [3:0]    bank_req_ready,
  input  wire [3:0]    bank_req_credit,
  output wire [3:0]    bank_req_valid,
  output wire [7:0]    bank_req_port,
  output wire [1407:0] bank_req_flit,
  output wire          banks_ready
);

  genvar b;
  genvar i;
  genvar j;
  integer k;

  // Stamps of one bank are compared as signed differences modulo 1024, which is exact while
  // the live stamps of a bank span less than 512. Packets leave each bank in stamp order, so
  // the span is at most the 256 packets that the four ingress buffers hold. On equal stamps
  // the packet of the lower port is older, and first_lower tells which port that is. The sign
  // of the difference is formed from a 9-bit comparison, which is shorter than a subtraction.
  function stamp_older;
    input [9:0] first;
    input [9:0] second;
    input       first_lower;
    begin
      stamp_older = (first[9] ^ second[9] ^ (first[8:0] < second[8:0])) | ((first == second) & first_lower);
    end
  endfunction

  // ARRIVAL STAMPS
  reg  [39:0] stamp_counter;
  wire [15:0] arrival_for;                   // [4*port + bank]
  wire        stamp_clk;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_arrival
      assign arrival_for[4*i +: 4] = {4{input_valid[i]}} & (4'b0001 << input_bank[2*i +: 2]);
      assign arrival_stamp[10*i +: 10] = stamp_counter[10*input_bank[2*i +: 2] +: 10];
    end
  endgenerate

  amu_clock_gate u_gate_stamp (
    .clk         (clk),
    .enable      (reset | (|input_valid)),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always @(posedge stamp_clk) begin
    if (reset) begin
      stamp_counter <= 40'd0;
    end else begin
      for (k = 0; k < 4; k = k + 1) begin
        if (arrival_for[k] | arrival_for[4 + k] | arrival_for[8 + k] | arrival_for[12 + k])
          stamp_counter[10*k +: 10] <= stamp_counter[10*k +: 10] + 10'd1;
      end
    end
  end

  // HEAD REGISTERS
  // The first two packets of each list wait here, beside the crossbar register of their
  // bank, in two registers used in turn. The ingress decides every load, and front_slot names
  // the register that holds the first packet.
  wire [5631:0] head_flit;                   // [1408*port + 352*bank]

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_port_lists
      for (b = 0; b < 4; b = b + 1) begin : g_list
        reg [351:0] slot0;
        reg [351:0] slot1;
        wire        slot0_clk;
        wire        slot1_clk;

        amu_clock_gate u_gate_slot0 (
          .clk         (clk),
          .enable      (slot_from_read[8*i + 2*b] | slot_from_input[8*i + 2*b]),
          .test_enable (scan_en),
          .gated_clk   (slot0_clk)
        );

        always @(posedge slot0_clk) begin
          if (slot_from_input[8*i + 2*b])
            slot0 <= input_flit[352*i +: 352];
          else
            slot0 <= read_flit[352*i +: 352];
        end

        amu_clock_gate u_gate_slot1 (
          .clk         (clk),
          .enable      (slot_from_read[8*i + 2*b + 1] | slot_from_input[8*i + 2*b + 1]),
          .test_enable (scan_en),
          .gated_clk   (slot1_clk)
        );

        always @(posedge slot1_clk) begin
          if (slot_from_input[8*i + 2*b + 1])
            slot1 <= input_flit[352*i +: 352];
          else
            slot1 <= read_flit[352*i +: 352];
        end

        assign head_flit[1408*i + 352*b +: 352] = front_slot[4*i + b] ? slot1 : slot0;
      end
    end
  endgenerate

  // BANK CREDITS
  reg  [31:0] bank_credit;
  reg  [3:0]  ready_seen;
  reg  [3:0]  credit_loaded;
  wire [3:0]  bank_granted;
  wire        credit_clk;

  amu_clock_gate u_gate_credit (
    .clk         (clk),
    .enable      (reset | (|front_ready) | (|bypass_candidate) | (|bank_req_credit) |
                  (|(bank_req_ready ^ ready_seen)) | (|(ready_seen & ~credit_loaded))),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  // A bank's 128 credits are loaded in the cycle after its ready is first sampled high.
  always @(posedge credit_clk) begin
    if (reset) begin
      bank_credit <= 32'd0;
      ready_seen <= 4'b0000;
      credit_loaded <= 4'b0000;
    end else begin
      ready_seen <= bank_req_ready;
      credit_loaded <= credit_loaded | ready_seen;
      for (k = 0; k < 4; k = k + 1) begin
        if (ready_seen[k] & ~credit_loaded[k])
          bank_credit[8*k +: 8] <= 8'd128;
        else
          bank_credit[8*k +: 8] <= bank_credit[8*k +: 8] - {7'd0, bank_granted[k]} + {7'd0, bank_req_credit[k]};
      end
    end
  end

  assign banks_ready = &ready_seen;

  // GRANT AND CROSSBAR REGISTERS
  // Each bank takes its oldest packet. That is the oldest first packet of its four lists,
  // and it goes when its data is in a head register or in this cycle's read data. The oldest
  // list is found a cycle ahead, for the lists as they will be after this cycle's grants and
  // captures, and held in urgent_held, so the grant and the crossbar select come from
  // registers. A packet captured now is younger than every packet already held, and of those
  // captured at one edge the lower port is older. With all four lists empty the bank takes an
  // input packet on a capture path, lowest port first. A port may send to several banks at
  // one edge.
  reg  [15:0] urgent_held;                   // [4*port + bank]
  wire [15:0] oldest_after;
  reg  [3:0]  crossbar_valid;
  wire        valid_clk;
  wire        urgent_clk;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [3:0] valid;
      wire [3:0] ready;
      wire [3:0] bypass;
      wire [3:0] first_bypass;
      wire [3:0] take_front;
      wire [3:0] take_input;
      wire [3:0] after_valid;
      wire [3:0] entering;                   // the input packet becomes the first of its list
      wire [3:0] taken;
      wire       has_credit;
      wire       any_front;

      assign has_credit = bank_credit[8*b +: 8] != 8'd0;

      for (i = 0; i < 4; i = i + 1) begin : g_port
        wire [3:0] beats_after;              // port i's first packet is older than port j's, after the grant

        assign valid[i] = front_valid[4*i + b];
        assign ready[i] = front_ready[4*i + b];
        assign bypass[i] = bypass_candidate[4*i + b];

        for (j = 0; j < 4; j = j + 1) begin : g_other
          if (j == i) begin : g_self
            assign beats_after[j] = 1'b1;
          end else begin : g_pair
            wire front_front;
            wire second_front;
            wire front_second;

            assign front_front = stamp_older(front_stamp[40*i + 10*b +: 10], front_stamp[40*j + 10*b +: 10],
                                             (i < j) ? 1'b1 : 1'b0);
            assign second_front = stamp_older(second_stamp[40*i + 10*b +: 10], front_stamp[40*j + 10*b +: 10],
                                              (i < j) ? 1'b1 : 1'b0);
            assign front_second = ~stamp_older(second_stamp[40*j + 10*b +: 10], front_stamp[40*i + 10*b +: 10],
                                               (j < i) ? 1'b1 : 1'b0);
            assign beats_after[j] = take_front[i] ? (~valid[j] | second_front) :
                                    take_front[j] ? (~second_valid[4*j + b] | front_second) :
                                    (~valid[j] | front_front);
          end
        end

        assign first_bypass[i] = bypass[i] & ~(|(bypass & ((4'b0001 << i) - 4'b0001)));
        assign take_front[i] = has_credit & urgent_held[4*i + b] & ready[i];
        assign take_input[i] = has_credit & ~any_front & first_bypass[i];
        assign after_valid[i] = take_front[i] ? second_valid[4*i + b] : valid[i];
        assign entering[i] = arrival_for[4*i + b] & ~after_valid[i] & ~take_input[i];
        assign oldest_after[4*i + b] = (after_valid[i] & (&beats_after)) |
                                       (entering[i] & ~(|after_valid) & ~(|(entering & ((4'b0001 << i) - 4'b0001))));
        assign grant[4*i + b] = take_front[i];
        assign bypass_taken[4*i + b] = take_input[i];
      end

      assign any_front = |valid;
      assign taken = take_front | take_input;
      assign bank_granted[b] = |taken;

      // Crossbar register above bank b
      reg [1:0]   port;
      reg [351:0] flit;
      reg [351:0] selected;
      wire        data_clk;

      always @(*) begin
        selected = 352'd0;
        for (k = 0; k < 4; k = k + 1) begin
          if (take_front[k] & ~front_reading[4*k + b])
            selected = selected | head_flit[1408*k + 352*b +: 352];
          if (take_front[k] & front_reading[4*k + b])
            selected = selected | read_flit[352*k +: 352];
          if (take_input[k])
            selected = selected | input_flit[352*k +: 352];
        end
      end

      amu_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (reset | bank_granted[b]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        if (reset)
          port <= 2'd0;
        else
          port <= {taken[2] | taken[3], taken[1] | taken[3]};
        flit <= selected;
      end

      assign bank_req_port[2*b +: 2] = port;
      assign bank_req_flit[352*b +: 352] = flit;
    end
  endgenerate

  amu_clock_gate u_gate_urgent (
    .clk         (clk),
    .enable      (reset | (|front_valid) | (|input_valid) | (|urgent_held)),
    .test_enable (scan_en),
    .gated_clk   (urgent_clk)
  );

  always @(posedge urgent_clk) begin
    if (reset)
      urgent_held <= 16'd0;
    else
      urgent_held <= oldest_after;
  end

  assign urgent = urgent_held;

  amu_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (reset | (|bank_granted) | (|crossbar_valid)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (reset)
      crossbar_valid <= 4'b0000;
    else
      crossbar_valid <= bank_granted;
  end

  assign bank_req_valid = crossbar_valid;

endmodule

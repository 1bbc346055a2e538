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
  input  wire [15:0]   head_from_next,
  input  wire [15:0]   head_from_read,
  input  wire [15:0]   head_from_input,
  input  wire [15:0]   next_from_read,
  input  wire [15:0]   next_from_input,
  input  wire [1407:0] read_flit,          // refill paths, [352*port]
  output wire [15:0]   grant,              // [4*port + bank]
  output wire [15:0]   urgent,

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
  // the packet of the lower port is older, and first_lower tells which port that is.
  function stamp_older;
    input [9:0] first;
    input [9:0] second;
    input       first_lower;
    reg   [9:0] difference;
    begin
      difference = first - second;
      stamp_older = difference[9] | ((difference == 10'd0) & first_lower);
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

  // HEAD AND NEXT REGISTERS
  // The first two packets of each list wait here, beside the crossbar register of their
  // bank. The ingress decides every load.
  wire [5631:0] head_flit;                   // [1408*port + 352*bank]

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_port_lists
      for (b = 0; b < 4; b = b + 1) begin : g_list
        reg [351:0] head;
        reg [351:0] next;
        wire        head_clk;
        wire        next_clk;

        amu_clock_gate u_gate_head (
          .clk         (clk),
          .enable      (head_from_next[4*i + b] | head_from_read[4*i + b] | head_from_input[4*i + b]),
          .test_enable (scan_en),
          .gated_clk   (head_clk)
        );

        always @(posedge head_clk) begin
          if (head_from_next[4*i + b])
            head <= next;
          else if (head_from_read[4*i + b])
            head <= read_flit[352*i +: 352];
          else
            head <= input_flit[352*i +: 352];
        end

        amu_clock_gate u_gate_next (
          .clk         (clk),
          .enable      (next_from_read[4*i + b] | next_from_input[4*i + b]),
          .test_enable (scan_en),
          .gated_clk   (next_clk)
        );

        always @(posedge next_clk) begin
          if (next_from_input[4*i + b])
            next <= input_flit[352*i +: 352];
          else
            next <= read_flit[352*i +: 352];
        end

        assign head_flit[1408*i + 352*b +: 352] = head;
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
  // and it goes when its data is in a head register or in this cycle's read data. With all
  // four lists empty the bank takes an input packet on a capture path, lowest port first.
  // A port may send to several banks at one edge.
  reg  [3:0] crossbar_valid;
  wire       valid_clk;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [3:0] valid;
      wire [3:0] ready;
      wire [3:0] bypass;
      wire [3:0] oldest;
      wire [3:0] first_bypass;
      wire [3:0] take_front;
      wire [3:0] take_input;
      wire [3:0] after_valid;
      wire       has_credit;
      wire       any_front;

      assign has_credit = bank_credit[8*b +: 8] != 8'd0;

      for (i = 0; i < 4; i = i + 1) begin : g_port
        wire [3:0] beats;                    // front of port i is older than that of port j
        wire [3:0] beats_after;              // the same after this cycle's grant

        assign valid[i] = front_valid[4*i + b];
        assign ready[i] = front_ready[4*i + b];
        assign bypass[i] = bypass_candidate[4*i + b];

        for (j = 0; j < 4; j = j + 1) begin : g_other
          if (j == i) begin : g_self
            assign beats[j] = 1'b1;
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
            assign beats[j] = ~valid[j] | front_front;
            assign beats_after[j] = take_front[i] ? (~valid[j] | second_front) :
                                    take_front[j] ? (~second_valid[4*j + b] | front_second) :
                                    beats[j];
          end
        end

        assign oldest[i] = valid[i] & (&beats);
        assign first_bypass[i] = bypass[i] & ~(|(bypass & ((4'b0001 << i) - 4'b0001)));
        assign take_front[i] = has_credit & oldest[i] & ready[i];
        assign take_input[i] = has_credit & ~any_front & first_bypass[i];
        assign after_valid[i] = take_front[i] ? second_valid[4*i + b] : valid[i];

        // Only a front waiting in the buffer uses this, to order the reads of its port.
        assign urgent[4*i + b] = after_valid[i] & (&beats_after);
        assign grant[4*i + b] = take_front[i] | take_input[i];
      end

      assign any_front = |valid;
      assign bank_granted[b] = |(take_front | take_input);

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
          port <= {grant[8 + b] | grant[12 + b], grant[4 + b] | grant[12 + b]};
        flit <= selected;
      end

      assign bank_req_port[2*b +: 2] = port;
      assign bank_req_flit[352*b +: 352] = flit;
    end
  endgenerate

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

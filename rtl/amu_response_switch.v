// Response switch: completed-response counts, response credits, grants and the output crossbar.
module amu_response_switch (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire [3:0]    bank_done_valid,
  input  wire [7:0]    bank_done_port,
  output wire [3:0]    bank_grant_valid,
  output wire [7:0]    bank_grant_port,
  input  wire [3:0]    bank_rsp_valid,
  input  wire [7:0]    bank_rsp_port,
  input  wire [1151:0] bank_rsp_flit,

  input  wire [3:0]    rsp_ready,
  input  wire [3:0]    rsp_credit,
  output wire [3:0]    rsp_valid,
  output wire [1151:0] rsp_flit
);

  genvar b;
  genvar q;
  integer k;
  integer m;
  integer n;

  // RESPONSE CREDIT INPUTS
  reg  [3:0] credit_sample;
  reg  [3:0] ready_seen;
  wire       sample_clk;

  amu_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (reset | (|rsp_credit) | (|credit_sample) | (|(rsp_ready ^ ready_seen))),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    if (reset) begin
      credit_sample <= 4'b0000;
      ready_seen <= 4'b0000;
    end else begin
      credit_sample <= rsp_credit;
      ready_seen <= rsp_ready;
    end
  end

  // REQUESTS
  // The match sees only the registered counts, so the completion report is not on its path.
  // A report still gets its grant in its own cycle when no other response waits for its bank
  // or its port, which keeps the uncontended latency. Such a late grant cannot meet the match,
  // and the count takes the report and the grant at the same edge, so a response is never
  // granted twice.
  reg  [111:0] done_count;                   // [7*(4*bank + port)]
  reg  [15:0]  credit_count;                 // [4*port]
  reg  [3:0]   credit_loaded;
  reg  [3:0]   rotation;                     // one-hot, the diagonal or bank served first
  wire [15:0]  waiting;                      // [4*bank + port]
  wire [15:0]  request;
  wire [3:0]   has_credit;
  wire [3:0]   bank_waiting;
  wire [3:0]   port_waiting;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_credit
      assign has_credit[q] = credit_count[4*q +: 4] != 4'd0;
    end
    for (b = 0; b < 4; b = b + 1) begin : g_request
      for (q = 0; q < 4; q = q + 1) begin : g_port
        assign waiting[4*b + q] = done_count[7*(4*b + q) +: 7] != 7'd0;
        assign request[4*b + q] = waiting[4*b + q] & has_credit[q];
      end
      assign bank_waiting[b] = |waiting[4*b +: 4];
      assign port_waiting[b] = waiting[b] | waiting[4 + b] | waiting[8 + b] | waiting[12 + b];
    end
  endgenerate

  // WAVEFRONT MATCH
  // Cell (b, q) lies on diagonal (b + q) mod 4. The diagonals are served in turn from the one
  // that rotation names, and the cells of one diagonal share no bank and no port. Every cell
  // is served first once in four cycles. The match is formed for all four rotations and the
  // registered rotation picks one.
  reg  [63:0] rotated_grant;                 // [16*rotation + 4*bank + port]
  reg  [3:0]  bank_free;
  reg  [3:0]  port_free;
  integer     port_index;
  reg  [15:0] match;

  always @(*) begin
    rotated_grant = 64'd0;
    for (k = 0; k < 4; k = k + 1) begin
      bank_free = 4'b1111;
      port_free = 4'b1111;
      for (m = 0; m < 4; m = m + 1) begin
        for (n = 0; n < 4; n = n + 1) begin
          port_index = (k + m - n) & 3;
          if (request[4*n + port_index] & bank_free[n] & port_free[port_index]) begin
            rotated_grant[16*k + 4*n + port_index] = 1'b1;
            bank_free[n] = 1'b0;
            port_free[port_index] = 1'b0;
          end
        end
      end
    end
    match = 16'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (rotation[k])
        match = match | rotated_grant[16*k +: 16];
    end
  end

  // LATE GRANTS
  // A report whose bank and port have no waiting response is granted at once. Reports of
  // several banks for one port are taken in rotation order from the bank that rotation names,
  // and the others wait in their counts.
  wire [15:0] done_now;                      // [4*bank + port]
  wire [15:0] late_open;
  wire [15:0] late_candidate;
  wire [15:0] late_grant;
  reg  [15:0] bank_ahead;                    // [4*bank + other bank], the other bank goes first

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      for (m = 0; m < 4; m = m + 1) begin
        bank_ahead[4*n + m] = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
          if (rotation[k] & (((m - k) & 3) < ((n - k) & 3)))
            bank_ahead[4*n + m] = 1'b1;
        end
      end
    end
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_late
      for (q = 0; q < 4; q = q + 1) begin : g_port
        localparam [1:0] PORT = q;
        wire [3:0] same_port;

        assign done_now[4*b + q] = bank_done_valid[b] & (bank_done_port[2*b +: 2] == PORT);
        assign late_open[4*b + q] = ~bank_waiting[b] & ~port_waiting[q] & has_credit[q];
        assign late_candidate[4*b + q] = done_now[4*b + q] & late_open[4*b + q];
        assign same_port = {late_candidate[12 + q], late_candidate[8 + q], late_candidate[4 + q], late_candidate[q]};
        assign late_grant[4*b + q] = late_candidate[4*b + q] & ~(|(same_port & bank_ahead[4*b +: 4]));
      end
    end
  endgenerate

  // COUNTS AND GRANT REGISTERS
  // Both sums are formed from registers, and the late grant only selects between them.
  reg  [3:0]   grant_valid;
  reg  [7:0]   grant_port;
  reg  [3:0]   sent_valid;                   // grant of the cycle before, the bank reads now
  reg  [7:0]   sent_port;
  reg  [3:0]   due_valid;                    // the bank's response arrives in this cycle
  reg  [7:0]   due_port;
  reg  [111:0] done_count_next;
  reg  [15:0]  credit_count_next;
  reg  [6:0]   count_kept;
  reg  [3:0]   credit_kept;
  reg  [3:0]   match_port;
  reg  [3:0]   late_port;
  reg  [3:0]   match_bank;
  reg  [7:0]   grant_port_next;
  wire         count_clk;
  wire         count_enable;

  assign count_enable = reset | (|bank_done_valid) | (|done_count) | (|grant_valid) | (|sent_valid) |
                        (|due_valid) | (|credit_sample) | (|(ready_seen & ~credit_loaded));

  amu_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      count_kept = done_count[7*k +: 7] - {6'd0, match[k]};
      if (done_now[k] & ~late_grant[k])
        done_count_next[7*k +: 7] = count_kept + 7'd1;
      else
        done_count_next[7*k +: 7] = count_kept;
    end
    for (k = 0; k < 4; k = k + 1) begin
      match_port[k] = match[k] | match[4 + k] | match[8 + k] | match[12 + k];
      late_port[k] = late_grant[k] | late_grant[4 + k] | late_grant[8 + k] | late_grant[12 + k];
      credit_kept = credit_count[4*k +: 4] + {3'd0, credit_sample[k]};
      if (ready_seen[k] & ~credit_loaded[k])
        credit_count_next[4*k +: 4] = 4'd12;
      else if (match_port[k] | late_port[k])
        credit_count_next[4*k +: 4] = credit_kept - 4'd1;
      else
        credit_count_next[4*k +: 4] = credit_kept;
    end
    for (k = 0; k < 4; k = k + 1) begin
      match_bank[k] = |match[4*k +: 4];
      if (match_bank[k])
        grant_port_next[2*k +: 2] = {match[4*k + 2] | match[4*k + 3], match[4*k + 1] | match[4*k + 3]};
      else
        grant_port_next[2*k +: 2] = bank_done_port[2*k +: 2];
    end
  end

  // The 12 credits of a port are loaded in the cycle after its ready is first sampled high.
  always @(posedge count_clk) begin
    if (reset) begin
      done_count <= 112'd0;
      credit_count <= 16'd0;
      credit_loaded <= 4'b0000;
      rotation <= 4'b0001;
      grant_valid <= 4'b0000;
      grant_port <= 8'd0;
      sent_valid <= 4'b0000;
      sent_port <= 8'd0;
      due_valid <= 4'b0000;
      due_port <= 8'd0;
    end else begin
      rotation <= {rotation[2:0], rotation[3]};
      credit_loaded <= credit_loaded | ready_seen;
      done_count <= done_count_next;
      credit_count <= credit_count_next;
      for (k = 0; k < 4; k = k + 1) begin
        grant_valid[k] <= match_bank[k] | (|late_grant[4*k +: 4]);
      end
      grant_port <= grant_port_next;
      sent_valid <= grant_valid;
      sent_port <= grant_port;
      due_valid <= sent_valid;
      due_port <= sent_port;
    end
  end

  assign bank_grant_valid = grant_valid;
  assign bank_grant_port = grant_port;

  // OUTPUT REGISTERS
  reg  [3:0] output_valid;
  wire [3:0] arriving;
  wire       valid_clk;

  amu_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (reset | (|bank_rsp_valid) | (|output_valid)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (reset)
      output_valid <= 4'b0000;
    else
      output_valid <= arriving;
  end

  // The response crossbar is steered by the recorded grant, which gives each port at most one
  // bank in a cycle. The bank's own port field is not needed.
  wire [7:0] bank_rsp_port_unused;

  assign bank_rsp_port_unused = bank_rsp_port;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_output
      localparam [1:0] PORT = q;
      wire [3:0]   from_bank;
      reg  [287:0] selected;
      reg  [287:0] flit;
      wire         data_clk;

      for (b = 0; b < 4; b = b + 1) begin : g_bank
        assign from_bank[b] = bank_rsp_valid[b] & due_valid[b] & (due_port[2*b +: 2] == PORT);
      end

      assign arriving[q] = |from_bank;

      always @(*) begin
        selected = 288'd0;
        for (k = 0; k < 4; k = k + 1) begin
          if (from_bank[k])
            selected = selected | bank_rsp_flit[288*k +: 288];
        end
      end

      amu_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (arriving[q]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        flit <= selected;
      end

      assign rsp_flit[288*q +: 288] = flit;
    end
  endgenerate

  assign rsp_valid = output_valid;

endmodule

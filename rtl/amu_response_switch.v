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
  // A response can be granted in the cycle in which its report arrives, to save a cycle of
  // latency. The count takes the report and the grant at the same edge, so a response is
  // never granted twice.
  reg  [111:0] done_count;                   // [7*(4*bank + port)]
  reg  [15:0]  credit_count;                 // [4*port]
  reg  [3:0]   credit_loaded;
  reg  [1:0]   rotation;
  wire [15:0]  done_now;                     // [4*bank + port]
  wire [15:0]  request;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_request
      for (q = 0; q < 4; q = q + 1) begin : g_port
        localparam [1:0] PORT = q;
        assign done_now[4*b + q] = bank_done_valid[b] & (bank_done_port[2*b +: 2] == PORT);
        assign request[4*b + q] = ((done_count[7*(4*b + q) +: 7] != 7'd0) | done_now[4*b + q]) &
                                  (credit_count[4*q +: 4] != 4'd0);
      end
    end
  endgenerate

  // WAVEFRONT MATCH
  // Cell (b, q) lies on diagonal (b + q) mod 4. The diagonals are served in turn from the one
  // that rotation names, and the cells of one diagonal share no bank and no port. Every cell
  // is served first once in four cycles.
  reg [15:0] grant;
  reg [3:0]  bank_free;
  reg [3:0]  port_free;
  reg [1:0]  diagonal;
  reg [1:0]  port_index;
  reg [3:0]  slot;

  always @(*) begin
    grant = 16'd0;
    bank_free = 4'b1111;
    port_free = 4'b1111;
    for (m = 0; m < 4; m = m + 1) begin
      diagonal = rotation + m[1:0];
      for (n = 0; n < 4; n = n + 1) begin
        port_index = diagonal - n[1:0];
        slot = {n[1:0], port_index};
        if (request[slot] & bank_free[n] & port_free[port_index]) begin
          grant[slot] = 1'b1;
          bank_free[n] = 1'b0;
          port_free[port_index] = 1'b0;
        end
      end
    end
  end

  // COUNTS AND GRANT REGISTERS
  reg  [3:0] grant_valid;
  reg  [7:0] grant_port;
  reg  [3:0] sent_valid;                     // grant of the cycle before, the bank reads now
  reg  [7:0] sent_port;
  reg  [3:0] due_valid;                      // the bank's response arrives in this cycle
  reg  [7:0] due_port;
  wire       count_clk;
  wire       count_enable;

  assign count_enable = reset | (|bank_done_valid) | (|done_count) | (|grant_valid) | (|sent_valid) |
                        (|due_valid) | (|credit_sample) | (|(ready_seen & ~credit_loaded));

  amu_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The 12 credits of a port are loaded in the cycle after its ready is first sampled high.
  always @(posedge count_clk) begin
    if (reset) begin
      done_count <= 112'd0;
      credit_count <= 16'd0;
      credit_loaded <= 4'b0000;
      rotation <= 2'd0;
      grant_valid <= 4'b0000;
      grant_port <= 8'd0;
      sent_valid <= 4'b0000;
      sent_port <= 8'd0;
      due_valid <= 4'b0000;
      due_port <= 8'd0;
    end else begin
      rotation <= rotation + 2'd1;
      credit_loaded <= credit_loaded | ready_seen;
      for (k = 0; k < 16; k = k + 1) begin
        done_count[7*k +: 7] <= done_count[7*k +: 7] + {6'd0, done_now[k]} - {6'd0, grant[k]};
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (ready_seen[k] & ~credit_loaded[k])
          credit_count[4*k +: 4] <= 4'd12;
        else
          credit_count[4*k +: 4] <= credit_count[4*k +: 4] + {3'd0, credit_sample[k]} -
                                    {3'd0, grant[k] | grant[4 + k] | grant[8 + k] | grant[12 + k]};
      end
      for (k = 0; k < 4; k = k + 1) begin
        grant_valid[k] <= |grant[4*k +: 4];
        grant_port[2*k +: 2] <= {grant[4*k + 2] | grant[4*k + 3], grant[4*k + 1] | grant[4*k + 3]};
      end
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

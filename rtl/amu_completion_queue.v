// Completion report queue: up to five completions a cycle in, one report a cycle out.
module amu_completion_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire [4:0]  candidate_valid,     // four result columns, then a complete allocation
  input  wire [29:0] candidate_entry,
  input  wire [9:0]  candidate_port,
  input  wire        candidate_possible,  // a column writes or a packet allocates
  output wire        space,

  output wire        done_valid,
  output wire [1:0]  done_port,
  output wire [5:0]  done_entry
);

  // Completions wait, oldest first, in the queue, then in a stage row that holds the rest of
  // the previous cycle's completions in column order. New completions only reach the report
  // register and the stage row, so the queue is written from registers alone.
  localparam SLOT_BITS = 8;

  reg  [2:0]  queue_head;
  reg  [3:0]  queue_count;
  reg  [4:0]  stage_valid;
  reg  [39:0] stage_data;

  wire [39:0] candidate_data;

  genvar j;
  generate
    for (j = 0; j < 5; j = j + 1) begin : g_pack
      assign candidate_data[SLOT_BITS*j +: SLOT_BITS] = {candidate_port[2*j +: 2], candidate_entry[6*j +: 6]};
    end
  endgenerate

  // ROOM
  // New completions are taken while at most five wait. A report leaves in every cycle in which
  // one waits, so the queue then never holds more than eight.
  wire [2:0] stage_count;

  assign stage_count = {2'b00, stage_valid[0]} + {2'b00, stage_valid[1]} + {2'b00, stage_valid[2]}
                     + {2'b00, stage_valid[3]} + {2'b00, stage_valid[4]};
  assign space = queue_count + {1'b0, stage_count} <= 4'd5;

  // OLDEST OF THE STAGE ROW AND OF THE NEW COMPLETIONS
  reg     [4:0]           stage_first;
  reg     [4:0]           candidate_first;
  reg     [SLOT_BITS-1:0] stage_first_data;
  reg     [SLOT_BITS-1:0] candidate_first_data;
  integer                 k;

  always @(*) begin
    stage_first = 5'd0;
    candidate_first = 5'd0;
    stage_first_data = {SLOT_BITS{1'b0}};
    candidate_first_data = {SLOT_BITS{1'b0}};
    for (k = 4; k >= 0; k = k - 1) begin
      if (stage_valid[k]) begin
        stage_first = 5'd1 << k;
        stage_first_data = stage_data[SLOT_BITS*k +: SLOT_BITS];
      end
      if (candidate_valid[k]) begin
        candidate_first = 5'd1 << k;
        candidate_first_data = candidate_data[SLOT_BITS*k +: SLOT_BITS];
      end
    end
  end

  // REPORT SOURCE
  wire                 from_queue;
  wire                 from_stage;
  wire                 from_candidate;
  wire                 report;
  wire [SLOT_BITS-1:0] queue_data;
  wire [SLOT_BITS-1:0] report_data;
  wire [8*SLOT_BITS-1:0] slot_data;

  assign from_queue = queue_count != 4'd0;
  assign from_stage = ~from_queue & (|stage_valid);
  assign from_candidate = ~from_queue & ~(|stage_valid) & (|candidate_valid);
  assign report = from_queue | from_stage | from_candidate;
  assign queue_data = slot_data[queue_head*SLOT_BITS +: SLOT_BITS];
  assign report_data = from_queue ? queue_data : (from_stage ? stage_first_data : candidate_first_data);

  // QUEUE WRITES
  // The stage row moves into the queue behind the waiting reports, less the one reported.
  wire [4:0]  move;
  wire [14:0] preceding;
  wire [14:0] move_slot;
  wire [2:0]  tail_slot;
  wire [2:0]  moved;

  assign move = stage_valid & ~(from_stage ? stage_first : 5'd0);
  assign tail_slot = queue_head + queue_count[2:0];
  assign preceding[2:0] = 3'd0;

  generate
    for (j = 0; j < 5; j = j + 1) begin : g_move
      if (j > 0) begin : g_count
        assign preceding[3*j +: 3] = preceding[3*(j-1) +: 3] + {2'b00, move[j-1]};
      end
      assign move_slot[3*j +: 3] = tail_slot + preceding[3*j +: 3];
    end
  endgenerate

  assign moved = preceding[12 +: 3] + {2'b00, move[4]};

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      localparam [2:0] SLOT = s;
      wire [4:0]           hit;
      wire                 slot_clk;
      reg  [SLOT_BITS-1:0] data;
      reg  [SLOT_BITS-1:0] write_data;
      integer              n;

      for (j = 0; j < 5; j = j + 1) begin : g_hit
        assign hit[j] = move[j] & (move_slot[3*j +: 3] == SLOT);
      end

      always @(*) begin
        write_data = {SLOT_BITS{1'b0}};
        for (n = 0; n < 5; n = n + 1)
          write_data = write_data | ({SLOT_BITS{hit[n]}} & stage_data[SLOT_BITS*n +: SLOT_BITS]);
      end

      amu_clock_gate u_gate (
        .clk         (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= write_data;
      end

      assign slot_data[s*SLOT_BITS +: SLOT_BITS] = data;
    end
  endgenerate

  // QUEUE POINTERS
  wire queue_enable;
  wire queue_clk;

  assign queue_enable = reset | from_queue | (|stage_valid);

  amu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (reset) begin
      queue_head <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head <= queue_head + {2'b00, from_queue};
      queue_count <= queue_count + {1'b0, moved} - {3'b000, from_queue};
    end
  end

  // STAGE ROW
  // This gate and the report gate open on any column write, ahead of the completion
  // decision, to keep that decision off the clock gate enables.
  wire stage_enable;
  wire stage_clk;

  assign stage_enable = reset | (|stage_valid) | candidate_possible;

  amu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (reset) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= candidate_valid & ~(from_candidate ? candidate_first : 5'd0);
    end
  end

  always @(posedge stage_clk) begin
    stage_data <= candidate_data;
  end

  // REPORT REGISTER
  reg        report_valid;
  reg  [1:0] report_port;
  reg  [5:0] report_entry;
  wire       report_clk;

  amu_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (reset | report_valid | from_queue | (|stage_valid) | candidate_possible),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always @(posedge report_clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      report_port <= 2'd0;
      report_entry <= 6'd0;
    end else begin
      report_valid <= report;
      report_port <= report_data[7:6];
      report_entry <= report_data[5:0];
    end
  end

  assign done_valid = report_valid;
  assign done_port = report_port;
  assign done_entry = report_entry;

endmodule

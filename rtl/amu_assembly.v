// Response assembly buffer with column arbiters, completion, ready lists and readout.
module amu_assembly #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                scan_en,

  input  wire                alloc_valid,
  input  wire [3:0]          alloc_mask,
  input  wire [15:0]         alloc_tag,
  input  wire [1:0]          alloc_port,
  input  wire                spare_alloc_error,
  output wire                entry_available,
  output wire [5:0]          free_entry,
  output wire                completion_space,

  input  wire [LANES-1:0]    lane_valid,
  input  wire [64*LANES-1:0] lane_value,
  input  wire [6*LANES-1:0]  lane_entry,
  input  wire [2*LANES-1:0]  lane_index,
  input  wire [10*LANES-1:0] lane_age,
  input  wire [LANES-1:0]    spare_lane_unchanged,
  output wire [LANES-1:0]    lane_pop,

  output wire                rsp_done_valid,
  output wire [1:0]          rsp_done_port,
  input  wire                rsp_grant_valid,
  input  wire [1:0]          rsp_grant_port,
  output wire                rsp_valid,
  output wire [1:0]          rsp_port,
  output wire [287:0]        rsp_flit
);

  localparam ENTRIES = 64;

  wire [ENTRIES-1:0]   entry_free;
  wire [4*ENTRIES-1:0] entry_remaining;
  wire [2*ENTRIES-1:0] entry_port;
  wire [4*ENTRIES-1:0] spare_entry_unchanged;
  wire [6*ENTRIES-1:0] entry_next;

  // FREE ENTRY
  reg     [5:0] lowest_free;
  integer       i;

  always @(*) begin
    lowest_free = 6'd0;
    for (i = ENTRIES - 1; i >= 0; i = i - 1)
      if (entry_free[i])
        lowest_free = i[5:0];
  end

  assign entry_available = |entry_free;
  assign free_entry = lowest_free;

  // AGE ORDER
  // Lane l beats lane m when m's head is not strictly older, so every column has one winner.
  // Ages are compared as 10-bit signed differences, which is exact for heads dispatched within
  // 512 packets of each other. Beyond that the order only decides which result is written first.
  wire [LANES*LANES-1:0] beats;

  genvar l;
  genvar m;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_order
      for (m = 0; m < LANES; m = m + 1) begin : g_pair
        if (l < m) begin : g_lower
          wire [9:0] difference;

          assign difference = lane_age[10*m +: 10] - lane_age[10*l +: 10];
          assign beats[LANES*l + m] = ~difference[9];
        end else if (l > m) begin : g_higher
          assign beats[LANES*l + m] = ~beats[LANES*m + l];
        end else begin : g_self
          assign beats[LANES*l + m] = 1'b1;
        end
      end
    end
  endgenerate

  // COLUMN ARBITERS
  // Writes wait while the completion queue could not take all that they complete.
  wire [3:0]           column_valid;
  wire [23:0]          column_entry;
  wire [255:0]         column_value;
  wire [3:0]           spare_column_unchanged;
  wire [4*LANES-1:0]   column_grant;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_column
      localparam [1:0] COLUMN = c;
      wire [LANES-1:0] request;
      wire [LANES-1:0] grant;
      reg  [5:0]       winner_entry;
      reg  [63:0]      winner_value;
      integer          n;

      for (l = 0; l < LANES; l = l + 1) begin : g_request
        assign request[l] = lane_valid[l] & (lane_index[2*l +: 2] == COLUMN) & completion_space;
      end

      for (l = 0; l < LANES; l = l + 1) begin : g_grant
        assign grant[l] = request[l] & (&(~request | beats[LANES*l +: LANES]));
      end

      always @(*) begin
        winner_entry = 6'd0;
        winner_value = 64'd0;
        for (n = 0; n < LANES; n = n + 1) begin
          winner_entry = winner_entry | ({6{grant[n]}} & lane_entry[6*n +: 6]);
          winner_value = winner_value | ({64{grant[n]}} & lane_value[64*n +: 64]);
        end
      end

      assign column_valid[c] = |grant;
      assign column_entry[6*c +: 6] = winner_entry;
      assign column_value[64*c +: 64] = winner_value;
      assign spare_column_unchanged[c] = |(grant & spare_lane_unchanged);
      assign column_grant[LANES*c +: LANES] = grant;
    end
  endgenerate

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_pop
      assign lane_pop[l] = column_grant[l] | column_grant[LANES + l]
                         | column_grant[2*LANES + l] | column_grant[3*LANES + l];
    end
  endgenerate

  // LANE HEAD LOOKUPS
  // The remaining flags and port of every lane head's entry are read in parallel with the
  // arbiters, and same-entry matches between heads are found there too.
  wire [4*LANES-1:0]     head_remaining;
  wire [2*LANES-1:0]     head_port;
  wire [LANES*LANES-1:0] same_entry;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lookup
      assign head_remaining[4*l +: 4] = entry_remaining[4*lane_entry[6*l +: 6] +: 4];
      assign head_port[2*l +: 2] = entry_port[2*lane_entry[6*l +: 6] +: 2];

      for (m = 0; m < LANES; m = m + 1) begin : g_same
        if (l < m) begin : g_lower
          assign same_entry[LANES*l + m] = lane_entry[6*l +: 6] == lane_entry[6*m +: 6];
        end else if (l > m) begin : g_higher
          assign same_entry[LANES*l + m] = same_entry[LANES*m + l];
        end else begin : g_self
          assign same_entry[LANES*l + m] = 1'b1;
        end
      end
    end
  endgenerate

  // COMPLETION
  // A written result completes its entry when this cycle's writes to that entry cover every
  // element that remains. Where several columns finish one entry together, the lowest column
  // reports it.
  wire [LANES-1:0] lane_done;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_done
      reg     [3:0] covered;
      reg           lower_writer;
      integer       n;

      always @(*) begin
        covered = 4'd0;
        lower_writer = 1'b0;
        for (n = 0; n < LANES; n = n + 1) begin
          if (lane_pop[n] & same_entry[LANES*l + n])
            covered = covered | (4'd1 << lane_index[2*n +: 2]);
          if (lane_pop[n] & same_entry[LANES*l + n] & (lane_index[2*n +: 2] < lane_index[2*l +: 2]))
            lower_writer = 1'b1;
        end
      end

      assign lane_done[l] = lane_pop[l] & ((head_remaining[4*l +: 4] & ~covered) == 4'd0) & ~lower_writer;
    end
  endgenerate

  wire [4:0]  candidate_valid;
  wire [29:0] candidate_entry;
  wire [9:0]  candidate_port;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_candidate
      reg     [1:0] port;
      integer       n;

      always @(*) begin
        port = 2'd0;
        for (n = 0; n < LANES; n = n + 1)
          port = port | ({2{column_grant[LANES*c + n]}} & head_port[2*n +: 2]);
      end

      assign candidate_valid[c] = |(column_grant[LANES*c +: LANES] & lane_done);
      assign candidate_entry[6*c +: 6] = column_entry[6*c +: 6];
      assign candidate_port[2*c +: 2] = port;
    end
  endgenerate

  // A packet without elements is complete at allocation.
  assign candidate_valid[4] = alloc_valid & (alloc_mask == 4'd0);
  assign candidate_entry[24 +: 6] = free_entry;
  assign candidate_port[8 +: 2] = alloc_port;

  wire       report_valid;
  wire [1:0] report_port;
  wire [5:0] report_entry;

  amu_completion_queue u_completions (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .candidate_valid    (candidate_valid),
    .candidate_entry    (candidate_entry),
    .candidate_port     (candidate_port),
    .candidate_possible ((|column_valid) | alloc_valid),
    .space              (completion_space),
    .done_valid         (report_valid),
    .done_port          (report_port),
    .done_entry         (report_entry)
  );

  assign rsp_done_valid = report_valid;
  assign rsp_done_port = report_port;

  // READY LISTS
  // Each port's list keeps its head, the entry after it and its tail in registers, so a grant
  // only steers a head onto the SRAM address and a pop moves registers. A reported entry joins
  // its list at the edge after the report, which is still before the top can grant it.
  wire [23:0] list_head;
  wire [23:0] list_tail;
  wire [27:0] list_count;
  wire [5:0]  read_entry;
  wire        link_valid;
  wire [5:0]  link_entry;

  assign read_entry = list_head[6*rsp_grant_port +: 6];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_list
      localparam [1:0] PORT = p;
      reg  [5:0] head;
      reg  [5:0] second;
      reg  [5:0] tail;
      reg  [6:0] count;
      wire [5:0] third;
      wire       append;
      wire       pop;
      wire       list_clk;

      assign third = entry_next[6*second +: 6];
      assign append = report_valid & (report_port == PORT);
      assign pop = rsp_grant_valid & (rsp_grant_port == PORT);

      amu_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | append | pop),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
      );

      always @(posedge list_clk) begin
        if (reset) begin
          head <= 6'd0;
          second <= 6'd0;
          tail <= 6'd0;
          count <= 7'd0;
        end else begin
          if (pop)
            head <= (count == 7'd1) ? report_entry : second;
          else if (append & (count == 7'd0))
            head <= report_entry;
          if (pop)
            second <= (count > 7'd2) ? third : report_entry;
          else if (append & (count == 7'd1))
            second <= report_entry;
          if (append)
            tail <= report_entry;
          count <= count + {6'd0, append} - {6'd0, pop};
        end
      end

      assign list_head[6*p +: 6] = head;
      assign list_tail[6*p +: 6] = tail;
      assign list_count[7*p +: 7] = count;
    end
  endgenerate

  assign link_valid = report_valid & (list_count[7*report_port +: 7] != 7'd0);
  assign link_entry = list_tail[6*report_port +: 6];

  // READ STAGE
  reg        read_valid;
  reg  [1:0] read_port;
  reg  [5:0] read_slot;
  wire       read_control_clk;
  wire       read_clk;

  amu_clock_gate u_read_control_gate (
    .clk         (clk),
    .enable      (reset | rsp_grant_valid | read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_control_clk)
  );

  amu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rsp_grant_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_control_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_port <= 2'd0;
    end else begin
      read_valid <= rsp_grant_valid;
      read_port <= rsp_grant_port;
    end
  end

  always @(posedge read_clk) begin
    read_slot <= read_entry;
  end

  // ENTRY STATE
  genvar t;
  generate
    for (t = 0; t < ENTRIES; t = t + 1) begin : g_entry
      localparam [5:0] ENTRY = t;
      reg        free;
      reg  [3:0] remaining;
      reg  [1:0] port;
      reg  [3:0] spare_unchanged;   // ECO spare, low in the base revision
      reg  [5:0] next;
      wire       alloc_hit;
      wire [3:0] written;
      wire       read_hit;
      wire       link_hit;
      wire       entry_clk;

      assign alloc_hit = alloc_valid & (free_entry == ENTRY);
      assign read_hit = read_valid & (read_slot == ENTRY);
      assign link_hit = link_valid & (link_entry == ENTRY);

      for (c = 0; c < 4; c = c + 1) begin : g_written
        assign written[c] = column_valid[c] & (column_entry[6*c +: 6] == ENTRY);
      end

      amu_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | alloc_hit | (|written) | read_hit | link_hit),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // The entry is freed at the edge after its readout, so its header is written again no
      // earlier than two edges after the read.
      always @(posedge entry_clk) begin
        if (reset) begin
          free <= 1'b1;
          remaining <= 4'd0;
          spare_unchanged <= 4'd0;
        end else begin
          free <= alloc_hit ? 1'b0 : (free | read_hit);
          remaining <= alloc_hit ? alloc_mask : (remaining & ~written);
          spare_unchanged <= alloc_hit ? 4'd0 : ((spare_unchanged & ~written) | (spare_column_unchanged & written));
        end
      end

      always @(posedge entry_clk) begin
        if (alloc_hit)
          port <= alloc_port;
        if (link_hit)
          next <= report_entry;
      end

      assign entry_free[t] = free;
      assign entry_remaining[4*t +: 4] = remaining;
      assign entry_port[2*t +: 2] = port;
      assign spare_entry_unchanged[4*t +: 4] = spare_unchanged;
      assign entry_next[6*t +: 6] = next;
    end
  endgenerate

  // MEMORIES
  // Four result columns and the header column, all read at the edge after a grant.
  wire [63:0]  header_write_data;
  wire [63:0]  header_data;
  wire [255:0] result_data;

  assign header_write_data = {39'd0, spare_alloc_error, 4'd0, alloc_mask, alloc_tag};

  amu_sram_64x64 u_header (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (rsp_grant_valid),
    .read_address  (read_entry),
    .read_data     (header_data),
    .write_enable  (alloc_valid),
    .write_address (free_entry),
    .write_data    (header_write_data)
  );

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_memory
      amu_sram_64x64 u_result (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (rsp_grant_valid),
        .read_address  (read_entry),
        .read_data     (result_data[64*c +: 64]),
        .write_enable  (column_valid[c]),
        .write_address (column_entry[6*c +: 6]),
        .write_data    (column_value[64*c +: 64])
      );
    end
  endgenerate

  // RESPONSE REGISTER
  // Results of absent elements read stale column data and are forced to zero by the mask.
  reg  [1:0]   output_port;
  reg          output_valid;
  reg  [255:0] output_results;
  reg  [20:0]  output_header;
  reg  [3:0]   spare_rsp_unchanged;   // ECO spare, header unchanged field
  wire [3:0]   mask;
  wire [255:0] masked_results;
  wire         output_control_clk;
  wire         output_clk;

  assign mask = header_data[19:16];

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_mask
      assign masked_results[64*c +: 64] = {64{mask[c]}} & result_data[64*c +: 64];
    end
  endgenerate

  amu_clock_gate u_output_control_gate (
    .clk         (clk),
    .enable      (reset | read_valid | output_valid),
    .test_enable (scan_en),
    .gated_clk   (output_control_clk)
  );

  amu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_control_clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_port <= 2'd0;
    end else begin
      output_valid <= read_valid;
      output_port <= read_port;
    end
  end

  always @(posedge output_clk) begin
    output_results <= masked_results;
    output_header <= {header_data[24], header_data[19:0]};
    spare_rsp_unchanged <= spare_entry_unchanged[4*read_slot +: 4];
  end

  assign rsp_valid = output_valid;
  assign rsp_port = output_port;
  assign rsp_flit = {output_results, 7'd0, output_header[20], spare_rsp_unchanged, output_header[19:0]};

endmodule

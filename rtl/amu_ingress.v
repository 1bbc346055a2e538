// Ingress of one request port: input register, 64-packet buffer and one list for each bank.
module amu_ingress (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire          req_valid,
  input  wire [351:0]  req_flit,
  output wire          req_ready,
  output wire          req_credit,

  output wire          input_valid,
  output wire [1:0]    input_bank,
  output wire [351:0]  input_flit,          // capture path
  output wire [351:0]  read_flit,           // refill path
  input  wire [9:0]    arrival_stamp,

  output wire [3:0]    front_valid,         // list b holds a packet
  output wire [3:0]    front_ready,         // its first packet is in the head register or the read data
  output wire [3:0]    front_reading,       // its first packet is in the read data
  output wire [39:0]   front_stamp,
  output wire [3:0]    second_valid,        // list b holds a second packet
  output wire [39:0]   second_stamp,
  output wire [3:0]    bypass_candidate,    // the input packet would be the first of the empty list b

  output wire [3:0]    head_from_next,      // head and next register loads, in the request switch
  output wire [3:0]    head_from_read,
  output wire [3:0]    head_from_input,
  output wire [3:0]    next_from_read,
  output wire [3:0]    next_from_input,

  input  wire [3:0]    grant,               // the first packet of list b leaves
  input  wire [3:0]    urgent               // after this cycle, list b's first packet is its bank's oldest
);

  genvar b;
  genvar e;
  genvar m;
  integer k;

  // STATE
  // The first packet of a list is in the head register, in the read data of this cycle or in
  // the buffer, and the second one likewise with the next register. Packets further back
  // are always in the buffer, which keeps them as a linked list.
  reg         ready;
  reg         in_valid;
  reg [351:0] in_flit;
  reg         credit;
  reg [6:0]   credits_owed;         // packets that left and whose credit is not yet returned
  reg [2:0]   left_last;            // packets that left at the last edge
  reg         release_valid;        // an entry was allocated to a packet that went to a register
  reg [5:0]   release_entry;
  reg [63:0]  free_entries;
  reg [5:0]   alloc_index;
  reg [3:0]   first_valid;
  reg [3:0]   second_held;          // second_valid of the output, registered
  reg [3:0]   head_full;
  reg [3:0]   head_reading;
  reg [3:0]   next_full;
  reg [3:0]   next_reading;
  reg [3:0]   list_valid;           // packets in the buffer
  reg [23:0]  list_head;
  reg [23:0]  list_tail;
  reg [39:0]  stamp_of_list_head;
  reg [3:0]   after_valid;          // the buffer holds an entry after its list head
  reg [23:0]  after_entry;
  reg [39:0]  after_stamp;
  reg [3:0]   after_pending;        // the list head moved at the last edge, after_* follows now
  reg [5:0]   read_entry;

  wire [383:0] next_entries;
  wire [639:0] entry_stamps;
  wire [383:0] read_word;
  wire [39:0]  first_stamp;
  wire [39:0]  second_stamp_held;

  // READY
  wire ready_clk;

  amu_clock_gate u_gate_ready (
    .clk         (clk),
    .enable      (reset | ~ready),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always @(posedge ready_clk) begin
    ready <= ~reset;
  end

  assign req_ready = ready;

  // INPUT REGISTER
  // A flit that arrives while ready is low is dropped, as the mesh stop holds no credit then.
  wire capture;
  wire capture_clk;

  assign capture = req_valid & ready;

  amu_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    in_flit <= req_flit;
  end

  assign input_valid = in_valid;
  assign input_bank = in_flit[9:8];
  assign input_flit = in_flit;

  // ENTRY AFTER THE LIST HEAD
  // Each buffer list keeps its second entry and stamp in registers, so a list head taken by
  // a read is replaced at once. The successor of the new head is looked up in the cycle
  // after, once for the port, since a port reads one entry a cycle.
  wire [5:0]  lookup_entry;
  wire [9:0]  lookup_stamp;
  reg  [3:0]  after_now_valid;
  reg  [23:0] after_now_entry;
  reg  [39:0] after_now_stamp;
  reg  [5:0]  moved_head;
  reg  [5:0]  moved_tail;

  always @(*) begin
    moved_head = 6'd0;
    moved_tail = 6'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (after_pending[k]) begin
        moved_head = moved_head | list_head[6*k +: 6];
        moved_tail = moved_tail | list_tail[6*k +: 6];
      end
    end
  end

  assign lookup_entry = next_entries[6*moved_head +: 6];
  assign lookup_stamp = entry_stamps[10*lookup_entry +: 10];

  always @(*) begin
    after_now_valid = after_valid;
    after_now_entry = after_entry;
    after_now_stamp = after_stamp;
    for (k = 0; k < 4; k = k + 1) begin
      if (after_pending[k]) begin
        after_now_valid[k] = list_valid[k] & (moved_head != moved_tail);
        after_now_entry[6*k +: 6] = lookup_entry;
        after_now_stamp[10*k +: 10] = lookup_stamp;
      end
    end
  end

  // LIST POSITIONS AFTER THIS CYCLE'S DEPARTURE
  wire [3:0] input_for;
  wire [3:0] leaves;                // the first packet leaves from a register or the read data
  wire [3:0] first_in_buffer;
  wire [3:0] second_registered;
  wire [3:0] second_in_buffer;
  wire [3:0] third_valid;
  wire [3:0] first_after;
  wire [3:0] second_after;
  wire [3:0] to_head;
  wire [3:0] to_next;
  wire [3:0] to_buffer;
  wire       needs_entry;

  assign input_for = {4{in_valid}} & (4'b0001 << in_flit[9:8]);
  assign leaves = grant & (head_full | head_reading);
  assign first_in_buffer = first_valid & ~head_full & ~head_reading;
  assign second_registered = next_full | next_reading;
  assign second_in_buffer = second_held & ~second_registered;
  assign third_valid = (second_in_buffer & after_now_valid) | (~second_in_buffer & list_valid);
  assign first_after = (leaves & second_held) | (~leaves & first_valid);
  assign second_after = (leaves & third_valid) | (~leaves & second_held);

  // A captured packet that is first or second after the departure goes to a register, on
  // the capture path. Every packet that finds its list in use takes an entry and is written
  // into the buffer, and the entry goes back a cycle later if the packet went to a register.
  assign to_head = input_for & ~first_after & ~(grant & ~first_valid);
  assign to_next = input_for & first_after & ~second_after;
  assign to_buffer = input_for & first_after & second_after;
  assign needs_entry = |(input_for & first_valid);

  assign front_valid = first_valid;
  assign front_ready = head_full | head_reading;
  assign front_reading = head_reading;
  assign front_stamp = first_stamp;
  assign second_valid = second_held;
  assign second_stamp = second_stamp_held;
  assign bypass_candidate = input_for & ~first_valid;

  assign head_from_next = leaves & next_full;
  assign head_from_read = (head_reading & ~grant) | (leaves & next_reading);
  assign head_from_input = to_head;
  // Read data for the next register is loaded even when it moves on to the head register in
  // the same cycle, which keeps the grant out of the load enable. next_full tells which.
  assign next_from_read = next_reading;
  assign next_from_input = to_next;

  // REFILL CHOICE
  // One buffer read a cycle: a missing first packet before a missing second one, and among
  // first packets one that is its bank's oldest, then the lowest bank. A packet written into
  // the buffer at the coming edge is not in the registered list yet, so it is never read at
  // the edge that writes it.
  wire [3:0] head_request;
  wire [3:0] next_request;
  wire [3:0] urgent_request;
  reg  [3:0] refill_head;
  reg  [3:0] refill_next;
  wire [3:0] refill;
  reg  [5:0] read_address;

  assign head_request = (leaves & second_in_buffer) | (~leaves & first_in_buffer);
  assign next_request = ~head_request & ((leaves & ~second_in_buffer & third_valid) | (~leaves & second_in_buffer));
  assign urgent_request = head_request & urgent;

  always @(*) begin
    refill_head = 4'b0000;
    refill_next = 4'b0000;
    for (k = 3; k >= 0; k = k - 1) begin
      if (next_request[k])
        refill_next = 4'b0001 << k;
    end
    for (k = 3; k >= 0; k = k - 1) begin
      if (head_request[k]) begin
        refill_head = 4'b0001 << k;
        refill_next = 4'b0000;
      end
    end
    for (k = 3; k >= 0; k = k - 1) begin
      if (urgent_request[k])
        refill_head = 4'b0001 << k;
    end
  end

  assign refill = refill_head | refill_next;

  always @(*) begin
    read_address = 6'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (refill[k])
        read_address = read_address | list_head[6*k +: 6];
    end
  end

  // FREE LIST
  // The entry for the next capture is chosen a cycle ahead from the next free bitmap, so the
  // search is off the capture path.
  wire [63:0] alloc_onehot;
  wire [63:0] free_next;
  reg  [7:0]  group_free;
  reg  [2:0]  group_first;
  reg  [7:0]  group_bits;
  reg  [2:0]  bit_first;

  assign alloc_onehot = 64'd1 << alloc_index;
  assign free_next = (free_entries & ~(alloc_onehot & {64{needs_entry}})) |
                     ({63'd0, |(head_reading | next_reading)} << read_entry) |
                     ({63'd0, release_valid} << release_entry);

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      group_free[k] = |free_next[8*k +: 8];
    end
    group_first = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (group_free[k])
        group_first = k[2:0];
    end
    group_bits = free_next[8*group_first +: 8];
    bit_first = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (group_bits[k])
        bit_first = k[2:0];
    end
  end

  // BUFFER LIST UPDATE
  // A read takes the list head and the registered second entry becomes the head. A packet
  // for the buffer is linked at the tail, or starts the list when it is empty or its only
  // entry is read in this cycle.
  reg [3:0]  list_valid_next;
  reg [23:0] list_head_next;
  reg [23:0] list_tail_next;
  reg [39:0] list_stamp_next;
  reg [3:0]  after_valid_next;
  reg [23:0] after_entry_next;
  reg [39:0] after_stamp_next;
  reg [3:0]  after_pending_next;
  reg        link;
  reg [5:0]  link_index;

  always @(*) begin
    list_valid_next = list_valid;
    list_head_next = list_head;
    list_tail_next = list_tail;
    list_stamp_next = stamp_of_list_head;
    after_valid_next = after_now_valid;
    after_entry_next = after_now_entry;
    after_stamp_next = after_now_stamp;
    after_pending_next = 4'b0000;
    link = 1'b0;
    link_index = 6'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (refill[k]) begin
        list_valid_next[k] = after_now_valid[k];
        list_head_next[6*k +: 6] = after_now_entry[6*k +: 6];
        list_stamp_next[10*k +: 10] = after_now_stamp[10*k +: 10];
        after_pending_next[k] = 1'b1;
      end
      if (to_buffer[k] & list_valid[k] & (~refill[k] | after_now_valid[k])) begin
        link = 1'b1;
        link_index = list_tail[6*k +: 6];
        list_tail_next[6*k +: 6] = alloc_index;
      end
      if (to_buffer[k] & list_valid[k] & ~refill[k] & (list_head[6*k +: 6] == list_tail[6*k +: 6])) begin
        after_valid_next[k] = 1'b1;
        after_entry_next[6*k +: 6] = alloc_index;
        after_stamp_next[10*k +: 10] = arrival_stamp;
        after_pending_next[k] = 1'b0;
      end
      if (to_buffer[k] & (~list_valid[k] | (refill[k] & ~after_now_valid[k]))) begin
        list_valid_next[k] = 1'b1;
        list_head_next[6*k +: 6] = alloc_index;
        list_tail_next[6*k +: 6] = alloc_index;
        list_stamp_next[10*k +: 10] = arrival_stamp;
        after_valid_next[k] = 1'b0;
        after_pending_next[k] = 1'b0;
      end
    end
  end

  // CREDIT RETURN
  // Up to four packets of a port leave at one edge, and their credits go out one a cycle.
  wire [2:0] leaving;
  wire [7:0] owed_total;

  assign leaving = {2'd0, grant[0]} + {2'd0, grant[1]} + {2'd0, grant[2]} + {2'd0, grant[3]};
  assign owed_total = {1'b0, credits_owed} + {5'd0, left_last};

  // CONTROL REGISTERS
  wire control_clk;
  wire control_enable;

  assign control_enable = reset | req_valid | in_valid | credit | (|credits_owed) | (|left_last) |
                          release_valid | (|first_valid) | (|after_pending);

  amu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      credit <= 1'b0;
      credits_owed <= 7'd0;
      left_last <= 3'd0;
      release_valid <= 1'b0;
      release_entry <= 6'd0;
      free_entries <= {64{1'b1}};
      alloc_index <= 6'd0;
      first_valid <= 4'b0000;
      second_held <= 4'b0000;
      head_full <= 4'b0000;
      head_reading <= 4'b0000;
      next_full <= 4'b0000;
      next_reading <= 4'b0000;
      list_valid <= 4'b0000;
      list_head <= 24'd0;
      list_tail <= 24'd0;
      stamp_of_list_head <= 40'd0;
      after_valid <= 4'b0000;
      after_entry <= 24'd0;
      after_stamp <= 40'd0;
      after_pending <= 4'b0000;
      read_entry <= 6'd0;
    end else begin
      in_valid <= capture;
      credit <= owed_total != 8'd0;
      credits_owed <= owed_total[6:0] - {6'd0, owed_total != 8'd0};
      left_last <= leaving;
      release_valid <= needs_entry & ~(|to_buffer);
      release_entry <= alloc_index;
      free_entries <= free_next;
      alloc_index <= {group_first, bit_first};
      first_valid <= first_after | to_head;
      second_held <= second_after | to_next;
      head_full <= (leaves & second_registered) | (~leaves & (head_full | head_reading)) | to_head;
      head_reading <= refill_head;
      next_full <= (~grant & (next_full | next_reading)) | to_next;
      next_reading <= refill_next;
      list_valid <= list_valid_next;
      list_head <= list_head_next;
      list_tail <= list_tail_next;
      stamp_of_list_head <= list_stamp_next;
      after_valid <= after_valid_next;
      after_entry <= after_entry_next;
      after_stamp <= after_stamp_next;
      after_pending <= after_pending_next;
      read_entry <= read_address;
    end
  end

  assign req_credit = credit;

  // ENTRY LINKS AND STAMPS
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      localparam [5:0] ENTRY = e;
      reg [5:0] next_entry;
      reg [9:0] stamp;
      wire      link_clk;
      wire      stamp_clk;

      amu_clock_gate u_gate_link (
        .clk         (clk),
        .enable      (link & (link_index == ENTRY)),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
      );

      always @(posedge link_clk) begin
        next_entry <= alloc_index;
      end

      amu_clock_gate u_gate_stamp (
        .clk         (clk),
        .enable      (needs_entry & alloc_onehot[e]),
        .test_enable (scan_en),
        .gated_clk   (stamp_clk)
      );

      always @(posedge stamp_clk) begin
        stamp <= arrival_stamp;
      end

      assign next_entries[6*e +: 6] = next_entry;
      assign entry_stamps[10*e +: 10] = stamp;
    end
  endgenerate

  // PACKET BUFFER
  wire [383:0] write_word;
  wire [31:0]  read_word_unused;

  assign write_word = {32'd0, in_flit};

  generate
    for (m = 0; m < 6; m = m + 1) begin : g_sram
      amu_sram_64x64 u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (|refill),
        .read_address  (read_address),
        .read_data     (read_word[64*m +: 64]),
        .write_enable  (needs_entry),
        .write_address (alloc_index),
        .write_data    (write_word[64*m +: 64])
      );
    end
  endgenerate

  assign read_flit = read_word[351:0];
  assign read_word_unused = read_word[383:352];

  // STAMPS OF THE FIRST AND SECOND PACKETS
  // A packet in the buffer shows the stamp of the buffer's list head, which is the first
  // packet when that is in the buffer and otherwise the second.
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_list
      reg  [9:0] first;
      reg  [9:0] second;
      wire       first_clk;
      wire       second_clk;

      amu_clock_gate u_gate_first (
        .clk         (clk),
        .enable      (refill_head[b] | (leaves[b] & second_registered[b]) | to_head[b]),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
      );

      always @(posedge first_clk) begin
        if (refill_head[b])
          first <= stamp_of_list_head[10*b +: 10];
        else if (to_head[b])
          first <= arrival_stamp;
        else
          first <= second;
      end

      amu_clock_gate u_gate_second (
        .clk         (clk),
        .enable      (refill_next[b] | to_next[b]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      always @(posedge second_clk) begin
        if (refill_next[b])
          second <= stamp_of_list_head[10*b +: 10];
        else
          second <= arrival_stamp;
      end

      assign first_stamp[10*b +: 10] = first_in_buffer[b] ? stamp_of_list_head[10*b +: 10] : first;
      assign second_stamp_held[10*b +: 10] = second_registered[b] ? second : stamp_of_list_head[10*b +: 10];
    end
  endgenerate

endmodule

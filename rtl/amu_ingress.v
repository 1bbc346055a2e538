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
  output wire [3:0]    front_ready,         // its first packet is in a head register or the read data
  output wire [3:0]    front_reading,       // its first packet is in the read data
  output wire [39:0]   front_stamp,
  output wire [3:0]    second_valid,        // list b holds a second packet
  output wire [39:0]   second_stamp,
  output wire [3:0]    bypass_candidate,    // the input packet would be the first of the empty list b

  output wire [3:0]    front_slot,          // head register of list b that holds its first packet
  output wire [7:0]    slot_from_read,      // head register loads, [2*bank + slot]
  output wire [7:0]    slot_from_input,

  input  wire [3:0]    grant,               // the first packet of list b leaves, from registers
  input  wire [3:0]    bypass_taken,        // the input packet leaves for bank b on the capture path
  input  wire [3:0]    urgent               // list b's first packet is its bank's oldest
);

  genvar b;
  genvar e;
  genvar m;
  integer k;

  // STATE
  // Each list has two head registers in the request switch, used in turn, and front_slot
  // names the one that holds its first packet. A departure flips front_slot, and the
  // register that it frees can be loaded at the same edge. Packets behind the two registers
  // are in the buffer, which keeps them as a linked list. The request switch forms the grant
  // from its own registers, so every load, buffer write and read that follows it stays short.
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
  reg [3:0]   front_index;
  reg [7:0]   slot_full;            // [2*bank + slot]
  reg [7:0]   slot_reading;         // the slot's packet is in this cycle's read data
  reg [3:0]   front_busy;           // the first packet is in its head register or the read data
  reg [3:0]   second_busy;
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
  wire [639:0] next_stamps;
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
  // after, once for the port, since a port reads one entry a cycle. Every entry keeps the
  // stamp of its successor beside the link, so the lookup is a single 64-way selection.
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
  assign lookup_stamp = next_stamps[10*moved_head +: 10];

  always @(*) begin
    after_now_valid = after_valid;
    after_now_entry = after_entry;
    after_now_stamp = after_stamp;
    for (k = 0; k < 4; k = k + 1) begin
      if (after_pending[k]) begin
        after_now_valid[k] = moved_head != moved_tail;
        after_now_entry[6*k +: 6] = lookup_entry;
        after_now_stamp[10*k +: 10] = lookup_stamp;
      end
    end
  end

  // HEAD REGISTER STATE
  wire [3:0] input_for;
  wire [3:0] leaves;                // the first packet leaves from a head register or the read data
  wire [3:0] bypassed;              // the input packet leaves on the capture path
  wire [3:0] load_front;            // the input packet goes to the front head register
  wire [3:0] load_second;
  wire [3:0] load_freed;            // the input packet takes the register that this departure frees
  wire [3:0] first_in_buffer;
  wire [3:0] second_in_buffer;
  wire [3:0] third_valid;
  wire [3:0] first_after;
  wire [3:0] second_after;
  wire [3:0] input_kept;
  wire [3:0] to_buffer;

  assign input_for = {4{in_valid}} & (4'b0001 << in_flit[9:8]);

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_state
      assign front_reading[b] = slot_reading[2*b + front_index[b]];
    end
  endgenerate

  assign leaves = grant;
  assign bypassed = bypass_taken;
  assign first_in_buffer = first_valid & ~front_busy;
  assign second_in_buffer = second_held & ~second_busy;
  assign third_valid = (second_in_buffer & after_now_valid) | (~second_in_buffer & list_valid);
  assign first_after = (leaves & second_held) | (~leaves & first_valid);
  assign second_after = (leaves & third_valid) | (~leaves & second_held);

  // A captured packet goes to a head register when the buffer holds nothing of its list and a
  // register is free, or is freed by this cycle's departure. Otherwise it goes to the buffer.
  // The capture path still carries the packet past an empty list.
  assign load_front = input_for & ~front_busy & ~list_valid;
  assign load_second = input_for & front_busy & ~second_busy & ~list_valid;
  assign load_freed = input_for & front_busy & second_busy & ~list_valid & leaves;
  assign to_buffer = input_for & (list_valid | (front_busy & second_busy)) & ~load_freed;
  assign input_kept = input_for & ~bypassed;

  assign front_valid = first_valid;
  assign front_ready = front_busy;
  assign front_stamp = first_stamp;
  assign second_valid = second_held;
  assign second_stamp = second_stamp_held;
  assign bypass_candidate = input_for & ~first_valid;
  assign front_slot = front_index;

  // REFILL CHOICE
  // One buffer read a cycle: a missing first packet before a missing second one, and among
  // first packets one that is its bank's oldest, then the lowest bank. Missing means missing
  // after this cycle's departure. A packet written into the buffer at the coming edge is not
  // in the registered list yet, so it is never read at the edge that writes it.
  wire [3:0] head_request;
  wire [3:0] next_request;
  wire [3:0] urgent_request;
  reg  [3:0] refill_head;
  reg  [3:0] refill_next;
  wire [3:0] refill;
  wire [3:0] refill_front_slot;     // the read goes to the register that front_slot names
  wire [3:0] refill_other_slot;
  reg  [5:0] read_address;

  assign head_request = first_in_buffer | (leaves & ~second_busy & list_valid);
  assign next_request = (~leaves & front_busy & ~second_busy & list_valid) | (leaves & second_busy & list_valid);
  assign urgent_request = first_in_buffer & urgent;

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
  assign refill_front_slot = (refill_head & ~leaves) | (refill_next & leaves);
  assign refill_other_slot = (refill_head & leaves) | (refill_next & ~leaves);

  always @(*) begin
    read_address = 6'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (refill[k])
        read_address = read_address | list_head[6*k +: 6];
    end
  end

  // FREE LIST
  // The entry for the next capture is chosen a cycle ahead from the next free bitmap, so the
  // search is off the capture path. Every captured packet takes the entry, and it goes back a
  // cycle later if the packet did not go to the buffer, which keeps the bank field and the
  // grant out of the search. A free entry is always there, because a packet that leaves holds
  // its request credit for at least two more cycles, so the port never holds more than 63
  // entries when it captures.
  wire        needs_entry;
  wire [63:0] alloc_onehot;
  wire [63:0] free_next;
  reg  [7:0]  group_free;
  reg  [2:0]  group_first;
  reg  [7:0]  group_bits;
  reg  [2:0]  bit_first;

  assign needs_entry = in_valid;
  assign alloc_onehot = 64'd1 << alloc_index;
  assign free_next = (free_entries & ~(alloc_onehot & {64{needs_entry}})) |
                     ({63'd0, |slot_reading} << read_entry) |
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

  // HEAD REGISTER UPDATE
  // A slot that holds read data is filled at the edge even when its packet leaves in the same
  // cycle. The packet has then gone and the slot is marked empty, unless a capture or a new
  // read takes it. front_busy and second_busy repeat the state of the slots in the order of
  // the list, so the oldest-first search starts from registers.
  wire [7:0] slot_full_next;
  wire [7:0] slot_reading_next;
  wire [7:0] slot_from_refill;
  wire [3:0] front_index_next;
  wire [3:0] front_busy_next;
  wire [3:0] second_busy_next;

  assign front_index_next = front_index ^ leaves;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_slot
      for (m = 0; m < 2; m = m + 1) begin : g_side
        wire is_front;
        wire held;

        assign is_front = (m == 1) ? front_index[b] : ~front_index[b];
        assign held = slot_full[2*b + m] | slot_reading[2*b + m];
        assign slot_from_refill[2*b + m] = is_front ? refill_front_slot[b] : refill_other_slot[b];
        assign slot_from_input[2*b + m] = is_front ? (load_front[b] | load_freed[b]) : load_second[b];
        assign slot_from_read[2*b + m] = slot_reading[2*b + m];
        assign slot_reading_next[2*b + m] = slot_from_refill[2*b + m];
        assign slot_full_next[2*b + m] = is_front ? ((held & ~leaves[b]) | (load_front[b] & ~bypassed[b]) | load_freed[b]) :
                                                    (held | load_second[b]);
      end

      wire [1:0] busy_next;

      assign busy_next = slot_full_next[2*b +: 2] | slot_reading_next[2*b +: 2];
      assign front_busy_next[b] = busy_next[front_index_next[b]];
      assign second_busy_next[b] = busy_next[~front_index_next[b]];
    end
  endgenerate

  // CREDIT RETURN
  // Up to four packets of a port leave at one edge, and their credits go out one a cycle.
  wire [2:0] leaving;
  wire [7:0] owed_total;

  assign leaving = {2'd0, leaves[0] | bypassed[0]} + {2'd0, leaves[1] | bypassed[1]} +
                   {2'd0, leaves[2] | bypassed[2]} + {2'd0, leaves[3] | bypassed[3]};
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
      front_index <= 4'b0000;
      slot_full <= 8'd0;
      slot_reading <= 8'd0;
      front_busy <= 4'b0000;
      second_busy <= 4'b0000;
      list_valid <= 4'b0000;
      after_valid <= 4'b0000;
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
      first_valid <= first_after | input_kept;
      second_held <= second_after | (input_kept & first_after);
      front_index <= front_index_next;
      slot_full <= slot_full_next;
      slot_reading <= slot_reading_next;
      front_busy <= front_busy_next;
      second_busy <= second_busy_next;
      list_valid <= list_valid_next;
      after_valid <= after_valid_next;
      after_pending <= after_pending_next;
      read_entry <= read_address;
    end
  end

  // List pointers and stamps are read only under their valid bits, so they take no reset,
  // which keeps them off the late end of the reset tree.
  always @(posedge control_clk) begin
    list_head <= list_head_next;
    list_tail <= list_tail_next;
    stamp_of_list_head <= list_stamp_next;
    after_entry <= after_entry_next;
    after_stamp <= after_stamp_next;
  end

  assign req_credit = credit;

  // ENTRY LINKS
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      localparam [5:0] ENTRY = e;
      reg [5:0] next_entry;
      reg [9:0] next_stamp;
      wire      link_clk;

      amu_clock_gate u_gate_link (
        .clk         (clk),
        .enable      (link & (link_index == ENTRY)),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
      );

      always @(posedge link_clk) begin
        next_entry <= alloc_index;
        next_stamp <= arrival_stamp;
      end

      assign next_entries[6*e +: 6] = next_entry;
      assign next_stamps[10*e +: 10] = next_stamp;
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
        .write_enable  (|to_buffer),
        .write_address (alloc_index),
        .write_data    (write_word[64*m +: 64])
      );
    end
  endgenerate

  assign read_flit = read_word[351:0];
  assign read_word_unused = read_word[383:352];

  // STAMPS OF THE FIRST AND SECOND PACKETS
  // first and second hold the stamps of the packets in the two head registers, in the order of
  // the list. A register takes its packet's stamp with the packet's read or capture. A first or
  // second packet in the buffer shows the stamp of the buffer's list head, which is the first
  // packet when that is in the buffer and otherwise the second.
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_list
      reg  [9:0] first;
      reg  [9:0] second;
      wire [9:0] slot0_stamp;
      wire [9:0] slot1_stamp;
      wire [9:0] slot0_next;
      wire [9:0] slot1_next;
      wire       stamp_clk;

      assign slot0_stamp = front_index[b] ? second : first;
      assign slot1_stamp = front_index[b] ? first : second;
      assign slot0_next = slot_from_refill[2*b] ? stamp_of_list_head[10*b +: 10] :
                          slot_from_input[2*b] ? arrival_stamp : slot0_stamp;
      assign slot1_next = slot_from_refill[2*b + 1] ? stamp_of_list_head[10*b +: 10] :
                          slot_from_input[2*b + 1] ? arrival_stamp : slot1_stamp;

      amu_clock_gate u_gate_stamp (
        .clk         (clk),
        .enable      ((|slot_from_refill[2*b +: 2]) | (|slot_from_input[2*b +: 2]) | leaves[b]),
        .test_enable (scan_en),
        .gated_clk   (stamp_clk)
      );

      always @(posedge stamp_clk) begin
        first <= front_index_next[b] ? slot1_next : slot0_next;
        second <= front_index_next[b] ? slot0_next : slot1_next;
      end

      assign first_stamp[10*b +: 10] = front_busy[b] ? first : stamp_of_list_head[10*b +: 10];
      assign second_stamp_held[10*b +: 10] = second_busy[b] ? second : stamp_of_list_head[10*b +: 10];
    end
  endgenerate

endmodule

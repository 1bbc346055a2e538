// Eight-entry lane result queue, bypassed by the L3 result when it is empty.
module amu_result_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        push_valid,
  input  wire [63:0] push_value,
  input  wire [5:0]  push_entry,
  input  wire [1:0]  push_index,
  input  wire [9:0]  push_age,
  input  wire        spare_push_unchanged,

  output wire [3:0]  count,
  output wire        head_valid,
  output wire [63:0] head_value,
  output wire [5:0]  head_entry,
  output wire [1:0]  head_index,
  output wire [9:0]  head_age,
  output wire        spare_head_unchanged,
  input  wire        pop
);

  // The oldest result sits in a head register and the other seven in a circular buffer, so
  // the column arbiters see a register or the L3 result and no wide read multiplexer.
  localparam SLOT_BITS = 82;
  localparam SLOTS = 7;

  reg                  head_full;
  reg  [SLOT_BITS-1:0] head_data;
  reg                  spare_head_flag;   // ECO spare, low in the base revision
  reg  [2:0]           read_slot;
  reg  [2:0]           write_slot;
  reg  [2:0]           stored;

  wire [SLOT_BITS-1:0] push_data;

  assign push_data = {push_age, push_index, push_entry, push_value};
  assign count = {1'b0, stored} + {3'b000, head_full};

  // BUFFER SLOTS
  // Every L3 result behind a full head register is written into the tail slot. The issue gate
  // keeps that slot free, and the write enable does not wait for the column arbiters.
  wire [SLOTS*SLOT_BITS-1:0] slot_data;
  wire [SLOTS-1:0]           spare_slot_unchanged;
  wire                       slot_write;

  assign slot_write = push_valid & head_full;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      localparam [2:0] SLOT = s;
      wire slot_clk;
      reg  [SLOT_BITS-1:0] data;
      reg  spare_unchanged;

      amu_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write & (write_slot == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= push_data;
        spare_unchanged <= spare_push_unchanged;
      end

      assign slot_data[s*SLOT_BITS +: SLOT_BITS] = data;
      assign spare_slot_unchanged[s] = spare_unchanged;
    end
  endgenerate

  // HEAD
  assign head_valid = head_full | push_valid;
  assign head_value = head_full ? head_data[63:0] : push_value;
  assign head_entry = head_full ? head_data[69:64] : push_entry;
  assign head_index = head_full ? head_data[71:70] : push_index;
  assign head_age = head_full ? head_data[81:72] : push_age;
  assign spare_head_unchanged = head_full ? spare_head_flag : spare_push_unchanged;

  // HEAD REGISTER
  // It refills from the buffer when that holds a result, else from the L3 result.
  wire buffered;
  wire head_load;
  wire head_clk;

  assign buffered = stored != 3'd0;
  assign head_load = head_full ? pop : (push_valid & ~pop);

  amu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_data <= buffered ? slot_data[read_slot*SLOT_BITS +: SLOT_BITS] : push_data;
    spare_head_flag <= buffered ? spare_slot_unchanged[read_slot] : spare_push_unchanged;
  end

  // POINTERS
  wire       buffer_pop;
  wire       buffer_push;
  wire [2:0] read_next;
  wire [2:0] write_next;
  wire       control_enable;
  wire       control_clk;

  assign buffer_pop = head_full & pop & buffered;
  assign buffer_push = slot_write & ~(pop & ~buffered);
  assign read_next = (read_slot == SLOTS - 1) ? 3'd0 : read_slot + 3'd1;
  assign write_next = (write_slot == SLOTS - 1) ? 3'd0 : write_slot + 3'd1;
  assign control_enable = reset | push_valid | pop;

  amu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      head_full <= 1'b0;
      read_slot <= 3'd0;
      write_slot <= 3'd0;
      stored <= 3'd0;
    end else begin
      head_full <= head_full ? (~pop | buffered | push_valid) : (push_valid & ~pop);
      read_slot <= buffer_pop ? read_next : read_slot;
      write_slot <= buffer_push ? write_next : write_slot;
      stored <= stored + {2'b00, buffer_push} - {2'b00, buffer_pop};
    end
  end

endmodule

// Pending packet queue of 128 entries in SRAM with a two-entry output buffer.
module amu_pending_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         in_valid,
  input  wire [319:0] in_packet,

  output wire         head_valid,
  output wire [319:0] head_packet,
  input  wire         dispatch_valid
);

  reg  [6:0]   write_pointer;
  reg  [6:0]   read_pointer;
  reg  [7:0]   stored;            // written and not yet read
  reg          read_pending;      // read data arrives this cycle
  reg  [1:0]   buffer_count;
  reg  [319:0] buffer0;
  reg  [319:0] buffer1;

  // HEAD AND BYPASS
  // With nothing stored or in flight ahead of it, the input register feeds dispatch directly.
  wire queue_empty;
  wire bypass;
  wire buffered;

  assign queue_empty = (stored == 8'd0) & ~read_pending;
  assign buffered = buffer_count != 2'd0;
  assign bypass = in_valid & queue_empty & ~buffered;
  assign head_valid = buffered | bypass;
  assign head_packet = buffered ? buffer0 : in_packet;

  // ROUTING
  wire       buffer_pop;
  wire [1:0] buffer_left;
  wire       input_taken;
  wire       input_to_buffer;
  wire       input_to_memory;
  wire       read_issue;
  wire       buffer_load;

  assign buffer_pop = dispatch_valid & buffered;
  assign buffer_left = buffer_count - {1'b0, buffer_pop};
  assign input_taken = bypass & dispatch_valid;
  assign input_to_buffer = in_valid & queue_empty & ~input_taken & (buffer_left != 2'd2);
  assign input_to_memory = in_valid & ~input_taken & ~input_to_buffer;

  // A read is launched only when the buffer will have room for its data at the next edge.
  assign read_issue = (stored != 8'd0) & ({1'b0, buffer_left} + {2'b00, read_pending} < 3'd2);
  assign buffer_load = read_pending | input_to_buffer;

  // QUEUE MEMORY
  wire [319:0] read_data;

  genvar b;
  generate
    for (b = 0; b < 5; b = b + 1) begin : g_bank
      amu_sram_128x64 u_memory (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_issue),
        .read_address  (read_pointer),
        .read_data     (read_data[64*b +: 64]),
        .write_enable  (input_to_memory),
        .write_address (write_pointer),
        .write_data    (in_packet[64*b +: 64])
      );
    end
  endgenerate

  // OUTPUT BUFFER
  wire [319:0] load_data;
  wire         shift;
  wire         load_first;
  wire         load_second;
  wire         first_clk;
  wire         second_clk;

  assign load_data = read_pending ? read_data : in_packet;
  assign shift = buffer_pop & (buffer_count == 2'd2);
  assign load_first = buffer_load & (buffer_left == 2'd0);
  assign load_second = buffer_load & (buffer_left == 2'd1);

  amu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (shift | load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  amu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge first_clk) begin
    buffer0 <= shift ? buffer1 : load_data;
  end

  always @(posedge second_clk) begin
    buffer1 <= load_data;
  end

  // POINTERS
  wire control_enable;
  wire control_clk;

  assign control_enable = reset | in_valid | read_pending | buffered | (stored != 8'd0);

  amu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      write_pointer <= write_pointer + {6'd0, input_to_memory};
      read_pointer <= read_pointer + {6'd0, read_issue};
      stored <= stored + {7'd0, input_to_memory} - {7'd0, read_issue};
      read_pending <= read_issue;
      buffer_count <= buffer_left + {1'b0, buffer_load};
    end
  end

endmodule

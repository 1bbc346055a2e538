// Four-entry lane input FIFO that takes up to four elements of one packet in a cycle.
module amu_lane_fifo (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         dispatch_valid,
  input  wire [3:0]   element_select,    // element e goes to this lane
  input  wire [7:0]   element_rank,      // its place among the packet's elements for one lane
  input  wire [27:0]  element_word,
  input  wire [255:0] element_operand,
  input  wire [1:0]   packet_opcode,
  input  wire [5:0]   packet_entry,
  input  wire [9:0]   packet_age,
  output wire         accept,

  input  wire         pop,
  output wire         head_valid,
  output wire [6:0]   head_word,
  output wire [63:0]  head_operand,
  output wire [1:0]   head_index,
  output wire [1:0]   head_opcode,
  output wire [5:0]   head_entry,
  output wire [9:0]   head_age
);

  localparam SLOT_BITS = 91;

  reg  [1:0] head_slot;
  reg  [2:0] count;

  // ROOM CHECK
  // The pop of this cycle counts as room, so a full FIFO that issues can take one element.
  wire [2:0] need;
  wire [2:0] room;

  assign need = {2'b00, element_select[0]} + {2'b00, element_select[1]}
              + {2'b00, element_select[2]} + {2'b00, element_select[3]};
  assign room = 3'd4 - count + {2'b00, pop};
  assign accept = need <= room;

  // WRITE POSITIONS
  wire [1:0] tail_slot;
  wire [3:0] push;
  wire [7:0] push_slot;

  assign tail_slot = head_slot + count[1:0];

  genvar e;
  genvar s;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_position
      assign push[e] = dispatch_valid & element_select[e];
      assign push_slot[2*e +: 2] = tail_slot + element_rank[2*e +: 2];
    end
  endgenerate

  // SLOTS
  wire [4*SLOT_BITS-1:0] slot_data;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      localparam [1:0] SLOT = s;
      wire [3:0] hit;
      wire       write;
      wire       slot_clk;
      wire [72:0] element_fields;
      reg  [SLOT_BITS-1:0] data;

      for (e = 0; e < 4; e = e + 1) begin : g_hit
        assign hit[e] = push[e] & (push_slot[2*e +: 2] == SLOT);
      end

      assign write = |hit;

      // Scatter crossbar, one element per slot
      assign element_fields = ({73{hit[0]}} & {2'd0, element_operand[0 +: 64],   element_word[0 +: 7]})
                            | ({73{hit[1]}} & {2'd1, element_operand[64 +: 64],  element_word[7 +: 7]})
                            | ({73{hit[2]}} & {2'd2, element_operand[128 +: 64], element_word[14 +: 7]})
                            | ({73{hit[3]}} & {2'd3, element_operand[192 +: 64], element_word[21 +: 7]});

      amu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= {packet_age, packet_entry, packet_opcode, element_fields};
      end

      assign slot_data[s*SLOT_BITS +: SLOT_BITS] = data;
    end
  endgenerate

  // HEAD
  wire [SLOT_BITS-1:0] head_data;

  assign head_data = slot_data[head_slot*SLOT_BITS +: SLOT_BITS];
  assign head_valid = count != 3'd0;
  assign head_word = head_data[6:0];
  assign head_operand = head_data[70:7];
  assign head_index = head_data[72:71];
  assign head_opcode = head_data[74:73];
  assign head_entry = head_data[80:75];
  assign head_age = head_data[90:81];

  // POINTERS
  wire [2:0] pushed;
  wire       control_enable;
  wire       control_clk;

  assign pushed = dispatch_valid ? need : 3'd0;
  assign control_enable = reset | dispatch_valid | pop;

  amu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      head_slot <= 2'd0;
      count <= 3'd0;
    end else begin
      head_slot <= head_slot + {1'b0, pop};
      count <= count + pushed - {2'b00, pop};
    end
  end

endmodule

// Reference model of the AMU tile: packet formats and execution in arrival order per word.
package amu_ref_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int WORDS = 1024;
  localparam int ELEMENTS = 4;
  localparam int LANES = 8;
  localparam int REQ_CREDITS = 64;
  localparam int RSP_CREDITS = 12;

  typedef bit [351:0] request_t;
  typedef logic [287:0] response_t;

  // FAILURE REPORTING
  class amu_report;
    static int     errors = 0;
    static longint cycle = 0;

    static function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      else if (errors == 31)
        $display("BENCH FAIL cycle %0d: further failures are counted and not printed", cycle);
    endfunction

    static function void note(string message);
      $display("NOTE cycle %0d: %s", cycle, message);
    endfunction
  endclass

  // REQUEST BUILDING
  function automatic request_t make_request(int opcode, bit [3:0] mask, int bank, int tag,
                                            bit [3:0][15:0] address, bit [3:0][63:0] operand,
                                            bit [5:0] reserved = 6'd0);
    request_t flit;
    flit = '0;
    flit[3:0] = opcode[3:0];
    flit[7:4] = mask;
    flit[9:8] = bank[1:0];
    flit[25:10] = tag[15:0];
    flit[31:26] = reserved;
    for (int e = 0; e < ELEMENTS; e++) begin
      flit[32 + 80 * e +: 16] = address[e];
      flit[48 + 80 * e +: 64] = operand[e];
    end
    return flit;
  endfunction

  // One element's operation on a word, as the Operations table gives it.
  function automatic bit [63:0] operate(int opcode, bit [63:0] old, bit [63:0] operand);
    case (opcode)
      0: return old + operand;
      1: return (operand < old) ? operand : old;
      2: return (old[31:0] == operand[31:0]) ? {old[63:32], operand[63:32]} : old;
      default: return old;
    endcase
  endfunction

  // PACKET
  class amu_packet;
    int             port;
    int             tag;
    int             bank;
    int             opcode;
    bit [3:0]       mask;
    bit [3:0][9:0]  index;
    bit [3:0][63:0] operand;
    bit [3:0][63:0] result;       // expected results
    bit [3:0]       known;        // results that the model can predict
    longint         arrival;      // capture edge
    int             lane_depth;   // most present elements in one lane
    request_t       flit;

    function void decode(int request_port, request_t value, longint edge_number);
      int per_lane [LANES];
      port = request_port;
      flit = value;
      arrival = edge_number;
      opcode = int'(value[3:0]);
      mask = value[7:4];
      bank = int'(value[9:8]);
      tag = int'(value[25:10]);
      lane_depth = 0;
      foreach (per_lane[l])
        per_lane[l] = 0;
      for (int e = 0; e < ELEMENTS; e++) begin
        index[e] = value[32 + 80 * e +: 10];
        operand[e] = value[48 + 80 * e +: 64];
        result[e] = '0;
        known[e] = 1'b1;
        if (mask[e]) begin
          per_lane[index[e] % LANES]++;
          if (per_lane[index[e] % LANES] > lane_depth)
            lane_depth = per_lane[index[e] % LANES];
        end
      end
    endfunction

    function string describe();
      return $sformatf("port %0d tag %0d bank %0d opcode %0d mask %b", port, tag, bank, opcode, mask);
    endfunction
  endclass

  // WORD STATE AND EXECUTION
  class amu_ref_model;
    bit [63:0] word  [BANKS][WORDS];
    bit        known [BANKS][WORDS];
    int        executed [16];   // elements run, by opcode
    int        changed [16];    // elements that changed their word, by opcode

    function new();
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < WORDS; i++) begin
          word[b][i] = '0;
          known[b][i] = 1'b0;
        end
      foreach (executed[o]) begin
        executed[o] = 0;
        changed[o] = 0;
      end
    endfunction

    // Elements run in element order, so two elements of one packet to one word see each other.
    function void execute(amu_packet packet);
      for (int e = 0; e < ELEMENTS; e++) begin
        if (packet.mask[e]) begin
          int        b;
          int        i;
          bit [63:0] old;
          bit        valid;
          b = packet.bank;
          i = int'(packet.index[e]);
          old = word[b][i];
          valid = known[b][i];
          packet.result[e] = old;
          packet.known[e] = valid;
          executed[packet.opcode]++;
          if (valid) begin
            word[b][i] = operate(packet.opcode, old, packet.operand[e]);
            if (word[b][i] != old)
              changed[packet.opcode]++;
          end
          else if (packet.opcode == 1 && packet.operand[e] == 0) begin
            // A min-reduce with operand 0 leaves 0 whatever the word held.
            word[b][i] = '0;
            known[b][i] = 1'b1;
          end
        end
      end
    endfunction

    // A packet lost in a core reset may have run on some of its words and not on others.
    function void forget(amu_packet packet);
      if (packet.opcode <= 2)
        for (int e = 0; e < ELEMENTS; e++)
          if (packet.mask[e])
            known[packet.bank][packet.index[e]] = 1'b0;
    endfunction

    function bit [63:0] peek(int bank, int index);
      return word[bank][index];
    endfunction

    function bit is_known(int bank, int index);
      return known[bank][index];
    endfunction
  endclass

endpackage

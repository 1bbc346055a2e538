// Scoreboard that checks every response of the AMU tile against the reference model.
package amu_scoreboard_pkg;
  import amu_ref_pkg::*;

  class amu_scoreboard;
    amu_ref_model model;
    amu_packet    outstanding [int];

    // Counts since the last counter clear, as the tile's counters should hold them
    int unsigned  req_count [PORTS];
    int unsigned  rsp_count [PORTS];
    int unsigned  bank_count [BANKS];
    int unsigned  bank_done [BANKS];

    // Responses per bank inside a window of edges
    longint       window_first;
    longint       window_last;
    int           window_count [BANKS];

    bit           check_latency;
    int           latency_max;
    int           latency_packets;

    bit           keep_observed;
    response_t    observed [int];

    int           requests;
    int           responses;

    function new(amu_ref_model reference);
      model = reference;
      window_first = -1;
      window_last = -1;
      check_latency = 1'b0;
      latency_max = 0;
      latency_packets = 0;
      keep_observed = 1'b0;
      requests = 0;
      responses = 0;
      clear_counts();
      foreach (window_count[b])
        window_count[b] = 0;
    endfunction

    static function int key(int port, int tag);
      return port * 65536 + tag;
    endfunction

    function void clear_counts();
      foreach (req_count[p]) begin
        req_count[p] = 0;
        rsp_count[p] = 0;
      end
      foreach (bank_count[b]) begin
        bank_count[b] = 0;
        bank_done[b] = 0;
      end
    endfunction

    function bit is_outstanding(int port, int tag);
      return outstanding.exists(key(port, tag));
    endfunction

    // CAPTURED REQUEST
    function void request(int port, request_t flit, longint edge_number);
      amu_packet packet;
      packet = new();
      packet.decode(port, flit, edge_number);
      if (outstanding.exists(key(port, packet.tag))) begin
        amu_report::fail($sformatf("port %0d tag %0d: bench sent a tag that is still outstanding", port, packet.tag));
        return;
      end
      model.execute(packet);
      outstanding[key(port, packet.tag)] = packet;
      req_count[port]++;
      bank_count[packet.bank]++;
      requests++;
    endfunction

    // ACCEPTED RESPONSE
    function void response(int port, response_t flit, longint edge_number);
      amu_packet packet;
      int        tag;
      longint    latency;
      int        limit;
      tag = int'(flit[15:0]);
      if (!outstanding.exists(key(port, tag))) begin
        amu_report::fail($sformatf("port %0d tag %0d: response with no outstanding request (header %h)",
                                   port, tag, flit[31:0]));
        return;
      end
      packet = outstanding[key(port, tag)];
      outstanding.delete(key(port, tag));
      responses++;
      rsp_count[port]++;
      bank_done[packet.bank]++;
      if (edge_number >= window_first && edge_number < window_last)
        window_count[packet.bank]++;
      if (keep_observed)
        observed[key(port, tag)] = flit;

      // Header
      if (flit[19:16] !== packet.mask)
        amu_report::fail($sformatf("%s: response mask %b", packet.describe(), flit[19:16]));
      if (flit[23:20] !== 4'b0000)
        amu_report::fail($sformatf("%s: unchanged field %b, expected 0 in the base revision",
                                   packet.describe(), flit[23:20]));
      if (flit[24] !== 1'b0)
        amu_report::fail($sformatf("%s: error bit set in the base revision", packet.describe()));
      if (flit[31:25] !== 7'd0)
        amu_report::fail($sformatf("%s: reserved header bits %b", packet.describe(), flit[31:25]));

      // Results
      for (int e = 0; e < ELEMENTS; e++) begin
        bit [63:0] value;
        value = flit[32 + 64 * e +: 64];
        if (!packet.mask[e]) begin
          if (value !== 64'd0)
            amu_report::fail($sformatf("%s: result %0d of an absent element is %h", packet.describe(), e, value));
        end
        else if (packet.known[e] && value !== packet.result[e])
          amu_report::fail($sformatf("%s: element %0d word %0d result %h, expected %h (arrival edge %0d)",
                                     packet.describe(), e, packet.index[e], value, packet.result[e],
                                     packet.arrival));
      end

      // Uncontended latency, from the request's cycle to the response's cycle
      latency = edge_number - packet.arrival;
      if (check_latency) begin
        latency_packets++;
        if (latency > latency_max)
          latency_max = int'(latency);
        if (packet.mask == 4'b0000) begin
          if (latency > 12)
            amu_report::fail($sformatf("%s: latency %0d cycles, at most 12 for mask 0",
                                       packet.describe(), latency));
        end
        else begin
          limit = 11 + packet.lane_depth;
          if (latency != limit)
            amu_report::fail($sformatf("%s: latency %0d cycles, expected %0d for %0d elements in one lane",
                                       packet.describe(), latency, limit, packet.lane_depth));
        end
      end
    endfunction

    // DIRECTED CHECKS
    // A result that a directed case predicts by hand, beside the model's own check.
    function void expect_result(int port, int tag, int element, bit [63:0] expected, string what);
      response_t flit;
      if (!observed.exists(key(port, tag))) begin
        amu_report::fail($sformatf("%s: no response seen for port %0d tag %0d", what, port, tag));
        return;
      end
      flit = observed[key(port, tag)];
      if (flit[32 + 64 * element +: 64] !== expected)
        amu_report::fail($sformatf("%s: port %0d tag %0d element %0d returned %0d, expected %0d",
                                   what, port, tag, element, flit[32 + 64 * element +: 64], expected));
    endfunction

    // Every packet held in the tile is lost, and its words may be partly updated.
    function void core_reset();
      foreach (outstanding[k])
        model.forget(outstanding[k]);
      outstanding.delete();
      clear_counts();
    endfunction

    function void list_outstanding(int most);
      int shown;
      shown = 0;
      foreach (outstanding[k]) begin
        if (shown < most)
          $display("NOTE outstanding %s, arrival edge %0d", outstanding[k].describe(), outstanding[k].arrival);
        shown++;
      end
    endfunction
  endclass

endpackage

// Mesh stop model: request credits, response acceptance and response credit return.
package amu_mesh_pkg;
  import amu_ref_pkg::*;

  class amu_mesh_model;
    // Behind two synchronizer stages and its own register, req_ready is first sampled low at
    // the fourth edge that sees rst_n low, and first sampled high at the third edge after the
    // first one that sees it high again. With test_mode high the pin drives the reset, so both
    // figures are two edges shorter.
    int       ready_onset;
    int       ready_rise;
    localparam int DUE_SLOTS = 256;

    // REQUEST SIDE
    request_t queue [PORTS][$];
    longint   earliest [PORTS][$];
    int       credits [PORTS];
    bit       ready_seen [PORTS];
    longint   ready_edge [PORTS];
    longint   first_send [PORTS];
    bit       ready_fault [PORTS];
    bit       ready_before [PORTS];    // req_ready was high when the core reset began
    int       flits_sent [PORTS];
    int       credit_pulses [PORTS];   // req_credit pulses since power-up
    bit       lost_armed [PORTS];      // send lost_flit while req_ready is still low
    request_t lost_flit [PORTS];
    longint   last_pulse [PORTS];

    // RESET
    bit       in_reset;
    int       reset_edges;
    longint   release_edge;

    // RESPONSE SIDE
    int       credit_delay [PORTS];    // 1 is the interface document's timing
    int       credit_jitter [PORTS];   // random extra delay, up to this many cycles
    bit       hold [PORTS];            // withhold every credit while set
    int       hold_allow [PORTS];      // credits still let through while held
    int       backlog [PORTS];
    int       due [PORTS][DUE_SLOTS];
    int       due_total [PORTS];
    int       tile_sent [PORTS];
    int       tile_usable [PORTS];
    longint   pulses [PORTS][$];
    longint   rsp_ready_edge [PORTS];

    // OUTPUTS FOR THE CYCLE THAT STARTS AT THIS EDGE
    bit       req_valid [PORTS];
    request_t req_flit [PORTS];
    bit       req_lost [PORTS];        // the flit is sent while req_ready is low
    bit       rsp_credit [PORTS];
    bit       rsp_ready [PORTS];
    bit       accepted [PORTS];

    // Window statistics for the workload
    longint   window_first;
    longint   window_last;
    int       window_sent [PORTS];
    int       window_no_credit [PORTS];
    int       window_no_rsp_credit [PORTS];

    function new();
      set_test_mode(1'b0);
      in_reset = 1'b1;
      reset_edges = 0;
      release_edge = 0;
      window_first = -1;
      window_last = -1;
      for (int p = 0; p < PORTS; p++) begin
        credit_delay[p] = 1;
        credit_jitter[p] = 0;
        hold[p] = 1'b0;
        hold_allow[p] = 0;
        ready_before[p] = 1'b0;
        lost_armed[p] = 1'b0;
        flits_sent[p] = 0;
        credit_pulses[p] = 0;
        last_pulse[p] = -1;
        window_sent[p] = 0;
        window_no_credit[p] = 0;
        window_no_rsp_credit[p] = 0;
        clear_port(p);
      end
    endfunction

    function void set_test_mode(bit on);
      ready_onset = on ? 2 : 4;
      ready_rise = on ? 1 : 3;
    endfunction

    function void clear_port(int p);
      credits[p] = 0;
      ready_seen[p] = 1'b0;
      ready_edge[p] = -1;
      first_send[p] = -1;
      ready_fault[p] = 1'b0;
      backlog[p] = 0;
      for (int s = 0; s < DUE_SLOTS; s++)
        due[p][s] = 0;
      due_total[p] = 0;
      tile_sent[p] = 0;
      tile_usable[p] = 0;
      pulses[p].delete();
      rsp_ready_edge[p] = -1;
      req_valid[p] = 1'b0;
      req_flit[p] = '0;
      req_lost[p] = 1'b0;
      rsp_credit[p] = 1'b0;
      rsp_ready[p] = 1'b0;
      accepted[p] = 1'b0;
    endfunction

    function void push(int p, request_t flit, longint not_before = 0);
      queue[p].push_back(flit);
      earliest[p].push_back(not_before);
    endfunction

    function void flush();
      for (int p = 0; p < PORTS; p++) begin
        queue[p].delete();
        earliest[p].delete();
      end
    endfunction

    function int queued(int p);
      return queue[p].size();
    endfunction

    function bit idle();
      for (int p = 0; p < PORTS; p++)
        if (queue[p].size() != 0 || backlog[p] != 0 || due_total[p] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit all_ready();
      for (int p = 0; p < PORTS; p++)
        if (!ready_seen[p])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit credits_home();
      for (int p = 0; p < PORTS; p++)
        if (credits[p] != REQ_CREDITS || tile_sent[p] != tile_usable[p] + pulses[p].size())
          return 1'b0;
      return 1'b1;
    endfunction

    // Response credits that the tile holds, counting pulses on their way to it.
    function int tile_credits(int p);
      return RSP_CREDITS - tile_sent[p] + tile_usable[p] + pulses[p].size();
    endfunction

    // Credits at rest: the mesh holds all 64 and the tile all 12 of every port.
    function void check_credits_home();
      for (int p = 0; p < PORTS; p++) begin
        if (credits[p] != REQ_CREDITS)
          amu_report::fail($sformatf("port %0d: mesh holds %0d request credits at rest, expected %0d",
                                     p, credits[p], REQ_CREDITS));
        if (tile_sent[p] != tile_usable[p] + pulses[p].size())
          amu_report::fail($sformatf("port %0d: %0d responses taken, %0d credits returned",
                                     p, tile_sent[p], tile_usable[p] + pulses[p].size()));
      end
    endfunction

    // One rising edge of clk. The inputs are the tile's outputs in the cycle that ends here.
    function void clock(longint edge_number, bit reset_n, bit [3:0] ready_in, bit [3:0] credit_in,
                        bit [3:0] valid_in);
      for (int p = 0; p < PORTS; p++)
        accepted[p] = 1'b0;

      // RESET
      if (!reset_n) begin
        if (!in_reset)
          reset_edges = 0;
        in_reset = 1'b1;
        reset_edges++;
        for (int p = 0; p < PORTS; p++) begin
          if (reset_edges == 1)
            ready_before[p] = ready_seen[p] && !ready_fault[p];
          if (reset_edges >= ready_onset && ready_in[p])
            amu_report::fail($sformatf("port %0d: req_ready high %0d edges into the core reset",
                                       p, reset_edges));
          if (reset_edges < ready_onset && ready_before[p] && !ready_in[p])
            amu_report::fail($sformatf("port %0d: req_ready low %0d edges into the core reset, before the reset reached it",
                                       p, reset_edges));
          if (reset_edges >= ready_onset && credit_in[p])
            amu_report::fail($sformatf("port %0d: req_credit pulse %0d edges into the core reset",
                                       p, reset_edges));
          if (reset_edges >= ready_onset && valid_in[p])
            amu_report::fail($sformatf("port %0d: response flit %0d edges into the core reset",
                                       p, reset_edges));
          clear_port(p);
        end
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = edge_number;
      end

      for (int p = 0; p < PORTS; p++) begin
        // REQUEST CREDITS
        if (!ready_seen[p]) begin
          if (credit_in[p])
            amu_report::fail($sformatf("port %0d: req_credit pulse before req_ready rose", p));
          if (ready_in[p]) begin
            if (edge_number - release_edge < ready_rise)
              amu_report::fail($sformatf("port %0d: req_ready high %0d edges after rst_n rose, before the reset left port %0d",
                                         p, edge_number - release_edge, p));
            ready_seen[p] = 1'b1;
            ready_edge[p] = edge_number;
            credits[p] = REQ_CREDITS;
            lost_armed[p] = 1'b0;
          end
          else if (edge_number - release_edge == ready_rise)
            amu_report::fail($sformatf("port %0d: req_ready still low %0d edges after rst_n rose",
                                       p, ready_rise));
        end
        else begin
          if (!ready_in[p] && !ready_fault[p]) begin
            amu_report::fail($sformatf("port %0d: req_ready fell outside a core reset", p));
            ready_fault[p] = 1'b1;
          end
          if (credit_in[p]) begin
            credits[p]++;
            credit_pulses[p]++;
            last_pulse[p] = edge_number;
            if (credits[p] > REQ_CREDITS)
              amu_report::fail($sformatf("port %0d: req_credit pulse with no flit outstanding", p));
          end
        end

        if (edge_number >= window_first && edge_number < window_last) begin
          if (credits[p] == 0)
            window_no_credit[p]++;
          if (tile_sent[p] - tile_usable[p] >= RSP_CREDITS)
            window_no_rsp_credit[p]++;
        end

        // REQUEST FLITS
        req_valid[p] = 1'b0;
        if (ready_seen[p] && credits[p] > 0 && queue[p].size() > 0 && earliest[p][0] <= edge_number) begin
          req_valid[p] = 1'b1;
          req_flit[p] = queue[p].pop_front();
          void'(earliest[p].pop_front());
          credits[p]--;
          flits_sent[p]++;
          if (edge_number >= window_first && edge_number < window_last)
            window_sent[p]++;
          if (first_send[p] < 0)
            first_send[p] = edge_number;
        end

        // A flit in the cycle that ends at the edge before req_ready rises must be dropped.
        req_lost[p] = 1'b0;
        if (!ready_seen[p] && lost_armed[p] && edge_number - release_edge == ready_rise - 2) begin
          req_valid[p] = 1'b1;
          req_flit[p] = lost_flit[p];
          req_lost[p] = 1'b1;
          lost_armed[p] = 1'b0;
        end

        // RESPONSE FLITS
        // A pulse driven in cycle n is spent at the earliest in cycle n + 2, so the
        // flit that it pays for leaves the output register in cycle n + 3 or later.
        while (pulses[p].size() > 0 && pulses[p][0] + 3 <= edge_number - 1) begin
          void'(pulses[p].pop_front());
          tile_usable[p]++;
        end
        if (valid_in[p]) begin
          if (!rsp_ready[p]) begin
            if (reset_edges > ready_onset)
              amu_report::fail($sformatf("port %0d: response flit while rsp_ready is low", p));
          end
          else begin
            if (edge_number - 1 < rsp_ready_edge[p] + 2)
              amu_report::fail($sformatf("port %0d: response flit before the tile could sample rsp_ready", p));
            if (tile_sent[p] - tile_usable[p] >= RSP_CREDITS)
              amu_report::fail($sformatf("port %0d: response flit without a credit (%0d taken, %0d credits usable)",
                                         p, tile_sent[p], tile_usable[p] + RSP_CREDITS));
            tile_sent[p]++;
            accepted[p] = 1'b1;
            begin
              int delay;
              delay = credit_delay[p];
              if (credit_jitter[p] > 0)
                delay += $urandom_range(credit_jitter[p], 0);
              due[p][(edge_number + delay) % DUE_SLOTS]++;
              due_total[p]++;
            end
          end
        end

        // RESPONSE CREDITS
        backlog[p] += due[p][edge_number % DUE_SLOTS];
        due_total[p] -= due[p][edge_number % DUE_SLOTS];
        due[p][edge_number % DUE_SLOTS] = 0;
        rsp_credit[p] = 1'b0;
        if ((!hold[p] || hold_allow[p] > 0) && backlog[p] > 0) begin
          rsp_credit[p] = 1'b1;
          backlog[p]--;
          pulses[p].push_back(edge_number);
          if (hold[p])
            hold_allow[p]--;
        end

        if (!rsp_ready[p])
          rsp_ready_edge[p] = edge_number;
        rsp_ready[p] = 1'b1;
      end
    endfunction
  endclass

endpackage

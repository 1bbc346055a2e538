// Self-checking top-level testbench of the AMU tile.
module amu_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amu_ref_pkg::*;
  import amu_mesh_pkg::*;
  import amu_scoreboard_pkg::*;

  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] CONFIG_ADDRESS = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] REQ_COUNT_ADDRESS = 12'h010;
  localparam bit [11:0] BANK_COUNT_ADDRESS = 12'h030;
  localparam bit [31:0] ID_VALUE = 32'h414D_5501;

  localparam int CORE_RESET_EDGES = 20;      // minimum rst_n length in clk edges
  localparam int CORE_RESET_PCLK_EDGES = 3;  // and in pclk edges
  localparam int APB_RESET_EDGES = 4;        // minimum presetn length in pclk edges
  localparam int APB_FAST_WAITS = 1;
  localparam int APB_SNAPSHOT_WAITS = 6;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int CONFIG_SETTLE = 10;         // core cycles for a CONFIG write to take effect

  // A bank with its responses held takes its 128 pending packets, fills its 64 assembly
  // entries and has sent the 12 responses that the tile held credits for.
  localparam int BANK_CREDITS = 128;
  localparam int ASSEMBLY_ENTRIES = 64;
  localparam int ABSORBED = RSP_CREDITS + ASSEMBLY_ENTRIES + BANK_CREDITS;

  // CLOCKS AND RESETS
  real    clk_period;
  real    pclk_period;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  longint pclk_count;
  longint watchdog_cycles;
  string  test_name;
  int     seed;

  // DUT SIGNALS
  logic [3:0]   req_valid;
  logic [3:0]   req_lost;      // bench only: the flit is sent while req_ready is low
  logic [351:0] req_flit [PORTS];
  wire  [3:0]   req_ready;
  wire  [3:0]   req_credit;
  wire  [3:0]   rsp_valid;
  wire  [287:0] rsp_flit [PORTS];
  logic [3:0]   rsp_ready;
  logic [3:0]   rsp_credit;

  logic [511:0] pass_east_in;
  logic [511:0] pass_west_in;
  wire  [511:0] pass_east_out;
  wire  [511:0] pass_west_out;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         scan_en;
  logic         test_mode;
  logic [111:0] scan_in;
  wire  [111:0] scan_out;

  amu_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .req0_valid    (req_valid[0]),
    .req0_flit     (req_flit[0]),
    .req0_ready    (req_ready[0]),
    .req0_credit   (req_credit[0]),
    .req1_valid    (req_valid[1]),
    .req1_flit     (req_flit[1]),
    .req1_ready    (req_ready[1]),
    .req1_credit   (req_credit[1]),
    .req2_valid    (req_valid[2]),
    .req2_flit     (req_flit[2]),
    .req2_ready    (req_ready[2]),
    .req2_credit   (req_credit[2]),
    .req3_valid    (req_valid[3]),
    .req3_flit     (req_flit[3]),
    .req3_ready    (req_ready[3]),
    .req3_credit   (req_credit[3]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_flit     (rsp_flit[0]),
    .rsp0_ready    (rsp_ready[0]),
    .rsp0_credit   (rsp_credit[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_flit     (rsp_flit[1]),
    .rsp1_ready    (rsp_ready[1]),
    .rsp1_credit   (rsp_credit[1]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_flit     (rsp_flit[2]),
    .rsp2_ready    (rsp_ready[2]),
    .rsp2_credit   (rsp_credit[2]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_flit     (rsp_flit[3]),
    .rsp3_ready    (rsp_ready[3]),
    .rsp3_credit   (rsp_credit[3]),
    .pass_east_in  (pass_east_in),
    .pass_east_out (pass_east_out),
    .pass_west_in  (pass_west_in),
    .pass_west_out (pass_west_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  amu_ref_model  model;
  amu_mesh_model mesh;
  amu_scoreboard scoreboard;
  int            next_tag [PORTS];
  bit            core_in_reset;
  bit            judge_outputs;
  bit            unknown_reported;
  bit            finishing;
  int unsigned   counter_base [12];

  initial begin
    clk_period = 0.833;
    pclk_period = 5.0;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 0;
    pclk_count = 0;
    watchdog_cycles = 100000;
    req_valid = '0;
    req_lost = '0;
    rsp_ready = '0;
    rsp_credit = '0;
    for (int p = 0; p < PORTS; p++) begin
      req_flit[p] = '0;
      next_tag[p] = 0;
    end
    pass_east_in = '0;
    pass_west_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_in_reset = 1'b1;
    judge_outputs = 1'b0;
    unknown_reported = 1'b0;
    finishing = 1'b0;
    foreach (counter_base[i])
      counter_base[i] = 0;
    model = new();
    mesh = new();
    scoreboard = new(model);
  end

  // CLOCK GENERATION
  // Each half period is a whole number of picoseconds, so 0.833 ns stays 833 ps a cycle.
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", clk_period));
    high_ps = int'(clk_period * 500.0);
    low_ps = int'(clk_period * 1000.0) - high_ps;
    #1;
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // The APB clock starts at an unrelated phase, since the two clocks are asynchronous.
  initial begin
    #1.37;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  // PASS-THROUGH BUSES
  logic [511:0] east_history [4];
  logic [511:0] west_history [4];

  function automatic logic [511:0] random_bus();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // Inputs driven in cycle n must show on the outputs in cycle n + 2.
  task automatic check_pass_through();
    if (cycle > 4) begin
      if (pass_east_out !== east_history[(cycle - 3) % 4])
        amu_report::fail("pass_east_out differs from pass_east_in of two cycles before");
      if (pass_west_out !== west_history[(cycle - 3) % 4])
        amu_report::fail("pass_west_out differs from pass_west_in of two cycles before");
    end
  endtask

  // UNKNOWN OUTPUTS
  task automatic check_unknown();
    string name;
    name = "";
    if (!judge_outputs || unknown_reported)
      return;
    if ($isunknown(req_ready))
      name = "req_ready";
    else if ($isunknown(req_credit))
      name = "req_credit";
    else if ($isunknown(rsp_valid))
      name = "rsp_valid";
    for (int q = 0; q < PORTS; q++)
      if (rsp_valid[q] === 1'b1 && $isunknown(rsp_flit[q][31:0]))
        name = $sformatf("rsp%0d_flit header", q);
    if (presetn === 1'b1 && $isunknown(apb_pready))
      name = "apb_pready";
    if (name != "") begin
      amu_report::fail($sformatf("%s is unknown", name));
      unknown_reported = 1'b1;
    end
  endtask

  // CORE CLOCK EDGE
  // The monitor, mesh stop and scoreboard run here in one fixed order. Requests
  // are taken before the reset, since a flit captured at the edge that sees rst_n
  // low is held in the tile and then lost.
  always @(posedge clk) begin
    bit [3:0] ready_bits;
    bit [3:0] credit_bits;
    bit [3:0] valid_bits;
    cycle = cycle + 1;
    amu_report::cycle = cycle;
    check_unknown();
    check_pass_through();

    for (int p = 0; p < PORTS; p++)
      if (req_valid[p] === 1'b1 && !req_lost[p])
        scoreboard.request(p, req_flit[p], cycle);

    for (int p = 0; p < PORTS; p++) begin
      ready_bits[p] = (req_ready[p] === 1'b1);
      credit_bits[p] = (req_credit[p] === 1'b1);
      valid_bits[p] = (rsp_valid[p] === 1'b1);
    end
    mesh.clock(cycle, rst_n === 1'b1, ready_bits, credit_bits, valid_bits);
    for (int q = 0; q < PORTS; q++)
      if (mesh.accepted[q])
        scoreboard.response(q, rsp_flit[q], cycle);

    if (rst_n !== 1'b1 && !core_in_reset)
      scoreboard.core_reset();
    core_in_reset = (rst_n !== 1'b1);

    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] <= mesh.req_valid[p];
      req_flit[p] <= mesh.req_flit[p];
      req_lost[p] <= mesh.req_lost[p];
      rsp_credit[p] <= mesh.rsp_credit[p];
      rsp_ready[p] <= mesh.rsp_ready[p];
    end

    east_history[cycle % 4] = random_bus();
    west_history[cycle % 4] = random_bus();
    pass_east_in <= east_history[cycle % 4];
    pass_west_in <= west_history[cycle % 4];

    if (cycle == watchdog_cycles && !finishing) begin
      amu_report::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (amu_report::errors > 200 && !finishing) begin
      amu_report::fail("stopping after 200 failures");
      finish_run();
    end
  end

  // RUN END
  task automatic finish_run();
    finishing = 1'b1;
    $display("NOTE %0d requests, %0d responses checked", scoreboard.requests, scoreboard.responses);
    $display("NOTE elements that changed their word: fetch-add %0d of %0d, min-reduce %0d of %0d, compare-swap %0d of %0d",
             model.changed[0], model.executed[0], model.changed[1], model.executed[1],
             model.changed[2], model.executed[2]);
    $display("FIGURE cycles %0d", cycle);
    if (amu_report::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d checks failed", test_name, amu_report::errors);
    $finish;
  endtask

  // SMALL HELPERS
  function automatic real random_fraction();
    return 0.1 + 0.8 * ($urandom_range(1000) / 1000.0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int take_tag(int p);
    do
      next_tag[p] = (next_tag[p] + 1) % 65536;
    while (scoreboard.is_outstanding(p, next_tag[p]));
    return next_tag[p];
  endfunction

  function automatic int send(int p, int opcode, bit [3:0] mask, int bank, bit [3:0][15:0] address,
                              bit [3:0][63:0] operand, longint not_before = 0);
    int tag;
    tag = take_tag(p);
    mesh.push(p, make_request(opcode, mask, bank, tag, address, operand, 6'($urandom)), not_before);
    return tag;
  endfunction

  // Address bits [15:10] are ignored by the tile, so the bench fills them at random.
  function automatic bit [15:0] word_address(int index);
    return {6'($urandom), 10'(index)};
  endfunction

  function automatic bit [3:0][15:0] addresses(int a0, int a1, int a2, int a3);
    bit [3:0][15:0] value;
    value[0] = word_address(a0);
    value[1] = word_address(a1);
    value[2] = word_address(a2);
    value[3] = word_address(a3);
    return value;
  endfunction

  function automatic bit [3:0][63:0] operands(bit [63:0] o0, bit [63:0] o1, bit [63:0] o2, bit [63:0] o3);
    bit [3:0][63:0] value;
    value[0] = o0;
    value[1] = o1;
    value[2] = o2;
    value[3] = o3;
    return value;
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Operands are aimed at the word as the model holds it, so about half of the
  // compare-swaps succeed and about half of the minimums write.
  function automatic bit [63:0] random_operand(int opcode, int bank, int index, bit small_values);
    bit [63:0] current;
    current = model.peek(bank, index);
    if (small_values)
      return {30'd0, 2'($urandom), 30'd0, 2'($urandom)};
    case (opcode)
      0: return ($urandom_range(3) == 0) ? 64'($urandom_range(15)) : random64();
      1: return ($urandom_range(1) == 0) ? (current ^ 64'($urandom_range(255))) : random64();
      2: return {$urandom, ($urandom_range(1) == 0) ? current[31:0] : $urandom};
      default: return random64();
    endcase
  endfunction

  // TRAFFIC GENERATOR
  bit       traffic_on;
  int       traffic_percent;
  int       traffic_base;
  int       traffic_span;
  bit [3:0] traffic_banks;
  bit [3:0] traffic_ports;
  bit       traffic_small;
  int       traffic_undefined_percent;
  int       traffic_empty_percent;
  int       traffic_partial_percent;
  int       traffic_bank0_percent;
  int       traffic_bank_shift;    // port p sends to bank (p + shift) % 4 alone, when not negative
  int       hot_words [$];

  task automatic traffic_defaults();
    traffic_percent = 100;
    traffic_base = 0;
    traffic_span = 1024;
    traffic_banks = 4'hF;
    traffic_ports = 4'hF;
    traffic_small = 1'b0;
    traffic_undefined_percent = 0;
    traffic_empty_percent = 0;
    traffic_partial_percent = 0;
    traffic_bank0_percent = 0;
    traffic_bank_shift = -1;
    hot_words.delete();
  endtask

  initial begin
    traffic_on = 1'b0;
    traffic_defaults();
  end

  function automatic int random_bank();
    int bank;
    if (traffic_bank0_percent > 0 && $urandom_range(99) < traffic_bank0_percent)
      return 0;
    do
      bank = $urandom_range(BANKS - 1);
    while (!traffic_banks[bank]);
    return bank;
  endfunction

  function automatic int random_index();
    if (hot_words.size() > 0)
      return hot_words[$urandom_range(hot_words.size() - 1)];
    return traffic_base + $urandom_range(traffic_span - 1);
  endfunction

  function automatic int send_random(int p);
    int             bank;
    int             opcode;
    bit [3:0]       mask;
    bit [3:0][15:0] address;
    bit [3:0][63:0] operand;
    bank = random_bank();
    if (traffic_bank_shift >= 0)
      bank = (p + traffic_bank_shift) % BANKS;
    opcode = $urandom_range(2);
    if ($urandom_range(99) < traffic_undefined_percent)
      opcode = $urandom_range(15, 3);
    mask = 4'hF;
    if ($urandom_range(99) < traffic_partial_percent)
      mask = 4'($urandom);
    if ($urandom_range(99) < traffic_empty_percent)
      mask = 4'h0;
    for (int e = 0; e < ELEMENTS; e++) begin
      int index;
      index = random_index();
      address[e] = word_address(index);
      operand[e] = random_operand(opcode, bank, index, traffic_small);
    end
    return send(p, opcode, mask, bank, address, operand);
  endfunction

  always @(negedge clk)
    if (traffic_on)
      for (int p = 0; p < PORTS; p++)
        if (traffic_ports[p] && mesh.queued(p) < 4 && $urandom_range(99) < traffic_percent)
          void'(send_random(p));

  // DRAIN AND WORD SET-UP
  task automatic wait_drain(int limit, string what);
    int waited;
    waited = 0;
    // A flit on req<p>_valid is not yet counted as outstanding, since it is captured at the
    // coming edge.
    while (!mesh.idle() || req_valid != 4'b0000 || scoreboard.outstanding.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        amu_report::fail($sformatf("%s: traffic did not drain in %0d cycles, %0d packets outstanding",
                                   what, limit, scoreboard.outstanding.size()));
        for (int p = 0; p < PORTS; p++)
          $display("NOTE port %0d: %0d queued, %0d request credits, %0d response credits owed",
                   p, mesh.queued(p), mesh.credits[p], mesh.backlog[p] + mesh.due_total[p]);
        scoreboard.list_outstanding(8);
        finish_run();
      end
    end

    // Credits freed together come back one a cycle, so give them time to arrive.
    waited = 0;
    while (!mesh.credits_home() && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    mesh.check_credits_home();
  endtask

  // One element for every word of the range, four to a packet, spread over the ports.
  task automatic sweep_words(int opcode, bit [3:0] banks, int first, int count, string what);
    int p;
    p = 0;
    for (int b = 0; b < BANKS; b++)
      if (banks[b])
        for (int i = first; i < first + count; i += 4) begin
          bit [3:0] mask;
          for (int e = 0; e < ELEMENTS; e++)
            mask[e] = (i + e < first + count);
          void'(send(p, opcode, mask, b, addresses(i, i + 1, i + 2, i + 3), '0));
          p = (p + 1) % PORTS;
        end
    wait_drain(4000, what);
  endtask

  // Min-reduce with operand 0 leaves 0 in a word whatever it held.
  task automatic zero_words(bit [3:0] banks, int first, int count);
    sweep_words(1, banks, first, count, "zeroing");
  endtask

  // Fetch-add of 0 returns every word, so the model checks its final value.
  task automatic read_words(bit [3:0] banks, int first, int count);
    sweep_words(0, banks, first, count, "final reads");
  endtask

  function automatic bit all_known(bit [3:0] banks, int first, int count);
    for (int b = 0; b < BANKS; b++)
      if (banks[b])
        for (int i = first; i < first + count; i++)
          if (!model.is_known(b, i))
            return 1'b0;
    return 1'b1;
  endfunction

  // Waits until the given ports hold no request credit and have had no req_credit pulse for
  // 50 cycles, which with their response credits withheld means that nothing drains.
  task automatic wait_stalled(bit [3:0] ports, string what);
    bit moving;
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      moving = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && (mesh.credits[p] != 0 || cycle - mesh.last_pulse[p] < 50))
          moving = 1'b1;
    end while (moving && waited < 2000);
    if (moving)
      amu_report::fail($sformatf("%s: ports %b still moving after %0d cycles", what, ports, waited));
  endtask

  // RESETS
  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (!mesh.all_ready()) begin
      @(negedge clk);
      waited++;
      if (waited > 60) begin
        amu_report::fail($sformatf("%s: request ports not ready 60 cycles after the reset", what));
        finish_run();
      end
    end
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period * random_fraction());
    rst_n = 1'b0;
  endtask

  // rst_n is released inside a cycle after exactly clk_edges edges have sampled it low,
  // and after at least three pclk edges.
  task automatic release_core_reset(int clk_edges);
    int     edges;
    longint start_pclk;
    edges = 0;
    start_pclk = pclk_count;
    while (edges < clk_edges || pclk_count - start_pclk < CORE_RESET_PCLK_EDGES) begin
      @(posedge clk);
      edges++;
    end
    #(clk_period * random_fraction());
    rst_n = 1'b1;
    for (int i = 0; i < 12; i++)
      counter_base[i] = 0;
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #(pclk_period * random_fraction());
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    repeat (APB_RESET_EDGES) @(posedge pclk);
    #(pclk_period * random_fraction());
    presetn = 1'b1;
  endtask

  // Power-up: both resets at their minimum lengths from whatever state the design starts in.
  task automatic boot();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      release_core_reset(CORE_RESET_EDGES);
      release_apb_reset();
    join
    wait_ready("power-up");
    judge_outputs = 1'b1;
  endtask

  // APB MASTER
  bit apb_busy;
  int apb_grace;   // extra wait states allowed while the slave leaves its reset

  initial begin
    apb_busy = 1'b0;
    apb_grace = 0;
  end

  function automatic string transfer_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // The master shares presetn, so it drops a transfer when the reset is seen.
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits,
                              output bit abandoned);
    abandoned = 1'b0;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      abandoned = 1'b1;
      return;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      abandoned = 1'b1;
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        amu_report::fail($sformatf("APB %s of 0x%03h: no pready in %0d cycles",
                                   transfer_name(write), address, APB_WAIT_LIMIT));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic bit is_snapshot_register(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    return word == STATUS_ADDRESS || (word >= REQ_COUNT_ADDRESS && word <= BANK_COUNT_ADDRESS + 12);
  endfunction

  // A read that is expected to complete normally, with its wait states checked.
  task automatic apb_read(input bit [11:0] address, output logic [31:0] value, output logic error);
    int waits;
    bit abandoned;
    apb_transfer(1'b0, address, '0, value, error, waits, abandoned);
    if (abandoned)
      amu_report::fail($sformatf("APB read of 0x%03h abandoned without a reset", address));
    if (!error && is_snapshot_register(address) && waits > APB_SNAPSHOT_WAITS + apb_grace)
      amu_report::fail($sformatf("APB read of 0x%03h took %0d wait states, at most %0d",
                                 address, waits, APB_SNAPSHOT_WAITS + apb_grace));
    if (!is_snapshot_register(address) && waits > APB_FAST_WAITS + apb_grace)
      amu_report::fail($sformatf("APB read of 0x%03h took %0d wait states, at most %0d",
                                 address, waits, APB_FAST_WAITS + apb_grace));
    if (error && value !== 32'd0)
      amu_report::fail($sformatf("APB read of 0x%03h: read data %h with pslverr, expected 0", address, value));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, output logic error);
    int waits;
    bit abandoned;
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error, waits, abandoned);
    if (abandoned)
      amu_report::fail($sformatf("APB write of 0x%03h abandoned without a reset", address));
    if (waits > APB_FAST_WAITS + apb_grace)
      amu_report::fail($sformatf("APB write of 0x%03h took %0d wait states, at most %0d",
                                 address, waits, APB_FAST_WAITS + apb_grace));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit expect_error, string what);
    logic [31:0] value;
    logic        error;
    apb_read(address, value, error);
    if (error !== expect_error)
      amu_report::fail($sformatf("%s: read of 0x%03h pslverr %b, expected %b", what, address, error, expect_error));
    else if (!expect_error && value !== expected)
      amu_report::fail($sformatf("%s: read of 0x%03h gave %h, expected %h", what, address, value, expected));
  endtask

  task automatic apb_write_expect(bit [11:0] address, bit [31:0] data, bit expect_error, string what);
    logic error;
    apb_write(address, data, error);
    if (error !== expect_error)
      amu_report::fail($sformatf("%s: write of 0x%03h pslverr %b, expected %b", what, address, error, expect_error));
  endtask

  // COUNTERS
  // Register r is REQ_COUNT0..3, RSP_COUNT0..3, BANK_COUNT0..3 for r = 0..11.
  function automatic bit [11:0] counter_address(int r);
    return REQ_COUNT_ADDRESS + 12'(4 * r);
  endfunction

  function automatic int unsigned counted(int r);
    if (r < 4)
      return scoreboard.req_count[r];
    if (r < 8)
      return scoreboard.rsp_count[r - 4];
    return scoreboard.bank_count[r - 8];
  endfunction

  function automatic string counter_name(int r);
    if (r < 4)
      return $sformatf("REQ_COUNT%0d", r);
    if (r < 8)
      return $sformatf("RSP_COUNT%0d", r - 4);
    return $sformatf("BANK_COUNT%0d", r - 8);
  endfunction

  // Exact values, with traffic at rest.
  task automatic check_counters(string what);
    for (int r = 0; r < 12; r++)
      apb_expect(counter_address(r), counter_base[r] + counted(r), 1'b0,
                 $sformatf("%s %s", what, counter_name(r)));
  endtask

  // Counting stops: what is counted from here on is not in the registers.
  task automatic freeze_counter_base();
    for (int r = 0; r < 12; r++)
      counter_base[r] += counted(r);
    scoreboard.clear_counts();
  endtask

  // A read in mid-traffic must fall between the counts at the start and the end of the transfer.
  task automatic check_counter_bounds(int r, string what);
    int unsigned low;
    int unsigned high;
    logic [31:0] value;
    logic        error;
    if (r < 4)
      low = scoreboard.req_count[r];
    else if (r < 8)
      low = scoreboard.rsp_count[r - 4];
    else
      low = scoreboard.bank_done[r - 8];
    apb_read(counter_address(r), value, error);
    if (r < 4)
      high = scoreboard.req_count[r];
    else if (r < 8)
      high = scoreboard.rsp_count[r - 4] + RSP_CREDITS;
    else
      high = scoreboard.bank_count[r - 8];
    low += counter_base[r];
    high += counter_base[r];
    if (error !== 1'b0)
      amu_report::fail($sformatf("%s: %s read gave pslverr", what, counter_name(r)));
    else if (value < low || value > high)
      amu_report::fail($sformatf("%s: %s read %0d in mid-traffic, expected %0d to %0d",
                                 what, counter_name(r), value, low, high));
  endtask

  task automatic set_config(bit [31:0] value, string what);
    apb_write_expect(CONFIG_ADDRESS, value, 1'b0, what);
    wait_cycles(CONFIG_SETTLE);
  endtask

  task automatic wait_status_ready(string what);
    logic [31:0] value;
    logic        error;
    for (int attempt = 0; attempt < 12; attempt++) begin
      apb_read(STATUS_ADDRESS, value, error);
      if (error === 1'b0 && value === 32'd1)
        return;
    end
    amu_report::fail($sformatf("%s: STATUS did not read 0x1 (last %h, pslverr %b)", what, value, error));
  endtask

  // First-cycle packets after a core reset, to words that no lost packet named. Each port
  // also sends one flit in the cycle before req_ready rises, which the tile must drop.
  task automatic queue_first_packets(int first);
    for (int p = 0; p < PORTS; p++) begin
      int bank;
      int index;
      bank = (p + 1) % BANKS;
      index = first + 4 * p;
      mesh.lost_flit[p] = make_request(0, 4'($urandom_range(15, 1)), p, 65535,
                                       addresses(index + 2, index + 2, index + 2, index + 2),
                                       operands(64'h100, 64'h1000, 64'h10000, 64'h100000), 6'd0);
      mesh.lost_armed[p] = 1'b1;
      void'(send(p, 0, 4'hF, bank, addresses(index, index + 1, index + 2, index + 3),
                 operands(64'd1, 64'd2, 64'd3, 64'd4)));
      void'(send(p, 2, 4'h3, p, addresses(index, index, 0, 0),
                 operands({32'd7, 32'd0}, {32'd9, 32'd7}, 0, 0)));
    end
  endtask

  task automatic check_first_packets(string what);
    for (int p = 0; p < PORTS; p++)
      if (mesh.first_send[p] != mesh.ready_edge[p])
        amu_report::fail($sformatf("%s: port %0d first flit in cycle %0d, ready seen at %0d",
                                   what, p, mesh.first_send[p], mesh.ready_edge[p]));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint start;
    int     window;
    int     lowest;
    real    percent;
    window = 2000;
    watchdog_cycles = 9000;
    zero_words(4'hF, 0, WORDS);
    traffic_defaults();
    start = cycle;
    scoreboard.window_first = start + 600;
    scoreboard.window_last = start + 600 + window;
    mesh.window_first = scoreboard.window_first;
    mesh.window_last = scoreboard.window_last;
    traffic_on = 1'b1;
    while (cycle < scoreboard.window_last + 10)
      @(negedge clk);
    traffic_on = 1'b0;
    wait_drain(3000, "workload");
    for (int p = 0; p < PORTS; p++)
      $display("NOTE port %0d sent %0d flits in the window, %0d cycles without a request credit, %0d with the tile out of response credits",
               p, mesh.window_sent[p], mesh.window_no_credit[p], mesh.window_no_rsp_credit[p]);
    lowest = 100;
    for (int b = 0; b < BANKS; b++) begin
      percent = 100.0 * scoreboard.window_count[b] / window;
      $display("NOTE bank %0d accepted %0d packets in %0d cycles (%0.1f%%)", b,
               scoreboard.window_count[b], window, percent);
      if (int'($floor(percent)) < lowest)
        lowest = int'($floor(percent));
    end
    $display("FIGURE bank_accept_pct %0d", lowest);
    if (lowest < 90)
      amu_report::fail($sformatf("bank acceptance %0d%%, below 90%%", lowest));
  endtask

  // TEST: LATENCY
  task automatic isolated(int p, int opcode, bit [3:0] mask, int bank, bit [3:0][15:0] address,
                          bit [3:0][63:0] operand);
    int answered;
    int flits;
    int waited;
    int tag;
    answered = scoreboard.responses;
    flits = response_flits();
    tag = send(p, opcode, mask, bank, address, operand);
    waited = 0;
    while (scoreboard.responses == answered) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        amu_report::fail($sformatf("port %0d tag %0d: no response to an isolated packet in 200 cycles", p, tag));
        finish_run();
      end
    end

    // A second grant of one completed response would show within a few cycles.
    wait_cycles(8);
    if (response_flits() != flits + 1)
      amu_report::fail($sformatf("port %0d tag %0d: %0d response flits for one isolated packet",
                                 p, tag, response_flits() - flits));
  endtask

  // Response flits taken by the mesh stop on every port, whether the scoreboard knew them or not
  function automatic int response_flits();
    int total;
    total = 0;
    for (int q = 0; q < PORTS; q++)
      total += mesh.tile_sent[q];
    return total;
  endfunction

  task automatic latency_shape(int p, int shape, int bank);
    int opcode;
    opcode = (p + shape) % 3;
    case (shape)
      0: isolated(p, opcode, 4'hF, bank, addresses(0, 1, 2, 3), operands(5, 6, 7, 8));
      1: isolated(p, opcode, 4'h1, bank, addresses(8, 0, 0, 0), operands(random64(), 0, 0, 0));
      2: isolated(p, opcode, 4'h3, bank, addresses(9, 17, 0, 0), operands(random64(), random64(), 0, 0));
      3: isolated(p, opcode, 4'h7, bank, addresses(10, 18, 26, 0), operands(3, 4, 5, 0));
      4: isolated(p, opcode, 4'hF, bank, addresses(11, 19, 27, 35), operands(1, 2, 3, 4));
      5: isolated(p, opcode, 4'hF, bank, addresses(12, 12, 12, 12), operands(1, 0, 2, {32'd5, 32'd3}));
      6: isolated(p, opcode, 4'h0, bank, addresses($urandom, $urandom, $urandom, $urandom),
                  operands(random64(), random64(), random64(), random64()));
      7: isolated(p, opcode, 4'hA, bank, addresses(0, 4, 0, 13), operands(0, 9, 0, 10));
      8: isolated(p, opcode, 4'h5, bank, addresses(6, 0, 14, 0), operands(11, 0, 12, 0));
      9: isolated(p, 3 + (p + bank) % 13, 4'hF, bank, addresses(40, 41, 42, 43),
                  operands(random64(), random64(), random64(), random64()));
      10: isolated(p, 1, 4'hF, bank, addresses(44, 45, 46, 47), operands(random64(), 2, 0, random64()));
      default: isolated(p, 2, 4'hF, bank, addresses(48, 56, 49, 57),
                        operands(0, {32'd1, 32'd0}, {32'd2, 32'd1}, 0));
    endcase
  endtask

  task automatic test_latency();
    watchdog_cycles = 12000;
    zero_words(4'hF, 0, 64);
    scoreboard.check_latency = 1'b1;
    for (int shape = 0; shape < 12; shape++)
      for (int p = 0; p < PORTS; p++)
        latency_shape(p, shape, (p + shape) % BANKS);

    // More isolated packets on each port than it holds response credits
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 2 * RSP_CREDITS; i++)
        latency_shape(p, (i % 2 == 0) ? 1 : 0, (i + p) % BANKS);

    // With credits withheld, a single packet while the tile holds exactly two credits for
    // its port, and another while it holds one. Each gets exactly one response.
    for (int p = 0; p < PORTS; p++) begin
      mesh.hold[p] = 1'b1;
      for (int i = 0; mesh.tile_credits(p) > 2; i++)
        latency_shape(p, (i % 2 == 0) ? 4 : 7, (i + p + 1) % BANKS);
      for (int held = 2; held > 0; held--) begin
        latency_shape(p, (held == 2) ? 2 : 5, (p + held) % BANKS);
        if (mesh.tile_credits(p) != held - 1)
          amu_report::fail($sformatf("port %0d: tile holds %0d response credits after one response with %0d, expected %0d",
                                     p, mesh.tile_credits(p), held, held - 1));
      end
      mesh.hold[p] = 1'b0;
      wait_cycles(RSP_CREDITS + 4);
    end
    scoreboard.check_latency = 1'b0;

    read_words(4'hF, 0, 64);
    $display("NOTE %0d isolated packets timed", scoreboard.latency_packets);
    $display("FIGURE uncontended_latency_max %0d", scoreboard.latency_max);
    if (scoreboard.latency_max > 16)
      amu_report::fail($sformatf("uncontended latency %0d cycles, above 16", scoreboard.latency_max));
  endtask

  // TEST: SAME WORD
  // The shadow holds each word as a stream from one port will leave it, so the
  // generator can aim compare-swaps and minimums at values that change the word.
  bit [63:0] shadow [int];

  function automatic bit [63:0] aimed_operand(int opcode, int bank, int index);
    bit [63:0] current;
    bit [63:0] operand;
    if (!shadow.exists(bank * WORDS + index))
      shadow[bank * WORDS + index] = model.peek(bank, index);
    current = shadow[bank * WORDS + index];
    case (opcode)
      0: operand = ($urandom_range(1) == 0) ? 64'($urandom_range(1000)) : random64();
      1: operand = ($urandom_range(1) == 0) ? current - 64'($urandom_range(7)) : current + 64'($urandom_range(7));
      2: operand = {$urandom, ($urandom_range(3) != 0) ? current[31:0] : current[31:0] ^ 32'd1};
      default: operand = random64();
    endcase
    shadow[bank * WORDS + index] = operate(opcode, current, operand);
    return operand;
  endfunction

  function automatic void stream_packet(int p, int opcode, bit [3:0] mask, int bank, int i0, int i1, int i2, int i3);
    bit [3:0][63:0] operand;
    int             index [4];
    index[0] = i0;
    index[1] = i1;
    index[2] = i2;
    index[3] = i3;
    for (int e = 0; e < ELEMENTS; e++)
      operand[e] = mask[e] ? aimed_operand(opcode, bank, index[e]) : 64'd0;
    void'(send(p, opcode, mask, bank, addresses(i0, i1, i2, i3), operand));
  endfunction

  // DIRECTED CASES
  // Port p sends to bank p alone, so four cases run side by side and each stays uncontended.
  // A min-reduce of 0 clears the words of a case CASE_SETUP cycles ahead of it, and the case's
  // single-element packets then arrive at exact offsets. Each packet takes the fixed latency,
  // which the scoreboard checks, so the lane issues the elements at the spacing of arrival.
  localparam int CASE_SETUP = 20;

  int        case_count [PORTS];
  int        case_offset [PORTS][4];
  int        case_opcode [PORTS][4];
  int        case_index [PORTS][4];
  bit [63:0] case_operand [PORTS][4];
  bit [63:0] case_expected [PORTS][4];
  int        case_tag [PORTS][4];
  string     case_name [PORTS];

  initial
    foreach (case_count[p])
      case_count[p] = 0;

  function automatic void case_element(int p, int offset, int opcode, int index, bit [63:0] operand,
                                       bit [63:0] expected);
    int i;
    i = case_count[p];
    case_offset[p][i] = offset;
    case_opcode[p][i] = opcode;
    case_index[p][i] = index;
    case_operand[p][i] = operand;
    case_expected[p][i] = expected;
    case_count[p]++;
  endfunction

  // Element i of a case sits at element position (i + p) % 4 of its packet, so every result
  // column is used.
  task automatic run_cases();
    longint start;
    start = cycle + 4;
    scoreboard.keep_observed = 1'b1;
    scoreboard.check_latency = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      bit [3:0]       mask;
      bit [3:0][15:0] address;
      if (case_count[p] == 0)
        continue;
      mask = '0;
      address = '0;
      for (int i = 0; i < case_count[p]; i++) begin
        mask[i] = 1'b1;
        address[i] = word_address(case_index[p][i]);
      end
      void'(send(p, 1, mask, p, address, '0, start));
      for (int i = 0; i < case_count[p]; i++) begin
        bit [3:0][63:0] operand;
        int             e;
        e = (i + p) % ELEMENTS;
        address = addresses($urandom, $urandom, $urandom, $urandom);
        address[e] = word_address(case_index[p][i]);
        operand = operands(random64(), random64(), random64(), random64());
        operand[e] = case_operand[p][i];
        case_tag[p][i] = send(p, case_opcode[p][i], 4'(1 << e), p, address, operand,
                              start + CASE_SETUP + case_offset[p][i]);
      end
    end
    wait_drain(400, "directed cases");
    scoreboard.check_latency = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < case_count[p]; i++)
        scoreboard.expect_result(p, case_tag[p][i], (i + p) % ELEMENTS, case_expected[p][i],
                                 $sformatf("%s, element %0d", case_name[p], i));
      case_count[p] = 0;
    end
    scoreboard.observed.delete();
    scoreboard.keep_observed = 1'b0;
  endtask

  // Up to four cases at once, one for each port.
  int case_port;

  task automatic next_case(string name);
    if (case_port == PORTS) begin
      run_cases();
      case_port = 0;
    end
    case_name[case_port] = name;
  endtask

  task automatic finish_cases();
    if (case_port > 0)
      run_cases();
    case_port = 0;
  endtask

  task automatic same_word_cases();
    int lane;
    int first;
    int second;
    case_port = 0;

    // Two fetch-adds to one word, d cycles apart. At d = 3 the second read meets the first
    // one's write, so its operand must come from the three-ahead forward.
    for (int d = 1; d <= 5; d++) begin
      next_case($sformatf("fetch-adds %0d cycles apart", d));
      lane = (d + case_port) % LANES;
      first = 8 * (16 + d) + lane;
      case_element(case_port, 0, 0, first, 5, 0);
      case_element(case_port, d, 0, first, 7, 5);
      case_port++;
      next_case($sformatf("fetch-add and compare-swap %0d cycles apart", d));
      case_element(case_port, 0, 0, first + 1, 100, 0);
      case_element(case_port, d, 2, first + 1, {32'd33, 32'd100}, 100);
      case_element(case_port, d + 1, 0, first + 1, 1, 33);
      case_port++;
    end

    // Three elements to one word at 0, d1 and d1 + d2. At d1 = 2, d2 = 1 the third has
    // forwards one and three ahead and must take the newer.
    for (int d1 = 1; d1 <= 3; d1++)
      for (int d2 = 1; d2 <= 3; d2++) begin
        next_case($sformatf("three elements at 0, %0d and %0d", d1, d1 + d2));
        lane = (d1 + 3 * d2) % LANES;
        first = 8 * (24 + 3 * d1 + d2) + lane;
        case_element(case_port, 0, 0, first, 100, 0);
        case_element(case_port, d1, 2, first, {32'd77, 32'd100}, 100);
        case_element(case_port, d1 + d2, 1, first, 50, 77);
        case_port++;
      end

    // Two words that differ in one address bit, d cycles apart, and the first word once more.
    // Bits 3 to 9 keep the lane, so the second element must not take the first one's forward.
    for (int bit_index = 0; bit_index < 10; bit_index++)
      for (int d = 1; d <= 3; d++) begin
        next_case($sformatf("words differing in address bit %0d, %0d cycles apart", bit_index, d));
        first = 8 * (40 + 2 * bit_index + d % 2) + (bit_index + d) % LANES;
        second = first ^ (1 << bit_index);
        case_element(case_port, 0, 0, first, 11, 0);
        case_element(case_port, d, 0, second, 13, 0);
        case_element(case_port, d + 1, 0, first, 17, 11);
        case_element(case_port, d + 2, 0, second, 19, 13);
        case_port++;
      end
    finish_cases();
  endtask

  // Column pressure. The four ports send packets of four elements to one bank back to back.
  // Element 0 rotates over lanes 1 to 4, lane 0 takes one of elements 1 to 3 of every packet
  // and so issues in every cycle, and the other two go to lanes 1 to 4 at random. Every result
  // column is then busy, lane results wait for their columns and the result queues close the
  // issue gate. No result may be lost or reordered.
  task automatic column_pressure(int bank, int count);
    for (int k = 0; k < count; k++) begin
      int             lane [ELEMENTS];
      int             opcode;
      int             victim;
      bit [3:0][15:0] address;
      bit [3:0][63:0] operand;
      victim = 1 + k % 3;
      lane[0] = 1 + k % 4;
      for (int e = 1; e < ELEMENTS; e++)
        lane[e] = (e == victim) ? 0 : $urandom_range(4, 1);
      opcode = $urandom_range(2);
      for (int e = 0; e < ELEMENTS; e++) begin
        int index;
        index = lane[e] + 8 * $urandom_range(7);
        address[e] = word_address(index);
        operand[e] = random_operand(opcode, bank, index, 1'b0);
      end
      void'(send(k % PORTS, opcode, 4'hF, bank, address, operand, cycle + 2));
    end
    wait_drain(2000, "column pressure");
  endtask

  task automatic test_same_word();
    int w;
    watchdog_cycles = 16000;
    zero_words(4'hF, 0, 64);
    same_word_cases();
    column_pressure(2, 96);

    // One port, one word, each opcode in turn and then mixed
    for (int bank = 0; bank < BANKS; bank++) begin
      shadow.delete();
      w = 5 + 8 * bank;
      for (int opcode = 0; opcode < 3; opcode++)
        for (int i = 0; i < 12; i++)
          stream_packet(bank, opcode, 4'hF, bank, w, w, w, w);
      for (int i = 0; i < 36; i++)
        stream_packet(bank, $urandom_range(2), 4'hF, bank, w, w, w, w);
    end
    wait_drain(2000, "one-word streams");

    // Single elements back to back, and forwards at distances one to three within a lane
    shadow.delete();
    for (int i = 0; i < 48; i++)
      stream_packet(0, $urandom_range(2), 4'h1, 1, 21, 0, 0, 0);
    for (int i = 0; i < 24; i++) begin
      stream_packet(1, $urandom_range(2), 4'hF, 2, 6, 14, 6, 14);
      stream_packet(1, $urandom_range(2), 4'hF, 2, 6, 14, 22, 6);
      stream_packet(1, $urandom_range(2), 4'hF, 2, 14, 6, 6, 14);
      stream_packet(1, $urandom_range(2), 4'h9, 2, 22, 0, 0, 22);
    end
    for (int i = 0; i < 32; i++)
      stream_packet(2, $urandom_range(2), 4'($urandom_range(15, 1)), 3, 7, 15, 7, 23);
    wait_drain(2000, "lane streams");

    // Every port on one word, then on one lane, from the same edge on
    traffic_defaults();
    traffic_small = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      hot_words.delete();
      hot_words.push_back(29);
      traffic_banks = 4'(1 << bank);
      traffic_on = 1'b1;
      wait_cycles(120);
      traffic_on = 1'b0;
      wait_drain(2000, "one word from every port");
    end
    hot_words.delete();
    hot_words.push_back(3);
    hot_words.push_back(11);
    hot_words.push_back(19);
    hot_words.push_back(27);
    traffic_banks = 4'h3;
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drain(2000, "one lane from every port");
    traffic_defaults();

    read_words(4'hF, 0, 64);
  endtask

  // Stamp distances. Port q = b + 3 (mod 4) stops bank b as in the stamp window, with exactly
  // as many packets as the bank takes. Then two pairs of ports each queue, at the higher port,
  // a mask-0 packet, A (a compare-swap of a word from 0 to 1) and 62 fillers, and at the
  // lower port B (from 0 to 2). While the bank drains, the two queue heads of a pair differ by
  // 64 down to 1 captures, and the port order favours B. Every A must still execute before
  // its B.
  localparam int FILLERS = REQ_CREDITS - 2;

  task automatic stamp_distances(int bank);
    int     stopper;
    int     others [3];
    int     low [2];
    int     high [2];
    int     pulses_before;
    int     waited;
    longint position;
    int     a_tag [2];
    int     b_tag [2];
    stopper = (bank + 3) % PORTS;
    for (int p = 0, i = 0; p < PORTS; p++)
      if (p != stopper) begin
        others[i] = p;
        i++;
      end
    low[0] = others[0];
    high[0] = others[1];
    low[1] = (others[2] < stopper) ? others[2] : stopper;
    high[1] = (others[2] < stopper) ? stopper : others[2];

    mesh.hold[stopper] = 1'b1;
    pulses_before = mesh.credit_pulses[stopper];
    for (int i = 0; i < ABSORBED; i++)
      void'(send(stopper, 0, 4'hF, bank, addresses(64 + i % 64, 65 + i % 63, 66, 67), operands(1, 2, 3, 4)));
    waited = 0;
    while (mesh.credit_pulses[stopper] - pulses_before < ABSORBED && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    if (mesh.credit_pulses[stopper] - pulses_before != ABSORBED)
      amu_report::fail($sformatf("stamp distances: bank %0d took %0d packets of port %0d, expected %0d",
                                 bank, mesh.credit_pulses[stopper] - pulses_before, stopper, ABSORBED));

    position = cycle + 4;
    for (int pair = 0; pair < 2; pair++) begin
      void'(send(high[pair], $urandom_range(15), 4'h0, bank, addresses(420 + pair, 0, 0, 0),
                 operands(random64(), 0, 0, 0), position));
      position++;
      a_tag[pair] = send(high[pair], 2, 4'h1, bank, addresses(420 + pair, 0, 0, 0),
                         operands({32'd1, 32'd0}, 0, 0, 0), position);
      position++;
      for (int i = 0; i < FILLERS; i++) begin
        void'(send(high[pair], 0, 4'h1, bank, addresses(68 + i, 0, 0, 0), operands(1, 0, 0, 0), position));
        position++;
      end
      b_tag[pair] = send(low[pair], 2, 4'h1, bank, addresses(420 + pair, 0, 0, 0),
                         operands({32'd2, 32'd0}, 0, 0, 0), position);
      position++;
    end
    while (cycle < position + 10)
      @(negedge clk);
    mesh.hold[stopper] = 1'b0;
    wait_drain(3000, "stamp distances");
    for (int pair = 0; pair < 2; pair++) begin
      scoreboard.expect_result(high[pair], a_tag[pair], 0, 64'd0,
                               $sformatf("stamp distances, bank %0d, port %0d ahead of port %0d", bank, high[pair], low[pair]));
      scoreboard.expect_result(low[pair], b_tag[pair], 0, 64'd1,
                               $sformatf("stamp distances, bank %0d, port %0d behind port %0d", bank, low[pair], high[pair]));
    end
    zero_words(4'(1 << bank), 420, 2);
  endtask

  // TEST: COLLISIONS
  task automatic test_collisions();
    int          w;
    int          bank;
    longint      start;
    int          tag_a;
    int          tag_b;
    logic [63:0] result_a;
    logic [63:0] result_b;
    int          order [4];
    watchdog_cycles = 16000;
    zero_words(4'hF, 0, 64);
    scoreboard.keep_observed = 1'b1;

    // Four ports at one edge: port order decides
    for (int round = 0; round < 12; round++) begin
      bank = round % BANKS;
      w = 8 * (round % 8) + round % 3;
      start = cycle + 4;
      for (int p = 0; p < PORTS; p++) begin
        bit [3:0][15:0] address;
        bit [3:0][63:0] operand;
        address = addresses(32 + 4 * p, 33 + 4 * p, 34 + 4 * p, 35 + 4 * p);
        address[p] = word_address(w);
        for (int e = 0; e < ELEMENTS; e++)
          operand[e] = random_operand(round % 3, bank, w, 1'b1);
        case (round % 3)
          0: operand[p] = 64'(p + 1);
          1: operand[p] = 64'(10 - p);
          default: operand[p] = {32'(p + 1), 32'(model.peek(bank, w))};
        endcase
        void'(send(p, round % 3, 4'hF, bank, address, operand, start));
      end
      wait_drain(500, "same-edge collision");
    end

    // Four ports a few cycles apart, in varied orders
    for (int round = 0; round < 16; round++) begin
      bank = (round + 1) % BANKS;
      w = 8 * (round % 4) + 1;
      for (int p = 0; p < PORTS; p++)
        order[p] = (p + round) % PORTS;
      if (round % 2 == 1) begin
        order[0] = 3;
        order[1] = 0;
        order[2] = 2;
        order[3] = 1;
      end
      start = cycle + 4;
      for (int slot = 0; slot < PORTS; slot++) begin
        int p;
        p = order[slot];
        void'(send(p, slot % 3, 4'h5, bank, addresses(w, 0, w + 8, 0),
                   operands(random_operand(slot % 3, bank, w, 1'b1), 0,
                            random_operand(slot % 3, bank, w + 8, 1'b1), 0),
                   start + slot * (round % 5)));
      end
      wait_drain(500, "staggered collision");
    end

    // Port 0 holds P for bank 1 and then A, a compare-swap of W from 0 to 1, while port 1
    // sends B, a compare-swap of W from 0 to 2. A must succeed and B fail, for every
    // backlog ahead of P and every gap before B.
    for (int backlog = 0; backlog < 6; backlog++)
      for (int gap = 0; gap < 4; gap++) begin
        w = 20;
        void'(send(0, 1, 4'h1, 0, addresses(w, 0, 0, 0), '0));
        wait_drain(200, "case 2 set-up");
        start = cycle + 3;
        for (int i = 0; i < backlog; i++) begin
          void'(send(2, 0, 4'hF, 1, addresses(40, 41, 42, 43), operands(1, 1, 1, 1), start));
          void'(send(3, 0, 4'hF, 1, addresses(44, 45, 46, 47), operands(1, 1, 1, 1), start));
        end
        void'(send(0, 0, 4'h1, 1, addresses(30, 0, 0, 0), operands(1, 0, 0, 0), start + 1));
        tag_a = send(0, 2, 4'h1, 0, addresses(w, 0, 0, 0), operands({32'd1, 32'd0}, 0, 0, 0), start + 2);
        tag_b = send(1, 2, 4'h1, 0, addresses(w, 0, 0, 0), operands({32'd2, 32'd0}, 0, 0, 0), start + 2 + gap);
        wait_drain(500, "case 2");
        result_a = scoreboard.observed[amu_scoreboard::key(0, tag_a)][95:32];
        result_b = scoreboard.observed[amu_scoreboard::key(1, tag_b)][95:32];
        if (result_a !== 64'd0 || result_b !== 64'd1)
          amu_report::fail($sformatf("case 2 backlog %0d gap %0d: A (port 0 tag %0d) returned %0d, B (port 1 tag %0d) returned %0d, expected 0 and 1",
                                     backlog, gap, tag_a, result_a, tag_b, result_b));
        if (model.peek(0, w) != 64'd1)
          amu_report::fail("case 2: model does not hold 1 in W");
      end
    read_words(4'h1, 20, 1);

    // Port 1 holds mask-0 packets and then A, a compare-swap of W from 0 to 5, all for bank b.
    // Port 0 then sends B, a compare-swap of W from 0 to 9, to bank b. A must succeed and B
    // fail, for every backlog ahead of port 1's packets. B at the edge of A goes first.
    for (int backlog = 0; backlog < 4; backlog++)
      for (int empty = 1; empty <= 3; empty += 2)
        for (int gap = 0; gap < 3; gap++) begin
          bank = (backlog + gap) % BANKS;
          w = 24 + 8 * gap + empty;
          void'(send(2, 1, 4'h1, bank, addresses(w, 0, 0, 0), '0));
          wait_drain(200, "cross-port set-up");
          start = cycle + 3;
          for (int i = 0; i < 2 * backlog; i++)
            void'(send(2 + i % 2, 0, 4'hF, bank, addresses(56, 57, 58, 59), operands(1, 1, 1, 1), start));
          for (int i = 0; i < empty; i++)
            void'(send(1, 2, 4'h0, bank, addresses(w, w, w, w), operands(0, 0, 0, 0), start + 1));
          tag_a = send(1, 2, 4'h1, bank, addresses(w, 0, 0, 0), operands({32'd5, 32'd0}, 0, 0, 0), start + 1);
          tag_b = send(0, 2, 4'h1, bank, addresses(w, 0, 0, 0), operands({32'd9, 32'd0}, 0, 0, 0),
                       start + 1 + empty + gap);
          wait_drain(500, "cross-port order");
          result_a = scoreboard.observed[amu_scoreboard::key(1, tag_a)][95:32];
          result_b = scoreboard.observed[amu_scoreboard::key(0, tag_b)][95:32];
          if (gap == 0 && (result_b !== 64'd0 || result_a !== 64'd9))
            amu_report::fail($sformatf("cross-port backlog %0d, %0d empty, same edge: A (port 1 tag %0d) returned %0d, B (port 0 tag %0d) returned %0d, expected 9 and 0",
                                       backlog, empty, tag_a, result_a, tag_b, result_b));
          if (gap > 0 && (result_a !== 64'd0 || result_b !== 64'd5))
            amu_report::fail($sformatf("cross-port backlog %0d, %0d empty, gap %0d: A (port 1 tag %0d) returned %0d, B (port 0 tag %0d) returned %0d, expected 0 and 5",
                                       backlog, empty, gap, tag_a, result_a, tag_b, result_b));
        end

    // Stamp window. Ports 1 and 3 (then 2 and 0) fill banks 0 and 2 (then 1 and 3) with their
    // response credits withheld, so those banks stop. The free ports each send A to one stopped
    // bank, then traffic to the running banks for longer than 512 cycles, then B to the same
    // word as A. A must still execute first.
    zero_words(4'hF, 400, 4);
    for (int round = 0; round < 2; round++) begin
      int a_tag [BANKS];
      int b_tag [BANKS];
      int free_port [2];
      int sent_before;
      free_port[0] = round;
      free_port[1] = round + 2;
      traffic_defaults();
      traffic_span = 256;
      traffic_ports = (round == 0) ? 4'hA : 4'h5;
      traffic_bank_shift = 3;
      for (int p = 0; p < PORTS; p++)
        mesh.hold[p] = traffic_ports[p];
      traffic_on = 1'b1;
      wait_stalled(traffic_ports, "stamp window");
      traffic_on = 1'b0;

      for (int i = 0; i < 2; i++) begin
        bank = free_port[i];
        a_tag[bank] = send(free_port[i], 2, 4'h1, bank, addresses(400, 0, 0, 0), operands({32'd1, 32'd0}, 0, 0, 0));
      end
      wait_cycles(4);
      traffic_defaults();
      traffic_span = 256;
      traffic_ports = (round == 0) ? 4'h5 : 4'hA;
      traffic_bank_shift = 1;
      sent_before = mesh.flits_sent[free_port[0]] + mesh.flits_sent[free_port[1]];
      traffic_on = 1'b1;
      wait_cycles(560);
      traffic_on = 1'b0;
      if (mesh.flits_sent[free_port[0]] + mesh.flits_sent[free_port[1]] - sent_before < 512)
        amu_report::fail($sformatf("stamp window: only %0d packets to the running banks",
                                   mesh.flits_sent[free_port[0]] + mesh.flits_sent[free_port[1]] - sent_before));
      for (int i = 0; i < 2; i++) begin
        bank = free_port[i];
        if (scoreboard.observed.exists(amu_scoreboard::key(free_port[i], a_tag[bank])))
          amu_report::fail($sformatf("stamp window: bank %0d answered the older packet before the younger one was sent", bank));
        b_tag[bank] = send(free_port[1 - i], 2, 4'h1, bank, addresses(400, 0, 0, 0), operands({32'd2, 32'd0}, 0, 0, 0));
      end
      wait_cycles(20);
      for (int p = 0; p < PORTS; p++)
        mesh.hold[p] = 1'b0;
      wait_drain(3000, "stamp window");
      for (int i = 0; i < 2; i++) begin
        bank = free_port[i];
        scoreboard.expect_result(free_port[i], a_tag[bank], 0, 64'd0, $sformatf("stamp window, bank %0d, older packet", bank));
        scoreboard.expect_result(free_port[1 - i], b_tag[bank], 0, 64'd1, $sformatf("stamp window, bank %0d, younger packet", bank));
      end
      zero_words((round == 0) ? 4'h5 : 4'hA, 400, 1);
    end
    traffic_defaults();
    zero_words(4'hF, 420, 2);
    for (int b = 0; b < BANKS; b++)
      stamp_distances(b);

    // Packets that share one word each with the next, from four ports
    for (int round = 0; round < 8; round++) begin
      bank = round % BANKS;
      start = cycle + 4;
      for (int p = 0; p < PORTS; p++) begin
        void'(send((p + 1) % PORTS, 0, 4'hF, (bank + 1) % BANKS, addresses(50, 51, 52, 53), operands(1, 2, 3, 4), start));
        void'(send(p, round % 3, 4'h3, bank, addresses(48 + p, 48 + (p + 1) % 4, 0, 0),
                   operands(random_operand(round % 3, bank, 48 + p, 1'b1),
                            random_operand(round % 3, bank, 48 + (p + 1) % 4, 1'b1), 0, 0),
                   start + (round / 4) * p));
      end
      wait_drain(500, "chained collision");
    end
    scoreboard.keep_observed = 1'b0;

    // Hot words from every port, then one bank hot among cold traffic
    traffic_defaults();
    traffic_small = 1'b1;
    hot_words.push_back(0);
    hot_words.push_back(8);
    hot_words.push_back(16);
    hot_words.push_back(1);
    traffic_on = 1'b1;
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drain(2000, "hot words");
    traffic_defaults();
    traffic_span = 64;
    traffic_small = 1'b1;
    traffic_bank0_percent = 70;
    traffic_on = 1'b1;
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drain(2000, "hot bank");
    traffic_defaults();
    read_words(4'hF, 0, 64);
  endtask

  // TEST: CREDITS
  // Waits until port p has returned count responses in all, or fails.
  task automatic wait_responses(int p, int count, int limit, string what);
    int waited;
    waited = 0;
    while (scoreboard.rsp_count[p] < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        amu_report::fail($sformatf("%s: port %0d returned %0d of %0d responses in %0d cycles",
                                   what, p, scoreboard.rsp_count[p], count, limit));
        return;
      end
    end
  endtask

  // Every response credit is withheld and port p sends to bank (p + round) % 4 alone, until
  // nothing drains. Exactly ABSORBED packets have then left each port, req<p>_credit must stay
  // low, and BANK_COUNT must match the pulses.
  task automatic full_ingress(int round);
    logic [31:0] sent_before [BANKS];
    logic [31:0] sent_now;
    logic        error;
    int          pulses_before [PORTS];
    int          pulses;
    longint      quiet_from;
    for (int b = 0; b < BANKS; b++)
      apb_read(counter_address(8 + b), sent_before[b], error);
    for (int p = 0; p < PORTS; p++) begin
      pulses_before[p] = mesh.credit_pulses[p];
      mesh.hold[p] = 1'b1;
    end
    traffic_defaults();
    traffic_span = 256;
    traffic_bank_shift = round;
    traffic_on = 1'b1;
    wait_stalled(4'hF, "full ingress");
    traffic_on = 1'b0;
    quiet_from = cycle;
    wait_cycles(50);

    for (int p = 0; p < PORTS; p++) begin
      int bank;
      bank = (p + round) % BANKS;
      pulses = mesh.credit_pulses[p] - pulses_before[p];
      if (mesh.credits[p] != 0 || mesh.last_pulse[p] > quiet_from - 50)
        amu_report::fail($sformatf("full ingress: port %0d mesh holds %0d request credits, last req_credit pulse in cycle %0d, expected none and no pulse since cycle %0d",
                                   p, mesh.credits[p], mesh.last_pulse[p], quiet_from - 50));
      apb_read(counter_address(8 + bank), sent_now, error);
      if (sent_now - sent_before[bank] != pulses || pulses != ABSORBED)
        amu_report::fail($sformatf("full ingress: port %0d gave %0d req_credit pulses, BANK_COUNT%0d rose by %0d, expected %0d",
                                   p, pulses, bank, sent_now - sent_before[bank], ABSORBED));
    end
    for (int p = 0; p < PORTS; p++)
      mesh.hold[p] = 1'b0;
    wait_drain(3000, "full ingress");
    traffic_defaults();
  endtask

  // The mesh withholds response credits of port 2 until the tile holds exactly one. A packet
  // then still gets its response, the next waits for a credit, and one credit releases it.
  task automatic one_response_credit();
    int bank;
    int base;
    mesh.hold[2] = 1'b1;
    base = scoreboard.rsp_count[2];
    for (int i = 0; mesh.tile_credits(2) > 1 && i < RSP_CREDITS; i++) begin
      bank = i % BANKS;
      void'(send(2, 0, 4'h3, bank, addresses(200 + i, 201 + i, 0, 0), operands(1, 2, 0, 0)));
      wait_responses(2, base + i + 1, 100, "credits down to one");
    end
    if (mesh.tile_credits(2) != 1)
      amu_report::fail($sformatf("port 2: tile holds %0d response credits, expected 1", mesh.tile_credits(2)));
    base = scoreboard.rsp_count[2];
    void'(send(2, 1, 4'hF, 3, addresses(210, 211, 212, 213), operands(5, 6, 7, 8)));
    wait_responses(2, base + 1, 100, "last response credit");
    void'(send(2, 2, 4'h1, 1, addresses(214, 0, 0, 0), operands(3, 0, 0, 0)));
    wait_cycles(100);
    if (scoreboard.rsp_count[2] != base + 1)
      amu_report::fail("port 2: a response was sent with no response credit");
    mesh.hold_allow[2] = 1;
    wait_responses(2, base + 2, 100, "one credit returned");
    mesh.hold[2] = 1'b0;
    wait_drain(500, "one response credit");
  endtask

  task automatic test_credits();
    int starved_sent [PORTS];
    watchdog_cycles = 14000;
    zero_words(4'hF, 0, 256);
    one_response_credit();
    for (int round = 0; round < BANKS; round++)
      full_ingress(round);
    traffic_defaults();
    traffic_span = 256;

    // Every port starved, long enough for the tile to fill up
    for (int p = 0; p < PORTS; p++)
      mesh.hold[p] = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(500);
    for (int p = 0; p < PORTS; p++)
      starved_sent[p] = mesh.tile_sent[p];
    wait_cycles(500);
    for (int p = 0; p < PORTS; p++) begin
      if (mesh.tile_sent[p] != starved_sent[p])
        amu_report::fail($sformatf("port %0d: %0d responses sent while credits were withheld",
                                   p, mesh.tile_sent[p] - starved_sent[p]));
      amu_report::note($sformatf("port %0d: mesh holds %0d request credits after 1000 cycles without response credits",
                                 p, mesh.credits[p]));
    end
    for (int p = 0; p < PORTS; p++)
      mesh.hold[p] = 1'b0;
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drain(3000, "starvation on every port");

    // One port starved while the others run
    mesh.hold[2] = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(800);
    mesh.hold[2] = 1'b0;
    wait_cycles(200);
    traffic_on = 1'b0;
    wait_drain(3000, "starvation on port 2");

    // Slow credit return, fixed and then jittered
    for (int p = 0; p < PORTS; p++)
      mesh.credit_delay[p] = 12;
    traffic_on = 1'b1;
    wait_cycles(600);
    for (int p = 0; p < PORTS; p++) begin
      mesh.credit_delay[p] = 2;
      mesh.credit_jitter[p] = 40;
    end
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drain(3000, "slow credit return");
    for (int p = 0; p < PORTS; p++) begin
      mesh.credit_delay[p] = 1;
      mesh.credit_jitter[p] = 0;
    end
    traffic_defaults();
    read_words(4'hF, 0, 256);
  endtask

  // TEST: OPCODES
  task automatic test_opcodes();
    watchdog_cycles = 12000;
    zero_words(4'hF, 0, 64);

    // Undefined opcodes read the word and leave it, followed by a write to the same words
    for (int opcode = 3; opcode < 16; opcode++)
      for (int p = 0; p < PORTS; p++) begin
        int bank;
        int index;
        bank = (opcode + p) % BANKS;
        index = 4 * ((opcode + 3 * p) % 16);
        void'(send(p, opcode, 4'($urandom_range(15, 1)), bank, addresses(index, index + 1, index + 2, index),
                   operands(random64(), random64(), random64(), random64())));
        void'(send(p, 0, 4'hF, bank, addresses(index, index + 1, index + 2, index + 3),
                   operands(64'(opcode), 64'(p), 1, 2)));
      end
    wait_drain(1000, "undefined opcodes");
    traffic_defaults();
    traffic_span = 64;
    traffic_undefined_percent = 30;
    traffic_partial_percent = 30;
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drain(2000, "mixed undefined opcodes");

    // More than 64 empty packets on every port, to its own bank and then all to bank 0
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 80; i++)
        for (int p = 0; p < PORTS; p++)
          void'(send(p, $urandom_range(15), 4'h0, (round == 0) ? p : 0,
                     addresses($urandom, $urandom, $urandom, $urandom),
                     operands(random64(), random64(), random64(), random64())));
      wait_drain(2000, "empty packets");
    end

    // Empty packets mixed with normal ones
    traffic_defaults();
    traffic_span = 64;
    traffic_empty_percent = 50;
    traffic_undefined_percent = 10;
    traffic_on = 1'b1;
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_drain(2000, "empty and normal packets");
    traffic_defaults();
    read_words(4'hF, 0, 64);
  endtask

  // TEST: APB
  task automatic send_batch(int count, int span);
    traffic_defaults();
    traffic_span = span;
    for (int i = 0; i < count; i++)
      void'(send_random(i % PORTS));
    wait_drain(3000, "counter batch");
  endtask

  // Three reads where each setup phase follows the previous access phase directly.
  task automatic apb_back_to_back();
    bit [11:0]   address [3];
    bit [31:0]   expected [3];
    logic [31:0] value;
    logic        error;
    int          waits;
    address = '{ID_ADDRESS, STATUS_ADDRESS, CONFIG_ADDRESS};
    expected = '{ID_VALUE, 32'h1, 32'h1};
    @(posedge pclk);
    for (int i = 0; i < 3; i++) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_paddr <= address[i];
      @(posedge pclk);
      apb_penable <= 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (apb_pready !== 1'b1 && waits <= APB_WAIT_LIMIT);
      value = apb_prdata;
      error = apb_pslverr;
      if (apb_pready !== 1'b1)
        amu_report::fail($sformatf("back-to-back read of 0x%03h: no pready", address[i]));
      else if (error !== 1'b0 || value !== expected[i])
        amu_report::fail($sformatf("back-to-back read of 0x%03h gave %h, pslverr %b, expected %h",
                                   address[i], value, error, expected[i]));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic test_apb();
    bit [11:0] unmapped [$];
    watchdog_cycles = 20000;

    // Reset values
    apb_expect(ID_ADDRESS, ID_VALUE, 1'b0, "ID");
    for (int low = 1; low < 4; low++)
      apb_expect(ID_ADDRESS + 12'(low), ID_VALUE, 1'b0, "ID with address bits [1:0] set");
    apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG reset value");
    wait_status_ready("STATUS after reset");
    check_counters("after reset");

    // Addresses outside the table, and writes to read-only registers
    unmapped = '{12'h00C, 12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC, 12'h00D};
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'd0, 1'b1, "unmapped read");
      apb_write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
    end
    apb_write_expect(ID_ADDRESS, 32'h0, 1'b1, "write to ID");
    apb_write_expect(STATUS_ADDRESS, 32'h0, 1'b1, "write to STATUS");
    for (int r = 0; r < 12; r++)
      apb_write_expect(counter_address(r), 32'hFFFF_FFFF, 1'b1, $sformatf("write to %s", counter_name(r)));
    apb_expect(ID_ADDRESS, ID_VALUE, 1'b0, "ID after a refused write");
    apb_expect(STATUS_ADDRESS, 32'h1, 1'b0, "STATUS after a refused write");
    apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG after refused writes");
    check_counters("after refused writes");

    // CONFIG: reserved bits and clear_counters read 0
    set_config(32'h0, "CONFIG write 0");
    apb_expect(CONFIG_ADDRESS, 32'h0, 1'b0, "CONFIG after writing 0");
    set_config(32'hFFFF_FFFD, "CONFIG write with reserved bits");
    apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG reserved bits");

    // Counters follow the traffic
    zero_words(4'hF, 0, 64);
    check_counters("after zeroing");
    send_batch(300, 64);
    check_counters("after 300 packets");

    // count_enable clear: traffic is not counted
    set_config(32'h0, "count_enable off");
    freeze_counter_base();
    send_batch(120, 64);
    scoreboard.clear_counts();
    check_counters("with count_enable off");
    set_config(32'h1, "count_enable on");
    send_batch(80, 64);
    check_counters("after count_enable on");

    // clear_counters
    set_config(32'h3, "clear_counters");
    for (int r = 0; r < 12; r++)
      counter_base[r] = 0;
    scoreboard.clear_counts();
    apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG after clear_counters");
    check_counters("after clear_counters");
    send_batch(60, 64);
    check_counters("after clear_counters and traffic");

    // Reads in mid-traffic
    traffic_defaults();
    traffic_span = 64;
    traffic_on = 1'b1;
    wait_cycles(100);
    for (int i = 0; i < 24; i++)
      check_counter_bounds(i % 12, "mid-traffic");
    apb_expect(STATUS_ADDRESS, 32'h1, 1'b0, "STATUS in mid-traffic");
    traffic_on = 1'b0;
    wait_drain(2000, "mid-traffic reads");
    check_counters("after mid-traffic reads");

    // Back-to-back transfers with no idle cycle between them
    apb_back_to_back();
    read_words(4'hF, 0, 64);
    check_counters("at the end");
  endtask

  // TEST: CORE RESET
  task automatic core_reset_round(int mode);
    int          run;
    logic [31:0] value;
    logic        error;
    int          waits;
    bit          abandoned;
    logic [31:0] held_counts [12];

    if (mode == 3)
      set_config(32'h0, "count_enable off before a core reset");

    // In the last round test_mode is high, so rst_n drives the resets without synchronizers.
    if (mode == 5) begin
      @(negedge clk);
      test_mode = 1'b1;
      mesh.set_test_mode(1'b1);
    end

    // Heavy traffic, in most rounds with response credits withheld so the result queues fill
    traffic_defaults();
    traffic_span = 256;
    for (int p = 0; p < PORTS; p++)
      mesh.hold[p] = (mode != 1);
    traffic_on = 1'b1;
    run = (mode == 1 || mode == 5) ? $urandom_range(400, 100) : $urandom_range(600, 400);
    wait_cycles(run);

    // Reset from a random point
    assert_core_reset();
    @(negedge clk);
    traffic_on = 1'b0;
    mesh.flush();
    for (int p = 0; p < PORTS; p++)
      mesh.hold[p] = 1'b0;
    queue_first_packets(1008);
    fork
      release_core_reset(mode == 2 ? 600 : CORE_RESET_EDGES);
      begin
        // Accesses to core-domain registers while the APB slave sees the core in reset
        if (mode == 2) begin
          repeat (4) @(posedge pclk);
          apb_expect(ID_ADDRESS, ID_VALUE, 1'b0, "ID during a core reset");
          apb_expect(CONFIG_ADDRESS, 32'd0, 1'b1, "CONFIG read during a core reset");
          apb_write_expect(CONFIG_ADDRESS, 32'h0, 1'b1, "CONFIG write during a core reset");
          apb_expect(STATUS_ADDRESS, 32'd0, 1'b1, "STATUS during a core reset");
          for (int r = 0; r < 12; r++)
            apb_expect(counter_address(r), 32'd0, 1'b1, $sformatf("%s during a core reset", counter_name(r)));
          if (rst_n !== 1'b0)
            amu_report::fail("bench: the long core reset ended before its APB accesses");
        end
        // A snapshot read that meets a minimum-length core reset must still complete
        if (mode == 4) begin
          apb_transfer(1'b0, STATUS_ADDRESS, '0, value, error, waits, abandoned);
          if (!error && value !== 32'h1 && value !== 32'h0)
            amu_report::fail($sformatf("STATUS read across a core reset gave %h without pslverr", value));
        end
      end
    join
    wait_ready("core reset");
    check_first_packets("core reset");
    wait_drain(1000, "first packets after a core reset");

    wait_status_ready("STATUS after a core reset");
    apb_expect(CONFIG_ADDRESS, (mode == 3) ? 32'h0 : 32'h1, 1'b0, "CONFIG kept through a core reset");
    if (mode == 3) begin
      // The held count_enable of 0 applies within three cycles of the reset
      for (int r = 0; r < 12; r++) begin
        apb_read(counter_address(r), value, error);
        held_counts[r] = value;
      end
      send_batch(40, 256);
      for (int r = 0; r < 12; r++)
        apb_expect(counter_address(r), held_counts[r], 1'b0, $sformatf("%s with count_enable held at 0", counter_name(r)));
      set_config(32'h1, "count_enable on after a core reset");
      for (int r = 0; r < 12; r++)
        counter_base[r] = held_counts[r];
      scoreboard.clear_counts();
    end
    else
      check_counters("after a core reset");

    zero_words(4'hF, 0, 256);
    if (!all_known(4'hF, 0, 256) || !all_known(4'hF, 1008, 16))
      amu_report::fail("bench: words still unknown after zeroing");
    if (mode == 5) begin
      @(negedge clk);
      test_mode = 1'b0;
      mesh.set_test_mode(1'b0);
    end
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 20000;
    zero_words(4'hF, 0, 256);
    zero_words(4'hF, 1008, 16);
    for (int mode = 0; mode < 6; mode++)
      core_reset_round(mode);
    read_words(4'hF, 1008, 16);
  endtask

  // TEST: APB RESET
  task automatic apb_reset_now();
    assert_apb_reset();
    release_apb_reset();
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic        error;
    int          waits;
    bit          abandoned;
    int          length;
    watchdog_cycles = 20000;
    zero_words(4'hF, 0, 256);

    // A reset alone puts CONFIG back to 0x1, and the core counts again
    set_config(32'h0, "count_enable off before an APB reset");
    freeze_counter_base();
    send_batch(40, 256);
    scoreboard.clear_counts();
    apb_reset_now();
    apb_grace = 2;
    apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG in the first APB cycle after reset");
    apb_grace = 0;
    wait_cycles(CONFIG_SETTLE);
    check_counters("after an APB reset with count_enable off");
    send_batch(40, 256);
    check_counters("counting again after an APB reset");

    // Resets at random points in mid-traffic, each followed by an access in its first cycle
    traffic_defaults();
    traffic_span = 256;
    traffic_percent = 70;
    traffic_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles($urandom_range(200, 20));
      apb_reset_now();
      apb_grace = 2;
      case (round)
        0: apb_expect(ID_ADDRESS, ID_VALUE, 1'b0, "ID in the first APB cycle after reset");
        1: apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG in the first APB cycle after reset");
        2: apb_expect(STATUS_ADDRESS, 32'h1, 1'b0, "STATUS in the first APB cycle after reset");
        default: check_counter_bounds(1, "first APB cycle after reset");
      endcase
      apb_grace = 0;
    end

    // A reset in each cycle of a snapshot read, from its setup phase to one cycle past its end
    apb_transfer(1'b0, REQ_COUNT_ADDRESS, '0, value, error, waits, abandoned);
    length = waits + 3;
    for (int offset = 0; offset <= length; offset++) begin
      fork
        apb_transfer(1'b0, REQ_COUNT_ADDRESS + 12'(4 * (offset % 4)), '0, value, error, waits, abandoned);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          #(pclk_period * random_fraction());
          presetn = 1'b0;
          release_apb_reset();
        end
      join
      apb_grace = 2;
      apb_expect(STATUS_ADDRESS, 32'h1, 1'b0,
                 $sformatf("STATUS in the first APB cycle after a reset in transfer cycle %0d", offset));
      apb_grace = 0;
      for (int r = 0; r < 12; r++)
        check_counter_bounds(r, $sformatf("after a reset in transfer cycle %0d", offset));
    end
    traffic_on = 1'b0;
    wait_drain(2000, "APB resets in mid-traffic");
    check_counters("after the APB resets");
    apb_expect(ID_ADDRESS, ID_VALUE, 1'b0, "ID at the end");
    read_words(4'hF, 0, 256);
  endtask

  // TEST: BOTH RESETS
  // A background reader keeps APB transfers in flight while the resets arrive.
  bit apb_background;

  initial begin
    apb_background = 1'b0;
    forever begin
      logic [31:0] value;
      logic        error;
      int          waits;
      bit          abandoned;
      @(posedge pclk);
      if (apb_background) begin
        apb_busy = 1'b1;
        apb_transfer(1'b0, 12'(4 * $urandom_range(15)), '0, value, error, waits, abandoned);
        apb_busy = 1'b0;
      end
    end
  end

  task automatic stop_apb_background();
    apb_background = 1'b0;
    while (apb_busy)
      @(posedge pclk);
  endtask

  task automatic core_reset_hold();
    @(negedge clk);
    traffic_on = 1'b0;
    mesh.flush();
    queue_first_packets(1008);
    release_core_reset(CORE_RESET_EDGES);
  endtask

  task automatic apb_reset_hold();
    stop_apb_background();
    release_apb_reset();
    apb_grace = 2;
    apb_expect(ID_ADDRESS, ID_VALUE, 1'b0, "ID in the first APB cycle after both resets");
    apb_grace = 0;
  endtask

  task automatic test_reset_both();
    real offsets [6];
    real offset;
    watchdog_cycles = 20000;
    offsets = '{0.0, 1.3, -2.9, 4.4, -6.1, 9.7};
    zero_words(4'hF, 0, 128);
    zero_words(4'hF, 1008, 16);
    apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG after power-up");
    wait_status_ready("STATUS after power-up");

    for (int round = 0; round < 6; round++) begin
      traffic_defaults();
      traffic_span = 128;
      traffic_on = 1'b1;
      apb_background = 1'b1;
      wait_cycles($urandom_range(400, 100));

      // rst_n and presetn together, presetn offset by a few nanoseconds either way
      offset = offsets[round];
      @(posedge clk);
      #(clk_period * random_fraction());
      if (offset >= 0.0) begin
        rst_n = 1'b0;
        fork
          core_reset_hold();
          begin
            #(offset);
            presetn = 1'b0;
            apb_reset_hold();
          end
        join
      end
      else begin
        presetn = 1'b0;
        fork
          apb_reset_hold();
          begin
            #(-offset);
            rst_n = 1'b0;
            core_reset_hold();
          end
        join
      end

      wait_ready("both resets");
      check_first_packets("both resets");
      wait_drain(1000, "first packets after both resets");
      wait_status_ready("STATUS after both resets");
      apb_expect(CONFIG_ADDRESS, 32'h1, 1'b0, "CONFIG after both resets");
      check_counters("after both resets");
      zero_words(4'hF, 0, 128);
    end
    read_words(4'hF, 1008, 16);
  endtask

  // RUN CONTROL
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #2;
    $display("NOTE test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    boot();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "same_word": test_same_word();
      "collisions": test_collisions();
      "credits": test_credits();
      "opcodes": test_opcodes();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_both": test_reset_both();
      default: amu_report::fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain(2000, "end of test");
    finish_run();
  end

endmodule

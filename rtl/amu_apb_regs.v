// APB register block with its crossings to and from the core clock.
module amu_apb_regs (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire        test_mode,

  input  wire        pclk,
  input  wire        presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire [3:0]  request_accepted,
  input  wire [3:0]  response_sent,
  input  wire [3:0]  bank_sent,
  input  wire        banks_ready,
  input  wire        spare_error_in
);

  localparam [31:0] ID_VALUE = 32'h414D_5501;

  genvar c;

  // APB RESET
  wire apb_reset;

  amu_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset_out  (apb_reset)
  );

  // CROSSINGS INTO PCLK
  // Both synchronizers are cleared by the APB reset. The acknowledge then stays low for a
  // second edge while the core side drops it, and the core reset view starts as running.
  wire snapshot_ack;
  wire ack_seen;
  wire core_in_reset;

  amu_sync u_sync_ack (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (snapshot_ack),
    .data_out (ack_seen)
  );

  amu_sync u_sync_core_reset (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // ADDRESS DECODE
  reg        waiting;
  reg        ready;
  // Byte address bits [1:0] and write data bits [31:2] carry nothing.
  wire [31:0] apb_bits_unused;

  assign apb_bits_unused = {apb_paddr[1:0], apb_pwdata[31:2]};

  wire [9:0] word;
  wire       setup;                  // setup phase, or an access phase whose setup was missed
  wire       is_id;
  wire       is_config;
  wire       is_status;
  wire       is_counter;
  wire       is_core;
  wire       access_error;
  wire       needs_snapshot;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel & (~apb_penable | (~ready & ~waiting));
  assign is_id = word == 10'd0;
  assign is_config = word == 10'd1;
  assign is_status = word == 10'd2;
  assign is_counter = (word >= 10'd4) & (word <= 10'd15);
  assign is_core = is_config | is_status | is_counter;
  assign access_error = ~(is_id | is_core) | (apb_pwrite & ~is_config) | (is_core & core_in_reset);
  assign needs_snapshot = ~apb_pwrite & (is_status | is_counter) & ~access_error;

  // TRANSFER CONTROL
  // A snapshot request rises only after the acknowledge of the one before has been seen low.
  // A setup phase that falls while the APB reset is still leaving its synchronizer is taken
  // up in the access phase, one cycle late, so that such a transfer does not hang.
  reg  snapshot_request;
  reg  error;
  wire finish_now;
  wire snapshot_done;
  wire snapshot_abort;
  wire transfer_clk;

  assign finish_now = setup & ~needs_snapshot;
  assign snapshot_abort = waiting & core_in_reset;
  assign snapshot_done = waiting & snapshot_request & ack_seen & ~core_in_reset;

  amu_clock_gate u_gate_transfer (
    .clk         (pclk),
    .enable      (apb_reset | apb_psel | waiting | ready),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always @(posedge transfer_clk) begin
    if (apb_reset) begin
      waiting <= 1'b0;
      snapshot_request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= finish_now | snapshot_done | snapshot_abort;
      error <= (finish_now & access_error) | snapshot_abort;
      if (setup & needs_snapshot)
        waiting <= 1'b1;
      else if (snapshot_done | snapshot_abort)
        waiting <= 1'b0;
      if (snapshot_done | snapshot_abort)
        snapshot_request <= 1'b0;
      else if (((setup & needs_snapshot) | waiting) & ~ack_seen)
        snapshot_request <= 1'b1;
    end
  end

  assign apb_pready = ready;
  assign apb_pslverr = error;

  // CONFIG
  // A write of 1 to clear_counters gives a pulse of one pclk cycle, which spans six core
  // cycles, so the core side always sees it. The pulse is 0 after an APB reset and the reset
  // cannot create one.
  reg  count_enable_held;
  reg  clear_pulse;
  wire config_write;
  wire config_clk;
  wire pulse_clk;

  assign config_write = finish_now & apb_pwrite & is_config & ~access_error;

  amu_clock_gate u_gate_config (
    .clk         (pclk),
    .enable      (apb_reset | config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (apb_reset)
      count_enable_held <= 1'b1;
    else
      count_enable_held <= apb_pwdata[0];
  end

  amu_clock_gate u_gate_pulse (
    .clk         (pclk),
    .enable      (apb_reset | config_write | clear_pulse),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  always @(posedge pulse_clk) begin
    if (apb_reset)
      clear_pulse <= 1'b0;
    else
      clear_pulse <= config_write & apb_pwdata[1];
  end

  // READ DATA
  reg  [31:0]  read_data;
  reg  [31:0]  snapshot_word;
  wire [383:0] count_snapshot;
  wire [1:0]   status_snapshot;
  wire         read_clk;

  always @(*) begin
    case (word[3:0])
      4'd2:    snapshot_word = {30'd0, status_snapshot};
      4'd4:    snapshot_word = count_snapshot[31:0];
      4'd5:    snapshot_word = count_snapshot[63:32];
      4'd6:    snapshot_word = count_snapshot[95:64];
      4'd7:    snapshot_word = count_snapshot[127:96];
      4'd8:    snapshot_word = count_snapshot[159:128];
      4'd9:    snapshot_word = count_snapshot[191:160];
      4'd10:   snapshot_word = count_snapshot[223:192];
      4'd11:   snapshot_word = count_snapshot[255:224];
      4'd12:   snapshot_word = count_snapshot[287:256];
      4'd13:   snapshot_word = count_snapshot[319:288];
      4'd14:   snapshot_word = count_snapshot[351:320];
      4'd15:   snapshot_word = count_snapshot[383:352];
      default: snapshot_word = 32'd0;
    endcase
  end

  amu_clock_gate u_gate_read (
    .clk         (pclk),
    .enable      (apb_reset | finish_now | snapshot_done | snapshot_abort),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Snapshot words are read from core-domain registers that hold still while the
  // acknowledge is high.
  always @(posedge read_clk) begin
    if (apb_reset | snapshot_abort | (finish_now & (access_error | apb_pwrite)))
      read_data <= 32'd0;
    else if (finish_now)
      read_data <= is_id ? ID_VALUE : {31'd0, count_enable_held};
    else
      read_data <= snapshot_word;
  end

  assign apb_prdata = read_data;

  // CROSSINGS INTO CLK
  wire count_enable;
  wire clear_level;
  wire request_seen;

  amu_sync u_sync_count_enable (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (count_enable_held),
    .data_out (count_enable)
  );

  amu_sync u_sync_clear (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (clear_pulse),
    .data_out (clear_level)
  );

  amu_sync u_sync_request (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (snapshot_request),
    .data_out (request_seen)
  );

  // CLEAR DETECT
  reg  clear_seen;
  wire clear_counters;
  wire clear_clk;

  assign clear_counters = clear_level & ~clear_seen;

  amu_clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (core_reset | (clear_level ^ clear_seen)),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always @(posedge clear_clk) begin
    clear_seen <= clear_level;
  end

  // COUNTERS
  wire [11:0]  count_event;
  wire [383:0] count_value;

  assign count_event = {bank_sent, response_sent, request_accepted};

  generate
    for (c = 0; c < 12; c = c + 1) begin : g_counter
      reg  [31:0] value;
      wire        counter_clk;

      amu_clock_gate u_gate_counter (
        .clk         (clk),
        .enable      (core_reset | clear_counters | (count_event[c] & count_enable)),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (core_reset | clear_counters)
          value <= 32'd0;
        else
          value <= value + 32'd1;
      end

      assign count_value[32*c +: 32] = value;
    end
  endgenerate

  // STATUS
  // The sticky error flag is the ECO hook for an undefined opcode, fed from the banks.
  reg  spare_error_sticky;
  wire sticky_clk;

  amu_clock_gate u_gate_sticky (
    .clk         (clk),
    .enable      (core_reset | spare_error_in),
    .test_enable (scan_en),
    .gated_clk   (sticky_clk)
  );

  always @(posedge sticky_clk) begin
    spare_error_sticky <= ~core_reset;
  end

  // SNAPSHOT
  // After a core reset a request is answered only once it has been seen low, so a request
  // held over the reset never gets a new copy while the APB side may be sampling the old one.
  reg         ack;
  reg         armed;
  reg [383:0] count_held;
  reg         banks_ready_held;
  reg         spare_error_snapshot;
  wire        ack_clk;
  wire        capture;
  wire        snapshot_clk;

  assign capture = request_seen & armed & ~ack & ~core_reset;

  amu_clock_gate u_gate_ack (
    .clk         (clk),
    .enable      (core_reset | (request_seen ^ ack) | (~request_seen & ~armed)),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always @(posedge ack_clk) begin
    if (core_reset) begin
      ack <= 1'b0;
      armed <= 1'b0;
    end else begin
      ack <= request_seen & (armed | ack);
      armed <= armed | ~request_seen;
    end
  end

  amu_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    count_held <= count_value;
    banks_ready_held <= banks_ready;
    spare_error_snapshot <= spare_error_sticky;
  end

  assign snapshot_ack = ack;
  assign count_snapshot = count_held;
  assign status_snapshot = {spare_error_snapshot, banks_ready_held};

endmodule

`timescale 1ns / 1ps

// Self-checking top-level testbench of the Segura-TQ lane
module segura_tq_tb;

  // Case library
  localparam int UNIT_LIMIT = 1024;
  localparam int SET_LIMIT = 16;
  localparam int FEED_LIMIT = 1 << 17;
  localparam int EXPECT_LIMIT = 1 << 18;

  localparam int FIELD_FEED_OFFSET = 0;
  localparam int FIELD_FEED_BEATS = 1;
  localparam int FIELD_EXPECT_OFFSET = 2;
  localparam int FIELD_EXPECT_BEATS = 3;
  localparam int FIELD_SET = 4;
  localparam int FIELD_SIZE = 5;
  localparam int FIELD_MODE = 6;
  localparam int FIELD_COST = 7;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_QUANT_OFFSET = 12'h008;
  localparam logic [11:0] REG_ESCAPE = 12'h00C;
  localparam logic [11:0] REG_CBF_COST = 12'h010;
  localparam logic [11:0] REG_RATE_TABLE0 = 12'h020;
  localparam logic [11:0] REG_RATE_TABLE1 = 12'h024;
  localparam logic [11:0] REG_RATE_TABLE2 = 12'h028;
  localparam logic [11:0] REG_RATE_TABLE3 = 12'h02C;
  localparam logic [11:0] REG_STATUS = 12'h040;
  localparam logic [11:0] REG_UNITS_DONE = 12'h044;
  localparam logic [11:0] REG_MALFORMED = 12'h048;
  localparam logic [11:0] REG_DROPPED = 12'h04C;
  localparam logic [11:0] REG_CAPS = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h5E67_0001;

  // Unit kinds sent by the feed model
  localparam int GOOD = 0;
  localparam int BAD_SIZE = 1;
  localparam int BAD_QP = 2;
  localparam int LAST_ON_HEADER = 3;
  localparam int EARLY_LAST = 4;
  localparam int MISSING_LAST = 5;
  localparam int STRAY_LAST = 6;

  // AHB-Lite
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int XFER_LIMIT = 8;
  localparam int AHB_WAIT_LIMIT = 200;

  // Interface bounds at the 1.0 ns core and 2.5 ns fabric periods
  localparam int WAIT_MIN = 5;
  localparam int WAIT_MAX_IDLE = 6;
  localparam int WAIT_MAX_BUSY = 11;
  localparam int IDLE_CYCLES = 5;
  localparam real CORE_PERIOD_MIN = 0.625;
  localparam real CORE_PERIOD_MAX = 1.0;

  // Checker limits
  localparam int ERROR_LIMIT = 20;
  localparam int CREDIT_GRACE = 32;
  localparam real SAMPLE_LEAD = 0.05;

  // Design ports
  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic [63:0] feed_in_data;
  logic        feed_in_valid;
  logic        feed_in_last;
  logic [2:0]  feed_in_tag;
  wire  [63:0] feed_out_data;
  wire         feed_out_valid;
  wire         feed_out_last;
  wire  [2:0]  feed_out_tag;
  wire  [63:0] result_data;
  wire         result_valid;
  wire         result_last;
  logic        result_ready;
  wire         feed_credit;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  logic        ahb_hresetn;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  segura_tq dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .feed_in_data   (feed_in_data),
    .feed_in_valid  (feed_in_valid),
    .feed_in_last   (feed_in_last),
    .feed_in_tag    (feed_in_tag),
    .feed_out_data  (feed_out_data),
    .feed_out_valid (feed_out_valid),
    .feed_out_last  (feed_out_last),
    .feed_out_tag   (feed_out_tag),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (result_ready),
    .feed_credit    (feed_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string       test_name;
  int          seed;
  int          error_count;
  int          watchdog_cycles;
  int          core_cycle;
  real         core_period;
  real         fabric_period;
  real         fabric_phase;
  event        core_sample;
  event        fabric_sample;
  int unsigned rng_feed;
  int unsigned rng_ready;
  int unsigned rng_ahb;

  // Case library
  logic [31:0] unit_table [UNIT_LIMIT * 8];
  logic [63:0] feed_mem [FEED_LIMIT];
  logic [63:0] expect_mem [EXPECT_LIMIT];
  logic [31:0] config_mem [SET_LIMIT * 8];
  int          unit_count;
  int          picked [$];

  // Feed model
  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  tag;
    logic        last;
    logic        header;
    logic        good;
    logic        wait_credit;
    logic        unit_end;
    logic        foreign;
    logic [15:0] unit_id;
    logic [15:0] vector;
  } beat_t;

  typedef struct packed {
    logic [15:0] vector;
    logic [3:0]  kind;
    logic [15:0] data_beats;
    logic [7:0]  field_value;
    logic        wait_credit;
    logic        foreign;
    logic [2:0]  tag;
  } job_t;

  job_t        job_queue [$];
  bit          sender_busy;
  beat_t       feed_queue [$];
  int          feed_other_pct;
  int          feed_interleave_pct;
  bit          feed_idle_junk;
  bit          feed_pause;
  logic [7:0]  tag_avoid_mask;
  logic [2:0]  lane_tag;
  logic [15:0] next_unit_id;
  int          lane_headers_driven;
  int          open_unit_beats;
  bit          open_unit_accepted;
  bit          open_unit_good;

  // Lane model
  int          credits_held;
  int          lane_units;
  bit          credits_allowed;
  bit          lane_enabled;
  int          overrun_cycles;
  int          expected_malformed;
  int          expected_dropped;
  int          packets_done;
  int          loaded_set;
  int          reset_low_cycles;
  int          reset_high_cycles;
  int          core_resets;
  bit          reset_in_test_mode;
  bit          core_was_live;
  logic [68:0] feed_in_previous;
  int          feed_errors;

  // Result model
  typedef struct packed {
    logic [15:0] vector;
    logic [15:0] unit_id;
    logic [31:0] sent_cycle;
    logic [31:0] sequence_number;
  } packet_t;

  packet_t     expect_queue [$];
  int          packets_sent;
  bit          packet_started;
  int          packet_beat;
  int          packet_bad_beats;
  bit          hold_pending;
  logic [63:0] held_data;
  logic        held_last;
  int          ready_stall_pct;
  int          ready_low_cycles;
  int          header_cycle [$];
  int          header_size [$];
  int          header_sent [$];

  // AHB master
  bit          ahb_data_ours;
  logic [1:0]  ahb_data_trans;
  logic        other_ready;
  bit          ahb_locked;
  bit          ahb_request;
  bit          ahb_request_now;
  int          fabric_reset_cycles;
  bit          fabric_armed;
  bit          error_first;
  int          xfer_count;
  logic        xfer_sel [XFER_LIMIT];
  logic [1:0]  xfer_trans [XFER_LIMIT];
  logic        xfer_write [XFER_LIMIT];
  logic [11:0] xfer_addr [XFER_LIMIT];
  logic [2:0]  xfer_size [XFER_LIMIT];
  logic [31:0] xfer_wdata [XFER_LIMIT];
  int          xfer_other_waits [XFER_LIMIT];
  logic [31:0] xfer_rdata [XFER_LIMIT];
  int          xfer_resp [XFER_LIMIT];
  int          xfer_waits [XFER_LIMIT];
  realtime     xfer_address_time [XFER_LIMIT];
  realtime     xfer_done_time [XFER_LIMIT];
  realtime     ahb_idle_start;
  bit          credit_watch;
  realtime     first_credit_edge;

  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : other_ready;

  // ---------------------------------------------------------------------------
  // Reporting

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in run %s)", error_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("ERROR cycle %0d: %s", core_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL (stopped after %0d errors in run %s)", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response (fabric reset)";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers

  // Own xorshift generators keep runs identical in every simulator.
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic logic [63:0] random_word(inout int unsigned state);
    logic [31:0] high;
    high = next_random(state);
    return {high, next_random(state)};
  endfunction

  // ---------------------------------------------------------------------------
  // Case library

  function automatic int unit_field(input int unit, input int field);
    return int'(unit_table[unit * 8 + field]);
  endfunction

  function automatic logic [63:0] unit_header(input int unit);
    return feed_mem[unit_field(unit, FIELD_FEED_OFFSET)];
  endfunction

  function automatic int unit_qp(input int unit);
    logic [63:0] header;
    header = unit_header(unit);
    return int'(header[38:32]);
  endfunction

  function automatic int unit_lambda(input int unit);
    logic [63:0] header;
    header = unit_header(unit);
    return int'(header[31:16]);
  endfunction

  function automatic bit same_residual(input int first, input int second);
    int first_offset;
    int second_offset;
    int beats;
    beats = unit_field(first, FIELD_FEED_BEATS);
    if (beats != unit_field(second, FIELD_FEED_BEATS)) return 0;
    first_offset = unit_field(first, FIELD_FEED_OFFSET);
    second_offset = unit_field(second, FIELD_FEED_OFFSET);
    for (int beat = 1; beat < beats; beat++) begin
      if (feed_mem[first_offset + beat] !== feed_mem[second_offset + beat]) return 0;
    end
    return 1;
  endfunction

  task automatic load_cases();
    for (int i = 0; i < UNIT_LIMIT * 8; i++) unit_table[i] = '1;
    $readmemh("tests/cases/units.idx", unit_table);
    $readmemh("tests/cases/feed.hex", feed_mem);
    $readmemh("tests/cases/expect.hex", expect_mem);
    $readmemh("tests/cases/config.hex", config_mem);

    unit_count = 0;
    while (unit_count < UNIT_LIMIT && unit_table[unit_count * 8] !== '1) unit_count++;
    if (unit_count == 0) begin
      fail("no units in tests/cases/units.idx");
      finish_run();
    end

    // library sanity
    for (int unit = 0; unit < unit_count; unit++) begin
      int size;
      int feed_end;
      int expect_end;
      size = unit_field(unit, FIELD_SIZE);
      feed_end = unit_field(unit, FIELD_FEED_OFFSET) + unit_field(unit, FIELD_FEED_BEATS);
      expect_end = unit_field(unit, FIELD_EXPECT_OFFSET) + unit_field(unit, FIELD_EXPECT_BEATS);
      if ((size != 16 && size != 32)
          || unit_field(unit, FIELD_FEED_BEATS) != size * size / 4 + 1
          || unit_field(unit, FIELD_EXPECT_BEATS) != size * size / 2 + 1
          || feed_end > FEED_LIMIT || expect_end > EXPECT_LIMIT
          || unit_field(unit, FIELD_SET) >= SET_LIMIT) begin
        fail($sformatf("case library entry %0d is inconsistent", unit));
      end
    end
  endtask

  // Pick count units that match, where -1 matches anything. A short list repeats.
  task automatic select_units(input int size, input int set, input int mode, input int count);
    int found [$];
    picked.delete();
    for (int unit = 0; unit < unit_count; unit++) begin
      if ((size < 0 || unit_field(unit, FIELD_SIZE) == size)
          && (set < 0 || unit_field(unit, FIELD_SET) == set)
          && (mode < 0 || unit_field(unit, FIELD_MODE) == mode)) begin
        found.push_back(unit);
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("case library has no %0dx%0d unit of set %0d and mode %0d", size, size, set, mode));
      return;
    end
    for (int i = 0; i < count; i++) picked.push_back(found[i % found.size()]);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and sample strobes

  // Every check samples SAMPLE_LEAD before a rising edge and every input
  // changes on a falling edge, so no check races a flop of the design.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0 - SAMPLE_LEAD);
      ->core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts at an odd offset, so at a 1 ns core period its
  // edges and strobes never meet the core clock's.
  initial begin : fabric_clock
    fabric_period = 2.5;
    fabric_phase = 0.37;
    fabric_clk = 1'b0;
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0 - SAMPLE_LEAD);
      ->fabric_sample;
      #(SAMPLE_LEAD);
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Feed driver

  function automatic logic [2:0] other_tag();
    logic [2:0] tag;
    tag = 3'(next_random(rng_feed));
    while (tag_avoid_mask[tag]) tag = tag + 3'd1;
    return tag;
  endfunction

  function automatic void drive_filler();
    if (chance(rng_feed, feed_other_pct)) begin
      feed_in_valid = 1'b1;
      feed_in_tag = other_tag();
      feed_in_data = random_word(rng_feed);
      feed_in_last = chance(rng_feed, 12);
    end else begin
      feed_in_valid = 1'b0;
      if (feed_idle_junk) begin
        feed_in_tag = 3'(next_random(rng_feed));
        feed_in_data = random_word(rng_feed);
        feed_in_last = chance(rng_feed, 50);
      end
    end
  endfunction

  function automatic void account_beat(input beat_t beat);
    packet_t packet;
    if (beat.header) begin
      lane_headers_driven = lane_headers_driven + 1;
      open_unit_beats = 0;
      open_unit_good = beat.good;
      open_unit_accepted = credits_held > 0;
      if (open_unit_accepted) begin
        credits_held = credits_held - 1;
        lane_units = lane_units + 1;
        if (beat.good) begin
          packet.vector = beat.vector;
          packet.unit_id = beat.unit_id;
          packet.sent_cycle = core_cycle;
          packet.sequence_number = packets_sent;
          packets_sent = packets_sent + 1;
          expect_queue.push_back(packet);
        end
      end else begin
        expected_dropped = expected_dropped + 1;
      end
    end else begin
      open_unit_beats = open_unit_beats + 1;
    end
    if (beat.unit_end && open_unit_accepted && !open_unit_good) begin
      lane_units = lane_units - 1;
      expected_malformed = expected_malformed + 1;
    end
  endfunction

  always @(negedge core_clk) begin : feed_driver
    beat_t beat;
    bit take;
    if (!core_rst_n) begin
      job_queue.delete();
      feed_queue.delete();
      open_unit_accepted = 1'b0;
    end
    take = feed_queue.size() != 0 && !feed_pause;
    if (take) begin
      beat = feed_queue[0];
      if (beat.header && beat.wait_credit && !beat.foreign && credits_held == 0) begin
        take = 1'b0;
      end else if (feed_interleave_pct != 0 && chance(rng_feed, feed_interleave_pct)) begin
        take = 1'b0;
      end
    end
    if (take) begin
      void'(feed_queue.pop_front());
      if (!beat.foreign) account_beat(beat);
      feed_in_valid = 1'b1;
      feed_in_data = beat.data;
      feed_in_tag = beat.tag;
      feed_in_last = beat.last;
    end else begin
      drive_filler();
    end
  end

  // Jobs for the sender. Malformed kinds take data_beats data beats with last
  // on the final one, and field_value as the bad size or QP.
  function automatic void queue_unit(input int vector, input int kind, input int data_beats,
                                     input int field_value, input bit wait_credit);
    job_t job;
    if (vector < 0) return;
    job.vector = 16'(vector);
    job.kind = 4'(kind);
    job.data_beats = 16'(data_beats);
    job.field_value = 8'(field_value);
    job.wait_credit = wait_credit;
    job.foreign = 1'b0;
    job.tag = lane_tag;
    job_queue.push_back(job);
  endfunction

  // A whole well-formed unit under another lane's tag, which this lane must ignore
  function automatic void queue_foreign_unit(input int vector, input logic [2:0] tag);
    job_t job;
    if (vector < 0) return;
    job = '0;
    job.vector = 16'(vector);
    job.foreign = 1'b1;
    job.tag = tag;
    job_queue.push_back(job);
  endfunction

  function automatic void build_beats(input job_t job);
    beat_t beat;
    logic [63:0] header;
    int offset;
    int count;
    int beats;
    int last_at;

    offset = unit_field(int'(job.vector), FIELD_FEED_OFFSET);
    count = unit_field(int'(job.vector), FIELD_FEED_BEATS) - 1;
    if (job.foreign) begin
      for (int index = 0; index <= count; index++) begin
        beat = '0;
        beat.data = feed_mem[offset + index];
        beat.tag = job.tag;
        beat.last = index == count;
        beat.foreign = 1'b1;
        feed_queue.push_back(beat);
      end
      return;
    end

    header = feed_mem[offset];
    header[15:0] = next_unit_id;
    beats = int'(job.data_beats);
    last_at = beats;
    case (int'(job.kind))
      GOOD: begin
        beats = count;
        last_at = count;
      end
      BAD_SIZE: header[41:40] = job.field_value[1:0];
      BAD_QP: header[38:32] = job.field_value[6:0];
      LAST_ON_HEADER: begin
        beats = 0;
        last_at = 0;
      end
      MISSING_LAST: begin
        beats = count;
        last_at = -1;
      end
      STRAY_LAST: begin
        header = random_word(rng_feed);
        beats = 0;
        last_at = 0;
      end
      default: ;
    endcase

    beat = '0;
    beat.data = header;
    beat.tag = job.tag;
    beat.last = last_at == 0;
    beat.header = 1'b1;
    beat.good = int'(job.kind) == GOOD;
    beat.wait_credit = job.wait_credit;
    beat.unit_end = beats == 0;
    beat.unit_id = next_unit_id;
    beat.vector = job.vector;
    feed_queue.push_back(beat);

    for (int index = 1; index <= beats; index++) begin
      beat = '0;
      beat.data = feed_mem[offset + 1 + (index - 1) % count];
      beat.tag = job.tag;
      beat.last = index == last_at;
      beat.unit_end = index == beats;
      beat.vector = job.vector;
      feed_queue.push_back(beat);
    end
    next_unit_id = next_unit_id + 16'h0107;
  endfunction

  // A unit's configuration set is written once the beats before it are on
  // the bus and before its header goes out. A core reset during the writes
  // drops the job with everything else in flight.
  initial begin : sender
    job_t job;
    int resets;
    forever begin
      while (job_queue.size() == 0) @(posedge core_clk);
      sender_busy = 1'b1;
      job = job_queue.pop_front();
      resets = core_resets;
      if (!job.foreign && int'(job.kind) == GOOD && unit_field(int'(job.vector), FIELD_SET) != loaded_set) begin
        while (feed_queue.size() != 0) @(posedge core_clk);
        @(posedge core_clk);
        load_config(unit_field(int'(job.vector), FIELD_SET));
      end
      if (resets == core_resets) build_beats(job);
      sender_busy = 1'b0;
    end
  end

  task automatic wait_feed_idle();
    while (job_queue.size() != 0 || sender_busy || feed_queue.size() != 0) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_results_done();
    wait_feed_idle();
    while (expect_queue.size() != 0) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Result ready

  always @(negedge core_clk) begin : ready_driver
    if (ready_low_cycles > 0) begin
      result_ready = 1'b0;
      ready_low_cycles = ready_low_cycles - 1;
    end else if (ready_stall_pct == 0) begin
      result_ready = 1'b1;
    end else begin
      result_ready = !chance(rng_ready, ready_stall_pct);
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side checks

  function automatic void clear_lane_model();
    expect_queue.delete();
    packet_started = 1'b0;
    packet_beat = 0;
    packet_bad_beats = 0;
    hold_pending = 1'b0;
    credits_held = 0;
    lane_units = 0;
    credits_allowed = 1'b0;
    lane_enabled = 1'b0;
    overrun_cycles = 0;
    expected_malformed = 0;
    expected_dropped = 0;
    packets_done = 0;
    loaded_set = -1;
    tag_avoid_mask = tag_avoid_mask | 8'h01;
  endfunction

  function automatic void check_credit();
    if (feed_credit === 1'b1) begin
      if (!credits_allowed) fail("feed_credit pulse while the lane is disabled");
      if (credit_watch && first_credit_edge < 0.0) first_credit_edge = $realtime + SAMPLE_LEAD - core_period;
      credits_held = credits_held + 1;
      if (credits_held > 2) fail($sformatf("sender holds %0d credits for two halves", credits_held));
    end else if (feed_credit !== 1'b0) begin
      fail("feed_credit is unknown");
    end

    // A half may be credited a few cycles before its result header shows.
    if (credits_held + lane_units > 2) begin
      overrun_cycles = overrun_cycles + 1;
      if (overrun_cycles == CREDIT_GRACE) begin
        fail($sformatf("sender holds %0d credits while %0d units still occupy halves",
                       credits_held, lane_units));
      end
    end else begin
      overrun_cycles = 0;
    end
  endfunction

  function automatic void check_result_beat();
    packet_t packet;
    logic [63:0] expected;
    int offset;
    int total;
    packet = expect_queue[0];
    offset = unit_field(int'(packet.vector), FIELD_EXPECT_OFFSET);
    total = unit_field(int'(packet.vector), FIELD_EXPECT_BEATS);
    expected = expect_mem[offset + packet_beat];
    if (packet_beat == 0) begin
      expected[15:0] = packet.unit_id;
      header_cycle.push_back(core_cycle);
      header_size.push_back(unit_field(int'(packet.vector), FIELD_SIZE));
      header_sent.push_back(int'(packet.sent_cycle));
    end

    if (result_data !== expected) begin
      packet_bad_beats = packet_bad_beats + 1;
      if (packet_bad_beats <= 4) begin
        if (packet_beat == 0) begin
          $display("MISMATCH unit %0d (case %0d, id %04h) header: expected mode %0d J %0d, got id %04h mode %0d size %0d J %0d (%016h)",
                   packet.sequence_number, packet.vector, packet.unit_id, expected[17:16], expected[63:32],
                   result_data[15:0], result_data[17:16], result_data[18], result_data[63:32], result_data);
        end else begin
          $display("MISMATCH unit %0d (case %0d, id %04h) beat %0d of %0d: expected %016h, got %016h",
                   packet.sequence_number, packet.vector, packet.unit_id, packet_beat, total, expected, result_data);
        end
      end
    end
    if (result_last !== (packet_beat == total - 1)) begin
      fail($sformatf("unit %0d (case %0d): result_last is %b on beat %0d of %0d",
                     packet.sequence_number, packet.vector, result_last, packet_beat, total));
    end

    packet_beat = packet_beat + 1;
    if (packet_beat == total) begin
      if (packet_bad_beats != 0) begin
        fail($sformatf("unit %0d (case %0d, id %04h): %0d of %0d result beats differ",
                       packet.sequence_number, packet.vector, packet.unit_id, packet_bad_beats, total));
      end
      void'(expect_queue.pop_front());
      packets_done = packets_done + 1;
      packet_started = 1'b0;
      packet_beat = 0;
      packet_bad_beats = 0;
    end
  endfunction

  function automatic void check_result();
    if (hold_pending) begin
      if (result_valid !== 1'b1) begin
        fail("result_valid fell before the beat was taken");
      end else if (result_data !== held_data || result_last !== held_last) begin
        fail($sformatf("result beat changed while result_ready was low: %016h last %b became %016h last %b",
                       held_data, held_last, result_data, result_last));
      end
    end
    hold_pending = result_valid === 1'b1 && result_ready === 1'b0;
    held_data = result_data;
    held_last = result_last;

    if (result_valid === 1'b1) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("result beat with no unit outstanding: %016h", result_data));
      end else begin
        if (!packet_started) begin
          packet_started = 1'b1;
          if (lane_units > 0) lane_units = lane_units - 1;
        end
        if (result_ready === 1'b1) check_result_beat();
      end
    end else if (result_valid !== 1'b0) begin
      fail("result_valid is unknown");
    end
  endfunction

  always @(core_sample) begin : core_monitor
    logic [68:0] feed_out_word;
    bit cut;
    bit quiet;
    bit settling;

    core_cycle = core_cycle + 1;
    if (!core_rst_n) begin
      reset_low_cycles = reset_low_cycles + 1;
      reset_high_cycles = 0;
      if (reset_low_cycles == 1) begin
        core_resets = core_resets + 1;
        reset_in_test_mode = test_mode;
      end
    end else begin
      reset_high_cycles = reset_high_cycles + 1;
      reset_low_cycles = 0;
    end

    // The internal reset asserts up to three edges after the pin falls and
    // clears the output registers one edge later. Outputs are then 0 until 16
    // cycles after the pin rises, and may stay 0 for a while after that. In
    // test mode the release has no stretch and follows within a few edges.
    cut = !core_rst_n && reset_low_cycles < 5;
    if (reset_in_test_mode) begin
      quiet = (!core_rst_n && reset_low_cycles >= 5) || (core_rst_n && reset_high_cycles <= 2);
      settling = core_rst_n && reset_high_cycles > 2 && reset_high_cycles <= 8;
    end else begin
      quiet = (!core_rst_n && reset_low_cycles >= 5) || (core_rst_n && reset_high_cycles <= 16);
      settling = core_rst_n && reset_high_cycles > 16 && reset_high_cycles <= 48;
    end
    if (!core_rst_n) clear_lane_model();

    // feedthrough
    feed_out_word = {feed_out_valid, feed_out_tag, feed_out_last, feed_out_data};
    if (quiet ? feed_out_word !== '0
              : cut ? core_was_live && feed_out_word !== '0 && feed_out_word !== feed_in_previous
              : settling ? feed_out_word !== '0 && feed_out_word !== feed_in_previous
                         : feed_out_word !== feed_in_previous) begin
      feed_errors = feed_errors + 1;
      if (feed_errors <= 4) begin
        fail($sformatf("feed_out valid %b tag %0d last %b data %016h, expected %s",
                       feed_out_valid, feed_out_tag, feed_out_last, feed_out_data,
                       quiet ? (core_rst_n ? $sformatf("all zero %0d cycles after core_rst_n rose", reset_high_cycles)
                                           : $sformatf("all zero with core_rst_n low for %0d cycles", reset_low_cycles))
                             : $sformatf("valid %b tag %0d last %b data %016h", feed_in_previous[68],
                                         feed_in_previous[67:65], feed_in_previous[64], feed_in_previous[63:0])));
      end
    end
    feed_in_previous = {feed_in_valid, feed_in_tag, feed_in_last, feed_in_data};
    if (core_rst_n) core_was_live = 1'b1;

    // credits and results
    if (quiet) begin
      if (feed_credit !== 1'b0) fail("feed_credit is not 0 in core reset");
      if (result_valid !== 1'b0 || result_last !== 1'b0) fail("result_valid or result_last is not 0 in core reset");
    end else if (!cut) begin
      check_credit();
      check_result();
    end

    if (core_cycle >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, %0d packets outstanding, %0d feed beats queued, %0d credits held, %0d units in halves",
               core_cycle, expect_queue.size(), feed_queue.size(), credits_held, lane_units);
      $display("BENCH FAIL (watchdog in run %s)", test_name);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  always @(fabric_sample) begin : ahb_monitor
    if (!ahb_hresetn) begin
      fabric_reset_cycles = fabric_reset_cycles + 1;
    end else begin
      if (fabric_reset_cycles != 0) ahb_idle_start = $realtime;
      fabric_reset_cycles = 0;
    end
    if (fabric_reset_cycles >= 2) begin
      fabric_armed = 1'b1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b in fabric reset", ahb_hreadyout, ahb_hresp));
      end
    end else if (fabric_armed && ahb_hresetn) begin
      if (!(ahb_data_ours && ahb_data_trans[1])) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b hresp %b with no transfer in progress", ahb_hreadyout, ahb_hresp));
        end
      end else if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
        fail("hreadyout or hresp is unknown in a data phase");
      end else if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response does not end in its second cycle");
      end else if (!error_first && ahb_hresp && ahb_hreadyout) begin
        fail("ERROR response without its first cycle");
      end
    end
    error_first = ahb_hresetn && ahb_data_ours && ahb_data_trans[1]
                  && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
  end

  // The bridge raises its request only after the previous acknowledge has
  // been low for three cycles, so the bound depends on how long the slave
  // has been idle since its last transfer or a fabric reset.
  function automatic void check_wait_states(input int index);
    int idle_cycles;
    int longest;
    string kind;
    kind = "read";
    if (xfer_write[index]) kind = "write";
    idle_cycles = $rtoi((xfer_address_time[index] - ahb_idle_start) / fabric_period + 0.5);
    longest = idle_cycles >= IDLE_CYCLES ? WAIT_MAX_IDLE : WAIT_MAX_BUSY - idle_cycles;
    if (xfer_waits[index] < WAIT_MIN || xfer_waits[index] > longest) begin
      fail($sformatf("%s of %03h took %0d wait states after %0d idle fabric cycles, expected %0d to %0d",
                     kind, xfer_addr[index], xfer_waits[index], idle_cycles, WAIT_MIN, longest));
    end
  endfunction

  function automatic void ahb_drive_address(input int index);
    ahb_hsel = xfer_sel[index];
    ahb_htrans = xfer_trans[index];
    ahb_haddr = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = 12'(next_random(rng_ahb));
    ahb_hwrite = 1'(next_random(rng_ahb));
    ahb_hsize = SIZE_WORD;
  endfunction

  function automatic void xfer_set(input int index, input logic select, input logic [1:0] trans,
                                   input logic write, input logic [11:0] address,
                                   input logic [2:0] size, input logic [31:0] data);
    xfer_sel[index] = select;
    xfer_trans[index] = trans;
    xfer_write[index] = write;
    xfer_addr[index] = address;
    xfer_size[index] = size;
    xfer_wdata[index] = data;
    xfer_other_waits[index] = 0;
  endfunction

  task automatic ahb_acquire();
    while (ahb_locked) @(negedge fabric_clk);
    ahb_locked = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_locked = 1'b0;
  endtask

  // Run the transfer list, pipelined. With start_now the first address phase
  // goes out at once, so the caller must be on a falling fabric edge.
  task automatic ahb_run(input bit start_now);
    int address_index;
    int data_index;
    int completed;
    int other_waits;
    bit bus_ready;

    address_index = 0;
    data_index = -1;
    completed = 0;
    other_waits = 0;
    for (int i = 0; i < xfer_count; i++) begin
      xfer_resp[i] = ABORTED;
      xfer_waits[i] = 0;
      xfer_rdata[i] = '0;
    end
    if (!start_now) @(negedge fabric_clk);
    ahb_drive_address(0);

    while (completed < xfer_count) begin
      @(fabric_sample);
      if (!ahb_hresetn) begin
        @(negedge fabric_clk);
        ahb_drive_idle();
        ahb_data_ours = 1'b0;
        other_ready = 1'b1;
        return;
      end
      bus_ready = ahb_hready;
      if (data_index >= 0) begin
        if (bus_ready) begin
          xfer_rdata[data_index] = ahb_hrdata;
          xfer_resp[data_index] = ahb_hresp === 1'b1 ? ERROR : OKAY;
          xfer_done_time[data_index] = $realtime + SAMPLE_LEAD;
          completed = completed + 1;
          if (xfer_sel[data_index] && xfer_trans[data_index][1]) begin
            if (xfer_resp[data_index] == OKAY) check_wait_states(data_index);
            ahb_idle_start = $realtime;
          end
        end else begin
          xfer_waits[data_index] = xfer_waits[data_index] + 1;
          if (xfer_waits[data_index] > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB access to %03h not answered after %0d wait states",
                           xfer_addr[data_index], AHB_WAIT_LIMIT));
            finish_run();
          end
        end
      end

      if (bus_ready && address_index < xfer_count) xfer_address_time[address_index] = $realtime;

      @(negedge fabric_clk);
      if (bus_ready) begin
        if (address_index < xfer_count) begin
          data_index = address_index;
          address_index = address_index + 1;
          ahb_data_ours = xfer_sel[data_index];
          ahb_data_trans = xfer_trans[data_index];
          ahb_hwdata = xfer_wdata[data_index];
          other_waits = xfer_sel[data_index] ? 0 : xfer_other_waits[data_index];
        end else begin
          data_index = -1;
          ahb_data_ours = 1'b0;
          ahb_hwdata = next_random(rng_ahb);
        end
        if (address_index < xfer_count) begin
          ahb_drive_address(address_index);
        end else begin
          ahb_drive_idle();
        end
      end
      other_ready = other_waits == 0;
      if (other_waits > 0) other_waits = other_waits - 1;
    end
  endtask

  initial begin : ahb_master
    forever begin
      while (!ahb_request) @(ahb_request);
      ahb_run(ahb_request_now);
      ahb_request = 1'b0;
    end
  end

  // Hand the transfer list to the master and wait for it to finish
  task automatic ahb_call(input bit start_now);
    ahb_request_now = start_now;
    ahb_request = 1'b1;
    while (ahb_request) @(ahb_request);
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int response);
    ahb_acquire();
    xfer_count = 1;
    xfer_set(0, 1'b1, TRANS_NONSEQ, write, address, SIZE_WORD, data);
    ahb_call(1'b0);
    read_data = xfer_rdata[0];
    response = xfer_resp[0];
    ahb_release();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_access(1'b1, address, data, unused, response);
    if (response != OKAY) begin
      fail($sformatf("write of %08h to %03h answered %s", data, address, response_name(response)));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_access(1'b0, address, '0, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of %03h answered %s", address, response_name(response)));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // Reads ID until the bridge no longer sees the core domain in reset.
  task automatic wait_core_ready();
    logic [31:0] data;
    int response;
    response = ERROR;
    for (int attempt = 0; attempt < 64 && response != OKAY; attempt++) begin
      ahb_access(1'b0, REG_ID, '0, data, response);
    end
    if (response != OKAY) begin
      fail("every AHB access is still answered ERROR long after the core reset");
    end else if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h", data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Registers and lane control

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_QUANT_OFFSET: return 32'h0000_0055;
      REG_ESCAPE: return 32'h0000_0010;
      REG_CBF_COST: return 32'h0103_0401;
      REG_RATE_TABLE0: return 32'h0806_0401;
      REG_RATE_TABLE1: return 32'h0C0B_0A09;
      REG_RATE_TABLE2: return 32'h100F_0E0D;
      REG_RATE_TABLE3: return 32'h1413_1211;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input logic [11:0] address);
    case (address)
      REG_CONFIG: return 32'h0000_0701;
      REG_QUANT_OFFSET: return 32'h0000_01FF;
      REG_ESCAPE: return 32'h0000_00FF;
      REG_CBF_COST, REG_RATE_TABLE0, REG_RATE_TABLE1, REG_RATE_TABLE2, REG_RATE_TABLE3: return '1;
      default: return '0;
    endcase
  endfunction

  function automatic string reg_name(input logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONFIG: return "CONFIG";
      REG_QUANT_OFFSET: return "QUANT_OFFSET";
      REG_ESCAPE: return "ESCAPE";
      REG_CBF_COST: return "CBF_COST";
      REG_RATE_TABLE0: return "RATE_TABLE0";
      REG_RATE_TABLE1: return "RATE_TABLE1";
      REG_RATE_TABLE2: return "RATE_TABLE2";
      REG_RATE_TABLE3: return "RATE_TABLE3";
      REG_STATUS: return "STATUS";
      REG_UNITS_DONE: return "UNITS_DONE";
      REG_MALFORMED: return "MALFORMED";
      REG_DROPPED: return "DROPPED";
      REG_CAPS: return "CAPS";
      default: return $sformatf("address %03h", address);
    endcase
  endfunction

  task automatic check_caps(output int macs);
    logic [31:0] caps;
    reg_read(REG_CAPS, caps);
    macs = int'(caps);
    if (caps != 4 && caps != 8 && caps != 16) fail($sformatf("CAPS reads %08h", caps));
  endtask

  // Every register at its reset value, except one address that the caller checks
  task automatic check_reset_values(input logic [11:0] skip);
    logic [11:0] map [$];
    int macs;
    map = '{REG_ID, REG_CONFIG, REG_QUANT_OFFSET, REG_ESCAPE, REG_CBF_COST, REG_RATE_TABLE0,
            REG_RATE_TABLE1, REG_RATE_TABLE2, REG_RATE_TABLE3, REG_STATUS, REG_UNITS_DONE,
            REG_MALFORMED, REG_DROPPED};
    foreach (map[i]) begin
      if (map[i] != skip) reg_expect(map[i], reset_value(map[i]), reg_name(map[i]));
    end
    check_caps(macs);
  endtask

  task automatic load_config(input int set);
    reg_write(REG_QUANT_OFFSET, config_mem[set * 8 + 0]);
    reg_write(REG_ESCAPE, config_mem[set * 8 + 1]);
    reg_write(REG_CBF_COST, config_mem[set * 8 + 2]);
    reg_write(REG_RATE_TABLE0, config_mem[set * 8 + 3]);
    reg_write(REG_RATE_TABLE1, config_mem[set * 8 + 4]);
    reg_write(REG_RATE_TABLE2, config_mem[set * 8 + 5]);
    reg_write(REG_RATE_TABLE3, config_mem[set * 8 + 6]);
    loaded_set = set;
  endtask

  // Other-lane beats avoid both ids until the caller clears the old one,
  // because the lane may still hold the old id for a unit in progress.
  task automatic set_lane(input logic [2:0] lane, input bit enable);
    logic [31:0] value;
    bit waking;
    bit credit_due;
    int response;
    realtime completion;

    tag_avoid_mask = tag_avoid_mask | (8'h01 << lane);
    value = {21'h0, lane, 7'h0, enable};
    waking = enable && !lane_enabled;
    credit_due = waking && credits_held + lane_units < 2;
    if (enable) credits_allowed = 1'b1;
    first_credit_edge = -1.0;
    credit_watch = waking;

    ahb_acquire();
    xfer_count = 1;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_CONFIG, SIZE_WORD, value);
    ahb_call(1'b0);
    response = xfer_resp[0];
    completion = xfer_done_time[0];
    ahb_release();

    credit_watch = 1'b0;
    if (response != OKAY) begin
      fail($sformatf("write of %08h to CONFIG answered %s", value, response_name(response)));
    end else if (waking) begin
      check_enable_credit(completion, credit_due);
    end
    if (!enable) credits_allowed = 1'b0;
    lane_enabled = enable;
    lane_tag = lane;
  endtask

  // The first credit rises with the core's acknowledge, and the write
  // completes five fabric cycles after its request, so the credit leads the
  // completion by a fixed window. The later window is for an acknowledge
  // that the fabric synchronizer takes one cycle late.
  function automatic void check_enable_credit(input realtime completion, input bit due);
    realtime lead;
    realtime earliest;
    realtime latest;
    realtime late_earliest;
    realtime late_latest;
    earliest = 5.0 * fabric_period - 5.0 * core_period;
    latest = 5.0 * fabric_period - 4.0 * core_period;
    late_earliest = earliest + fabric_period;
    late_latest = latest + fabric_period;
    if (first_credit_edge < 0.0) begin
      if (due) fail("no credit before the ENABLE write completed, with a free uncredited half");
      return;
    end
    lead = completion - first_credit_edge;
    if (lead >= late_latest || (due && lead < earliest)
        || (lead >= latest && lead < late_earliest)) begin
      fail($sformatf("first credit rose %0.2f ns before the ENABLE write completed, expected %0.1f to %0.1f ns or %0.1f to %0.1f ns",
                     lead, earliest, latest, late_earliest, late_latest));
    end
  endfunction

  task automatic expect_credits(input int count);
    core_wait(48);
    if (credits_held != count) fail($sformatf("sender holds %0d credits, expected %0d", credits_held, count));
  endtask

  task automatic check_counters();
    reg_expect(REG_MALFORMED, 32'(expected_malformed), "MALFORMED");
    reg_expect(REG_DROPPED, 32'(expected_dropped), "DROPPED");
  endtask

  task automatic final_checks();
    wait_results_done();
    core_wait(64);
    reg_expect(REG_UNITS_DONE, 32'(packets_done), "UNITS_DONE");
    check_counters();
    if (lane_enabled) begin
      if (credits_held != 2) fail($sformatf("idle enabled lane left the sender %0d credits", credits_held));
      reg_expect(REG_STATUS, 32'h0000_000C, "STATUS of an idle enabled lane");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int units [$];
    int macs;
    int interval;
    int worst [int];

    feed_other_pct = 20;
    select_units(32, 0, -1, 4);
    units = picked;
    select_units(16, 0, -1, 8);
    foreach (picked[i]) units.push_back(picked[i]);
    load_config(0);
    set_lane(3'd5, 1'b1);
    foreach (units[i]) queue_unit(units[i], GOOD, 0, 0, 1'b1);
    wait_results_done();

    // steady interval between result headers of same-size neighbours
    worst[16] = 0;
    worst[32] = 0;
    for (int i = 1; i < header_cycle.size(); i++) begin
      if (header_size[i] == header_size[i - 1]) begin
        interval = header_cycle[i] - header_cycle[i - 1];
        $display("unit %0d (%0dx%0d): %0d cycles after the previous header", i, header_size[i],
                 header_size[i], interval);
        if (interval > worst[header_size[i]]) worst[header_size[i]] = interval;
      end
    end
    if (worst[32] == 0 || worst[16] == 0) fail("workload gave no interval between units of one size");
    $display("FIGURE unit32_cycles %0d", worst[32]);
    $display("FIGURE unit16_cycles %0d", worst[16]);
    check_caps(macs);
    $display("FIGURE macs_per_engine %0d", macs);
    final_checks();
  endtask

  task automatic test_lanes();
    int units [$];
    int mark;

    feed_other_pct = 45;
    feed_interleave_pct = 35;
    feed_idle_junk = 1'b1;
    select_units(16, 0, 0, 7);
    units = picked;

    // random values in the ignored header and sample bits go first
    for (int unit = 0; unit < unit_count; unit++) begin
      logic [63:0] header;
      header = unit_header(unit);
      if (header[63:42] != 0 || header[39] != 0) units[0] = unit;
    end
    load_config(0);
    set_lane(3'd3, 1'b1);
    tag_avoid_mask = 8'h08;
    queue_unit(units[0], GOOD, 0, 0, 1'b1);
    queue_unit(units[1], GOOD, 0, 0, 1'b1);
    wait_feed_idle();

    // new id between units, then a whole unit under the old id
    set_lane(3'd6, 1'b1);
    tag_avoid_mask = 8'h40;
    queue_foreign_unit(units[2], 3'd3);
    queue_unit(units[2], GOOD, 0, 0, 1'b1);
    queue_unit(units[3], GOOD, 0, 0, 1'b1);
    wait_feed_idle();

    // new id written while a unit arrives, which keeps the id it started with
    mark = lane_headers_driven;
    queue_unit(units[4], GOOD, 0, 0, 1'b1);
    while (!(lane_headers_driven > mark && open_unit_beats >= 20)) @(posedge core_clk);
    feed_pause = 1'b1;
    set_lane(3'd1, 1'b1);
    feed_pause = 1'b0;
    wait_feed_idle();
    tag_avoid_mask = 8'h02;
    queue_foreign_unit(units[5], 3'd6);
    queue_unit(units[5], GOOD, 0, 0, 1'b1);
    queue_unit(units[6], GOOD, 0, 0, 1'b1);
    final_checks();
  endtask

  task automatic check_malformed_so_far();
    wait_feed_idle();
    core_wait(24);
    check_counters();
  endtask

  task automatic test_malformed();
    int units [$];
    int unit32;

    feed_other_pct = 30;
    feed_interleave_pct = 20;
    feed_idle_junk = 1'b1;
    select_units(16, 0, -1, 5);
    units = picked;
    select_units(32, 0, -1, 1);
    unit32 = picked[0];
    load_config(0);
    set_lane(3'd4, 1'b1);

    queue_unit(units[0], GOOD, 0, 0, 1'b1);
    queue_unit(units[1], MISSING_LAST, 0, 0, 1'b1);
    queue_unit(units[2], GOOD, 0, 0, 1'b1);
    check_malformed_so_far();
    queue_unit(units[3], EARLY_LAST, 20, 0, 1'b1);
    check_malformed_so_far();
    queue_unit(units[0], BAD_SIZE, 12, 2, 1'b1);
    check_malformed_so_far();
    queue_unit(units[1], LAST_ON_HEADER, 0, 0, 1'b1);
    check_malformed_so_far();

    // an unsupported header ends at its last, not at its count
    queue_unit(units[2], BAD_QP, 70, 100, 1'b1);
    check_malformed_so_far();
    queue_unit(units[3], BAD_SIZE, 0, 3, 1'b1);
    check_malformed_so_far();
    queue_unit(units[4], GOOD, 0, 0, 1'b1);
    queue_unit(units[4], STRAY_LAST, 0, 0, 1'b1);
    check_malformed_so_far();
    queue_unit(unit32, MISSING_LAST, 0, 0, 1'b1);
    check_malformed_so_far();
    queue_unit(units[0], EARLY_LAST, 1, 0, 1'b1);
    check_malformed_so_far();
    queue_unit(units[1], BAD_QP, 3, 127, 1'b1);
    queue_unit(units[2], BAD_QP, 64, 80, 1'b1);
    queue_unit(units[3], GOOD, 0, 0, 1'b1);
    check_malformed_so_far();
    if (expected_malformed != 11) fail($sformatf("malformed run sent %0d malformed units, planned 11", expected_malformed));
    final_checks();
  endtask

  task automatic test_enable();
    int units [$];
    int mark;
    int first;

    feed_other_pct = 25;
    feed_idle_junk = 1'b1;
    select_units(16, 0, -1, 7);
    units = picked;
    load_config(0);

    // enable, then disable and enable with nothing in flight
    set_lane(3'd2, 1'b1);
    expect_credits(2);
    set_lane(3'd2, 1'b0);
    core_wait(32);
    set_lane(3'd2, 1'b1);
    expect_credits(2);

    // disable while a unit arrives, then a unit on the credit still held
    mark = lane_headers_driven;
    queue_unit(units[0], GOOD, 0, 0, 1'b1);
    while (!(lane_headers_driven > mark && open_unit_beats >= 16)) @(posedge core_clk);
    set_lane(3'd2, 1'b0);
    queue_unit(units[1], GOOD, 0, 0, 1'b1);
    wait_results_done();
    expect_credits(0);
    reg_expect(REG_STATUS, 32'h0, "STATUS of a disabled idle lane");
    set_lane(3'd2, 1'b1);
    expect_credits(2);

    // both halves credited, one unit processed while disabled
    set_lane(3'd2, 1'b0);
    queue_unit(units[2], GOOD, 0, 0, 1'b1);
    wait_results_done();
    expect_credits(1);
    reg_expect(REG_STATUS, 32'h8, "STATUS after a unit in half 0 while disabled");
    set_lane(3'd2, 1'b1);
    expect_credits(2);

    // the next two units must occupy both halves at once
    first = header_cycle.size();
    queue_unit(units[3], GOOD, 0, 0, 1'b1);
    queue_unit(units[4], GOOD, 0, 0, 1'b1);

    // two units sent without a credit while both halves are busy
    queue_unit(units[5], GOOD, 0, 0, 1'b0);
    queue_unit(units[6], BAD_SIZE, 3, 2, 1'b0);
    wait_results_done();
    if (header_cycle.size() >= first + 2) begin
      int latency;
      int interval;
      latency = header_cycle[first] - header_sent[first];
      interval = header_cycle[first + 1] - header_cycle[first];
      $display("after re-enable: first unit latency %0d cycles, second unit %0d cycles later", latency, interval);
      if (interval >= latency) fail("the two units after re-enable did not overlap, so one half was idle");
    end
    if (expected_dropped != 2) fail($sformatf("enable run expected 2 dropped units, model has %0d", expected_dropped));
    final_checks();
  endtask

  task automatic test_backpressure();
    int sizes [5];
    int units [$];

    feed_other_pct = 25;
    ready_stall_pct = 40;
    sizes = '{32, 16, 16, 32, 16};
    foreach (sizes[i]) begin
      select_units(sizes[i], 0, -1, i + 1);
      units.push_back(picked[i]);
    end
    load_config(0);
    set_lane(3'd7, 1'b1);
    foreach (units[i]) queue_unit(units[i], GOOD, 0, 0, 1'b1);

    // one long stall inside the first packet
    while (!(packet_started && packet_beat >= 100)) @(posedge core_clk);
    ready_low_cycles = 5000;
    final_checks();
  endtask

  task automatic test_ties();
    int units [$];
    for (int unit = 0; unit < unit_count; unit++) begin
      if (unit_field(unit, FIELD_SET) == 1) units.push_back(unit);
    end
    if (units.size() == 0) fail("case library has no unit of set 1");

    // full-scale units clip in the dequantizer and the inverse engine, and
    // all-zero residuals give D = 0
    for (int unit = 0; unit < unit_count; unit++) begin
      logic [63:0] sum;
      int offset;
      sum = '0;
      offset = unit_field(unit, FIELD_FEED_OFFSET);
      for (int beat = 1; beat < unit_field(unit, FIELD_FEED_BEATS); beat++) sum = sum | feed_mem[offset + beat];
      if (unit_field(unit, FIELD_SET) != 1 && (unit_lambda(unit) == 32'hFFFF || sum == 0)) units.push_back(unit);
    end
    feed_other_pct = 20;
    ready_stall_pct = 10;
    set_lane(3'd0, 1'b1);
    foreach (units[i]) queue_unit(units[i], GOOD, 0, 0, 1'b1);
    final_checks();
  endtask

  task automatic test_context();
    int first;
    int unit32;
    int again;
    int later;
    int last;

    // a residual that comes again at another QP and in set 2
    first = -1;
    again = -1;
    later = -1;
    for (int unit = 0; unit < unit_count && later < 0; unit++) begin
      if (unit_field(unit, FIELD_SIZE) == 16 && unit_field(unit, FIELD_SET) == 0) begin
        int candidate_again;
        int candidate_later;
        candidate_again = -1;
        candidate_later = -1;
        for (int other = 0; other < unit_count; other++) begin
          if (other != unit && same_residual(unit, other)) begin
            if (unit_field(other, FIELD_SET) == 2) candidate_later = other;
            else if (unit_qp(other) != unit_qp(unit)) candidate_again = other;
          end
        end
        if (candidate_later >= 0) begin
          first = unit;
          again = candidate_again;
          later = candidate_later;
        end
      end
    end
    if (first < 0) begin
      select_units(16, 0, -1, 1);
      first = picked[0];
      select_units(16, 2, -1, 1);
      later = picked[0];
    end
    if (again < 0) begin
      select_units(16, 0, -1, 2);
      again = picked[1];
    end
    // the library places its 32x32 context unit between the first two
    unit32 = -1;
    for (int unit = first + 1; unit < again; unit++) begin
      if (unit32 < 0 && unit_field(unit, FIELD_SIZE) == 32 && unit_field(unit, FIELD_SET) == 0) unit32 = unit;
    end
    for (int unit = 0; unit < unit_count; unit++) begin
      if (unit32 < 0 && unit_field(unit, FIELD_SIZE) == 32 && unit_field(unit, FIELD_SET) == 0
          && unit_qp(unit) != unit_qp(first) && unit_lambda(unit) != unit_lambda(first)) unit32 = unit;
    end
    if (unit32 < 0) fail("case library has no 32x32 unit of set 0 with another QP and lambda");
    select_units(16, 0, 0, 1);
    last = picked[0];

    // set 2 is written while the earlier units are still in the lane
    feed_other_pct = 20;
    set_lane(3'd6, 1'b1);
    queue_unit(first, GOOD, 0, 0, 1'b1);
    queue_unit(unit32, GOOD, 0, 0, 1'b1);
    queue_unit(again, GOOD, 0, 0, 1'b1);
    queue_unit(later, GOOD, 0, 0, 1'b1);
    queue_unit(last, GOOD, 0, 0, 1'b1);

    // the first 16x16 unit of every QP, back to back
    for (int qp = 0; qp <= 79; qp++) begin
      int found;
      found = -1;
      for (int unit = 0; unit < unit_count && found < 0; unit++) begin
        if (unit_field(unit, FIELD_SIZE) == 16 && unit_qp(unit) == qp) found = unit;
      end
      if (found < 0) fail($sformatf("case library has no 16x16 unit at QP %0d", qp));
      queue_unit(found, GOOD, 0, 0, 1'b1);
    end
    final_checks();
  endtask

  // Every unit whose best candidate is a split, 16x16 first
  task automatic test_strips();
    int units [$];
    int splits32;
    splits32 = 0;
    for (int unit = 0; unit < unit_count; unit++) begin
      if (unit_field(unit, FIELD_SIZE) == 16 && unit_field(unit, FIELD_MODE) != 0) units.push_back(unit);
    end
    for (int unit = 0; unit < unit_count; unit++) begin
      if (unit_field(unit, FIELD_SIZE) == 32 && unit_field(unit, FIELD_MODE) != 0) begin
        units.push_back(unit);
        splits32 = splits32 + 1;
      end
    end
    if (units.size() < 4 || splits32 == 0) fail("case library has too few units that pick a split");
    feed_other_pct = 30;
    ready_stall_pct = 20;
    load_config(0);
    set_lane(3'd1, 1'b1);
    foreach (units[i]) queue_unit(units[i], GOOD, 0, 0, 1'b1);
    final_checks();
  endtask

  // Assert core_rst_n while an AHB access from the caller's list is in its
  // data phase. The pin falls between core edges because it is asynchronous.
  task automatic reset_during_access(output int response, output logic [31:0] read_data);
    ahb_acquire();
    fork
      ahb_call(1'b0);
      begin
        wait (ahb_data_ours);
        @(negedge core_clk);
        #(0.2);
        core_rst_n = 1'b0;
      end
    join
    response = xfer_resp[0];
    read_data = xfer_rdata[0];
    ahb_release();
  endtask

  // Release core_rst_n on a falling fabric edge with the list's first address
  // phase already on the bus, so it meets the first fabric edge after reset.
  task automatic release_with_access(output int response, output logic [31:0] read_data);
    ahb_acquire();
    @(negedge fabric_clk);
    core_rst_n = 1'b1;
    ahb_call(1'b1);
    response = xfer_resp[0];
    read_data = xfer_rdata[0];
    ahb_release();
  endtask

  task automatic test_core_reset();
    int units [$];
    int mark;
    int response;
    logic [31:0] data;
    logic [31:0] written;

    feed_other_pct = 30;
    feed_idle_junk = 1'b1;
    ready_stall_pct = 30;
    select_units(16, 2, -1, 6);
    units = picked;
    set_lane(3'd5, 1'b1);

    // reset during a unit, a result packet and an AHB read
    mark = lane_headers_driven;
    queue_unit(units[0], GOOD, 0, 0, 1'b1);
    queue_unit(units[1], GOOD, 0, 0, 1'b1);
    queue_unit(units[2], GOOD, 0, 0, 1'b1);
    while (!(lane_headers_driven >= mark + 3 && open_unit_beats >= 12)) @(posedge core_clk);
    if (!packet_started) fail("core reset run: no result packet streams at the reset");
    xfer_count = 1;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b0, REG_QUANT_OFFSET, SIZE_WORD, '0);
    reset_during_access(response, data);
    $display("read caught by the core reset: %s", response_name(response));
    if (response == OKAY && data !== config_mem[2 * 8]) fail($sformatf("read caught by the core reset returned %08h", data));

    // a write during the reset is answered ERROR and never performed
    core_wait(16);
    ahb_access(1'b1, REG_ESCAPE, 32'h0000_005A, data, response);
    if (response != ERROR) fail($sformatf("write during the core reset answered %s", response_name(response)));

    // an access in the first fabric cycle after the pin rises
    core_wait(4);
    written = 32'h0000_00C3;
    xfer_count = 1;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_QUANT_OFFSET, SIZE_WORD, written);
    release_with_access(response, data);
    $display("write in the first fabric cycle after the core reset: %s", response_name(response));
    wait_core_ready();
    reg_expect(REG_QUANT_OFFSET, response == OKAY ? written : reset_value(REG_QUANT_OFFSET),
               "QUANT_OFFSET after the first write past the core reset");
    check_reset_values(REG_QUANT_OFFSET);
    core_wait(64);

    // credits restart only when the lane is enabled again
    set_lane(3'd5, 1'b1);
    expect_credits(2);

    // reset during a unit and an AHB write
    mark = lane_headers_driven;
    queue_unit(units[3], GOOD, 0, 0, 1'b1);
    while (!(lane_headers_driven > mark && open_unit_beats >= 20)) @(posedge core_clk);
    xfer_count = 1;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_CBF_COST, SIZE_WORD, 32'h0A0B_0C0D);
    reset_during_access(response, data);
    $display("write caught by the core reset: %s", response_name(response));
    core_wait(8);
    xfer_count = 1;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b0, REG_ID, SIZE_WORD, '0);
    release_with_access(response, data);
    $display("read in the first fabric cycle after the core reset: %s", response_name(response));
    if (response == OKAY && data !== ID_VALUE) fail($sformatf("first read after the core reset returned %08h", data));
    wait_core_ready();
    check_reset_values(12'hFFF);

    // resets at several points of two units' processing, so that each
    // engine is caught in different passes
    for (int point = 0; point < 5; point++) begin
      set_lane(3'd5, 1'b1);
      expect_credits(2);
      mark = lane_headers_driven;
      queue_unit(units[point % units.size()], GOOD, 0, 0, 1'b1);
      queue_unit(units[(point + 1) % units.size()], GOOD, 0, 0, 1'b1);
      while (lane_headers_driven < mark + 2) @(posedge core_clk);
      core_wait(250 + 731 * point);
      @(negedge core_clk);
      #(0.2);
      core_rst_n = 1'b0;
      core_wait(8);
      @(negedge core_clk);
      #(0.2);
      core_rst_n = 1'b1;
      wait_core_ready();
    end
    check_reset_values(12'hFFF);

    // A test-mode reset during a unit. test_mode stays high until well past
    // the end of the stretch, so that clearing it cannot bring the reset back.
    set_lane(3'd5, 1'b1);
    expect_credits(2);
    mark = lane_headers_driven;
    queue_unit(units[2], GOOD, 0, 0, 1'b1);
    while (!(lane_headers_driven > mark && open_unit_beats >= 30)) @(posedge core_clk);
    @(negedge core_clk);
    test_mode = 1'b1;
    #(0.2);
    core_rst_n = 1'b0;
    core_wait(6);
    @(negedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    core_wait(32);
    @(negedge core_clk);
    test_mode = 1'b0;
    wait_core_ready();
    check_reset_values(12'hFFF);

    // traffic after the reset
    set_lane(3'd5, 1'b1);
    expect_credits(2);
    queue_unit(units[4], GOOD, 0, 0, 1'b1);
    queue_unit(units[5], GOOD, 0, 0, 1'b1);
    final_checks();
  endtask

  task automatic test_fabric_reset();
    int units [$];
    int mark;
    int sweep;
    logic [31:0] junk;

    feed_other_pct = 25;
    ready_stall_pct = 20;
    select_units(16, 0, -1, 5);
    units = picked;
    load_config(0);
    set_lane(3'd5, 1'b1);

    mark = lane_headers_driven;
    queue_unit(units[0], GOOD, 0, 0, 1'b1);
    queue_unit(units[1], GOOD, 0, 0, 1'b1);
    queue_unit(units[2], GOOD, 0, 0, 1'b1);
    while (!(lane_headers_driven >= mark + 3 && packet_started)) @(posedge core_clk);

    // a write caught in its data phase by the fabric reset
    ahb_acquire();
    loaded_set = -1;
    xfer_count = 1;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_ESCAPE, SIZE_WORD, 32'h0000_0021);
    fork
      ahb_call(1'b0);
      begin
        wait (ahb_data_ours);
        @(negedge fabric_clk);
        ahb_hresetn = 1'b0;
      end
    join
    $display("write caught by the fabric reset: %s", response_name(xfer_resp[0]));

    // a write offered during the fabric reset must not be taken
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = REG_QUANT_OFFSET;
    ahb_hwrite = 1'b1;
    ahb_hsize = SIZE_WORD;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h0000_01EE;
    repeat (2) @(negedge fabric_clk);
    ahb_drive_idle();
    repeat (2) @(negedge fabric_clk);

    // write and read back from the first cycle after the fabric reset
    xfer_count = 2;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_ESCAPE, SIZE_WORD, 32'h0000_0037);
    xfer_set(1, 1'b1, TRANS_NONSEQ, 1'b0, REG_ESCAPE, SIZE_WORD, '0);
    ahb_hresetn = 1'b1;
    ahb_call(1'b1);
    if (xfer_resp[0] != OKAY || xfer_resp[1] != OKAY) begin
      fail($sformatf("first accesses after the fabric reset answered %s and %s",
                     response_name(xfer_resp[0]), response_name(xfer_resp[1])));
    end else if (xfer_rdata[1] !== 32'h0000_0037) begin
      fail($sformatf("read after the first write past the fabric reset returned %08h", xfer_rdata[1]));
    end
    ahb_release();

    // One-cycle fabric resets at each cycle of a read's data phase, each
    // followed at once by a write and a read. A bridge that restarted before
    // the old acknowledge fell would complete them with stale data.
    reg_read(REG_ID, junk);
    sweep = xfer_waits[0] + 2;
    for (int delay = 0; delay <= sweep; delay++) begin
      realtime reset_time;
      logic [31:0] value;
      ahb_acquire();
      xfer_count = 1;
      xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b0, REG_ID, SIZE_WORD, '0);
      fork
        ahb_call(1'b0);
        begin
          wait (ahb_data_ours);
          repeat (delay) @(negedge fabric_clk);
          ahb_hresetn = 1'b0;
          reset_time = $realtime;
        end
      join
      if ($realtime == reset_time) @(negedge fabric_clk);
      value = 32'h0000_0040 + 32'(delay);
      xfer_count = 2;
      xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_ESCAPE, SIZE_WORD, value);
      xfer_set(1, 1'b1, TRANS_NONSEQ, 1'b0, REG_ESCAPE, SIZE_WORD, '0);
      ahb_hresetn = 1'b1;
      ahb_call(1'b1);
      if (xfer_resp[0] != OKAY || xfer_resp[1] != OKAY || xfer_rdata[1] !== value) begin
        fail($sformatf("one-cycle fabric reset %0d cycles into a read: write and read of ESCAPE gave %s, %s, %08h",
                       delay, response_name(xfer_resp[0]), response_name(xfer_resp[1]), xfer_rdata[1]));
      end
      ahb_release();
    end

    // the core kept its registers and units
    reg_expect(REG_QUANT_OFFSET, config_mem[0], "QUANT_OFFSET after a write offered in fabric reset");
    reg_expect(REG_CONFIG, 32'h0000_0501, "CONFIG after the fabric reset");
    queue_unit(units[3], GOOD, 0, 0, 1'b1);
    queue_unit(units[4], GOOD, 0, 0, 1'b1);
    final_checks();
  endtask

  task automatic test_registers();
    logic [11:0] writable [$];
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] held [$];
    logic [31:0] kept [$];
    logic [31:0] pattern;
    logic [31:0] data;
    int unit;

    check_reset_values(12'hFFF);

    // read-write registers, two patterns each, unlisted bits read 0
    writable = '{REG_CONFIG, REG_QUANT_OFFSET, REG_ESCAPE, REG_CBF_COST, REG_RATE_TABLE0,
                 REG_RATE_TABLE1, REG_RATE_TABLE2, REG_RATE_TABLE3};
    foreach (writable[i]) begin
      pattern = next_random(rng_ahb);
      if (writable[i] == REG_CONFIG) pattern[0] = 1'b0;
      reg_write(writable[i], pattern);
      reg_expect(writable[i], pattern & writable_bits(writable[i]), reg_name(writable[i]));
      pattern = ~pattern;
      if (writable[i] == REG_CONFIG) pattern[0] = 1'b0;
      reg_write(writable[i], pattern);
      reg_expect(writable[i], pattern & writable_bits(writable[i]), reg_name(writable[i]));
      held.push_back(pattern & writable_bits(writable[i]));
    end

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_UNITS_DONE, REG_MALFORMED, REG_DROPPED, REG_CAPS};
    foreach (read_only[i]) begin
      reg_read(read_only[i], data);
      reg_write(read_only[i], ~data);
      reg_expect(read_only[i], data, reg_name(read_only[i]));
      kept.push_back(data);
    end

    // unmapped words read 0, and writes to them reach no register
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h054, 12'h07C, 12'h100,
                 12'h400, 12'h804, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, reg_name(unmapped[i]));
    end
    foreach (writable[i]) reg_expect(writable[i], held[i], reg_name(writable[i]));
    foreach (read_only[i]) reg_expect(read_only[i], kept[i], reg_name(read_only[i]));

    // narrow and unaligned accesses reach the whole word
    ahb_acquire();
    xfer_count = 3;
    xfer_set(0, 1'b1, TRANS_NONSEQ, 1'b1, REG_CBF_COST + 12'h1, SIZE_HALF, 32'hA1B2_C3D4);
    xfer_set(1, 1'b1, TRANS_SEQ, 1'b1, REG_ESCAPE + 12'h2, SIZE_BYTE, 32'h1234_5678);
    xfer_set(2, 1'b1, TRANS_NONSEQ, 1'b0, REG_CBF_COST + 12'h3, SIZE_BYTE, '0);
    ahb_call(1'b0);
    if (xfer_resp[2] != OKAY || xfer_rdata[2] !== 32'hA1B2_C3D4) begin
      fail($sformatf("narrow write and unaligned read of CBF_COST gave %08h (%s)", xfer_rdata[2],
                     response_name(xfer_resp[2])));
    end
    ahb_release();
    reg_expect(REG_ESCAPE, 32'h0000_0078, "ESCAPE after a byte write at an unaligned address");

    // IDLE and BUSY get a zero-wait OKAY and change nothing
    ahb_acquire();
    xfer_count = 4;
    xfer_set(0, 1'b1, TRANS_IDLE, 1'b1, REG_ESCAPE, SIZE_WORD, 32'h0000_0011);
    xfer_set(1, 1'b1, TRANS_BUSY, 1'b1, REG_ESCAPE, SIZE_WORD, 32'h0000_0022);
    xfer_set(2, 1'b1, TRANS_IDLE, 1'b0, REG_ID, SIZE_WORD, '0);
    xfer_set(3, 1'b1, TRANS_BUSY, 1'b1, REG_QUANT_OFFSET, SIZE_WORD, 32'h0000_0033);
    ahb_call(1'b0);
    for (int i = 0; i < 4; i++) begin
      if (xfer_resp[i] != OKAY || xfer_waits[i] != 0) begin
        fail($sformatf("%s transfer got %s after %0d wait states", xfer_trans[i] == TRANS_IDLE ? "IDLE" : "BUSY",
                       response_name(xfer_resp[i]), xfer_waits[i]));
      end
    end
    ahb_release();
    reg_expect(REG_ESCAPE, 32'h0000_0078, "ESCAPE after IDLE and BUSY transfers");

    // another slave's transfer, then ours held while that slave waits
    ahb_acquire();
    xfer_count = 3;
    xfer_set(0, 1'b0, TRANS_NONSEQ, 1'b1, REG_QUANT_OFFSET, SIZE_WORD, 32'h0000_0155);
    xfer_other_waits[0] = 3;
    xfer_set(1, 1'b1, TRANS_NONSEQ, 1'b1, REG_QUANT_OFFSET, SIZE_WORD, 32'h0000_00AA);
    xfer_set(2, 1'b1, TRANS_NONSEQ, 1'b0, REG_QUANT_OFFSET, SIZE_WORD, '0);
    ahb_call(1'b0);
    if (xfer_resp[1] != OKAY || xfer_resp[2] != OKAY || xfer_rdata[2] !== 32'h0000_00AA) begin
      fail($sformatf("write held behind another slave's wait states read back %08h", xfer_rdata[2]));
    end
    ahb_release();

    // live STATUS and UNITS_DONE around one unit
    select_units(16, 0, -1, 1);
    unit = picked[0];
    load_config(0);
    set_lane(3'd3, 1'b1);
    expect_credits(2);
    reg_expect(REG_STATUS, 32'h0000_000C, "STATUS with both halves credited");
    ready_low_cycles = 1 << 30;
    queue_unit(unit, GOOD, 0, 0, 1'b1);
    wait_feed_idle();
    core_wait(16);
    reg_expect(REG_STATUS, 32'h0000_0009, "STATUS with a unit in half 0");
    while (!packet_started) @(posedge core_clk);
    core_wait(48);
    reg_expect(REG_STATUS, 32'h0000_001C, "STATUS with a stalled packet");
    reg_expect(REG_UNITS_DONE, 32'h0, "UNITS_DONE before the last beat");
    ready_low_cycles = 0;
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up and run selection

  function automatic int name_seed(input string name);
    int value;
    value = 17;
    for (int i = 0; i < name.len(); i++) value = value * 31 + int'(name[i]);
    return value;
  endfunction

  function automatic void init_bench();
    error_count = 0;
    core_cycle = 0;
    feed_other_pct = 0;
    feed_interleave_pct = 0;
    feed_idle_junk = 1'b0;
    feed_pause = 1'b0;
    tag_avoid_mask = 8'h01;
    lane_tag = 3'd0;
    next_unit_id = 16'hC350;
    lane_headers_driven = 0;
    open_unit_beats = 0;
    open_unit_accepted = 1'b0;
    open_unit_good = 1'b0;
    packets_sent = 0;
    reset_low_cycles = 0;
    reset_high_cycles = 0;
    core_resets = 0;
    reset_in_test_mode = 1'b0;
    core_was_live = 1'b0;
    feed_in_previous = '0;
    feed_errors = 0;
    held_data = '0;
    held_last = 1'b0;
    ready_stall_pct = 0;
    ready_low_cycles = 0;
    ahb_data_ours = 1'b0;
    ahb_data_trans = TRANS_IDLE;
    other_ready = 1'b1;
    ahb_locked = 1'b0;
    ahb_request = 1'b0;
    ahb_request_now = 1'b0;
    sender_busy = 1'b0;
    fabric_reset_cycles = 0;
    fabric_armed = 1'b0;
    error_first = 1'b0;
    xfer_count = 0;
    ahb_idle_start = 0.0;
    credit_watch = 1'b0;
    first_credit_edge = -1.0;
    clear_lane_model();

    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    feed_in_valid = 1'b0;
    feed_in_data = '0;
    feed_in_last = 1'b0;
    feed_in_tag = '0;
    result_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endfunction

  initial begin : main
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = name_seed(test_name);
    rng_feed = 32'(seed) * 32'd2654435761 | 32'd1;
    rng_ready = 32'(seed) * 32'd2246822519 | 32'd1;
    rng_ahb = 32'(seed) * 32'd3266489917 | 32'd1;
    case (test_name)
      "workload", "ties": watchdog_cycles = 250_000;
      "strips": watchdog_cycles = 400_000;
      "backpressure": watchdog_cycles = 150_000;
      "context": watchdog_cycles = 400_000;
      default: watchdog_cycles = 60_000;
    endcase
    load_cases();

    // both domains start in reset; the fabric reset leaves on a falling edge
    repeat (24) @(negedge core_clk);
    if (core_period < CORE_PERIOD_MIN || core_period > CORE_PERIOD_MAX) begin
      fail($sformatf("the interface bounds hold for a core period of %0.3f to %0.1f ns, not %0.3f ns",
                     CORE_PERIOD_MIN, CORE_PERIOD_MAX, core_period));
    end
    #(0.2);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "lanes": test_lanes();
      "malformed": test_malformed();
      "enable": test_enable();
      "backpressure": test_backpressure();
      "ties": test_ties();
      "context": test_context();
      "strips": test_strips();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule

`timescale 1ns / 1ps

// Four-state check that the outputs of segura_tq are known after each reset
module segura_tq_reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.3;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_SETTLE_CYCLES = 24;
  localparam int FABRIC_SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 40;
  localparam real WATCHDOG_NS = 5000.0;
  localparam int CONTROL_COUNT = 7;
  localparam int DATA_COUNT = 5;

  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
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
  logic        ahb_hready;
  logic        ahb_hresetn;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  segura_tq dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .ahb_hrdata     (ahb_hrdata)
  );

  // Clocks
  // The fabric clock starts 0.3 ns late, so its edges never meet the core's.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = !fabric_clk;
  end

  // Idle inputs
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    feed_in_data = '0;
    feed_in_valid = 1'b0;
    feed_in_last = 1'b0;
    feed_in_tag = '0;
    result_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  end

  // Output watch
  string control_names [CONTROL_COUNT] = '{"feed_out_valid", "feed_out_last", "feed_credit",
                                           "result_valid", "result_last", "ahb_hresp", "ahb_hreadyout"};
  string data_names [DATA_COUNT] = '{"feed_out_data", "feed_out_tag", "result_data", "ahb_hrdata",
                                     "scan_out"};
  string check_name = "check-reset-x";
  string control_misses [$];
  bit    data_missed [DATA_COUNT];

  function automatic logic [63:0] unknown_bits(input logic [63:0] value);
    logic [63:0] mask;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      mask[bit_index] = $isunknown(value[bit_index]);
    end
    return mask;
  endfunction

  task automatic watch_outputs(input string phase);
    logic [CONTROL_COUNT-1:0] control_unknown;
    logic [63:0]              data_unknown [DATA_COUNT];

    control_unknown = '0;
    foreach (data_unknown[index]) begin
      data_unknown[index] = '0;
    end
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      control_unknown |= {$isunknown(ahb_hreadyout), $isunknown(ahb_hresp), $isunknown(result_last),
                          $isunknown(result_valid), $isunknown(feed_credit), $isunknown(feed_out_last),
                          $isunknown(feed_out_valid)};
      data_unknown[0] |= unknown_bits(feed_out_data);
      data_unknown[1] |= unknown_bits(64'(feed_out_tag));
      data_unknown[2] |= unknown_bits(result_data);
      data_unknown[3] |= unknown_bits(64'(ahb_hrdata));
      data_unknown[4] |= unknown_bits(64'(scan_out));
    end

    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (control_unknown[index]) begin
        $display("reset: unknown control output %s after %s", control_names[index], phase);
        control_misses.push_back($sformatf("%s after %s", control_names[index], phase));
      end
    end
    for (int index = 0; index < DATA_COUNT; index++) begin
      if (data_unknown[index] != '0) begin
        $display("reset: unknown data output %s, bits %h, after %s", data_names[index], data_unknown[index], phase);
        data_missed[index] = 1'b1;
      end
    end
    $display("reset: watched %0d core cycles after %s", WATCH_CYCLES, phase);
  endtask

  // Core reset pulse
  // The pin is asynchronous, so it falls and rises away from either clock edge.
  task automatic core_reset_pulse();
    @(negedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (CORE_SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // Fabric reset pulse, asserted and released just after a fabric edge
  task automatic fabric_reset_pulse();
    @(posedge fabric_clk);
    ahb_hresetn <= 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    ahb_hresetn <= 1'b1;
    repeat (FABRIC_SETTLE_CYCLES) @(posedge fabric_clk);
  endtask

  // Sequence
  initial begin
    string unknown_data;

    void'($value$plusargs("check_name=%s", check_name));
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;

    // power-up with both resets, the fabric's released first
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    ahb_hresetn <= 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (CORE_SETTLE_CYCLES) @(posedge core_clk);
    watch_outputs("power-up reset");

    core_reset_pulse();
    watch_outputs("core_rst_n pulse");

    fabric_reset_pulse();
    watch_outputs("ahb_hresetn pulse");

    // both at once
    fork
      core_reset_pulse();
      fabric_reset_pulse();
    join
    watch_outputs("both resets together");

    unknown_data = "";
    for (int index = 0; index < DATA_COUNT; index++) begin
      if (data_missed[index]) begin
        unknown_data = {unknown_data, (unknown_data == "") ? "" : ", ", data_names[index]};
      end
    end
    if (unknown_data == "") begin
      unknown_data = "none";
    end
    if (control_misses.size() == 0) begin
      $display("PASS %s: control outputs known after 4 resets, unknown data outputs: %s", check_name, unknown_data);
    end else begin
      $display("FAIL %s: %0d unknown control outputs, first %s", check_name, control_misses.size(), control_misses[0]);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL %s: watchdog at %0t", check_name, $time);
    $finish;
  end

endmodule

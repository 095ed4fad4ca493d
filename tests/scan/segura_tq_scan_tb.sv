`timescale 1ns / 1ps

// Scan shift through the eight chains of a segura_tq netlist
module segura_tq_scan_tb;

  localparam int CHAIN_COUNT = 8;
  localparam real TESTER_PERIOD = 10.0;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_0010;
  localparam int TAIL_CYCLES = 32;

  logic        tester_clk;
  logic        core_rst_n;
  logic        ahb_hresetn;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire  [63:0] feed_out_data;
  wire         feed_out_valid;
  wire         feed_out_last;
  wire  [2:0]  feed_out_tag;
  wire  [63:0] result_data;
  wire         result_valid;
  wire         result_last;
  wire         feed_credit;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // Both clock pins take the one tester clock, as in shift mode.
  segura_tq dut (
    .core_clk       (tester_clk),
    .fabric_clk     (tester_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .feed_in_data   (64'd0),
    .feed_in_valid  (1'b0),
    .feed_in_last   (1'b0),
    .feed_in_tag    (3'd0),
    .feed_out_data  (feed_out_data),
    .feed_out_valid (feed_out_valid),
    .feed_out_last  (feed_out_last),
    .feed_out_tag   (feed_out_tag),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (1'b0),
    .feed_credit    (feed_credit),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  // Chain settings from the netlist trace
  int chain_length [CHAIN_COUNT];
  int chain_invert [CHAIN_COUNT];
  int shift_cycles;

  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), chain_invert[chain])) begin
        $display("SCAN FAIL no length or inversion for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    shift_cycles = longest + 2 * CHAIN_COUNT + MARKER_BITS + TAIL_CYCLES;
  end

  // Pattern
  // Every chain gets the marker and then alternating bits, with the marker
  // two cycles later on each chain, so that swapped chains show as a wrong
  // length.
  function automatic logic pattern_bit(input int chain, input int cycle);
    int offset;

    offset = cycle - 2 * chain;
    if (offset < 0) begin
      return cycle[0];
    end
    if (offset < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - offset];
    end
    return cycle[0];
  endfunction

  // Shift
  // Inputs change on the falling edge and outputs are sampled there, half a
  // cycle after the rising edge that shifted them.
  logic captured [CHAIN_COUNT][];

  initial begin
    tester_clk = 1'b0;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #(TESTER_PERIOD / 10.0);
    foreach (captured[chain]) begin
      captured[chain] = new[shift_cycles];
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      #(TESTER_PERIOD / 2.0) tester_clk = 1'b1;
      #(TESTER_PERIOD / 2.0) tester_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, cycle + 1);
      end
    end
    judge();
    $finish;
  end

  // Judgement
  // After rising edge k the last flop of a chain of length L holds the bit
  // applied before edge k - L + 1.
  task automatic judge();
    int failures;

    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int measured;
      int mismatches;

      length = chain_length[chain];
      mismatches = 0;
      for (int cycle = length - 1; cycle < shift_cycles; cycle++) begin
        if (captured[chain][cycle] !== (pattern_bit(chain, cycle - length + 1) ^ chain_invert[chain][0])) begin
          mismatches++;
        end
      end

      measured = -1;
      for (int cycle = 0; cycle + MARKER_BITS <= shift_cycles && measured < 0; cycle++) begin
        logic [MARKER_BITS-1:0] window;

        for (int index = 0; index < MARKER_BITS; index++) begin
          window[MARKER_BITS - 1 - index] = captured[chain][cycle + index] ^ chain_invert[chain][0];
        end
        if (window === MARKER) begin
          measured = cycle - 2 * chain + 1;
        end
      end

      $display("SCAN chain %0d length %0d invert %0d measured %0d mismatches %0d",
               chain, length, chain_invert[chain], measured, mismatches);
      if (measured != length || mismatches != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains over %0d cycles", CHAIN_COUNT, shift_cycles);
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
  endtask

endmodule

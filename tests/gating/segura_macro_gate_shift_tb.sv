`timescale 1ns / 1ps

// Clock edges and data of the three macro wrappers against their accesses,
// in the functional mode and in scan shift
module segura_macro_gate_shift_tb;

  localparam real CLOCK_PERIOD = 1.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam int SEED = 1307;
  localparam int START_IDLE_CYCLES = 8;
  localparam int FILL_CYCLES = 256;
  localparam int TRAFFIC_STRETCHES = 5;
  localparam int TRAFFIC_STRETCH_CYCLES = 800;
  localparam int CHAIN_LOADS = 2;
  localparam int CHAIN_LENGTH_MIN = 150;
  localparam int CHAIN_LENGTH_MAX = 300;
  localparam int SWEEP_CYCLES = 256;
  localparam int END_IDLE_CYCLES = 16;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int PRINTED_ERRORS = 20;

  // macro clock pins
  localparam int PIN_COUNT = 4;
  localparam int RAM64 = 0;
  localparam int RAM128 = 1;
  localparam int REGFILE_WRITE = 2;
  localparam int REGFILE_READ = 3;

  string check_name = "check-macro-gates";
  string pin_names [PIN_COUNT] = '{"256x64 clk", "256x128 clk", "regfile wclk", "regfile rclk"};

  logic clk;
  logic scan_en;

  logic         ram64_ce;
  logic         ram64_we;
  logic [7:0]   ram64_addr;
  logic [63:0]  ram64_wdata;
  wire  [63:0]  ram64_rdata;

  logic         ram128_ce;
  logic         ram128_we;
  logic [7:0]   ram128_addr;
  logic [127:0] ram128_wdata;
  wire  [127:0] ram128_rdata;

  logic         regfile_we;
  logic [6:0]   regfile_waddr;
  logic [3:0]   regfile_wmask;
  logic [63:0]  regfile_wdata;
  logic         regfile_re;
  logic [6:0]   regfile_raddr;
  wire  [63:0]  regfile_rdata;

  segura_sram_256x64 u_sram_256x64 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram64_ce),
    .we      (ram64_we),
    .addr    (ram64_addr),
    .wdata   (ram64_wdata),
    .rdata   (ram64_rdata)
  );

  segura_sram_256x128 u_sram_256x128 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram128_ce),
    .we      (ram128_we),
    .addr    (ram128_addr),
    .wdata   (ram128_wdata),
    .rdata   (ram128_rdata)
  );

  segura_regfile_128x64 u_regfile_128x64 (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (regfile_we),
    .waddr   (regfile_waddr),
    .wmask   (regfile_wmask),
    .wdata   (regfile_wdata),
    .re      (regfile_re),
    .raddr   (regfile_raddr),
    .rdata   (regfile_rdata)
  );

  // Clock, rising at every half period
  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2.0) clk = !clk;
  end

  // Edges at the macro clock pins
  wire [PIN_COUNT-1:0] macro_clocks = {u_regfile_128x64.u_regfile.rclk, u_regfile_128x64.u_regfile.wclk,
                                       u_sram_256x128.u_ram.clk, u_sram_256x64.u_ram.clk};

  int      edges_in_cycle [PIN_COUNT];
  bit      unknown_in_cycle [PIN_COUNT];
  realtime last_edge_time [PIN_COUNT];
  int      edge_total [PIN_COUNT];
  int      access_total [PIN_COUNT];
  int      shift_enable_total [PIN_COUNT];

  // A rise to X counts as an edge too, and is reported as unknown.
  for (genvar pin = 0; pin < PIN_COUNT; pin++) begin : g_edges
    always @(posedge macro_clocks[pin]) begin
      edges_in_cycle[pin]++;
      edge_total[pin]++;
      last_edge_time[pin] = $realtime;
      if (macro_clocks[pin] !== 1'b1) begin
        unknown_in_cycle[pin] = 1'b1;
      end
    end
  end

  // Reference memories
  logic [63:0]  ram64_words [256];
  logic [127:0] ram128_words [256];
  logic [63:0]  regfile_words [128];
  logic [63:0]  ram64_expected;
  logic [127:0] ram128_expected;
  logic [63:0]  regfile_expected;
  bit           ram64_read_seen;
  bit           ram128_read_seen;
  bit           regfile_read_seen;
  int           reads_checked;
  int           sweep_reads_checked;

  // Errors
  int    error_count;
  string first_error;

  function automatic void report_error(input string reason);
    if (error_count == 0) begin
      first_error = reason;
    end
    error_count++;
    if (error_count <= PRINTED_ERRORS) begin
      $display("macro gates: %s", reason);
    end
  endfunction

  // Plan of the run, one entry per clock edge
  // A shift phase is a number of chain loads, each a stretch of shift cycles
  // closed by one capture edge. A sweep reads every word after each phase.
  typedef enum {IDLE, FILL, TRAFFIC, SHIFT, CAPTURE, SWEEP} cycle_kind_e;

  cycle_kind_e plan_kind [$];
  int          plan_step [$];
  int          shift_cycles;
  int          shift_stretches;

  function automatic void plan_cycles(input cycle_kind_e kind, input int count);
    for (int step = 0; step < count; step++) begin
      plan_kind.push_back(kind);
      plan_step.push_back(step);
    end
  endfunction

  function automatic void build_plan();
    plan_cycles(IDLE, START_IDLE_CYCLES);
    plan_cycles(FILL, FILL_CYCLES);
    for (int stretch = 0; stretch < TRAFFIC_STRETCHES; stretch++) begin
      if (stretch > 0) begin
        for (int load = 0; load < CHAIN_LOADS; load++) begin
          int chain_length;
          chain_length = $urandom_range(CHAIN_LENGTH_MIN, CHAIN_LENGTH_MAX);
          plan_cycles(SHIFT, chain_length);
          plan_cycles(CAPTURE, 1);
          shift_cycles += chain_length;
          shift_stretches++;
        end
        plan_cycles(SWEEP, SWEEP_CYCLES);
      end
      plan_cycles(TRAFFIC, TRAFFIC_STRETCH_CYCLES);
    end
    plan_cycles(IDLE, END_IDLE_CYCLES);
  endfunction

  // Access runs and idle gaps
  // Each port alternates a run of back-to-back accesses with a gap, mostly
  // short so that single idle cycles between accesses are common.
  int busy_left [PIN_COUNT];
  int idle_left [PIN_COUNT];

  function automatic int draw_run();
    int kind;
    kind = $urandom_range(0, 9);
    if (kind < 6) begin
      return $urandom_range(1, 3);
    end
    return $urandom_range(4, 24);
  endfunction

  function automatic int draw_gap();
    int kind;
    kind = $urandom_range(0, 19);
    if (kind < 12) begin
      return $urandom_range(1, 3);
    end
    if (kind < 19) begin
      return $urandom_range(4, 30);
    end
    return $urandom_range(60, 150);
  endfunction

  function automatic bit next_access(input int pin);
    if (busy_left[pin] == 0 && idle_left[pin] == 0) begin
      busy_left[pin] = draw_run();
      idle_left[pin] = draw_gap();
    end
    if (busy_left[pin] > 0) begin
      busy_left[pin]--;
      return 1'b1;
    end
    idle_left[pin]--;
    return 1'b0;
  endfunction

  // Inputs for one clock edge
  // Data and addresses are random on idle and shift cycles too, so that a
  // macro that is clocked without an access would take them. In shift and
  // capture every enable is random, as the shifted flops behind it are.
  task automatic drive_inputs(input int cycle);
    cycle_kind_e kind;
    int          step;

    kind = (cycle < plan_kind.size()) ? plan_kind[cycle] : IDLE;
    step = (cycle < plan_step.size()) ? plan_step[cycle] : 0;

    scan_en = (kind == SHIFT);
    ram64_addr = 8'($urandom);
    ram64_wdata = {$urandom, $urandom};
    ram128_addr = 8'($urandom);
    ram128_wdata = {$urandom, $urandom, $urandom, $urandom};
    regfile_waddr = 7'($urandom);
    regfile_wmask = 4'($urandom);
    regfile_wdata = {$urandom, $urandom};
    regfile_raddr = 7'($urandom);

    case (kind)
      FILL: begin
        ram64_ce = 1'b1;
        ram64_we = 1'b1;
        ram64_addr = 8'(step);
        ram128_ce = 1'b1;
        ram128_we = 1'b1;
        ram128_addr = 8'(step);
        regfile_we = step < 128;
        regfile_waddr = 7'(step);
        regfile_wmask = 4'hf;
        regfile_re = 1'b0;
      end
      TRAFFIC: begin
        ram64_ce = next_access(RAM64);
        ram64_we = 1'($urandom);
        ram128_ce = next_access(RAM128);
        ram128_we = 1'($urandom);
        regfile_we = next_access(REGFILE_WRITE);
        regfile_re = next_access(REGFILE_READ);
      end
      SHIFT, CAPTURE: begin
        ram64_ce = 1'($urandom);
        ram64_we = 1'($urandom);
        ram128_ce = 1'($urandom);
        ram128_we = 1'($urandom);
        regfile_we = 1'($urandom);
        regfile_re = 1'($urandom);
      end
      SWEEP: begin
        ram64_ce = 1'b1;
        ram64_we = 1'b0;
        ram64_addr = 8'(step);
        ram128_ce = 1'b1;
        ram128_we = 1'b0;
        ram128_addr = 8'(step);
        regfile_we = 1'b0;
        regfile_re = step < 128;
        regfile_raddr = 7'(step);
      end
      default: begin
        ram64_ce = 1'b0;
        ram64_we = 1'($urandom);
        ram128_ce = 1'b0;
        ram128_we = 1'($urandom);
        regfile_we = 1'b0;
        regfile_re = 1'b0;
      end
    endcase

    // A read of the word written on the same edge is left out, because its
    // outcome is not part of what this check covers.
    if (regfile_we && regfile_re && regfile_raddr == regfile_waddr) begin
      regfile_raddr = regfile_raddr + 7'd1;
    end
  endtask

  // Edge count of one pin in one cycle
  // In shift the pin must stay low whatever its enable, and an edge there is
  // reported as such before any other finding.
  task automatic check_edges(input int cycle, input int pin, input bit enable, input bit shift,
                             input realtime rise_time);
    bit access;

    access = enable && !shift;
    if (unknown_in_cycle[pin] || $isunknown(macro_clocks[pin])) begin
      report_error($sformatf("cycle %0d: %s is unknown%s", cycle, pin_names[pin], shift ? " in shift" : ""));
    end else if (edges_in_cycle[pin] > 0 && shift) begin
      report_error($sformatf("cycle %0d: %s rose with scan_en high (enable %0b)", cycle, pin_names[pin], enable));
    end else if (edges_in_cycle[pin] > 1) begin
      report_error($sformatf("cycle %0d: %s rose %0d times in one cycle", cycle, pin_names[pin], edges_in_cycle[pin]));
    end else if (edges_in_cycle[pin] == 1 && !access) begin
      report_error($sformatf("cycle %0d: %s rose on an edge without an access", cycle, pin_names[pin]));
    end else if (edges_in_cycle[pin] == 0 && access) begin
      report_error($sformatf("cycle %0d: %s did not rise on an edge with an access", cycle, pin_names[pin]));
    end else if (access && last_edge_time[pin] != rise_time) begin
      report_error($sformatf("cycle %0d: %s rose at %0.3f ns, not with clk at %0.3f ns", cycle, pin_names[pin],
                             last_edge_time[pin], rise_time));
    end
    if (access) begin
      access_total[pin]++;
    end
    if (enable && shift) begin
      shift_enable_total[pin]++;
    end
    edges_in_cycle[pin] = 0;
    unknown_in_cycle[pin] = 1'b0;
  endtask

  // Sequence
  initial begin
    logic         scan_en_sampled;
    logic         ram64_ce_sampled;
    logic         ram64_we_sampled;
    logic [7:0]   ram64_addr_sampled;
    logic [63:0]  ram64_wdata_sampled;
    logic         ram128_ce_sampled;
    logic         ram128_we_sampled;
    logic [7:0]   ram128_addr_sampled;
    logic [127:0] ram128_wdata_sampled;
    logic         regfile_we_sampled;
    logic [6:0]   regfile_waddr_sampled;
    logic [3:0]   regfile_wmask_sampled;
    logic [63:0]  regfile_wdata_sampled;
    logic         regfile_re_sampled;
    logic [6:0]   regfile_raddr_sampled;
    bit           ram64_access;
    bit           ram128_access;
    bit           regfile_write;
    bit           regfile_read;
    bit           sweep;
    realtime      rise_time;
    int           total_cycles;
    string        summary;

    void'($urandom(SEED));
    build_plan();
    total_cycles = plan_kind.size();
    drive_inputs(0);

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge clk);
      rise_time = $realtime;
      scan_en_sampled = scan_en;
      ram64_ce_sampled = ram64_ce;
      ram64_we_sampled = ram64_we;
      ram64_addr_sampled = ram64_addr;
      ram64_wdata_sampled = ram64_wdata;
      ram128_ce_sampled = ram128_ce;
      ram128_we_sampled = ram128_we;
      ram128_addr_sampled = ram128_addr;
      ram128_wdata_sampled = ram128_wdata;
      regfile_we_sampled = regfile_we;
      regfile_waddr_sampled = regfile_waddr;
      regfile_wmask_sampled = regfile_wmask;
      regfile_wdata_sampled = regfile_wdata;
      regfile_re_sampled = regfile_re;
      regfile_raddr_sampled = regfile_raddr;
      sweep = plan_kind[cycle] == SWEEP;

      // scan_en and the enables change while clk is high, as they do behind
      // a flop.
      #(DRIVE_DELAY);
      drive_inputs(cycle + 1);

      @(negedge clk);
      check_edges(cycle, RAM64, ram64_ce_sampled, scan_en_sampled, rise_time);
      check_edges(cycle, RAM128, ram128_ce_sampled, scan_en_sampled, rise_time);
      check_edges(cycle, REGFILE_WRITE, regfile_we_sampled, scan_en_sampled, rise_time);
      check_edges(cycle, REGFILE_READ, regfile_re_sampled, scan_en_sampled, rise_time);

      // Accesses, none in shift
      ram64_access = ram64_ce_sampled && !scan_en_sampled;
      ram128_access = ram128_ce_sampled && !scan_en_sampled;
      regfile_write = regfile_we_sampled && !scan_en_sampled;
      regfile_read = regfile_re_sampled && !scan_en_sampled;

      // 256x64
      if (ram64_access && ram64_we_sampled) begin
        ram64_words[ram64_addr_sampled] = ram64_wdata_sampled;
      end
      if (ram64_access && !ram64_we_sampled) begin
        ram64_expected = ram64_words[ram64_addr_sampled];
        ram64_read_seen = 1'b1;
        reads_checked++;
        sweep_reads_checked += sweep;
      end
      if (ram64_read_seen && ram64_rdata !== ram64_expected) begin
        report_error($sformatf("cycle %0d: 256x64 rdata %h, expected %h (%s word %0d)%s", cycle, ram64_rdata,
                               ram64_expected, ram64_access && !ram64_we_sampled ? "read of" : "held from",
                               ram64_addr_sampled, scan_en_sampled ? " in shift" : ""));
      end

      // 256x128
      if (ram128_access && ram128_we_sampled) begin
        ram128_words[ram128_addr_sampled] = ram128_wdata_sampled;
      end
      if (ram128_access && !ram128_we_sampled) begin
        ram128_expected = ram128_words[ram128_addr_sampled];
        ram128_read_seen = 1'b1;
        reads_checked++;
        sweep_reads_checked += sweep;
      end
      if (ram128_read_seen && ram128_rdata !== ram128_expected) begin
        report_error($sformatf("cycle %0d: 256x128 rdata %h, expected %h%s", cycle, ram128_rdata, ram128_expected,
                               scan_en_sampled ? " in shift" : ""));
      end

      // regfile, one 16-bit lane for each mask bit
      if (regfile_write) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (regfile_wmask_sampled[lane]) begin
            regfile_words[regfile_waddr_sampled][16*lane +: 16] = regfile_wdata_sampled[16*lane +: 16];
          end
        end
      end
      if (regfile_read) begin
        regfile_expected = regfile_words[regfile_raddr_sampled];
        regfile_read_seen = 1'b1;
        reads_checked++;
        sweep_reads_checked += sweep;
      end
      if (regfile_read_seen && regfile_rdata !== regfile_expected) begin
        report_error($sformatf("cycle %0d: regfile rdata %h, expected %h%s", cycle, regfile_rdata, regfile_expected,
                               scan_en_sampled ? " in shift" : ""));
      end
    end

    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      $display("macro gates: %s, %0d edges for %0d accesses in %0d cycles, enable high on %0d shift edges",
               pin_names[pin], edge_total[pin], access_total[pin], total_cycles, shift_enable_total[pin]);
    end

    // A pin whose enable was never high in shift would pass without a test
    // of its gate's shift term.
    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      if (shift_enable_total[pin] == 0) begin
        report_error($sformatf("%s: no shift edge with its enable high", pin_names[pin]));
      end
    end

    if (error_count == 0) begin
      summary = $sformatf("%0d cycles, %0d of them in %0d shift stretches", total_cycles, shift_cycles,
                          shift_stretches);
      summary = {summary, $sformatf("; edges equal accesses at every pin (256x64 %0d, 256x128 %0d, regfile write %0d, read %0d)",
                                    edge_total[RAM64], edge_total[RAM128], edge_total[REGFILE_WRITE],
                                    edge_total[REGFILE_READ])};
      summary = {summary, $sformatf(", no edge in shift (%0d enables high); %0d reads checked, %0d of them in sweeps after shift",
                                    shift_enable_total.sum(), reads_checked, sweep_reads_checked)};
      $display("PASS %s: %s", check_name, summary);
    end else begin
      $display("FAIL %s: %s (%0d errors)", check_name, first_error, error_count);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL %s: watchdog at %0.1f ns", check_name, $realtime);
    $finish;
  end

endmodule

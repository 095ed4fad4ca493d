`timescale 1ns / 1ps

// Output backpressure on the transform core at 16 multiply-accumulators
//
// Two copies of the core take the same commands and the same source words.
// Copy A's output is always ready; copy B's output is held off in long and
// short stretches, so that its output FIFO fills to every credit it has and
// its groups wait on credits. The two output streams (data, line, pair and
// end marks) must be the same, word for word, and each command must end.
module segura_transform_stall_tb;

  localparam int MACS = 16;
  localparam real CLOCK_PERIOD = 1.0;
  localparam int SEED = 1606;
  localparam int COMMANDS = 40;
  localparam int MAX_WORDS = 256;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int PRINTED_ERRORS = 10;
  localparam int COPIES = 2;

  string check_name = "check-transform-stall";

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #(CLOCK_PERIOD / 2.0) clk = !clk;

  // commands and their source words, the same for both copies
  logic [1:0]  cmd_p1_type [COMMANDS];
  logic [1:0]  cmd_p2_type [COMMANDS];
  logic [2:0]  cmd_width [COMMANDS];
  logic [2:0]  cmd_height [COMMANDS];
  int          cmd_words [COMMANDS];
  logic [63:0] words [COMMANDS][MAX_WORDS];

  // per copy
  logic        start [COPIES];
  logic        busy [COPIES];
  logic        done [COPIES];
  logic        in_valid [COPIES];
  logic        in_ready [COPIES];
  logic [63:0] in_data [COPIES];
  logic        out_valid [COPIES];
  logic        out_ready [COPIES];
  logic [31:0] out_data [COPIES];
  logic [4:0]  out_line [COPIES];
  logic [3:0]  out_pair [COPIES];
  logic        out_end [COPIES];

  int          command [COPIES];
  int          word [COPIES];
  bit          running [COPIES];
  logic [41:0] stream [COPIES][$];
  int          ends [COPIES] = '{0, 0};
  int          most_waiting = 0;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [2:0] width;
    logic [2:0] height;
    logic [1:0] p1_type;
    logic [1:0] p2_type;

    assign width = cmd_width[command[c] % COMMANDS];
    assign height = cmd_height[command[c] % COMMANDS];
    assign p1_type = cmd_p1_type[command[c] % COMMANDS];
    assign p2_type = cmd_p2_type[command[c] % COMMANDS];
    assign in_valid[c] = running[c] && (word[c] < cmd_words[command[c] % COMMANDS]);
    assign in_data[c] = words[command[c] % COMMANDS][word[c] % MAX_WORDS];

    segura_transform_core #(
      .MACS_PER_ENGINE (MACS),
      .INVERSE         (1'b0)
    ) u_core (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .start     (start[c]),
      .inverse   (1'b0),
      .p1_type   (p1_type),
      .p1_log2   (width),
      .p1_lines  (6'd1 << height),
      .p2_type   (p2_type),
      .p2_log2   (height),
      .p1_shift  ({1'b0, width}),
      .p2_shift  ({1'b0, height} + 4'd5),
      .busy      (busy[c]),
      .done      (done[c]),
      .in_valid  (in_valid[c]),
      .in_ready  (in_ready[c]),
      .in_data   (in_data[c]),
      .out_valid (out_valid[c]),
      .out_ready (out_ready[c]),
      .out_data  (out_data[c]),
      .out_line  (out_line[c]),
      .out_pair  (out_pair[c]),
      .out_end   (out_end[c])
    );
  end

  // Copy B's output: ready in runs of 1 to 8 cycles, held off in runs of 1 to
  // 6 cycles, and every so often for 60 to 200 cycles, long enough for the
  // FIFO to fill while the core keeps going.
  int stall_left;
  int ready_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_left <= 100;
      ready_left <= 0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      if (stall_left == 1) ready_left <= 1 + $urandom_range(7);
    end else if (ready_left > 0) begin
      ready_left <= ready_left - 1;
      if (ready_left == 1) stall_left <= ($urandom_range(9) == 0) ? 60 + $urandom_range(140) : 1 + $urandom_range(5);
    end
  end

  assign out_ready[0] = 1'b1;
  assign out_ready[1] = !rst && (stall_left == 0);

  // Each copy starts a command when idle, feeds its words, and takes the
  // next one after the output's end mark.
  for (genvar c = 0; c < COPIES; c++) begin : g_drive
    always_ff @(posedge clk) begin
      if (rst) begin
        command[c] <= 0;
        word[c] <= 0;
        running[c] <= 1'b0;
        start[c] <= 1'b0;
      end else begin
        start[c] <= 1'b0;
        if (!running[c] && !start[c] && !busy[c] && command[c] < COMMANDS) begin
          start[c] <= 1'b1;
          running[c] <= 1'b1;
          word[c] <= 0;
        end
        if (in_valid[c] && in_ready[c]) word[c] <= word[c] + 1;
        if (out_valid[c] && out_ready[c]) begin
          stream[c].push_back({out_end[c], out_pair[c], out_line[c], out_data[c]});
          if (out_end[c]) begin
            ends[c] <= ends[c] + 1;
            running[c] <= 1'b0;
            command[c] <= command[c] + 1;
          end
        end
      end
    end
  end

  // How far copy B's output side falls behind copy A's, in pairs
  always_ff @(posedge clk) begin
    if (!rst && (stream[0].size() - stream[1].size()) > most_waiting) begin
      most_waiting <= stream[0].size() - stream[1].size();
    end
  end

  initial begin
    int errors;
    int cycles;
    void'($urandom(SEED));
    for (int i = 0; i < COMMANDS; i++) begin
      // every size from 4 to 32 on each side, 4-point passes among them
      cmd_width[i] = 3'(2 + (i % 4));
      cmd_height[i] = 3'(2 + ((i / 4) % 4));
      cmd_p1_type[i] = 2'($urandom_range(2));
      cmd_p2_type[i] = 2'($urandom_range(2));
      cmd_words[i] = (1 << cmd_height[i]) * (1 << cmd_width[i]) / 4;
      for (int w = 0; w < MAX_WORDS; w++) begin
        for (int s = 0; s < 4; s++) begin
          words[i][w][16*s +: 16] = 16'($signed(11'($urandom)));
        end
      end
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    cycles = 0;
    while ((ends[0] < COMMANDS || ends[1] < COMMANDS) && cycles < WATCHDOG_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (2) @(posedge clk);

    errors = 0;
    if (ends[0] != COMMANDS || ends[1] != COMMANDS) begin
      $display("%s: after %0d cycles copy A ended %0d and copy B %0d of %0d commands", check_name, cycles,
               ends[0], ends[1], COMMANDS);
      errors++;
    end
    if (stream[0].size() != stream[1].size()) begin
      $display("%s: copy A gave %0d output pairs and copy B %0d", check_name, stream[0].size(), stream[1].size());
      errors++;
    end
    for (int i = 0; i < stream[0].size() && i < stream[1].size(); i++) begin
      if (stream[0][i] !== stream[1][i]) begin
        if (errors < PRINTED_ERRORS) begin
          $display("%s: output pair %0d: end %0b pair %0d line %0d data %08h without stalls, end %0b pair %0d line %0d data %08h with them",
                   check_name, i, stream[0][i][41], stream[0][i][40:37], stream[0][i][36:32], stream[0][i][31:0],
                   stream[1][i][41], stream[1][i][40:37], stream[1][i][36:32], stream[1][i][31:0]);
        end
        errors++;
      end
    end
    if (stream[0].size() == 0) begin
      $display("%s: no output pair at all", check_name);
      errors++;
    end
    $display("%s: %0d commands, %0d output pairs, copy B up to %0d pairs behind, %0d cycles", check_name,
             COMMANDS, stream[0].size(), most_waiting, cycles);
    if (errors == 0) begin
      $display("PASS %s: %0d output pairs of %0d commands equal with and without output stalls", check_name,
               stream[0].size(), COMMANDS);
    end else begin
      $display("FAIL %s: %0d differences with output stalls", check_name, errors);
    end
    $finish;
  end

endmodule

// Two-pass matrix-product transform shared by the forward and inverse engines. Pass 1 loads each
// line into a double-buffered row buffer and multiplies it by the pass-1 kernel, G = M/4 outputs at
// a time over four samples a cycle, and writes the rounded results into the transpose regfile pair.
// Pass 2 starts once the last pass-1 write has landed, reads each column back one word a cycle for
// every output group and sends output pairs through a small FIFO whose free entries gate every group.
module segura_transform_core #(
  parameter int MACS_PER_ENGINE = 8,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // command
  input  logic        start,
  input  logic        inverse,
  input  logic [1:0]  p1_type,
  input  logic [2:0]  p1_log2,
  input  logic [5:0]  p1_lines,
  input  logic [1:0]  p2_type,
  input  logic [2:0]  p2_log2,
  input  logic [3:0]  p1_shift,
  input  logic [3:0]  p2_shift,
  output logic        busy,
  output logic        done,

  // pass-1 source words
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  // pass-2 output pairs
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [4:0]  out_line,
  output logic [3:0]  out_pair,
  output logic        out_end
);

  localparam int OUTPUTS = MACS_PER_ENGINE / 4;
  localparam int LOG2_OUTPUTS = $clog2(OUTPUTS);
  localparam int LANES = (OUTPUTS == 1) ? 1 : 2;
  localparam int FIFO_DEPTH = (OUTPUTS == 4) ? 16 : 8;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    DRAIN,
    PASS2,
    FLUSH
  } phase_t;

  function automatic logic [2:0] last_word(input logic [2:0] log2_size);
    case (log2_size)
      3'd2: last_word = 3'd0;
      3'd3: last_word = 3'd1;
      3'd4: last_word = 3'd3;
      default: last_word = 3'd7;
    endcase
  endfunction

  function automatic logic [4:0] last_group(input logic [2:0] log2_size);
    logic [5:0] groups;
    groups = 6'd1 << (log2_size - 3'(LOG2_OUTPUTS));
    last_group = 5'(groups - 6'd1);
  endfunction

  function automatic logic [4:0] last_output(input logic [2:0] log2_size);
    logic [5:0] outputs;
    outputs = 6'd1 << log2_size;
    last_output = 5'(outputs - 6'(LANES));
  endfunction

  function automatic logic [9:0] round_bit(input logic [3:0] shift);
    round_bit = 10'd1 << (shift - 4'd1);
  endfunction

  phase_t      phase;
  logic        accept;
  logic        fire;
  logic        fire_p1;
  logic        fire_p2;
  logic        line_end;
  logic        pass_end;
  logic        pipe_empty;
  logic        enter_pass2;
  logic        pop;
  logic        pop_end;

  // Pipeline stage flags
  logic        a_valid;
  logic        a_pass2;
  logic        b_valid;
  logic        b_pass2;
  logic        c_valid;
  logic        c_pass2;
  logic        d_valid;
  logic        d_pass2;
  logic        e_valid;
  logic        e_pass2;
  logic        e_second;

  assign accept = start && (phase == IDLE);

  // Command kept for pass 2 and the output side
  logic [2:0]  cmd_p1_log2;
  logic [5:0]  cmd_p1_lines;
  logic [1:0]  cmd_p2_type;
  logic [2:0]  cmd_p2_log2;
  logic [3:0]  cmd_p2_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_p1_log2 <= '0;
      cmd_p1_lines <= '0;
      cmd_p2_type <= '0;
      cmd_p2_log2 <= '0;
      cmd_p2_shift <= '0;
    end else if (accept) begin
      cmd_p1_log2 <= p1_log2;
      cmd_p1_lines <= p1_lines;
      cmd_p2_type <= p2_type;
      cmd_p2_log2 <= p2_log2;
      cmd_p2_shift <= p2_shift;
    end
  end

  // Pass control. Pass 2 is entered only when no pass-1 result is left before the write
  // registers, and its first read comes a cycle after the last write has landed.
  assign pipe_empty = !(a_valid || b_valid || c_valid || d_valid || e_valid || e_second);
  assign enter_pass2 = (phase == DRAIN) && pipe_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PASS1;
          end
        end
        PASS1: begin
          if (pass_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            phase <= PASS2;
          end
        end
        PASS2: begin
          if (pass_end) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (pop_end) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= pop_end;
    end
  end

  // Current pass: kernel, shift and loop limits
  logic [1:0]  cur_type;
  logic [2:0]  cur_log2;
  logic [3:0]  cur_shift;
  logic [9:0]  cur_round;
  logic [2:0]  cur_last_word;
  logic [4:0]  cur_last_group;
  logic [4:0]  cur_last_line;
  logic [4:0]  cur_last_output;
  logic        cur_throttle;
  logic [4:0]  pass2_last_line;

  assign pass2_last_line = 5'((6'd1 << cmd_p1_log2) - 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_type <= '0;
      cur_log2 <= '0;
      cur_shift <= '0;
      cur_round <= '0;
      cur_last_word <= '0;
      cur_last_group <= '0;
      cur_last_line <= '0;
      cur_last_output <= '0;
      cur_throttle <= 1'b0;
    end else if (accept) begin
      cur_type <= p1_type;
      cur_log2 <= p1_log2;
      cur_shift <= p1_shift;
      cur_round <= round_bit(p1_shift);
      cur_last_word <= last_word(p1_log2);
      cur_last_group <= last_group(p1_log2);
      cur_last_line <= 5'(p1_lines - 6'd1);
      cur_last_output <= last_output(p1_log2);
      cur_throttle <= (OUTPUTS == 4) && (p1_log2 == 3'd2);
    end else if (enter_pass2) begin
      cur_type <= cmd_p2_type;
      cur_log2 <= cmd_p2_log2;
      cur_shift <= cmd_p2_shift;
      cur_round <= round_bit(cmd_p2_shift);
      cur_last_word <= last_word(cmd_p2_log2);
      cur_last_group <= last_group(cmd_p2_log2);
      cur_last_line <= pass2_last_line;
      cur_last_output <= last_output(cmd_p2_log2);
      cur_throttle <= (OUTPUTS == 4) && (cmd_p2_log2 == 3'd2);
    end
  end

  // Row buffer loading
  logic [63:0] row_buffer [2][8];
  logic [2:0]  load_word;
  logic        load_slot;
  logic [5:0]  load_line;
  logic [1:0]  lines_ahead;
  logic        load;
  logic        load_line_end;

  assign in_ready = (phase == PASS1) && (lines_ahead != 2'd2) && (load_line != cmd_p1_lines);
  assign load = in_valid && in_ready;
  assign load_line_end = load && (load_word == cur_last_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_word <= '0;
      load_slot <= 1'b0;
      load_line <= '0;
    end else if (accept) begin
      load_word <= '0;
      load_slot <= 1'b0;
      load_line <= '0;
    end else if (load) begin
      if (load_line_end) begin
        load_word <= '0;
        load_slot <= !load_slot;
        load_line <= load_line + 6'd1;
      end else begin
        load_word <= load_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row_buffer[load_slot][load_word] <= in_data;
    end
  end

  // Issue counters
  logic [4:0]  line;
  logic [4:0]  group;
  logic [2:0]  word;
  logic        fired;
  logic        word_loaded;
  logic        throttled;
  logic        group_start;
  logic [1:0]  credit_need;
  logic        credit_ok;
  logic        is_last_word;
  logic        is_last_group;
  logic [FIFO_BITS:0] credits;

  assign word_loaded = (lines_ahead != 2'd0) || (load_word > word);
  assign throttled = cur_throttle && fired;
  assign group_start = (word == 3'd0);

  if (OUTPUTS == 1) begin : g_need_half
    assign credit_need = group[0] ? 2'd0 : 2'd1;
  end else begin : g_need_pairs
    assign credit_need = 2'(OUTPUTS / 2);
  end

  assign credit_ok = !group_start || (credits >= (FIFO_BITS + 1)'(credit_need));
  assign fire_p1 = (phase == PASS1) && word_loaded && !throttled;
  assign fire_p2 = (phase == PASS2) && credit_ok && !throttled;
  assign fire = fire_p1 || fire_p2;

  assign is_last_word = (word == cur_last_word);
  assign is_last_group = (group == cur_last_group);
  assign line_end = fire && is_last_word && is_last_group;
  assign pass_end = line_end && (line == cur_last_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      line <= '0;
      group <= '0;
      word <= '0;
      fired <= 1'b0;
    end else begin
      fired <= fire;
      if (accept || enter_pass2) begin
        line <= '0;
        group <= '0;
        word <= '0;
      end else if (fire) begin
        if (!is_last_word) begin
          word <= word + 3'd1;
        end else begin
          word <= '0;
          if (!is_last_group) begin
            group <= group + 5'd1;
          end else begin
            group <= '0;
            line <= line + 5'd1;
          end
        end
      end
    end
  end

  // A line is released as its last word issues. That word is read from the row buffer in the next
  // cycle, before the loader can write the slot again.
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_ahead <= '0;
    end else if (accept) begin
      lines_ahead <= '0;
    end else begin
      lines_ahead <= lines_ahead + 2'(load_line_end) - 2'(fire_p1 && line_end);
    end
  end

  // Transpose regfile pair
  logic [1:0]  rf_we;
  logic [6:0]  rf_waddr;
  logic [3:0]  rf_wmask;
  logic [15:0] rf_wvalue [2];
  logic        rf_read;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata [2];

  // Pass 2 reads every cycle at the issue counters, so the address is a register output and a
  // read that does not issue is simply dropped.
  assign rf_raddr = {line[4:1], word};

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_read <= 1'b0;
    end else begin
      rf_read <= enter_pass2 || ((phase == PASS2) && !pass_end);
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_transpose
    segura_regfile_128x64 u_regfile (
      .clk   (clk),
      .we    (rf_we[r]),
      .waddr (rf_waddr),
      .wmask (rf_wmask),
      .wdata ({4{rf_wvalue[r]}}),
      .re    (rf_read),
      .raddr (rf_raddr),
      .rdata (rf_rdata[r])
    );
  end

  // Stage A: issued word
  logic        a_first;
  logic        a_last;
  logic        a_slot;
  logic [4:0]  a_group;
  logic [2:0]  a_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_pass2 <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= fire;
      a_pass2 <= fire_p2;
      a_first <= fire && group_start;
      a_last <= fire && is_last_word;
    end
  end

  always_ff @(posedge clk) begin
    a_slot <= line[0];
    a_group <= group;
    a_word <= word;
  end

  // Stage B: operands and coefficients
  logic        b_first;
  logic        b_last;
  logic [63:0] operand;
  logic [8*MACS_PER_ENGINE-1:0] coef;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_pass2 <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_pass2 <= a_pass2;
      b_first <= a_first;
      b_last <= a_last;
    end
  end

  // Idle cycles load a zero operand, so the products are zero and the accumulators hold
  always_ff @(posedge clk) begin
    if (!a_valid) begin
      operand <= '0;
    end else if (a_pass2) begin
      operand <= rf_rdata[a_slot];
    end else begin
      operand <= row_buffer[a_slot][a_word];
    end
  end

  segura_kernel_rom #(
    .MACS_PER_ENGINE (MACS_PER_ENGINE),
    .COLUMNS         (INVERSE)
  ) u_kernel (
    .clk         (clk),
    .kernel_type (cur_type),
    .kernel_log2 (cur_log2),
    .group       (a_group),
    .word        (a_word),
    .coef        (coef)
  );

  // Stage C: products
  logic        c_first;
  logic        c_last;
  logic signed [23:0] product [OUTPUTS][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_pass2 <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_pass2 <= b_pass2;
      c_first <= b_first;
      c_last <= b_last;
    end
  end

  for (genvar g = 0; g < OUTPUTS; g++) begin : g_multiply
    for (genvar j = 0; j < 4; j++) begin : g_lane
      always_ff @(posedge clk) begin
        product[g][j] <= $signed(operand[16*j +: 16]) * $signed(coef[8*(4*g+j) +: 8]);
      end
    end
  end

  // Stage D: accumulators, a 32-bit add with clear
  logic        d_last;
  logic signed [31:0] accumulator [OUTPUTS][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_pass2 <= 1'b0;
      d_last <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_pass2 <= c_pass2;
      d_last <= c_last;
    end
  end

  for (genvar g = 0; g < OUTPUTS; g++) begin : g_accumulate
    for (genvar j = 0; j < 4; j++) begin : g_lane
      always_ff @(posedge clk) begin
        accumulator[g][j] <= (c_first ? 32'sd0 : accumulator[g][j]) + 32'(product[g][j]);
      end
    end
  end

  // Stage E: four-way sums with the rounding offset
  logic signed [31:0] total [OUTPUTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_pass2 <= 1'b0;
    end else begin
      e_valid <= d_last;
      e_pass2 <= d_last ? d_pass2 : e_pass2;
    end
  end

  for (genvar g = 0; g < OUTPUTS; g++) begin : g_reduce
    always_ff @(posedge clk) begin
      if (d_last) begin
        total[g] <= accumulator[g][0] + accumulator[g][1] + accumulator[g][2] + accumulator[g][3]
                    + 32'(cur_round);
      end
    end
  end

  // Shift and clip, two outputs a cycle, into the regfile write registers or the FIFO. With four
  // outputs a group the second pair leaves a cycle later, and the throttle on 4-point passes keeps
  // the sums steady for it.
  logic        clip_step;
  logic        clip_upper;
  logic [4:0]  clip_line;
  logic [4:0]  clip_output;
  logic signed [15:0] value [LANES];

  assign clip_step = e_valid || e_second;
  assign clip_upper = e_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_second <= 1'b0;
    end else begin
      e_second <= (OUTPUTS == 4) && e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_line <= '0;
      clip_output <= '0;
    end else if (accept || enter_pass2) begin
      clip_line <= '0;
      clip_output <= '0;
    end else if (clip_step) begin
      if (clip_output == cur_last_output) begin
        clip_output <= '0;
        clip_line <= clip_line + 5'd1;
      end else begin
        clip_output <= clip_output + 5'(LANES);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_clip
    logic signed [31:0] sum;
    logic signed [31:0] shifted;

    assign sum = clip_upper ? total[(2 + l) % OUTPUTS] : total[l];
    assign shifted = sum >>> cur_shift;

    always_comb begin
      if (shifted > 32'sd32767) begin
        value[l] = 16'sh7fff;
      end else if (shifted < -32'sd32768) begin
        value[l] = 16'sh8000;
      end else begin
        value[l] = shifted[15:0];
      end
    end
  end

  logic write_pass1;

  assign write_pass1 = clip_step && !e_pass2;

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_we <= '0;
    end else if (OUTPUTS == 1) begin
      rf_we[0] <= write_pass1 && !clip_output[0];
      rf_we[1] <= write_pass1 && clip_output[0];
    end else begin
      rf_we[0] <= write_pass1;
      rf_we[1] <= write_pass1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pass1) begin
      rf_waddr <= {clip_output[4:1], clip_line[4:2]};
      rf_wmask <= 4'b0001 << clip_line[1:0];
      rf_wvalue[0] <= value[0];
      rf_wvalue[1] <= value[LANES-1];
    end
  end

  // Output FIFO
  logic [31:0]          fifo [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_write;
  logic [FIFO_BITS-1:0] fifo_read;
  logic [FIFO_BITS:0]   fifo_count;
  logic                 push;
  logic [31:0]          push_data;

  if (OUTPUTS == 1) begin : g_pair_up
    logic signed [15:0] even_value;

    always_ff @(posedge clk) begin
      if (clip_step && e_pass2 && !clip_output[0]) begin
        even_value <= value[0];
      end
    end

    assign push = clip_step && e_pass2 && clip_output[0];
    assign push_data = {value[0], even_value};
  end else begin : g_pair
    assign push = clip_step && e_pass2;
    assign push_data = {value[1], value[0]};
  end

  assign out_valid = (fifo_count != '0);
  assign out_data = fifo[fifo_read];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + (FIFO_BITS + 1)'(push) - (FIFO_BITS + 1)'(pop);
    end
  end

  // Credits count FIFO entries neither filled nor promised to a group in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= (FIFO_BITS + 1)'(FIFO_DEPTH);
    end else begin
      credits <= credits
                 - ((fire_p2 && group_start) ? (FIFO_BITS + 1)'(credit_need) : '0)
                 + (FIFO_BITS + 1)'(pop);
    end
  end

  // Output position
  logic [4:0] last_out_line;
  logic [3:0] last_out_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_line <= '0;
      out_pair <= '0;
      last_out_line <= '0;
      last_out_pair <= '0;
    end else if (accept) begin
      out_line <= '0;
      out_pair <= '0;
      last_out_line <= 5'((6'd1 << p1_log2) - 6'd1);
      last_out_pair <= 4'((5'd1 << (p2_log2 - 3'd1)) - 5'd1);
    end else if (pop) begin
      if (out_pair == last_out_pair) begin
        out_pair <= '0;
        out_line <= out_line + 5'd1;
      end else begin
        out_pair <= out_pair + 4'd1;
      end
    end
  end

  assign out_end = (out_line == last_out_line) && (out_pair == last_out_pair);
  assign pop_end = pop && out_end;

  // Checks
  logic pass1_in_flight;

  assign pass1_in_flight = (a_valid && !a_pass2) || (b_valid && !b_pass2) || (c_valid && !c_pass2)
                        || (d_valid && !d_pass2) || ((e_valid || e_second) && !e_pass2);

  always_ff @(posedge clk) begin
    if (!rst && accept) begin
      assert (inverse == INVERSE) else $error("command direction does not match the kernel table");
      assert (p1_lines == (6'd1 << p2_log2)) else $error("pass-1 line count is not the pass-2 kernel size");
    end
    if (!rst && fire_p2) begin
      assert (!(rf_we[line[0]] && rf_waddr == rf_raddr)) else $error("pass-2 read meets a pending pass-1 write");
      assert (!pass1_in_flight) else $error("pass-2 read while pass-1 results are in flight");
    end
  end

endmodule

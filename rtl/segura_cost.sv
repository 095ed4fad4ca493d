// Cost of one candidate and the choice of the best. The rate is summed from the raw levels that
// the dequantizer reads, and the distortion from the inverse engine's reconstruction against the
// residual, which we prefetch through read port 1 of the residual buffer. Both finish with the strip, so
// after the last strip J = D + ((lambda * R) >> 8) takes a 16-step multiply and a saturating add.
// The reconstruction is also written, four samples a word, into the candidate's recon buffer.
module segura_cost (
  input  logic         clk,
  input  logic         rst,

  // strip job from the sequencer, held until the candidate is decided
  input  logic         strip_start,
  input  logic         job_half,
  input  logic         job_size,
  input  logic [1:0]   job_mode,
  input  logic [1:0]   job_strip,
  input  logic         job_recon_index,
  input  logic [127:0] job_rate_table,
  input  logic [7:0]   job_escape,
  input  logic [31:0]  job_cbf,
  input  logic [15:0]  job_lambda,
  output logic         strip_done,
  output logic         candidate_done,
  output logic         candidate_better,
  output logic [31:0]  best_cost,
  output logic [1:0]   best_mode,

  // raw levels from the dequantizer
  input  logic         raw_valid,
  input  logic [31:0]  raw_data,
  input  logic         raw_first,
  input  logic         raw_last,

  // reconstruction pairs from the inverse engine
  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic [31:0]  recon_data,
  input  logic [4:0]   recon_line,
  input  logic [3:0]   recon_pair,
  input  logic         recon_end,

  // residual read port
  output logic         residual_req,
  output logic [7:0]   residual_addr,
  input  logic         residual_gnt,
  input  logic         residual_valid,
  input  logic [127:0] residual_data,

  // recon buffer write
  output logic         recon_write_index,
  output logic         recon_write_enable,
  output logic [7:0]   recon_write_addr,
  output logic [63:0]  recon_write_data
);

  localparam int PREFETCH_DEPTH = 4;

  logic [2:0] shape_log2_width;
  logic [2:0] shape_log2_height;
  logic [4:0] shape_x_origin;
  logic [4:0] shape_y_origin;

  segura_block_shape u_shape (
    .size        (job_size),
    .mode        (job_mode),
    .strip       (job_strip),
    .log2_width  (shape_log2_width),
    .log2_height (shape_log2_height),
    .log2_words  (),
    .quant_scale (),
    .base        (),
    .x_origin    (shape_x_origin),
    .y_origin    (shape_y_origin)
  );

  // Strip geometry
  logic       first_strip;
  logic       last_strip;
  logic [4:0] block_x_origin;
  logic [4:0] block_y_origin;
  logic [3:0] block_last_pair;

  assign first_strip = (job_strip == 2'd0);
  assign last_strip = (job_mode == 2'd0) || (job_strip == 2'd3);

  always_ff @(posedge clk) begin
    if (strip_start) begin
      block_x_origin <= shape_x_origin;
      block_y_origin <= shape_y_origin;
      block_last_pair <= 4'((6'd1 << (shape_log2_width - 3'd1)) - 6'd1);
    end
  end

  // Residual prefetch. A row of the block takes W/8 words, or one word when W is 4 or 8, and
  // rows are N/8 words apart in the half.
  logic [7:0] fetch_row_addr;
  logic [7:0] fetch_addr;
  logic [1:0] fetch_column;
  logic [1:0] fetch_last_column;
  logic [7:0] fetch_left;
  logic [2:0] fetch_reserved;
  logic       fetch_raise;
  logic       fetch_pop;
  logic [7:0] fetch_start_addr;
  logic [2:0] fetch_row_shift;

  logic [9:0] origin_sample;

  assign fetch_row_shift = job_size ? 3'd2 : 3'd1;
  assign origin_sample = ({5'd0, shape_y_origin} << (job_size ? 4'd5 : 4'd4)) + {5'd0, shape_x_origin};
  assign fetch_start_addr = {job_half, origin_sample[9:3]};
  assign fetch_raise = (!residual_req || residual_gnt) && (fetch_left != 8'd0) && (fetch_reserved < 3'(PREFETCH_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_req <= 1'b0;
      fetch_left <= '0;
      fetch_reserved <= '0;
    end else begin
      if (strip_start) begin
        fetch_left <= 8'd1 << (shape_log2_height + ((shape_log2_width > 3'd3) ? (shape_log2_width - 3'd3) : 3'd0));
      end else if (fetch_raise) begin
        fetch_left <= fetch_left - 8'd1;
      end
      if (fetch_raise) begin
        residual_req <= 1'b1;
      end else if (residual_gnt) begin
        residual_req <= 1'b0;
      end
      fetch_reserved <= fetch_reserved + {2'd0, fetch_raise} - {2'd0, fetch_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (strip_start) begin
      fetch_row_addr <= fetch_start_addr;
      fetch_addr <= fetch_start_addr;
      fetch_column <= '0;
      fetch_last_column <= (shape_log2_width > 3'd3) ? 2'((3'd1 << (shape_log2_width - 3'd3)) - 3'd1) : 2'd0;
    end else if (fetch_raise) begin
      residual_addr <= fetch_addr;
      if (fetch_column == fetch_last_column) begin
        fetch_column <= '0;
        fetch_row_addr <= fetch_row_addr + (8'd1 << fetch_row_shift);
        fetch_addr <= fetch_row_addr + (8'd1 << fetch_row_shift);
      end else begin
        fetch_column <= fetch_column + 2'd1;
        fetch_addr <= fetch_addr + 8'd1;
      end
    end
  end

  // Prefetch queue
  logic [PREFETCH_DEPTH-1:0][127:0] queue_data;
  logic [1:0]                       queue_write_pointer;
  logic [1:0]                       queue_read_pointer;
  logic [2:0]                       queue_count;
  logic [127:0]                     queue_head;

  assign queue_head = queue_data[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (residual_valid) begin
      queue_data[queue_write_pointer] <= residual_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (residual_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (fetch_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, residual_valid} - {2'd0, fetch_pop};
    end
  end

  // Take a reconstruction pair with its two residual samples. Pair p of a row sits in 32-bit
  // chunk (x0/2 + p) mod 4 of its word, and the word is done after chunk 3 or the row's last pair.
  logic             recon_take;
  logic [1:0]       chunk;
  logic [31:0]      chunk_samples;
  logic             take_valid;
  logic [1:0][15:0] take_recon;
  logic [1:0][15:0] take_residual;
  logic [4:0]       take_row;
  logic [4:0]       take_column;
  logic             take_odd;
  logic             take_end;

  assign recon_ready = (queue_count != 3'd0);
  assign recon_take = recon_valid && recon_ready;
  assign chunk = block_x_origin[2:1] + recon_pair[1:0];
  assign chunk_samples = queue_head[32*chunk +: 32];
  assign fetch_pop = recon_take && ((chunk == 2'd3) || (recon_pair == block_last_pair));

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= recon_take;
    end
  end

  // Residual samples are 11-bit in 16-bit lanes, so they are sign-extended from bit 10.
  always_ff @(posedge clk) begin
    if (recon_take) begin
      take_recon <= recon_data;
      for (int lane = 0; lane < 2; lane++) begin
        take_residual[lane] <= {{5{chunk_samples[16*lane+10]}}, chunk_samples[16*lane +: 11]};
      end
      take_row <= block_y_origin + recon_line;
      take_column <= block_x_origin + {recon_pair, 1'b0};
      take_odd <= recon_pair[0];
      take_end <= recon_end;
    end
  end

  // Difference, and the reconstruction word to the recon buffer
  logic                difference_valid;
  logic                difference_end;
  logic signed [16:0]  difference [2];
  logic [31:0]         recon_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      recon_write_enable <= 1'b0;
    end else begin
      difference_valid <= take_valid;
      recon_write_enable <= take_valid && take_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        difference[lane] <= $signed({take_recon[lane][15], take_recon[lane]}) - $signed({take_residual[lane][15], take_residual[lane]});
      end
      difference_end <= take_end;
    end
    if (take_valid && !take_odd) begin
      recon_held <= take_recon;
    end
    if (take_valid && take_odd) begin
      recon_write_index <= job_recon_index;
      recon_write_addr <= job_size ? {take_row, take_column[4:2]} : {2'b00, take_row[3:0], take_column[3:2]};
      recon_write_data <= {take_recon, recon_held};
    end
  end

  // Magnitude of the difference, at most 33,791
  logic             error_valid;
  logic             error_end;
  logic [1:0][15:0] error;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        error[lane] <= difference[lane][16] ? 16'(-difference[lane]) : difference[lane][15:0];
      end
      error_end <= difference_end;
    end
  end

  // Square in two halves of eight bits
  logic             partial_valid;
  logic             partial_end;
  logic [1:0][23:0] partial_high;
  logic [1:0][23:0] partial_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        partial_high[lane] <= error[lane][15:8] * error[lane];
        partial_low[lane] <= error[lane][7:0] * error[lane];
      end
      partial_end <= error_end;
    end
  end

  logic             square_valid;
  logic             square_end;
  logic [1:0][31:0] square;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        square[lane] <= {partial_high[lane], 8'd0} + {8'd0, partial_low[lane]};
      end
      square_end <= partial_end;
    end
  end

  // Each square is below 2^31, so the pair sum fits 32 bits.
  logic        pair_valid;
  logic        pair_end;
  logic [31:0] pair_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      pair_error <= square[0] + square[1];
      pair_end <= square_end;
    end
  end

  // Saturating distortion sum over the candidate
  logic [31:0] distortion;
  logic [32:0] distortion_sum;
  logic        distortion_done;

  assign distortion_sum = {1'b0, distortion} + {1'b0, pair_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      distortion <= '0;
      distortion_done <= 1'b0;
    end else begin
      if (strip_start && first_strip) begin
        distortion <= '0;
      end else if (pair_valid) begin
        distortion <= distortion_sum[32] ? 32'hFFFF_FFFF : distortion_sum[31:0];
      end
      if (strip_start) begin
        distortion_done <= 1'b0;
      end else if (pair_valid && pair_end) begin
        distortion_done <= 1'b1;
      end
    end
  end

  // Level magnitudes for the rate
  logic             level_valid;
  logic             level_first;
  logic             level_last;
  logic [1:0][15:0] level_magnitude;
  logic [1:0][15:0] raw_level;

  assign raw_level = raw_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        level_magnitude[lane] <= raw_level[lane][15] ? (16'd0 - raw_level[lane]) : raw_level[lane];
      end
      level_first <= raw_first;
      level_last <= raw_last;
    end
  end

  // Table entry and escape length, bitlen(|l| - 15) for |l| of 16 and above
  logic            lookup_valid;
  logic            lookup_first;
  logic            lookup_last;
  logic            lookup_coded;
  logic [1:0][7:0] lookup_table;
  logic [1:0][3:0] lookup_escape_length;
  logic [1:0][3:0] table_index;
  logic [1:0][15:0] escape_excess;
  logic [1:0][3:0] escape_length;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      table_index[lane] = (level_magnitude[lane] > 16'd15) ? 4'd15 : level_magnitude[lane][3:0];
      escape_excess[lane] = level_magnitude[lane] - 16'd15;
      escape_length[lane] = 4'd0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (escape_excess[lane][bit_index]) begin
          escape_length[lane] = 4'(bit_index + 1);
        end
      end
      if (level_magnitude[lane] < 16'd16) begin
        escape_length[lane] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        lookup_table[lane] <= job_rate_table[8*table_index[lane] +: 8];
        lookup_escape_length[lane] <= escape_length[lane];
      end
      lookup_coded <= (level_magnitude[0] != 16'd0) || (level_magnitude[1] != 16'd0);
      lookup_first <= level_first;
      lookup_last <= level_last;
    end
  end

  // Rate of each level
  logic             level_rate_valid;
  logic             level_rate_first;
  logic             level_rate_last;
  logic             level_rate_coded;
  logic [1:0][11:0] level_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_rate_valid <= 1'b0;
    end else begin
      level_rate_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        level_rate[lane] <= {4'd0, lookup_table[lane]} + job_escape * lookup_escape_length[lane];
      end
      level_rate_coded <= lookup_coded;
      level_rate_first <= lookup_first;
      level_rate_last <= lookup_last;
    end
  end

  // Block sum and coded flag
  logic        block_end;
  logic [23:0] block_rate;
  logic        block_coded;
  logic [12:0] pair_rate;

  assign pair_rate = {1'b0, level_rate[0]} + {1'b0, level_rate[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      block_end <= 1'b0;
    end else begin
      block_end <= level_rate_valid && level_rate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (level_rate_valid) begin
      if (level_rate_first) begin
        block_rate <= {11'd0, pair_rate};
        block_coded <= level_rate_coded;
      end else begin
        block_rate <= block_rate + {11'd0, pair_rate};
        block_coded <= block_coded || level_rate_coded;
      end
    end
  end

  // Candidate rate. The coded-flag cost of a strip is indexed by the previous strip's flag.
  logic [23:0] rate;
  logic        previous_coded;
  logic        rate_done;
  logic [7:0]  coded_flag_cost;

  assign coded_flag_cost = job_cbf[8*{previous_coded, block_coded} +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      rate <= '0;
      previous_coded <= 1'b0;
      rate_done <= 1'b0;
    end else begin
      if (strip_start && first_strip) begin
        rate <= '0;
        previous_coded <= 1'b0;
      end else if (block_end) begin
        rate <= rate + block_rate + {16'd0, coded_flag_cost};
        previous_coded <= block_coded;
      end
      if (strip_start) begin
        rate_done <= 1'b0;
      end else if (block_end) begin
        rate_done <= 1'b1;
      end
    end
  end

  // Strip end, once both the rate and the distortion have seen its last pair
  logic strip_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_active <= 1'b0;
      strip_done <= 1'b0;
    end else begin
      strip_done <= strip_active && rate_done && distortion_done;
      if (strip_start) begin
        strip_active <= 1'b1;
      end else if (rate_done && distortion_done) begin
        strip_active <= 1'b0;
      end
    end
  end

  // lambda x R by shift and add over 16 cycles, then J saturated to 32 bits
  typedef enum logic [1:0] {
    COST_IDLE,
    COST_MULTIPLY,
    COST_SUM,
    COST_COMPARE
  } cost_state_t;

  cost_state_t cost_state;
  logic [3:0]  multiply_count;
  logic [23:0] multiply_high;
  logic [15:0] multiply_low;
  logic [24:0] multiply_sum;
  logic [32:0] cost_sum;
  logic [31:0] cost_value;
  logic        better;

  assign multiply_sum = {1'b0, multiply_high} + (multiply_low[0] ? {1'b0, rate} : 25'd0);
  assign cost_sum = {1'b0, distortion} + {1'b0, multiply_high, multiply_low[15:8]};
  assign better = (job_mode == 2'd0) || (cost_value < best_cost);

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_state <= COST_IDLE;
      candidate_done <= 1'b0;
    end else begin
      candidate_done <= 1'b0;
      case (cost_state)
        COST_IDLE: begin
          if (strip_active && rate_done && distortion_done && last_strip) begin
            cost_state <= COST_MULTIPLY;
          end
        end
        COST_MULTIPLY: begin
          if (multiply_count == 4'd15) begin
            cost_state <= COST_SUM;
          end
        end
        COST_SUM: begin
          cost_state <= COST_COMPARE;
        end
        default: begin
          candidate_done <= 1'b1;
          cost_state <= COST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (cost_state)
      COST_IDLE: begin
        multiply_count <= '0;
        multiply_high <= '0;
        multiply_low <= job_lambda;
      end
      COST_MULTIPLY: begin
        multiply_count <= multiply_count + 4'd1;
        multiply_high <= multiply_sum[24:1];
        multiply_low <= {multiply_sum[0], multiply_low[15:1]};
      end
      COST_SUM: begin
        cost_value <= cost_sum[32] ? 32'hFFFF_FFFF : cost_sum[31:0];
      end
      default: begin
        candidate_better <= better;
      end
    endcase
  end

  // Best of the unit. A later candidate must be strictly cheaper to replace it.
  always_ff @(posedge clk) begin
    if (rst) begin
      best_cost <= '0;
      best_mode <= '0;
    end else if ((cost_state == COST_COMPARE) && better) begin
      best_cost <= cost_value;
      best_mode <= job_mode;
    end
  end

  // Checks
  prefetch_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(residual_valid && (queue_count == 3'(PREFETCH_DEPTH))));
  start_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(strip_start && (strip_active || (cost_state != COST_IDLE))));

endmodule

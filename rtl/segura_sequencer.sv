// Lane schedule. Units are taken in arrival order, and each one's candidates 0, 1, 2 and their
// strips go in order through the forward engine, then through the inverse engine and the cost unit,
// so that the forward engine works on candidate c while the inverse engine works on c - 1. Level and
// recon buffers are handed out by index from free pools and return when the cost path or the result
// stream is done with them. A unit's half is freed once the result stream has taken its fields.
module segura_sequencer (
  input  logic               clk,
  input  logic               rst,

  // unit contexts
  input  logic [1:0]         ctx_ready,
  output logic [1:0]         free_half,
  input  logic [1:0][15:0]   ctx_unit_id,
  input  logic [1:0][15:0]   ctx_lambda,
  input  logic [1:0][6:0]    ctx_qp,
  input  logic [1:0]         ctx_size,
  input  logic [1:0][8:0]    ctx_quant_offset,
  input  logic [1:0][7:0]    ctx_escape,
  input  logic [1:0][31:0]   ctx_cbf,
  input  logic [1:0][127:0]  ctx_rate_table,

  // forward engine and the quantizer's forward side
  output logic               forward_start,
  output logic               forward_half,
  output logic               forward_size,
  output logic [1:0]         forward_mode,
  output logic [1:0]         forward_strip,
  output logic               forward_last_strip,
  output logic [1:0]         forward_level_index,
  output logic [6:0]         forward_qp,
  output logic [8:0]         forward_quant_offset,
  input  logic               forward_done,
  input  logic               forward_written,

  // inverse engine, dequantizer and cost unit
  output logic               inverse_start,
  output logic               inverse_half,
  output logic               inverse_size,
  output logic [1:0]         inverse_mode,
  output logic [1:0]         inverse_strip,
  output logic [1:0]         inverse_level_index,
  output logic               inverse_recon_index,
  output logic [6:0]         inverse_qp,
  output logic [127:0]       inverse_rate_table,
  output logic [7:0]         inverse_escape,
  output logic [31:0]        inverse_cbf,
  output logic [15:0]        inverse_lambda,
  input  logic               strip_done,
  input  logic               candidate_done,
  input  logic               candidate_better,
  input  logic [31:0]        best_cost,
  input  logic [1:0]         best_mode,

  // result stream
  output logic               request_valid,
  input  logic               request_accept,
  output logic [15:0]        request_unit_id,
  output logic [1:0]         request_mode,
  output logic               request_size,
  output logic [31:0]        request_cost,
  output logic [1:0]         request_level_index,
  output logic               request_recon_index,
  input  logic               result_done,
  input  logic [1:0]         result_done_level_index,
  input  logic               result_done_recon_index,

  // clock gate enables
  input  logic [3:0]         register_events,
  output logic               forward_clock_enable,
  output logic               inverse_clock_enable,
  output logic               quantizer_clock_enable,
  output logic               cost_clock_enable,
  output logic               result_clock_enable,
  output logic               register_clock_enable
);

  // One unit waits for the forward engine. A half is taken once when its context turns ready
  // and is not taken again until the context has been released. A half that turns ready while
  // another unit waits stays pending until that unit is issued, so arrival order is kept.
  logic [1:0] unit_taken;
  logic [1:0] unit_arrival;
  logic       unit_push;
  logic       unit_push_half;
  logic       unit_pop;
  logic       unit_waiting;
  logic       unit_waiting_half;

  assign unit_arrival = ctx_ready & ~unit_taken;
  assign unit_push = (|unit_arrival) && (!unit_waiting || unit_pop);
  assign unit_push_half = !unit_arrival[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_taken <= '0;
      unit_waiting <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (!ctx_ready[half]) begin
          unit_taken[half] <= 1'b0;
        end else if (unit_push && (unit_push_half == half[0])) begin
          unit_taken[half] <= 1'b1;
        end
      end
      unit_waiting <= unit_push || (unit_waiting && !unit_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_push) begin
      unit_waiting_half <= unit_push_half;
    end
  end

  // Buffer pools. A stage that finds no free buffer waits. The forward and inverse passes never
  // wait once started, and a unit's best pair goes to the result stream at its last decision, so
  // every wait ends when the result stream drains, however long result_ready stays low.
  logic [2:0] level_busy;
  logic [2:0] level_allocate;
  logic [2:0] level_release;
  logic       level_free;
  logic [1:0] level_free_index;
  logic [1:0] recon_busy;
  logic [1:0] recon_allocate;
  logic [1:0] recon_release;
  logic       recon_free;
  logic       recon_free_index;

  assign level_free = !(&level_busy);
  assign level_free_index = !level_busy[0] ? 2'd0 : (!level_busy[1] ? 2'd1 : 2'd2);
  assign recon_free = !(&recon_busy);
  assign recon_free_index = recon_busy[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      level_busy <= '0;
      recon_busy <= '0;
    end else begin
      level_busy <= (level_busy & ~level_release) | level_allocate;
      recon_busy <= (recon_busy & ~recon_release) | recon_allocate;
    end
  end

  // Forward commands: the next strip of the candidate, the next candidate, or the next unit
  logic       forward_busy;
  logic       forward_active;
  logic       forward_ready;
  logic       continue_strip;
  logic       next_candidate;
  logic       new_unit;
  logic       forward_issue;
  logic [1:0] issue_mode;
  logic [1:0] issue_strip;
  logic       issue_last;
  logic       candidate_push;

  assign forward_ready = !forward_busy || forward_done;
  assign continue_strip = forward_active && !forward_last_strip;
  assign next_candidate = forward_active && forward_last_strip;
  assign new_unit = !forward_active && unit_waiting;
  assign forward_issue = forward_ready && (continue_strip || ((next_candidate || new_unit) && level_free));
  assign candidate_push = forward_issue && !continue_strip;
  assign unit_pop = forward_issue && new_unit;
  assign level_allocate = candidate_push ? (3'd1 << level_free_index) : 3'd0;

  always_comb begin
    issue_mode = 2'd0;
    issue_strip = 2'd0;
    if (continue_strip) begin
      issue_mode = forward_mode;
      issue_strip = forward_strip + 2'd1;
    end else if (next_candidate) begin
      issue_mode = forward_mode + 2'd1;
    end
    issue_last = (issue_mode == 2'd0) || (issue_strip == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_start <= 1'b0;
      forward_busy <= 1'b0;
      forward_active <= 1'b0;
      forward_half <= 1'b0;
      forward_mode <= '0;
      forward_strip <= '0;
      forward_last_strip <= 1'b1;
      forward_level_index <= '0;
    end else begin
      forward_start <= forward_issue;
      if (forward_issue) begin
        forward_busy <= 1'b1;
        forward_active <= !((issue_mode == 2'd2) && issue_last);
        forward_mode <= issue_mode;
        forward_strip <= issue_strip;
        forward_last_strip <= issue_last;
        if (new_unit) begin
          forward_half <= unit_waiting_half;
        end
        if (candidate_push) begin
          forward_level_index <= level_free_index;
        end
      end else if (forward_done) begin
        forward_busy <= 1'b0;
      end
    end
  end

  assign forward_size = ctx_size[forward_half];
  assign forward_qp = ctx_qp[forward_half];
  assign forward_quant_offset = ctx_quant_offset[forward_half];

  // Candidates whose forward pass has started, oldest first. The head may go to the inverse
  // engine once the quantizer has written the last word of its last strip.
  logic [3:0]      candidate_half;
  logic [3:0][1:0] candidate_mode;
  logic [3:0][1:0] candidate_level;
  logic [1:0]      candidate_write_pointer;
  logic [1:0]      candidate_read_pointer;
  logic [2:0]      candidate_count;
  logic [2:0]      candidate_written;
  logic            candidate_pop;

  always_ff @(posedge clk) begin
    if (candidate_push) begin
      candidate_half[candidate_write_pointer] <= new_unit ? unit_waiting_half : forward_half;
      candidate_mode[candidate_write_pointer] <= issue_mode;
      candidate_level[candidate_write_pointer] <= level_free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_write_pointer <= '0;
      candidate_read_pointer <= '0;
      candidate_count <= '0;
      candidate_written <= '0;
    end else begin
      if (candidate_push) begin
        candidate_write_pointer <= candidate_write_pointer + 2'd1;
      end
      if (candidate_pop) begin
        candidate_read_pointer <= candidate_read_pointer + 2'd1;
      end
      candidate_count <= candidate_count + {2'd0, candidate_push} - {2'd0, candidate_pop};
      candidate_written <= candidate_written + {2'd0, forward_written} - {2'd0, candidate_pop};
    end
  end

  // Inverse pass, cost and decision of one candidate at a time
  typedef enum logic [1:0] {
    INVERSE_IDLE,
    INVERSE_RUN,
    INVERSE_DECIDE
  } inverse_state_t;

  inverse_state_t inverse_state;
  logic           inverse_last_strip;
  logic [1:0]     best_level_index;
  logic           best_recon_index;
  logic           request_half;
  logic [2:0]     decision_level_release;
  logic [1:0]     decision_recon_release;
  logic [2:0]     result_level_release;
  logic [1:0]     result_recon_release;

  assign candidate_pop = (inverse_state == INVERSE_IDLE) && (candidate_written != 3'd0) && recon_free;
  assign recon_allocate = candidate_pop ? (2'd1 << recon_free_index) : 2'd0;
  assign inverse_last_strip = (inverse_mode == 2'd0) || (inverse_strip == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_state <= INVERSE_IDLE;
      inverse_start <= 1'b0;
      inverse_half <= 1'b0;
      inverse_mode <= '0;
      inverse_strip <= '0;
      inverse_level_index <= '0;
      inverse_recon_index <= 1'b0;
      best_level_index <= '0;
      best_recon_index <= 1'b0;
    end else begin
      inverse_start <= 1'b0;
      case (inverse_state)
        INVERSE_IDLE: begin
          if (candidate_pop) begin
            inverse_state <= INVERSE_RUN;
            inverse_start <= 1'b1;
            inverse_half <= candidate_half[candidate_read_pointer];
            inverse_mode <= candidate_mode[candidate_read_pointer];
            inverse_strip <= '0;
            inverse_level_index <= candidate_level[candidate_read_pointer];
            inverse_recon_index <= recon_free_index;
          end
        end
        INVERSE_RUN: begin
          if (strip_done) begin
            if (inverse_last_strip) begin
              inverse_state <= INVERSE_DECIDE;
            end else begin
              inverse_strip <= inverse_strip + 2'd1;
              inverse_start <= 1'b1;
            end
          end
        end
        default: begin
          if (candidate_done) begin
            inverse_state <= INVERSE_IDLE;
            if (candidate_better) begin
              best_level_index <= inverse_level_index;
              best_recon_index <= inverse_recon_index;
            end
          end
        end
      endcase
    end
  end

  assign inverse_size = ctx_size[inverse_half];
  assign inverse_qp = ctx_qp[inverse_half];
  assign inverse_rate_table = ctx_rate_table[inverse_half];
  assign inverse_escape = ctx_escape[inverse_half];
  assign inverse_cbf = ctx_cbf[inverse_half];
  assign inverse_lambda = ctx_lambda[inverse_half];

  // A better candidate frees the previous best, otherwise it frees its own buffers
  logic decision;
  logic drop_previous_best;

  assign decision = (inverse_state == INVERSE_DECIDE) && candidate_done;
  assign drop_previous_best = candidate_better && (inverse_mode != 2'd0);

  always_comb begin
    decision_level_release = '0;
    decision_recon_release = '0;
    if (decision && drop_previous_best) begin
      decision_level_release = 3'd1 << best_level_index;
      decision_recon_release = 2'd1 << best_recon_index;
    end
    if (decision && !candidate_better) begin
      decision_level_release = 3'd1 << inverse_level_index;
      decision_recon_release = 2'd1 << inverse_recon_index;
    end
    result_level_release = result_done ? (3'd1 << result_done_level_index) : 3'd0;
    result_recon_release = result_done ? (2'd1 << result_done_recon_index) : 2'd0;
  end

  assign level_release = decision_level_release | result_level_release;
  assign recon_release = decision_recon_release | result_recon_release;

  // Result request after the last candidate's decision, then the half is freed
  logic result_owned;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_half <= 1'b0;
      request_mode <= '0;
      request_cost <= '0;
      request_level_index <= '0;
      request_recon_index <= 1'b0;
      free_half <= '0;
      result_owned <= 1'b0;
    end else begin
      free_half <= '0;
      if (decision && (inverse_mode == 2'd2)) begin
        request_valid <= 1'b1;
        request_half <= inverse_half;
        request_mode <= best_mode;
        request_cost <= best_cost;
        request_level_index <= candidate_better ? inverse_level_index : best_level_index;
        request_recon_index <= candidate_better ? inverse_recon_index : best_recon_index;
      end else if (request_accept) begin
        request_valid <= 1'b0;
        free_half[request_half] <= 1'b1;
      end
      if (request_accept) begin
        result_owned <= 1'b1;
      end else if (result_done) begin
        result_owned <= 1'b0;
      end
    end
  end

  assign request_unit_id = ctx_unit_id[request_half];
  assign request_size = ctx_size[request_half];

  // Clock gate enables. Each unit stays clocked for the edge after its own done pulse, so the
  // pulse clears before the gate closes. The reset opens every gate.
  assign forward_clock_enable = forward_busy || rst;
  assign quantizer_clock_enable = forward_busy || (candidate_count != candidate_written) || (inverse_state == INVERSE_RUN) || rst;
  assign inverse_clock_enable = (inverse_state == INVERSE_RUN) || rst;
  assign cost_clock_enable = (inverse_state != INVERSE_IDLE) || rst;
  assign result_clock_enable = request_valid || result_owned || rst;
  assign register_clock_enable = (|register_events) || rst;

  // Checks
  candidate_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(candidate_push && (candidate_count == 3'd4)));
  written_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) candidate_written <= candidate_count);
  one_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(decision && (inverse_mode == 2'd2) && request_valid));
  level_allocate_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) (level_allocate & level_busy) == 3'd0);
  recon_allocate_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) (recon_allocate & recon_busy) == 2'd0);
  level_free_on_release: assert property (@(posedge clk) disable iff (rst !== 1'b0) (level_release & ~level_busy) == 3'd0);
  recon_free_on_release: assert property (@(posedge clk) disable iff (rst !== 1'b0) (recon_release & ~recon_busy) == 2'd0);
  level_release_once: assert property (@(posedge clk) disable iff (rst !== 1'b0) (decision_level_release & result_level_release) == 3'd0);

endmodule

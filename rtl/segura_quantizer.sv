// Two-lane dead-zone quantizer and dequantizer. The forward side quantizes the forward engine's
// coefficient pairs and writes them into the candidate's level buffer, four vertically adjacent
// levels to a word. The inverse side reads a block's level words in address order, which is the
// inverse engine's column order, dequantizes two levels a cycle and hands the raw levels to the
// cost unit for the rate.
module segura_quantizer (
  input  logic        clk,
  input  logic        rst,

  // forward job
  input  logic        forward_start,
  input  logic        forward_size,
  input  logic [1:0]  forward_mode,
  input  logic [1:0]  forward_strip,
  input  logic        forward_last_strip,
  input  logic [1:0]  forward_level_index,
  input  logic [6:0]  forward_qp,
  input  logic [8:0]  forward_quant_offset,
  output logic        forward_written,

  // coefficient pairs from the forward engine
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [31:0] coef_data,
  input  logic [4:0]  coef_line,
  input  logic [3:0]  coef_pair,
  input  logic        coef_end,

  // level buffer write
  output logic [1:0]  level_write_index,
  output logic        level_write_enable,
  output logic [7:0]  level_write_addr,
  output logic [63:0] level_write_data,

  // inverse job
  input  logic        inverse_start,
  input  logic        inverse_size,
  input  logic [1:0]  inverse_mode,
  input  logic [1:0]  inverse_strip,
  input  logic [1:0]  inverse_level_index,
  input  logic [6:0]  inverse_qp,

  // level buffer read
  output logic [1:0]  level_read_index,
  output logic        level_read_enable,
  output logic [7:0]  level_read_addr,
  input  logic [63:0] level_read_data,

  // dequantized words to the inverse engine
  output logic        dequant_valid,
  input  logic        dequant_ready,
  output logic [63:0] dequant_data,

  // raw levels to the cost unit
  output logic        raw_valid,
  output logic [31:0] raw_data,
  output logic        raw_first,
  output logic        raw_last
);

  function automatic logic [13:0] quant_step(input logic [6:0] qp);
    case (qp)
      7'd0: quant_step = 14'd16302;
      7'd1: quant_step = 14'd15024;
      7'd2: quant_step = 14'd13777;
      7'd3: quant_step = 14'd12634;
      7'd4: quant_step = 14'd11626;
      7'd5: quant_step = 14'd10624;
      7'd6: quant_step = 14'd9742;
      7'd7: quant_step = 14'd8958;
      7'd8: quant_step = 14'd8192;
      7'd9: quant_step = 14'd7512;
      7'd10: quant_step = 14'd6889;
      7'd11: quant_step = 14'd6305;
      7'd12: quant_step = 14'd5793;
      7'd13: quant_step = 14'd5303;
      7'd14: quant_step = 14'd4878;
      7'd15: quant_step = 14'd4467;
      7'd16: quant_step = 14'd4091;
      7'd17: quant_step = 14'd3756;
      7'd18: quant_step = 14'd3444;
      7'd19: quant_step = 14'd3161;
      7'd20: quant_step = 14'd2894;
      7'd21: quant_step = 14'd2654;
      7'd22: quant_step = 14'd2435;
      7'd23: quant_step = 14'd2235;
      7'd24: quant_step = 14'd2048;
      7'd25: quant_step = 14'd1878;
      7'd26: quant_step = 14'd1722;
      7'd27: quant_step = 14'd1579;
      7'd28: quant_step = 14'd1449;
      7'd29: quant_step = 14'd1329;
      7'd30: quant_step = 14'd1218;
      7'd31: quant_step = 14'd1117;
      7'd32: quant_step = 14'd1024;
      7'd33: quant_step = 14'd939;
      7'd34: quant_step = 14'd861;
      7'd35: quant_step = 14'd790;
      7'd36: quant_step = 14'd724;
      7'd37: quant_step = 14'd664;
      7'd38: quant_step = 14'd609;
      7'd39: quant_step = 14'd558;
      7'd40: quant_step = 14'd512;
      7'd41: quant_step = 14'd470;
      7'd42: quant_step = 14'd430;
      7'd43: quant_step = 14'd395;
      7'd44: quant_step = 14'd362;
      7'd45: quant_step = 14'd332;
      7'd46: quant_step = 14'd304;
      7'd47: quant_step = 14'd279;
      7'd48: quant_step = 14'd256;
      7'd49: quant_step = 14'd235;
      7'd50: quant_step = 14'd215;
      7'd51: quant_step = 14'd197;
      7'd52: quant_step = 14'd181;
      7'd53: quant_step = 14'd166;
      7'd54: quant_step = 14'd152;
      7'd55: quant_step = 14'd140;
      7'd56: quant_step = 14'd128;
      7'd57: quant_step = 14'd116;
      7'd58: quant_step = 14'd108;
      7'd59: quant_step = 14'd99;
      7'd60: quant_step = 14'd91;
      7'd61: quant_step = 14'd83;
      7'd62: quant_step = 14'd76;
      7'd63: quant_step = 14'd69;
      7'd64: quant_step = 14'd64;
      7'd65: quant_step = 14'd59;
      7'd66: quant_step = 14'd54;
      7'd67: quant_step = 14'd49;
      7'd68: quant_step = 14'd45;
      7'd69: quant_step = 14'd41;
      7'd70: quant_step = 14'd38;
      7'd71: quant_step = 14'd35;
      7'd72: quant_step = 14'd32;
      7'd73: quant_step = 14'd30;
      7'd74: quant_step = 14'd27;
      7'd75: quant_step = 14'd25;
      7'd76: quant_step = 14'd23;
      7'd77: quant_step = 14'd21;
      7'd78: quant_step = 14'd19;
      7'd79: quant_step = 14'd18;
      default: quant_step = 14'd0;
    endcase
  endfunction

  function automatic logic [15:0] dequant_step(input logic [2:0] qp_low);
    case (qp_low)
      3'd0: dequant_step = 16'd32768;
      3'd1: dequant_step = 16'd35734;
      3'd2: dequant_step = 16'd38968;
      3'd3: dequant_step = 16'd42495;
      3'd4: dequant_step = 16'd46341;
      3'd5: dequant_step = 16'd50535;
      3'd6: dequant_step = 16'd55109;
      3'd7: dequant_step = 16'd60097;
      default: dequant_step = 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] clip16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      clip16 = 16'h7FFF;
    end else if (value < -34'sd32768) begin
      clip16 = 16'h8000;
    end else begin
      clip16 = value[15:0];
    end
  endfunction

  // Forward block shape
  logic [2:0] forward_log2_height;
  logic [2:0] forward_scale;
  logic [7:0] forward_base;

  segura_block_shape u_forward_shape (
    .size        (forward_size),
    .mode        (forward_mode),
    .strip       (forward_strip),
    .log2_width  (),
    .log2_height (forward_log2_height),
    .log2_words  (),
    .quant_scale (forward_scale),
    .base        (forward_base),
    .x_origin    (),
    .y_origin    ()
  );

  // Forward job slots. The next strip's job is set up while the last pairs of the previous
  // one are still in the pipeline, so every pair carries the slot of its own job.
  logic            job_slot;
  logic [1:0][1:0] slot_line_shift;
  logic [1:0][7:0] slot_base;
  logic [1:0][1:0] slot_index;
  logic [1:0]      slot_last;
  logic [1:0][13:0] slot_step;
  logic [1:0][15:0] slot_round;
  logic [1:0][1:0] slot_shift;

  logic       step_pending;
  logic [6:0] step_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_slot <= 1'b0;
      step_pending <= 1'b0;
    end else begin
      if (forward_start) begin
        job_slot <= !job_slot;
      end
      step_pending <= forward_start;
    end
  end

  // The rounding offset is quant_offset in 1/512 of a step, and qshift is 19 - L.
  always_ff @(posedge clk) begin
    if (forward_start) begin
      slot_line_shift[!job_slot] <= 2'(forward_log2_height - 3'd2);
      slot_base[!job_slot] <= forward_base;
      slot_index[!job_slot] <= forward_level_index;
      slot_last[!job_slot] <= forward_last_strip;
      slot_round[!job_slot] <= {7'd0, forward_quant_offset} << (4'd10 - {1'b0, forward_scale});
      slot_shift[!job_slot] <= 2'(3'd5 - forward_scale);
      step_qp <= forward_qp;
    end
  end

  // The step table is read a cycle after the start, off the sequencer's context select.
  always_ff @(posedge clk) begin
    if (step_pending) begin
      slot_step[job_slot] <= quant_step(step_qp);
    end
  end

  assign coef_ready = 1'b1;

  // Take a pair. Block base, column and word in column occupy separate address bits.
  logic             take_valid;
  logic [1:0][15:0] take_value;
  logic [7:0]       take_addr;
  logic             take_odd;
  logic             take_end;
  logic             take_slot;
  logic [7:0]       column_offset;

  assign column_offset = {3'd0, coef_line} << slot_line_shift[job_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      take_value <= coef_data;
      take_addr <= slot_base[job_slot] | column_offset | {5'd0, coef_pair[3:1]};
      take_odd <= coef_pair[0];
      take_end <= coef_end;
      take_slot <= job_slot;
    end
  end

  // Magnitude
  logic             magnitude_valid;
  logic [1:0][15:0] magnitude;
  logic [1:0]       magnitude_negative;
  logic [7:0]       magnitude_addr;
  logic             magnitude_odd;
  logic             magnitude_end;
  logic             magnitude_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        magnitude[lane] <= take_value[lane][15] ? (16'd0 - take_value[lane]) : take_value[lane];
        magnitude_negative[lane] <= take_value[lane][15];
      end
      magnitude_addr <= take_addr;
      magnitude_odd <= take_odd;
      magnitude_end <= take_end;
      magnitude_slot <= take_slot;
    end
  end

  // Partial products, the step split into two 7-bit halves
  logic             product_valid;
  logic [1:0][22:0] product_high;
  logic [1:0][22:0] product_low;
  logic [1:0]       product_negative;
  logic [7:0]       product_addr;
  logic             product_odd;
  logic             product_end;
  logic             product_slot;
  logic [13:0]      magnitude_step;

  assign magnitude_step = slot_step[magnitude_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        product_high[lane] <= magnitude[lane] * magnitude_step[13:7];
        product_low[lane] <= magnitude[lane] * magnitude_step[6:0];
      end
      product_negative <= magnitude_negative;
      product_addr <= magnitude_addr;
      product_odd <= magnitude_odd;
      product_end <= magnitude_end;
      product_slot <= magnitude_slot;
    end
  end

  // Scaled magnitude plus rounding offset
  logic             total_valid;
  logic [1:0][29:0] total;
  logic [1:0]       total_negative;
  logic [7:0]       total_addr;
  logic             total_odd;
  logic             total_end;
  logic             total_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        total[lane] <= {product_high[lane], 7'd0} + {7'd0, product_low[lane]} + {14'd0, slot_round[product_slot]};
      end
      total_negative <= product_negative;
      total_addr <= product_addr;
      total_odd <= product_odd;
      total_end <= product_end;
      total_slot <= product_slot;
    end
  end

  // Shift by qshift and limit to 32767
  logic             limit_valid;
  logic [1:0][14:0] limit_magnitude;
  logic [1:0]       limit_negative;
  logic [7:0]       limit_addr;
  logic             limit_odd;
  logic             limit_end;
  logic             limit_slot;
  logic [1:0][15:0] shifted;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shifted[lane] = 16'(total[lane] >> (5'd14 + {3'd0, slot_shift[total_slot]}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_valid <= 1'b0;
    end else begin
      limit_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        limit_magnitude[lane] <= shifted[lane][15] ? 15'h7FFF : shifted[lane][14:0];
      end
      limit_negative <= total_negative;
      limit_addr <= total_addr;
      limit_odd <= total_odd;
      limit_end <= total_end;
      limit_slot <= total_slot;
    end
  end

  // Sign and word assembly. The even pair of a word waits for the odd one.
  logic [1:0][15:0] level;
  logic [31:0]      level_held;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      level[lane] = limit_negative[lane] ? (16'd0 - {1'b0, limit_magnitude[lane]}) : {1'b0, limit_magnitude[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (limit_valid && !limit_odd) begin
      level_held <= level;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_write_enable <= 1'b0;
      forward_written <= 1'b0;
    end else begin
      level_write_enable <= limit_valid && limit_odd;
      forward_written <= limit_valid && limit_odd && limit_end && slot_last[limit_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (limit_valid && limit_odd) begin
      level_write_index <= slot_index[limit_slot];
      level_write_addr <= limit_addr;
      level_write_data <= {level, level_held};
    end
  end

  // Inverse block shape
  logic [2:0] inverse_scale;
  logic [3:0] inverse_log2_words;
  logic [7:0] inverse_base;

  segura_block_shape u_inverse_shape (
    .size        (inverse_size),
    .mode        (inverse_mode),
    .strip       (inverse_strip),
    .log2_width  (),
    .log2_height (),
    .log2_words  (inverse_log2_words),
    .quant_scale (inverse_scale),
    .base        (inverse_base),
    .x_origin    (),
    .y_origin    ()
  );

  // Dequantizer job, dshift = 10 + L - qp / 8
  logic [1:0]  dequant_index;
  logic [15:0] dequant_multiplier;
  logic [3:0]  dequant_shift;
  logic [33:0] dequant_round;

  always_ff @(posedge clk) begin
    if (inverse_start) begin
      dequant_index <= inverse_level_index;
      dequant_multiplier <= dequant_step(inverse_qp[2:0]);
      dequant_shift <= 4'd10 + {1'b0, inverse_scale} - inverse_qp[6:3];
      dequant_round <= 34'd1 << (4'd9 + {1'b0, inverse_scale} - inverse_qp[6:3]);
    end
  end

  // Level reads, at most one every two cycles and only with room in the output queue
  logic [8:0] read_left;
  logic [7:0] read_next_addr;
  logic       read_first;
  logic [2:0] read_reserved;
  logic       read_issue;
  logic       read_tag_first;
  logic       read_tag_last;
  logic       pending_valid;
  logic       pending_first;
  logic       pending_last;
  logic       arrive_valid;
  logic       arrive_first;
  logic       arrive_last;
  logic       queue_push;
  logic       queue_pop;

  assign read_issue = (read_left != 9'd0) && !level_read_enable && (read_reserved < 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left <= '0;
      read_first <= 1'b0;
      level_read_enable <= 1'b0;
      read_reserved <= '0;
      pending_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (inverse_start) begin
        read_left <= 9'd1 << inverse_log2_words;
        read_first <= 1'b1;
      end else if (read_issue) begin
        read_left <= read_left - 9'd1;
        read_first <= 1'b0;
      end
      level_read_enable <= read_issue;
      read_reserved <= read_reserved + {2'd0, read_issue} - {2'd0, queue_pop};
      pending_valid <= level_read_enable;
      arrive_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_start) begin
      read_next_addr <= inverse_base;
    end else if (read_issue) begin
      read_next_addr <= read_next_addr + 8'd1;
    end
    if (read_issue) begin
      level_read_addr <= read_next_addr;
      level_read_index <= dequant_index;
      read_tag_first <= read_first;
      read_tag_last <= (read_left == 9'd1);
    end
    pending_first <= read_tag_first;
    pending_last <= read_tag_last;
    arrive_first <= pending_first;
    arrive_last <= pending_last;
  end

  // Split each word into two pairs of levels. The cost unit's copy and the multiplier's copy are
  // separate registers to keep the load off the multiplier's inputs.
  logic        pair_high;
  logic [31:0] pair_levels;
  logic [31:0] upper_value;
  logic        upper_pending;
  logic        upper_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
      upper_pending <= 1'b0;
    end else begin
      raw_valid <= arrive_valid || upper_pending;
      upper_pending <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      raw_data <= level_read_data[31:0];
      pair_levels <= level_read_data[31:0];
      raw_first <= arrive_first;
      raw_last <= 1'b0;
      pair_high <= 1'b0;
      upper_value <= level_read_data[63:32];
      upper_last <= arrive_last;
    end else if (upper_pending) begin
      raw_data <= upper_value;
      pair_levels <= upper_value;
      raw_first <= 1'b0;
      raw_last <= upper_last;
      pair_high <= 1'b1;
    end
  end

  // Dequantizer partial products, the multiplier split into two bytes
  logic              scale_valid;
  logic              scale_high;
  logic signed [24:0] scale_product_high [2];
  logic signed [24:0] scale_product_low [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        scale_product_high[lane] <= $signed(pair_levels[16*lane +: 16]) * $signed({1'b0, dequant_multiplier[15:8]});
        scale_product_low[lane] <= $signed(pair_levels[16*lane +: 16]) * $signed({1'b0, dequant_multiplier[7:0]});
      end
      scale_high <= pair_high;
    end
  end

  // Rounded sum
  logic              round_valid;
  logic              round_high;
  logic signed [33:0] round_total [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        round_total[lane] <= (34'(scale_product_high[lane]) <<< 8) + 34'(scale_product_low[lane]) + $signed(dequant_round);
      end
      round_high <= scale_high;
    end
  end

  // Shift and clip
  logic             clip_valid;
  logic             clip_high;
  logic [1:0][15:0] clip_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_valid <= 1'b0;
    end else begin
      clip_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        clip_value[lane] <= clip16(round_total[lane] >>> dequant_shift);
      end
      clip_high <= round_high;
    end
  end

  // Output queue to the inverse engine
  logic [31:0]      clip_held;
  logic [3:0][63:0] queue_data;
  logic [1:0]       queue_write_pointer;
  logic [1:0]       queue_read_pointer;
  logic [2:0]       queue_count;

  assign queue_push = clip_valid && clip_high;
  assign queue_pop = dequant_valid && dequant_ready;
  assign dequant_valid = (queue_count != 3'd0);
  assign dequant_data = queue_data[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (clip_valid && !clip_high) begin
      clip_held <= clip_value;
    end
    if (queue_push) begin
      queue_data[queue_write_pointer] <= {clip_value, clip_held};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // Checks
  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push && (queue_count == 3'd4)));
  word_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(arrive_valid && upper_pending));

endmodule

// The intake registers every feed beat once and passes it south. Beats tagged for this lane are
// framed into units, checked, and packed two to a 128-bit word in the residual half that the unit's
// header took. Each half has its own unit context and a credited bit, so the sender never holds more
// credits than there are free halves. The intake also owns the residual SRAM and shares its one port
// between its own writes and two read ports.
module segura_intake (
  input  logic              clk,
  input  logic              rst,

  // feed bus
  input  logic [63:0]       feed_in_data,
  input  logic              feed_in_valid,
  input  logic              feed_in_last,
  input  logic [2:0]        feed_in_tag,
  output logic [63:0]       feed_out_data,
  output logic              feed_out_valid,
  output logic              feed_out_last,
  output logic [2:0]        feed_out_tag,
  output logic              feed_credit,

  // configuration
  input  logic              cfg_enable,
  input  logic [2:0]        cfg_lane_id,
  input  logic [8:0]        cfg_quant_offset,
  input  logic [7:0]        cfg_escape,
  input  logic [31:0]       cfg_cbf,
  input  logic [127:0]      cfg_rate_table,

  // unit context per half
  output logic [1:0]        ctx_ready,
  input  logic [1:0]        free_half,
  output logic [1:0][15:0]  ctx_unit_id,
  output logic [1:0][15:0]  ctx_lambda,
  output logic [1:0][6:0]   ctx_qp,
  output logic [1:0]        ctx_size,
  output logic [1:0][8:0]   ctx_quant_offset,
  output logic [1:0][7:0]   ctx_escape,
  output logic [1:0][31:0]  ctx_cbf,
  output logic [1:0][127:0] ctx_rate_table,

  // status
  output logic [1:0]        half_busy,
  output logic [1:0]        half_credited,
  output logic              malformed_inc,
  output logic              dropped_inc,

  // residual read ports
  input  logic [1:0]        rd_req,
  input  logic [1:0][7:0]   rd_addr,
  output logic [1:0]        rd_gnt,
  output logic [1:0]        rd_valid,
  output logic [127:0]      rd_data
);

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    SKIP_COUNT,
    SKIP_LAST
  } frame_state_t;

  frame_state_t frame_state;
  frame_state_t frame_state_next;
  logic [2:0]   match_id;
  logic [7:0]   beat_count;
  logic         unit_large;
  logic         unit_half;
  logic         unit_holds_half;
  logic         final_write;
  logic         final_write_half;

  // Feedthrough register
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_out_data <= '0;
      feed_out_valid <= 1'b0;
      feed_out_last <= 1'b0;
      feed_out_tag <= '0;
    end else begin
      feed_out_data <= feed_in_data;
      feed_out_valid <= feed_in_valid;
      feed_out_last <= feed_in_last;
      feed_out_tag <= feed_in_tag;
    end
  end

  // Tag match and write slots, registered beside the feedthrough against the state after the edge.
  // The residual grant then starts at a flop, which keeps the path to the far read ports short.
  logic       mine;
  logic       write_low;
  logic       write_now;
  logic [2:0] match_id_next;
  logic [7:0] beat_count_next;
  logic       mine_next;
  logic       data_next;

  assign match_id_next = (frame_state_next == HEADER) ? cfg_lane_id : match_id;
  assign mine_next = feed_in_valid && (feed_in_tag == match_id_next);
  assign data_next = mine_next && (frame_state_next == DATA);

  always_ff @(posedge clk) begin
    if (rst) begin
      mine <= 1'b0;
      write_low <= 1'b0;
      write_now <= 1'b0;
    end else begin
      mine <= mine_next;
      write_low <= data_next && !beat_count_next[0];
      write_now <= data_next && beat_count_next[0];
    end
  end

  // Beat decode
  logic        header_beat;
  logic        data_beat;
  logic        final_beat;
  logic [1:0]  header_size_code;
  logic [6:0]  header_qp;
  logic        header_supported;
  logic [63:0] beat_samples;

  assign header_beat = mine && (frame_state == HEADER);
  assign data_beat = mine && (frame_state != HEADER);
  assign final_beat = unit_large ? (beat_count == 8'd255) : (beat_count == 8'd63);

  assign header_size_code = feed_out_data[41:40];
  assign header_qp = feed_out_data[38:32];
  assign header_supported = !header_size_code[1] && (header_qp < 7'd80);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_samples[16*lane +: 16] = {{5{feed_out_data[16*lane+10]}}, feed_out_data[16*lane +: 11]};
    end
  end

  // Half choice for a header
  logic half0_open;
  logic half1_open;
  logic take_any;
  logic take_half;

  assign half0_open = !half_busy[0] && half_credited[0];
  assign half1_open = !half_busy[1] && half_credited[1];
  assign take_any = half0_open || half1_open;
  assign take_half = !half0_open;

  // Unit events
  logic header_taken;
  logic header_good;
  logic header_dropped;
  logic header_instant;
  logic unit_end;
  logic good_end;
  logic half_release;
  logic count_malformed;

  assign header_taken = header_beat && take_any;
  assign header_good = header_taken && header_supported && !feed_out_last;
  assign header_dropped = header_beat && !take_any;
  assign header_instant = header_taken && feed_out_last;

  always_comb begin
    unit_end = 1'b0;
    case (frame_state)
      DATA: unit_end = data_beat && (feed_out_last || final_beat);
      SKIP_COUNT: unit_end = data_beat && (feed_out_last || final_beat);
      SKIP_LAST: unit_end = data_beat && feed_out_last;
      default: unit_end = 1'b0;
    endcase
  end

  assign good_end = unit_end && (frame_state == DATA) && final_beat && feed_out_last;
  assign half_release = unit_end && unit_holds_half && !good_end;
  assign count_malformed = half_release || header_instant;

  // Framing
  always_comb begin
    frame_state_next = frame_state;
    if (header_beat && !feed_out_last) begin
      if (!header_supported) begin
        frame_state_next = SKIP_LAST;
      end else if (take_any) begin
        frame_state_next = DATA;
      end else begin
        frame_state_next = SKIP_COUNT;
      end
    end else if (unit_end) begin
      frame_state_next = HEADER;
    end
  end

  always_comb begin
    beat_count_next = beat_count;
    if (header_beat) begin
      beat_count_next = '0;
    end else if (data_beat) begin
      beat_count_next = beat_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= HEADER;
      match_id <= '0;
      beat_count <= '0;
      unit_large <= 1'b0;
      unit_half <= 1'b0;
      unit_holds_half <= 1'b0;
    end else begin
      frame_state <= frame_state_next;

      // A unit in progress keeps the lane id that it started with
      match_id <= match_id_next;

      beat_count <= beat_count_next;

      if (header_beat) begin
        unit_large <= header_size_code[0];
        unit_half <= take_half;
        unit_holds_half <= take_any && !feed_out_last;
      end
    end
  end

  // Half state and credits
  logic [1:0] credit_candidate;
  logic [1:0] credit_send;

  assign credit_candidate = {2{cfg_enable}} & ~half_busy & ~half_credited;
  assign credit_send[0] = credit_candidate[0];
  assign credit_send[1] = credit_candidate[1] && !credit_candidate[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      half_busy <= '0;
      half_credited <= '0;
      ctx_ready <= '0;
      feed_credit <= 1'b0;
      final_write <= 1'b0;
      final_write_half <= 1'b0;
      malformed_inc <= 1'b0;
      dropped_inc <= 1'b0;
    end else begin
      feed_credit <= |credit_send;
      final_write <= good_end;
      final_write_half <= unit_half;
      malformed_inc <= count_malformed;
      dropped_inc <= header_dropped;

      for (int half = 0; half < 2; half++) begin
        if (credit_send[half]) begin
          half_credited[half] <= 1'b1;
        end else if (header_taken && (take_half == half[0])) begin
          half_credited[half] <= 1'b0;
        end

        if (header_taken && (take_half == half[0]) && !feed_out_last) begin
          half_busy[half] <= 1'b1;
        end else if (half_release && (unit_half == half[0])) begin
          half_busy[half] <= 1'b0;
        end else if (free_half[half] && ctx_ready[half]) begin
          half_busy[half] <= 1'b0;
        end

        // Ready follows the SRAM write of the final word, one cycle after it is issued
        if (final_write && (final_write_half == half[0])) begin
          ctx_ready[half] <= 1'b1;
        end else if (free_half[half]) begin
          ctx_ready[half] <= 1'b0;
        end
      end
    end
  end

  // Unit context, loaded one cycle after the header to keep the decode off the wide enable
  logic [1:0]  ctx_load;
  logic [39:0] header_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_load <= '0;
    end else begin
      ctx_load[0] <= header_good && !take_half;
      ctx_load[1] <= header_good && take_half;
    end
    header_fields <= {header_size_code[0], header_qp, feed_out_data[31:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_unit_id <= '0;
      ctx_lambda <= '0;
      ctx_qp <= '0;
      ctx_size <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (ctx_load[half]) begin
          ctx_unit_id[half] <= header_fields[15:0];
          ctx_lambda[half] <= header_fields[31:16];
          ctx_qp[half] <= header_fields[38:32];
          ctx_size[half] <= header_fields[39];
        end
      end
    end
  end

  // The configuration copies are pure data behind ctx_ready and carry no reset.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (ctx_load[half]) begin
        ctx_quant_offset[half] <= cfg_quant_offset;
        ctx_escape[half] <= cfg_escape;
        ctx_cbf[half] <= cfg_cbf;
        ctx_rate_table[half] <= cfg_rate_table;
      end
    end
  end

  // Residual port arbitration
  logic         priority_second;
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic [1:0]   read_issued;
  logic [1:0]   read_returning;

  assign rd_gnt[0] = rd_req[0] && !write_now && (!rd_req[1] || !priority_second);
  assign rd_gnt[1] = rd_req[1] && !write_now && (!rd_req[0] || priority_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_second <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_issued <= '0;
      read_returning <= '0;
      rd_valid <= '0;
    end else begin
      if (rd_gnt[0]) begin
        priority_second <= 1'b1;
      end else if (rd_gnt[1]) begin
        priority_second <= 1'b0;
      end
      sram_ce <= write_now || (|rd_gnt);
      sram_we <= write_now;
      read_issued <= rd_gnt;
      read_returning <= read_issued;
      rd_valid <= read_returning;
    end
  end

  // SRAM address and data registers
  always_ff @(posedge clk) begin
    if (write_now) begin
      sram_addr <= {unit_half, beat_count[7:1]};
    end else if (rd_gnt[1]) begin
      sram_addr <= rd_addr[1];
    end else if (rd_gnt[0]) begin
      sram_addr <= rd_addr[0];
    end

    // Low 64 bits take the earlier beat of the pair
    if (write_low) begin
      sram_wdata[63:0] <= beat_samples;
    end
    if (write_now) begin
      sram_wdata[127:64] <= beat_samples;
    end

    if (|read_returning) begin
      rd_data <= sram_rdata;
    end
  end

  segura_sram_256x128 u_residual (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Checks
  write_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_now == (data_beat && (frame_state == DATA) && beat_count[0]));
  free_only_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0) (free_half & ~ctx_ready) == 2'b00);
  one_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rd_gnt[0] && rd_gnt[1]));

endmodule

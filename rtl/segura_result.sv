// Result stream of a unit: a header beat, the best candidate's levels in raster order, then its
// reconstruction. A level word holds four vertically adjacent levels of one column, so each level
// beat takes four reads, one per column. Reads are issued only against room in the output queue,
// which keeps result_ready on the queue's own short paths.
module segura_result (
  input  logic        clk,
  input  logic        rst,

  // request from the sequencer
  input  logic        request_valid,
  output logic        request_accept,
  input  logic [15:0] request_unit_id,
  input  logic [1:0]  request_mode,
  input  logic        request_size,
  input  logic [31:0] request_cost,
  input  logic [1:0]  request_level_index,
  input  logic        request_recon_index,
  output logic        done,
  output logic [1:0]  done_level_index,
  output logic        done_recon_index,
  output logic        active,

  // level and recon buffer reads
  output logic [1:0]  level_read_index,
  output logic        level_read_enable,
  output logic [7:0]  level_read_addr,
  input  logic [63:0] level_read_data,
  output logic        recon_read_index,
  output logic        recon_read_enable,
  output logic [7:0]  recon_read_addr,
  input  logic [63:0] recon_read_data,

  // result stream
  output logic [63:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    RESULT_IDLE,
    RESULT_HEADER,
    RESULT_LEVELS,
    RESULT_RECON,
    RESULT_DRAIN
  } result_state_t;

  result_state_t state;

  // Packet fields, copied on accept because the unit's half is freed right after
  logic [15:0] packet_unit_id;
  logic [1:0]  packet_mode;
  logic        packet_size;
  logic [31:0] packet_cost;

  always_ff @(posedge clk) begin
    if ((state == RESULT_IDLE) && request_valid) begin
      packet_unit_id <= request_unit_id;
      packet_mode <= request_mode;
      packet_size <= request_size;
      packet_cost <= request_cost;
      level_read_index <= request_level_index;
      recon_read_index <= request_recon_index;
    end
  end

  assign done_level_index = level_read_index;
  assign done_recon_index = recon_read_index;
  assign active = (state != RESULT_IDLE);

  // Raster position of the next level read
  logic [4:0] row;
  logic [2:0] column_group;
  logic [1:0] column_step;
  logic [7:0] recon_word;
  logic [4:0] column;
  logic [4:0] size_mask;
  logic [2:0] log2_quarter;
  logic       last_level_beat;
  logic       last_recon_word;

  assign column = {column_group, column_step};
  assign size_mask = packet_size ? 5'd31 : 5'd15;
  assign log2_quarter = packet_size ? 3'd3 : 3'd2;
  assign last_level_beat = (row == size_mask) && (column_group == size_mask[4:2]);
  assign last_recon_word = packet_size ? (recon_word == 8'd255) : (recon_word == 8'd63);

  // Block, frequency and word of the level at (row, column)
  logic [1:0] level_strip;
  logic [4:0] level_vertical;
  logic [4:0] level_horizontal;
  logic [2:0] shape_log2_height;
  logic [7:0] shape_base;
  logic [7:0] column_offset;
  logic [7:0] level_addr;

  always_comb begin
    level_strip = 2'd0;
    level_vertical = row;
    level_horizontal = column;
    if (packet_mode == 2'd1) begin
      level_strip = 2'(row >> log2_quarter);
      level_vertical = row & (size_mask >> 2);
    end
    if (packet_mode == 2'd2) begin
      level_strip = 2'(column >> log2_quarter);
      level_horizontal = column & (size_mask >> 2);
    end
  end

  segura_block_shape u_shape (
    .size        (packet_size),
    .mode        (packet_mode),
    .strip       (level_strip),
    .log2_width  (),
    .log2_height (shape_log2_height),
    .log2_words  (),
    .quant_scale (),
    .base        (shape_base),
    .x_origin    (),
    .y_origin    ()
  );

  // Block base, column and word in column occupy separate address bits
  assign column_offset = {3'd0, level_horizontal} << (shape_log2_height - 3'd2);
  assign level_addr = shape_base | column_offset | {5'd0, level_vertical[4:2]};

  // Read issue
  logic [2:0] reserved;
  logic       queue_pop;
  logic       header_push;
  logic       level_issue;
  logic       recon_issue;
  logic       room;

  assign room = (reserved < 3'(QUEUE_DEPTH));
  assign header_push = (state == RESULT_HEADER);
  assign level_issue = (state == RESULT_LEVELS) && ((column_step != 2'd0) || room);
  assign recon_issue = (state == RESULT_RECON) && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESULT_IDLE;
      request_accept <= 1'b0;
      reserved <= '0;
      done <= 1'b0;
      row <= '0;
      column_group <= '0;
      column_step <= '0;
      recon_word <= '0;
    end else begin
      request_accept <= (state == RESULT_IDLE) && request_valid;
      done <= result_valid && result_ready && result_last;
      reserved <= reserved + {2'd0, header_push || (level_issue && (column_step == 2'd0)) || recon_issue} - {2'd0, queue_pop};

      case (state)
        RESULT_IDLE: begin
          if (request_valid) begin
            state <= RESULT_HEADER;
          end
        end
        RESULT_HEADER: begin
          row <= '0;
          column_group <= '0;
          column_step <= '0;
          recon_word <= '0;
          state <= RESULT_LEVELS;
        end
        RESULT_LEVELS: begin
          if (level_issue) begin
            column_step <= column_step + 2'd1;
            if (column_step == 2'd3) begin
              if (column_group == size_mask[4:2]) begin
                column_group <= '0;
                row <= row + 5'd1;
              end else begin
                column_group <= column_group + 3'd1;
              end
              if (last_level_beat) begin
                state <= RESULT_RECON;
              end
            end
          end
        end
        RESULT_RECON: begin
          if (recon_issue) begin
            recon_word <= recon_word + 8'd1;
            if (last_recon_word) begin
              state <= RESULT_DRAIN;
            end
          end
        end
        default: begin
          if (result_valid && result_ready && result_last) begin
            state <= RESULT_IDLE;
          end
        end
      endcase
    end
  end

  // Read registers and the tags that follow each read to its data, two cycles later
  logic       issue_level;
  logic       issue_recon;
  logic [1:0] issue_lane;
  logic [1:0] issue_position;
  logic       issue_last;
  logic       wait_level;
  logic       wait_recon;
  logic [1:0] wait_lane;
  logic [1:0] wait_position;
  logic       wait_last;
  logic       arrive_level;
  logic       arrive_recon;
  logic [1:0] arrive_lane;
  logic [1:0] arrive_position;
  logic       arrive_last;

  assign level_read_enable = issue_level;
  assign recon_read_enable = issue_recon;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_level <= 1'b0;
      issue_recon <= 1'b0;
      wait_level <= 1'b0;
      wait_recon <= 1'b0;
      arrive_level <= 1'b0;
      arrive_recon <= 1'b0;
    end else begin
      issue_level <= level_issue;
      issue_recon <= recon_issue;
      wait_level <= issue_level;
      wait_recon <= issue_recon;
      arrive_level <= wait_level;
      arrive_recon <= wait_recon;
    end
  end

  always_ff @(posedge clk) begin
    if (level_issue) begin
      level_read_addr <= level_addr;
      issue_lane <= level_vertical[1:0];
      issue_position <= column_step;
    end
    if (recon_issue) begin
      recon_read_addr <= recon_word;
      issue_last <= last_recon_word;
    end
    wait_lane <= issue_lane;
    wait_position <= issue_position;
    wait_last <= issue_last;
    arrive_lane <= wait_lane;
    arrive_position <= wait_position;
    arrive_last <= wait_last;
  end

  // Beat assembly
  logic [2:0][15:0] beat_lanes;
  logic [15:0]      arrive_value;
  logic             data_push;
  logic [64:0]      data_beat;

  assign arrive_value = level_read_data[16*arrive_lane +: 16];
  assign data_push = (arrive_level && (arrive_position == 2'd3)) || arrive_recon;
  assign data_beat = arrive_recon ? {arrive_last, recon_read_data} : {1'b0, arrive_value, beat_lanes};

  always_ff @(posedge clk) begin
    if (arrive_level && (arrive_position != 2'd3)) begin
      beat_lanes[arrive_position] <= arrive_value;
    end
  end

  // Output queue, then the output register
  logic [QUEUE_DEPTH-1:0][64:0] queue_data;
  logic [1:0]                   queue_write_pointer;
  logic [1:0]                   queue_read_pointer;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic [64:0]                  queue_input;

  assign queue_push = header_push || data_push;
  assign queue_input = header_push ? {1'b0, packet_cost, 13'd0, packet_size, packet_mode, packet_unit_id} : data_beat;
  assign queue_pop = (queue_count != 3'd0) && (!result_valid || result_ready);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write_pointer] <= queue_input;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_last <= 1'b0;
      result_data <= '0;
    end else if (queue_pop) begin
      result_last <= queue_data[queue_read_pointer][64];
      result_data <= queue_data[queue_read_pointer][63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      result_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_pop) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Checks
  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push && (queue_count == 3'(QUEUE_DEPTH))));
  one_push: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(header_push && data_push));
  hold_while_stalled: assert property (@(posedge clk) disable iff (rst !== 1'b0) (result_valid && !result_ready) |=> (result_valid && $stable(result_data) && $stable(result_last)));

endmodule

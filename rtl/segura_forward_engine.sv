// Forward transform engine: rows of one block from the residual buffer through the transform core.
// The reader walks the block's rows in order, one 128-bit residual word per request, and keeps a
// small buffer of 11-bit samples in front of the core. A request is raised only when its words
// already have room, so returning data never waits, whatever the read latency is.
module segura_forward_engine #(
  parameter int MACS_PER_ENGINE = 8
) (
  input  logic         clk,
  input  logic         rst,

  // command
  input  logic         start,
  input  logic         half,
  input  logic [2:0]   size_log2,
  input  logic [1:0]   mode,
  input  logic [1:0]   strip,
  output logic         busy,
  output logic         done,

  // residual read port
  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // coefficient pairs
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic [4:0]   out_line,
  output logic [3:0]   out_pair,
  output logic         out_end
);

  localparam logic [1:0] DCT2 = 2'd0;
  localparam logic [1:0] DST7 = 2'd1;
  localparam logic [1:0] DCT8 = 2'd2;

  logic accept;

  assign accept = start && !busy;

  // Block shape
  logic [2:0] log2_width;
  logic [2:0] log2_height;
  logic [4:0] x_origin;
  logic [4:0] y_origin;
  logic [1:0] row_kernel;
  logic [1:0] column_kernel;

  segura_block_shape u_shape (
    .size        (size_log2 == 3'd5),
    .mode        (mode),
    .strip       (strip),
    .log2_width  (log2_width),
    .log2_height (log2_height),
    .log2_words  (),
    .quant_scale (),
    .base        (),
    .x_origin    (x_origin),
    .y_origin    (y_origin)
  );

  // Along a strip DST-VII, across it DCT-VIII for strips 0 and 1 and DST-VII for 2 and 3
  always_comb begin
    case (mode)
      2'd1: begin
        row_kernel = DST7;
        column_kernel = strip[1] ? DST7 : DCT8;
      end
      2'd2: begin
        row_kernel = strip[1] ? DST7 : DCT8;
        column_kernel = DST7;
      end
      default: begin
        row_kernel = DCT2;
        column_kernel = DCT2;
      end
    endcase
  end

  // Residual reads
  logic [7:0]  first_address;
  logic [2:0]  row_step;
  logic [2:0]  log2_reads;
  logic [7:0]  next_address;
  logic [7:0]  reads_left;
  logic [2:0]  address_step;
  logic        wide;
  logic        upper_half;
  logic [2:0]  free_slots;
  logic [1:0]  read_words;
  logic        present;
  logic        pop;

  // Rows of 8 or more samples are whole residual words, in order along the row and then down
  // the block. A 4-sample row is one half of a word, one word per row.
  assign row_step = (size_log2 == 3'd5) ? 3'd4 : 3'd2;
  assign first_address = {half, 7'(y_origin) * 7'(row_step) + 7'(x_origin >> 3)};
  assign log2_reads = log2_height + ((log2_width > 3'd3) ? (log2_width - 3'd3) : 3'd0);
  assign read_words = wide ? 2'd2 : 2'd1;
  assign present = !accept && (!rd_req || rd_gnt) && (reads_left != 8'd0)
                   && (free_slots >= 3'(read_words));

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      reads_left <= '0;
      wide <= 1'b0;
      upper_half <= 1'b0;
      address_step <= '0;
    end else if (accept) begin
      rd_req <= 1'b0;
      reads_left <= 8'd1 << log2_reads;
      wide <= (log2_width > 3'd2);
      upper_half <= x_origin[2];
      address_step <= (log2_width == size_log2) ? 3'd1 : row_step;
    end else if (present) begin
      rd_req <= 1'b1;
      reads_left <= reads_left - 8'd1;
    end else if (rd_gnt) begin
      rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      next_address <= first_address;
    end else if (present) begin
      rd_addr <= next_address;
      next_address <= next_address + 8'(address_step);
    end
  end

  // Sample buffer, six words of four 11-bit samples. Three wide reads in flight keep up with one
  // word a cycle at a read latency of three, and a word that returns to an empty buffer goes
  // straight on to the core.
  localparam int BUFFER_WORDS = 6;

  logic [43:0] sample_words [BUFFER_WORDS];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  word_count;
  logic [43:0] first_word;
  logic [43:0] second_word;
  logic [43:0] head;
  logic        core_valid;
  logic        core_ready;
  logic [63:0] core_data;
  logic        bypass;
  logic        pop_buffer;
  logic [1:0]  stored;

  function automatic logic [43:0] pack_samples(input logic [63:0] word);
    for (int j = 0; j < 4; j++) begin
      pack_samples[11*j +: 11] = word[16*j +: 11];
    end
  endfunction

  function automatic logic [2:0] advance(input logic [2:0] index, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, index} + {2'b00, step};
    advance = (sum >= 4'(BUFFER_WORDS)) ? 3'(sum - 4'(BUFFER_WORDS)) : sum[2:0];
  endfunction

  assign first_word = pack_samples((wide || !upper_half) ? rd_data[63:0] : rd_data[127:64]);
  assign second_word = pack_samples(rd_data[127:64]);

  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      if (read_index == 3'(i)) begin
        head = sample_words[i];
      end
    end
  end

  assign core_valid = (word_count != 3'd0) || rd_valid;
  assign pop = core_valid && core_ready;
  assign pop_buffer = (word_count != 3'd0) && core_ready;
  assign bypass = rd_valid && (word_count == 3'd0) && core_ready;
  assign stored = rd_valid ? (read_words - 2'(bypass)) : 2'd0;

  for (genvar j = 0; j < 4; j++) begin : g_extend
    logic [10:0] sample;

    assign sample = (word_count != 3'd0) ? head[11*j +: 11] : first_word[11*j +: 11];
    assign core_data[16*j +: 16] = {{5{sample[10]}}, sample};
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      if (bypass) begin
        if (wide) begin
          sample_words[write_index] <= second_word;
        end
      end else begin
        sample_words[write_index] <= first_word;
        if (wide) begin
          sample_words[advance(write_index, 2'd1)] <= second_word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      word_count <= '0;
      free_slots <= 3'(BUFFER_WORDS);
    end else begin
      write_index <= advance(write_index, stored);
      if (pop_buffer) begin
        read_index <= advance(read_index, 2'd1);
      end
      word_count <= word_count + 3'(stored) - 3'(pop_buffer);
      free_slots <= free_slots - (present ? 3'(read_words) : 3'd0) + 3'(pop);
    end
  end

  // Transform core
  segura_transform_core #(
    .MACS_PER_ENGINE (MACS_PER_ENGINE),
    .INVERSE         (1'b0)
  ) u_core (
    .clk       (clk),
    .rst       (rst),
    .start     (accept),
    .inverse   (1'b0),
    .p1_type   (row_kernel),
    .p1_log2   (log2_width),
    .p1_lines  (6'd1 << log2_height),
    .p2_type   (column_kernel),
    .p2_log2   (log2_height),
    .p1_shift  ({1'b0, log2_width}),
    .p2_shift  ({1'b0, log2_height} + 4'd5),
    .busy      (busy),
    .done      (done),
    .in_valid  (core_valid),
    .in_ready  (core_ready),
    .in_data   (core_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_line  (out_line),
    .out_pair  (out_pair),
    .out_end   (out_end)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && rd_valid) begin
      assert (4'(word_count) + 4'(stored) <= 4'(BUFFER_WORDS))
        else $error("residual data returned without room");
    end
  end

endmodule

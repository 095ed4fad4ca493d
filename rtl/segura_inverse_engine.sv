// Inverse transform engine: dequantized columns of one block through the transform core
module segura_inverse_engine #(
  parameter int MACS_PER_ENGINE = 8
) (
  input  logic        clk,
  input  logic        rst,

  // command
  input  logic        start,
  input  logic [2:0]  size_log2,
  input  logic [1:0]  mode,
  input  logic [1:0]  strip,
  output logic        busy,
  output logic        done,

  // dequantized coefficients, column by column
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  // reconstructed sample pairs
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [4:0]  out_line,
  output logic [3:0]  out_pair,
  output logic        out_end
);

  localparam logic [1:0] DCT2 = 2'd0;
  localparam logic [1:0] DST7 = 2'd1;
  localparam logic [1:0] DCT8 = 2'd2;

  // Block shape and kernels
  logic [2:0] log2_width;
  logic [2:0] log2_height;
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
    .x_origin    (),
    .y_origin    ()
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

  // Columns first with the vertical kernel, then rows with the horizontal one
  segura_transform_core #(
    .MACS_PER_ENGINE (MACS_PER_ENGINE),
    .INVERSE         (1'b1)
  ) u_core (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .inverse   (1'b1),
    .p1_type   (column_kernel),
    .p1_log2   (log2_height),
    .p1_lines  (6'd1 << log2_width),
    .p2_type   (row_kernel),
    .p2_log2   (log2_width),
    .p1_shift  (4'd5),
    .p2_shift  (4'd10),
    .busy      (busy),
    .done      (done),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_line  (out_line),
    .out_pair  (out_pair),
    .out_end   (out_end)
  );

endmodule

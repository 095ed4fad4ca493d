// Size and place of one block (whole block or strip) of a candidate
module segura_block_shape (
  input  logic       size,
  input  logic [1:0] mode,
  input  logic [1:0] strip,
  output logic [2:0] log2_width,
  output logic [2:0] log2_height,
  output logic [3:0] log2_words,
  output logic [2:0] quant_scale,
  output logic [7:0] base,
  output logic [4:0] x_origin,
  output logic [4:0] y_origin
);

  logic [2:0] log2_size;
  logic [2:0] log2_quarter;
  logic [4:0] strip_offset;
  logic       split;

  assign log2_size = size ? 3'd5 : 3'd4;
  assign log2_quarter = size ? 3'd3 : 3'd2;
  assign strip_offset = size ? {strip, 3'b000} : {1'b0, strip, 2'b00};
  assign split = (mode != 2'd0);

  // Quarter-height strips stack down the unit, quarter-width strips across it
  always_comb begin
    log2_width = log2_size;
    log2_height = log2_size;
    x_origin = '0;
    y_origin = '0;
    if (mode == 2'd1) begin
      log2_height = log2_quarter;
      y_origin = strip_offset;
    end
    if (mode == 2'd2) begin
      log2_width = log2_quarter;
      x_origin = strip_offset;
    end
  end

  assign log2_words = {1'b0, log2_width} + {1'b0, log2_height} - 4'd2;
  assign quant_scale = split ? (log2_size - 3'd1) : log2_size;
  assign base = split ? ({6'd0, strip} << log2_words) : 8'd0;

endmodule

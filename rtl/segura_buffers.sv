// Three level buffers and two reconstruction buffers behind their users' registers
module segura_buffers (
  input  logic        clk,
  input  logic        rst,

  // level write, from the quantizer
  input  logic [1:0]  level_write_index,
  input  logic        level_write_enable,
  input  logic [7:0]  level_write_addr,
  input  logic [63:0] level_write_data,

  // level read A, for the dequantizer
  input  logic [1:0]  level_read_a_index,
  input  logic        level_read_a_enable,
  input  logic [7:0]  level_read_a_addr,
  output logic [63:0] level_read_a_data,

  // level read B, for the result stream
  input  logic [1:0]  level_read_b_index,
  input  logic        level_read_b_enable,
  input  logic [7:0]  level_read_b_addr,
  output logic [63:0] level_read_b_data,

  // recon write, from the cost unit
  input  logic        recon_write_index,
  input  logic        recon_write_enable,
  input  logic [7:0]  recon_write_addr,
  input  logic [63:0] recon_write_data,

  // recon read, for the result stream
  input  logic        recon_read_index,
  input  logic        recon_read_enable,
  input  logic [7:0]  recon_read_addr,
  output logic [63:0] recon_read_data
);

  // Level buffers
  logic [2:0]       level_write_select;
  logic [2:0]       level_a_select;
  logic [2:0]       level_b_select;
  logic [2:0]       level_ce;
  logic [2:0][7:0]  level_addr;
  logic [2:0][63:0] level_rdata;

  for (genvar index = 0; index < 3; index++) begin : g_level
    assign level_write_select[index] = level_write_enable && (level_write_index == 2'(index));
    assign level_a_select[index] = level_read_a_enable && (level_read_a_index == 2'(index));
    assign level_b_select[index] = level_read_b_enable && (level_read_b_index == 2'(index));
    assign level_ce[index] = level_write_select[index] || level_a_select[index] || level_b_select[index];
    assign level_addr[index] = level_write_select[index] ? level_write_addr : (level_a_select[index] ? level_read_a_addr : level_read_b_addr);

    segura_sram_256x64 u_level (
      .clk   (clk),
      .ce    (level_ce[index]),
      .we    (level_write_select[index]),
      .addr  (level_addr[index]),
      .wdata (level_write_data),
      .rdata (level_rdata[index])
    );
  end

  // Recon buffers
  logic [1:0]       recon_write_select;
  logic [1:0]       recon_read_select;
  logic [1:0]       recon_ce;
  logic [1:0][7:0]  recon_addr;
  logic [1:0][63:0] recon_rdata;

  for (genvar index = 0; index < 2; index++) begin : g_recon
    assign recon_write_select[index] = recon_write_enable && (recon_write_index == 1'(index));
    assign recon_read_select[index] = recon_read_enable && (recon_read_index == 1'(index));
    assign recon_ce[index] = recon_write_select[index] || recon_read_select[index];
    assign recon_addr[index] = recon_write_select[index] ? recon_write_addr : recon_read_addr;

    segura_sram_256x64 u_recon (
      .clk   (clk),
      .ce    (recon_ce[index]),
      .we    (recon_write_select[index]),
      .addr  (recon_addr[index]),
      .wdata (recon_write_data),
      .rdata (recon_rdata[index])
    );
  end

  // Read data registers, so that data is valid two cycles after the read enable
  logic [1:0]  level_a_source;
  logic [1:0]  level_b_source;
  logic        recon_source;
  logic        level_a_returning;
  logic        level_b_returning;
  logic        recon_returning;
  logic [63:0] level_a_rdata;
  logic [63:0] level_b_rdata;

  assign level_a_rdata = level_a_source[1] ? level_rdata[2] : level_rdata[level_a_source[0]];
  assign level_b_rdata = level_b_source[1] ? level_rdata[2] : level_rdata[level_b_source[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      level_a_returning <= 1'b0;
      level_b_returning <= 1'b0;
      recon_returning <= 1'b0;
    end else begin
      level_a_returning <= level_read_a_enable;
      level_b_returning <= level_read_b_enable;
      recon_returning <= recon_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    level_a_source <= level_read_a_index;
    level_b_source <= level_read_b_index;
    recon_source <= recon_read_index;
    if (level_a_returning) begin
      level_read_a_data <= level_a_rdata;
    end
    if (level_b_returning) begin
      level_read_b_data <= level_b_rdata;
    end
    if (recon_returning) begin
      recon_read_data <= recon_rdata[recon_source];
    end
  end

  // Checks
  for (genvar index = 0; index < 3; index++) begin : g_level_check
    one_level_user: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({level_write_select[index], level_a_select[index], level_b_select[index]}));
  end

  one_recon_user: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|(recon_write_select & recon_read_select)));

endmodule

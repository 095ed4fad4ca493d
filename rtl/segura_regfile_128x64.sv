// Transpose regfile, 128 words of 64 bits with one write and one read port
module segura_regfile_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [3:0]  wmask,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // The macro masks bit by bit, so each lane enable covers its 16 bits
  logic [63:0] bit_mask;

  assign bit_mask = {{16{wmask[3]}}, {16{wmask[2]}}, {16{wmask[1]}}, {16{wmask[0]}}};

  fakeregfile_128x64 u_regfile (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (bit_mask),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

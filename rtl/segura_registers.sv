// Lane register file in the core domain
module segura_registers #(
  parameter int MACS_PER_ENGINE = 8
) (
  input  logic         clk,
  input  logic         rst,

  // access from the bridge
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // configuration
  output logic         cfg_enable,
  output logic [2:0]   cfg_lane_id,
  output logic [8:0]   cfg_quant_offset,
  output logic [7:0]   cfg_escape,
  output logic [31:0]  cfg_cbf,
  output logic [127:0] cfg_rate_table,

  // status
  input  logic [1:0]   half_busy,
  input  logic [1:0]   half_credited,
  input  logic         result_active,
  input  logic         units_done_inc,
  input  logic         malformed_inc,
  input  logic         dropped_inc
);

  // Word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONFIG       = 10'h001;
  localparam logic [9:0] ADDR_QUANT_OFFSET = 10'h002;
  localparam logic [9:0] ADDR_ESCAPE       = 10'h003;
  localparam logic [9:0] ADDR_CBF_COST     = 10'h004;
  localparam logic [9:0] ADDR_RATE_TABLE0  = 10'h008;
  localparam logic [9:0] ADDR_RATE_TABLE1  = 10'h009;
  localparam logic [9:0] ADDR_RATE_TABLE2  = 10'h00A;
  localparam logic [9:0] ADDR_RATE_TABLE3  = 10'h00B;
  localparam logic [9:0] ADDR_STATUS       = 10'h010;
  localparam logic [9:0] ADDR_UNITS_DONE   = 10'h011;
  localparam logic [9:0] ADDR_MALFORMED    = 10'h012;
  localparam logic [9:0] ADDR_DROPPED      = 10'h013;
  localparam logic [9:0] ADDR_CAPS         = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h5E67_0001;
  localparam logic [4:0]  CAPS_VALUE = 5'(MACS_PER_ENGINE);

  // Rate table reset, RT[0] in the lowest byte
  localparam logic [127:0] RATE_TABLE_RESET = 128'h1413_1211_100F_0E0D_0C0B_0A09_0806_0401;

  logic [31:0] units_done;
  logic [15:0] malformed_count;
  logic [15:0] dropped_count;
  logic        write_strobe;

  assign write_strobe = reg_valid && reg_write;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_lane_id <= '0;
      cfg_quant_offset <= 9'd85;
      cfg_escape <= 8'd16;
      cfg_cbf <= 32'h0103_0401;
      cfg_rate_table <= RATE_TABLE_RESET;
    end else if (write_strobe) begin
      case (reg_addr)
        ADDR_CONFIG: begin
          cfg_enable <= reg_wdata[0];
          cfg_lane_id <= reg_wdata[10:8];
        end
        ADDR_QUANT_OFFSET: cfg_quant_offset <= reg_wdata[8:0];
        ADDR_ESCAPE: cfg_escape <= reg_wdata[7:0];
        ADDR_CBF_COST: cfg_cbf <= reg_wdata;
        ADDR_RATE_TABLE0: cfg_rate_table[31:0] <= reg_wdata;
        ADDR_RATE_TABLE1: cfg_rate_table[63:32] <= reg_wdata;
        ADDR_RATE_TABLE2: cfg_rate_table[95:64] <= reg_wdata;
        ADDR_RATE_TABLE3: cfg_rate_table[127:96] <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      units_done <= '0;
      malformed_count <= '0;
      dropped_count <= '0;
    end else begin
      if (units_done_inc) begin
        units_done <= units_done + 32'd1;
      end
      if (malformed_inc && (malformed_count != 16'hFFFF)) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (dropped_inc && (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {21'd0, cfg_lane_id, 7'd0, cfg_enable};
      ADDR_QUANT_OFFSET: read_value = {23'd0, cfg_quant_offset};
      ADDR_ESCAPE: read_value = {24'd0, cfg_escape};
      ADDR_CBF_COST: read_value = cfg_cbf;
      ADDR_RATE_TABLE0: read_value = cfg_rate_table[31:0];
      ADDR_RATE_TABLE1: read_value = cfg_rate_table[63:32];
      ADDR_RATE_TABLE2: read_value = cfg_rate_table[95:64];
      ADDR_RATE_TABLE3: read_value = cfg_rate_table[127:96];
      ADDR_STATUS: read_value = {27'd0, result_active, half_credited, half_busy};
      ADDR_UNITS_DONE: read_value = units_done;
      ADDR_MALFORMED: read_value = {16'd0, malformed_count};
      ADDR_DROPPED: read_value = {16'd0, dropped_count};
      ADDR_CAPS: read_value = {27'd0, CAPS_VALUE};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (reg_valid && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule

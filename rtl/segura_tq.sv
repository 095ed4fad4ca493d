// Segura-TQ lane, one hard macro of the encoder's transform-split search column
module segura_tq #(
  parameter int MACS_PER_ENGINE = 8
) (
  // clocks, reset and test
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // feed bus, north in
  input  logic [63:0] feed_in_data,
  input  logic        feed_in_valid,
  input  logic        feed_in_last,
  input  logic [2:0]  feed_in_tag,

  // feed bus, south out
  output logic [63:0] feed_out_data,
  output logic        feed_out_valid,
  output logic        feed_out_last,
  output logic [2:0]  feed_out_tag,

  // result stream and credit, east
  output logic [63:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready,
  output logic        feed_credit,

  // AHB-Lite slave, west
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hresetn,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic rst;

  segura_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Clock gates
  logic forward_clock_enable;
  logic inverse_clock_enable;
  logic quantizer_clock_enable;
  logic cost_clock_enable;
  logic result_clock_enable;
  logic register_clock_enable;
  logic forward_clk;
  logic inverse_clk;
  logic quantizer_clk;
  logic cost_clk;
  logic result_clk;
  logic register_clk;

  segura_clock_gate u_forward_gate (
    .clk         (core_clk),
    .enable      (forward_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  segura_clock_gate u_inverse_gate (
    .clk         (core_clk),
    .enable      (inverse_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  segura_clock_gate u_quantizer_gate (
    .clk         (core_clk),
    .enable      (quantizer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (quantizer_clk)
  );

  segura_clock_gate u_cost_gate (
    .clk         (core_clk),
    .enable      (cost_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  segura_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  segura_clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (register_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Registers and their bridge
  logic         reg_valid;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         cfg_enable;
  logic [2:0]   cfg_lane_id;
  logic [8:0]   cfg_quant_offset;
  logic [7:0]   cfg_escape;
  logic [31:0]  cfg_cbf;
  logic [127:0] cfg_rate_table;
  logic [1:0]   half_busy;
  logic [1:0]   half_credited;
  logic         result_active;
  logic         result_done;
  logic         malformed_inc;
  logic         dropped_inc;

  segura_ahb_bridge u_ahb_bridge (
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (core_clk),
    .rst           (rst),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  segura_registers #(
    .MACS_PER_ENGINE (MACS_PER_ENGINE)
  ) u_registers (
    .clk              (register_clk),
    .rst              (rst),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_lane_id      (cfg_lane_id),
    .cfg_quant_offset (cfg_quant_offset),
    .cfg_escape       (cfg_escape),
    .cfg_cbf          (cfg_cbf),
    .cfg_rate_table   (cfg_rate_table),
    .half_busy        (half_busy),
    .half_credited    (half_credited),
    .result_active    (result_active),
    .units_done_inc   (result_done),
    .malformed_inc    (malformed_inc),
    .dropped_inc      (dropped_inc)
  );

  // Intake and residual buffer
  logic [1:0]         ctx_ready;
  logic [1:0]         free_half;
  logic [1:0][15:0]   ctx_unit_id;
  logic [1:0][15:0]   ctx_lambda;
  logic [1:0][6:0]    ctx_qp;
  logic [1:0]         ctx_size;
  logic [1:0][8:0]    ctx_quant_offset;
  logic [1:0][7:0]    ctx_escape;
  logic [1:0][31:0]   ctx_cbf;
  logic [1:0][127:0]  ctx_rate_table;
  logic               forward_rd_req;
  logic [7:0]         forward_rd_addr;
  logic               cost_rd_req;
  logic [7:0]         cost_rd_addr;
  logic [1:0]         rd_gnt;
  logic [1:0]         rd_valid;
  logic [127:0]       rd_data;

  segura_intake u_intake (
    .clk              (core_clk),
    .rst              (rst),
    .feed_in_data     (feed_in_data),
    .feed_in_valid    (feed_in_valid),
    .feed_in_last     (feed_in_last),
    .feed_in_tag      (feed_in_tag),
    .feed_out_data    (feed_out_data),
    .feed_out_valid   (feed_out_valid),
    .feed_out_last    (feed_out_last),
    .feed_out_tag     (feed_out_tag),
    .feed_credit      (feed_credit),
    .cfg_enable       (cfg_enable),
    .cfg_lane_id      (cfg_lane_id),
    .cfg_quant_offset (cfg_quant_offset),
    .cfg_escape       (cfg_escape),
    .cfg_cbf          (cfg_cbf),
    .cfg_rate_table   (cfg_rate_table),
    .ctx_ready        (ctx_ready),
    .free_half        (free_half),
    .ctx_unit_id      (ctx_unit_id),
    .ctx_lambda       (ctx_lambda),
    .ctx_qp           (ctx_qp),
    .ctx_size         (ctx_size),
    .ctx_quant_offset (ctx_quant_offset),
    .ctx_escape       (ctx_escape),
    .ctx_cbf          (ctx_cbf),
    .ctx_rate_table   (ctx_rate_table),
    .half_busy        (half_busy),
    .half_credited    (half_credited),
    .malformed_inc    (malformed_inc),
    .dropped_inc      (dropped_inc),
    .rd_req           ({cost_rd_req, forward_rd_req}),
    .rd_addr          ({cost_rd_addr, forward_rd_addr}),
    .rd_gnt           (rd_gnt),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data)
  );

  // Sequencer
  logic         forward_start;
  logic         forward_half;
  logic         forward_size;
  logic [1:0]   forward_mode;
  logic [1:0]   forward_strip;
  logic         forward_last_strip;
  logic [1:0]   forward_level_index;
  logic [6:0]   forward_qp;
  logic [8:0]   forward_quant_offset;
  logic         forward_done;
  logic         forward_written;
  logic         inverse_start;
  logic         inverse_half;
  logic         inverse_size;
  logic [1:0]   inverse_mode;
  logic [1:0]   inverse_strip;
  logic [1:0]   inverse_level_index;
  logic         inverse_recon_index;
  logic [6:0]   inverse_qp;
  logic [127:0] inverse_rate_table;
  logic [7:0]   inverse_escape;
  logic [31:0]  inverse_cbf;
  logic [15:0]  inverse_lambda;
  logic         strip_done;
  logic         candidate_done;
  logic         candidate_better;
  logic [31:0]  best_cost;
  logic [1:0]   best_mode;
  logic         request_valid;
  logic         request_accept;
  logic [15:0]  request_unit_id;
  logic [1:0]   request_mode;
  logic         request_size;
  logic [31:0]  request_cost;
  logic [1:0]   request_level_index;
  logic         request_recon_index;
  logic [1:0]   result_done_level_index;
  logic         result_done_recon_index;

  segura_sequencer u_sequencer (
    .clk                     (core_clk),
    .rst                     (rst),
    .ctx_ready               (ctx_ready),
    .free_half               (free_half),
    .ctx_unit_id             (ctx_unit_id),
    .ctx_lambda              (ctx_lambda),
    .ctx_qp                  (ctx_qp),
    .ctx_size                (ctx_size),
    .ctx_quant_offset        (ctx_quant_offset),
    .ctx_escape              (ctx_escape),
    .ctx_cbf                 (ctx_cbf),
    .ctx_rate_table          (ctx_rate_table),
    .forward_start           (forward_start),
    .forward_half            (forward_half),
    .forward_size            (forward_size),
    .forward_mode            (forward_mode),
    .forward_strip           (forward_strip),
    .forward_last_strip      (forward_last_strip),
    .forward_level_index     (forward_level_index),
    .forward_qp              (forward_qp),
    .forward_quant_offset    (forward_quant_offset),
    .forward_done            (forward_done),
    .forward_written         (forward_written),
    .inverse_start           (inverse_start),
    .inverse_half            (inverse_half),
    .inverse_size            (inverse_size),
    .inverse_mode            (inverse_mode),
    .inverse_strip           (inverse_strip),
    .inverse_level_index     (inverse_level_index),
    .inverse_recon_index     (inverse_recon_index),
    .inverse_qp              (inverse_qp),
    .inverse_rate_table      (inverse_rate_table),
    .inverse_escape          (inverse_escape),
    .inverse_cbf             (inverse_cbf),
    .inverse_lambda          (inverse_lambda),
    .strip_done              (strip_done),
    .candidate_done          (candidate_done),
    .candidate_better        (candidate_better),
    .best_cost               (best_cost),
    .best_mode               (best_mode),
    .request_valid           (request_valid),
    .request_accept          (request_accept),
    .request_unit_id         (request_unit_id),
    .request_mode            (request_mode),
    .request_size            (request_size),
    .request_cost            (request_cost),
    .request_level_index     (request_level_index),
    .request_recon_index     (request_recon_index),
    .result_done             (result_done),
    .result_done_level_index (result_done_level_index),
    .result_done_recon_index (result_done_recon_index),
    .register_events         ({reg_valid, result_done, malformed_inc, dropped_inc}),
    .forward_clock_enable    (forward_clock_enable),
    .inverse_clock_enable    (inverse_clock_enable),
    .quantizer_clock_enable  (quantizer_clock_enable),
    .cost_clock_enable       (cost_clock_enable),
    .result_clock_enable     (result_clock_enable),
    .register_clock_enable   (register_clock_enable)
  );

  // Forward engine
  logic        coef_valid;
  logic        coef_ready;
  logic [31:0] coef_data;
  logic [4:0]  coef_line;
  logic [3:0]  coef_pair;
  logic        coef_end;

  segura_forward_engine #(
    .MACS_PER_ENGINE (MACS_PER_ENGINE)
  ) u_forward_engine (
    .clk       (forward_clk),
    .rst       (rst),
    .start     (forward_start),
    .half      (forward_half),
    .size_log2 ({2'b10, forward_size}),
    .mode      (forward_mode),
    .strip     (forward_strip),
    .busy      (),
    .done      (forward_done),
    .rd_req    (forward_rd_req),
    .rd_addr   (forward_rd_addr),
    .rd_gnt    (rd_gnt[0]),
    .rd_valid  (rd_valid[0]),
    .rd_data   (rd_data),
    .out_valid (coef_valid),
    .out_ready (coef_ready),
    .out_data  (coef_data),
    .out_line  (coef_line),
    .out_pair  (coef_pair),
    .out_end   (coef_end)
  );

  // Quantizer and dequantizer
  logic [1:0]  level_write_index;
  logic        level_write_enable;
  logic [7:0]  level_write_addr;
  logic [63:0] level_write_data;
  logic [1:0]  dequant_read_index;
  logic        dequant_read_enable;
  logic [7:0]  dequant_read_addr;
  logic [63:0] dequant_read_data;
  logic        dequant_valid;
  logic        dequant_ready;
  logic [63:0] dequant_data;
  logic        raw_valid;
  logic [31:0] raw_data;
  logic        raw_first;
  logic        raw_last;

  segura_quantizer u_quantizer (
    .clk                  (quantizer_clk),
    .rst                  (rst),
    .forward_start        (forward_start),
    .forward_size         (forward_size),
    .forward_mode         (forward_mode),
    .forward_strip        (forward_strip),
    .forward_last_strip   (forward_last_strip),
    .forward_level_index  (forward_level_index),
    .forward_qp           (forward_qp),
    .forward_quant_offset (forward_quant_offset),
    .forward_written      (forward_written),
    .coef_valid           (coef_valid),
    .coef_ready           (coef_ready),
    .coef_data            (coef_data),
    .coef_line            (coef_line),
    .coef_pair            (coef_pair),
    .coef_end             (coef_end),
    .level_write_index    (level_write_index),
    .level_write_enable   (level_write_enable),
    .level_write_addr     (level_write_addr),
    .level_write_data     (level_write_data),
    .inverse_start        (inverse_start),
    .inverse_size         (inverse_size),
    .inverse_mode         (inverse_mode),
    .inverse_strip        (inverse_strip),
    .inverse_level_index  (inverse_level_index),
    .inverse_qp           (inverse_qp),
    .level_read_index     (dequant_read_index),
    .level_read_enable    (dequant_read_enable),
    .level_read_addr      (dequant_read_addr),
    .level_read_data      (dequant_read_data),
    .dequant_valid        (dequant_valid),
    .dequant_ready        (dequant_ready),
    .dequant_data         (dequant_data),
    .raw_valid            (raw_valid),
    .raw_data             (raw_data),
    .raw_first            (raw_first),
    .raw_last             (raw_last)
  );

  // Inverse engine
  logic        recon_valid;
  logic        recon_ready;
  logic [31:0] recon_data;
  logic [4:0]  recon_line;
  logic [3:0]  recon_pair;
  logic        recon_end;

  segura_inverse_engine #(
    .MACS_PER_ENGINE (MACS_PER_ENGINE)
  ) u_inverse_engine (
    .clk       (inverse_clk),
    .rst       (rst),
    .start     (inverse_start),
    .size_log2 ({2'b10, inverse_size}),
    .mode      (inverse_mode),
    .strip     (inverse_strip),
    .busy      (),
    .done      (),
    .in_valid  (dequant_valid),
    .in_ready  (dequant_ready),
    .in_data   (dequant_data),
    .out_valid (recon_valid),
    .out_ready (recon_ready),
    .out_data  (recon_data),
    .out_line  (recon_line),
    .out_pair  (recon_pair),
    .out_end   (recon_end)
  );

  // Cost unit
  logic        recon_write_index;
  logic        recon_write_enable;
  logic [7:0]  recon_write_addr;
  logic [63:0] recon_write_data;

  segura_cost u_cost (
    .clk                (cost_clk),
    .rst                (rst),
    .strip_start        (inverse_start),
    .job_half           (inverse_half),
    .job_size           (inverse_size),
    .job_mode           (inverse_mode),
    .job_strip          (inverse_strip),
    .job_recon_index    (inverse_recon_index),
    .job_rate_table     (inverse_rate_table),
    .job_escape         (inverse_escape),
    .job_cbf            (inverse_cbf),
    .job_lambda         (inverse_lambda),
    .strip_done         (strip_done),
    .candidate_done     (candidate_done),
    .candidate_better   (candidate_better),
    .best_cost          (best_cost),
    .best_mode          (best_mode),
    .raw_valid          (raw_valid),
    .raw_data           (raw_data),
    .raw_first          (raw_first),
    .raw_last           (raw_last),
    .recon_valid        (recon_valid),
    .recon_ready        (recon_ready),
    .recon_data         (recon_data),
    .recon_line         (recon_line),
    .recon_pair         (recon_pair),
    .recon_end          (recon_end),
    .residual_req       (cost_rd_req),
    .residual_addr      (cost_rd_addr),
    .residual_gnt       (rd_gnt[1]),
    .residual_valid     (rd_valid[1]),
    .residual_data      (rd_data),
    .recon_write_index  (recon_write_index),
    .recon_write_enable (recon_write_enable),
    .recon_write_addr   (recon_write_addr),
    .recon_write_data   (recon_write_data)
  );

  // Result stream
  logic [1:0]  result_read_index;
  logic        result_read_enable;
  logic [7:0]  result_read_addr;
  logic [63:0] result_read_data;
  logic        recon_read_index;
  logic        recon_read_enable;
  logic [7:0]  recon_read_addr;
  logic [63:0] recon_read_data;

  segura_result u_result (
    .clk                 (result_clk),
    .rst                 (rst),
    .request_valid       (request_valid),
    .request_accept      (request_accept),
    .request_unit_id     (request_unit_id),
    .request_mode        (request_mode),
    .request_size        (request_size),
    .request_cost        (request_cost),
    .request_level_index (request_level_index),
    .request_recon_index (request_recon_index),
    .done                (result_done),
    .done_level_index    (result_done_level_index),
    .done_recon_index    (result_done_recon_index),
    .active              (result_active),
    .level_read_index    (result_read_index),
    .level_read_enable   (result_read_enable),
    .level_read_addr     (result_read_addr),
    .level_read_data     (result_read_data),
    .recon_read_index    (recon_read_index),
    .recon_read_enable   (recon_read_enable),
    .recon_read_addr     (recon_read_addr),
    .recon_read_data     (recon_read_data),
    .result_data         (result_data),
    .result_valid        (result_valid),
    .result_last         (result_last),
    .result_ready        (result_ready)
  );

  // Level and recon buffers
  segura_buffers u_buffers (
    .clk                 (core_clk),
    .rst                 (rst),
    .level_write_index   (level_write_index),
    .level_write_enable  (level_write_enable),
    .level_write_addr    (level_write_addr),
    .level_write_data    (level_write_data),
    .level_read_a_index  (dequant_read_index),
    .level_read_a_enable (dequant_read_enable),
    .level_read_a_addr   (dequant_read_addr),
    .level_read_a_data   (dequant_read_data),
    .level_read_b_index  (result_read_index),
    .level_read_b_enable (result_read_enable),
    .level_read_b_addr   (result_read_addr),
    .level_read_b_data   (result_read_data),
    .recon_write_index   (recon_write_index),
    .recon_write_enable  (recon_write_enable),
    .recon_write_addr    (recon_write_addr),
    .recon_write_data    (recon_write_data),
    .recon_read_index    (recon_read_index),
    .recon_read_enable   (recon_read_enable),
    .recon_read_addr     (recon_read_addr),
    .recon_read_data     (recon_read_data)
  );

endmodule

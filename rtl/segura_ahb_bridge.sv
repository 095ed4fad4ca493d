// AHB-Lite slave on fabric_clk that holds each access in wait states while a four-phase request and
// acknowledge carry it to the core-domain register file and back, each level through a two-flop
// synchronizer. The held fields carry no reset, so a reset on either side never changes them under a
// request that the other side is still serving. While the core reset is seen, a waiting or new access
// gets the two-cycle ERROR response and is never performed.
module segura_ahb_bridge (
  // fabric side
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    F_IDLE,
    F_WAIT,
    F_ERROR,
    F_ERROR_END
  } fabric_state_t;

  logic fabric_rst;
  logic req;
  logic ack;
  logic req_seen;
  logic ack_seen;
  logic core_reset_seen;

  assign fabric_rst = !ahb_hresetn;

  // Synchronizers
  segura_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_seen)
  );

  segura_sync u_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (ack),
    .q   (ack_seen)
  );

  segura_sync u_core_reset_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (rst),
    .q   (core_reset_seen)
  );

  // Fabric side
  fabric_state_t fabric_state;
  logic [9:0]    access_addr;
  logic          access_write;
  logic [1:0]    ack_low_count;
  logic [9:0]    hold_addr;
  logic          hold_write;
  logic [31:0]   hold_wdata;
  logic [31:0]   rdata_hold;
  logic          address_phase;
  logic          accepting;
  logic          complete;
  logic          req_raise;

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign accepting = (fabric_state == F_IDLE) || (fabric_state == F_ERROR_END);
  assign complete = (fabric_state == F_WAIT) && req && ack_seen;

  // A new request needs the acknowledge low for three cycles and in this one. This outlasts the
  // synchronizer's reset value and any late acknowledge of a request that a fabric reset cut off.
  assign req_raise = (fabric_state == F_WAIT) && !req && !core_reset_seen && !ack_seen && (ack_low_count == 2'd3);

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      ack_low_count <= '0;
    end else if (ack_seen) begin
      ack_low_count <= '0;
    end else if (ack_low_count != 2'd3) begin
      ack_low_count <= ack_low_count + 2'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      fabric_state <= F_IDLE;
      req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (fabric_state)
        F_IDLE, F_ERROR_END: begin
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (core_reset_seen) begin
              fabric_state <= F_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              fabric_state <= F_WAIT;
              ahb_hresp <= 1'b0;
            end
          end else begin
            fabric_state <= F_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        F_WAIT: begin
          if (complete) begin
            fabric_state <= F_IDLE;
            req <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= rdata_hold;
          end else if (core_reset_seen) begin
            fabric_state <= F_ERROR;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (req_raise) begin
            req <= 1'b1;
          end
        end
        F_ERROR: begin
          fabric_state <= F_ERROR_END;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          fabric_state <= F_IDLE;
        end
      endcase
    end
  end

  // Address phase capture
  always_ff @(posedge fabric_clk) begin
    if (accepting && address_phase) begin
      access_addr <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  // Held fields change only as the request rises, when the core is known to be idle. Write
  // data is taken from the bus there, since the master holds it through the wait states.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst && req_raise) begin
      hold_addr <= access_addr;
      hold_write <= access_write;
      hold_wdata <= ahb_hwdata;
    end
  end

  // Core side
  logic read_wait;
  logic access_start;

  assign access_start = req_seen && !ack && !reg_valid && !read_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_valid <= 1'b0;
      read_wait <= 1'b0;
      ack <= 1'b0;
    end else begin
      reg_valid <= access_start;
      read_wait <= reg_valid;
      if (read_wait && req_seen) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      reg_addr <= hold_addr;
      reg_write <= hold_write;
      reg_wdata <= hold_wdata;
    end
    if (read_wait) begin
      rdata_hold <= reg_rdata;
    end
  end

endmodule

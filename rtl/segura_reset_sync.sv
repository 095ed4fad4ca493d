// Core reset synchronizer with a 16-cycle release stretch
module segura_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic       pin_stage;
  logic       pin_synced;
  logic [3:0] release_count;
  logic       rst_q;

  // The two pin flops take no reset of their own, because the pin is what resets them.
  always_ff @(posedge clk) begin
    pin_stage <= rst_n_pin;
    pin_synced <= pin_stage;
  end

  // Release stretch
  // Test patterns skip the stretch and leave reset one cycle after the
  // synchronized pin. The reset stays a flop output in both cases, because
  // the bridge synchronizes it into the fabric domain.
  always_ff @(posedge clk) begin
    if (!pin_synced) begin
      release_count <= '0;
      rst_q <= 1'b1;
    end else begin
      if (release_count != 4'd15) begin
        release_count <= release_count + 4'd1;
      end
      rst_q <= !test_mode && (release_count != 4'd15);
    end
  end

  assign rst = rst_q;

endmodule

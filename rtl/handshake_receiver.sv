// Receiving half of a four-phase request and acknowledge handshake.
module handshake_receiver #(
  parameter int RECOVERY_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req,     // from the sending clock domain
  output logic take,    // the held data is copied at the end of this cycle
  output logic ack
);

  logic req_sync;
  logic recovered;
  logic [$clog2(RECOVERY_CYCLES + 1)-1:0] recovery_count;

  // RESET RECOVERY
  // The acknowledge stays high for RECOVERY_CYCLES after a reset and then until the
  // request is seen low. The sender reads the raised acknowledge as the end of any
  // transfer it had started, and no request level from before the reset is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_count <= RECOVERY_CYCLES[$bits(recovery_count)-1:0];
    end else if (!recovered) begin
      recovery_count <= recovery_count - 1'b1;
    end
  end

  assign recovered = recovery_count == '0;

  sync_2ff #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  assign take = recovered && req_sync && !ack;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b1;
    end else if (take) begin
      ack <= 1'b1;
    end else if (recovered && !req_sync) begin
      ack <= 1'b0;
    end
  end

endmodule

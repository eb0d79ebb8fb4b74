// Sending half of a four-phase request and acknowledge handshake with held data.
module handshake_sender #(
  parameter int WIDTH = 1,
  parameter int RECOVERY_CYCLES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             due,      // a transfer is wanted
  input  logic [WIDTH-1:0] data,
  output logic             launch,   // data is taken into the held register
  output logic             busy,     // request or its acknowledge still high
  output logic             req,
  output logic [WIDTH-1:0] held,
  input  logic             ack       // from the receiving clock domain
);

  logic ack_sync;
  logic recovered;
  logic [$clog2(RECOVERY_CYCLES + 1)-1:0] recovery_count;

  // RESET RECOVERY
  // The receiver can still take the held data for up to three of its own cycles after a
  // reset has dropped the request here, so the held data is kept for RECOVERY_CYCLES.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_count <= RECOVERY_CYCLES[$bits(recovery_count)-1:0];
    end else if (!recovered) begin
      recovery_count <= recovery_count - 1'b1;
    end
  end

  assign recovered = recovery_count == '0;

  // The acknowledge is taken as high after a reset, so no new transfer starts until
  // the receiver has been seen to drop an acknowledge of a transfer that was cut short.
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  assign launch = recovered && due && !req && !ack_sync;
  assign busy = req || ack_sync;

  // REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // HELD DATA
  always_ff @(posedge clk) begin
    if (launch) begin
      held <= data;
    end
  end

endmodule

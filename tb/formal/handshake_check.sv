module handshake_check #(
  parameter int WIDTH = 2,
  parameter int RECOVERY_CYCLES = 16,
  parameter int MAX_EDGES = 5     // rising edges of one clock between two of the other
) (
  input logic             send_clk,
  input logic             receive_clk,
  input logic             send_rst_n,
  input logic             receive_rst_n,
  input logic             due,
  input logic [WIDTH-1:0] data
);

  logic             launch;
  logic             req;
  logic [WIDTH-1:0] held;
  logic             take;
  logic             ack;

  handshake_sender #(
    .WIDTH(WIDTH),
    .RECOVERY_CYCLES(RECOVERY_CYCLES)
  ) u_sender (
    .clk(send_clk),
    .rst_n(send_rst_n),
    .due(due),
    .data(data),
    .launch(launch),
    .busy(),
    .req(req),
    .held(held),
    .ack(ack)
  );

  handshake_receiver #(.RECOVERY_CYCLES(RECOVERY_CYCLES)) u_receiver (
    .clk(receive_clk),
    .rst_n(receive_rst_n),
    .req(req),
    .take(take),
    .ack(ack)
  );

  // CLOCKS AND RESETS
  // Both halves start in reset, and either reset may fall and rise at any time after.
  // The clocks are free apart from their ratio, which covers the status crossing
  // (send_clk is clk) as well as the configuration crossing (send_clk is hclk).
  logic       send_clk_q = 1'b0;
  logic       receive_clk_q = 1'b0;
  logic       send_edge;
  logic       receive_edge;
  logic [3:0] sends_between = '0;
  logic [3:0] receives_between = '0;

  assign send_edge = send_clk && !send_clk_q;
  assign receive_edge = receive_clk && !receive_clk_q;

  always @($global_clock) begin
    send_clk_q <= send_clk;
    receive_clk_q <= receive_clk;
    sends_between <= receive_edge ? '0 : sends_between + 4'(send_edge);
    receives_between <= send_edge ? '0 : receives_between + 4'(receive_edge);
  end

  initial assume (!send_rst_n && !receive_rst_n);

  always_comb begin
    assume (receive_edge || sends_between + 4'(send_edge) <= 4'(MAX_EDGES));
    assume (send_edge || receives_between + 4'(receive_edge) <= 4'(MAX_EDGES));
  end

  // COPIES AND LAUNCHES
  logic                  copy_flip = 1'b0;
  logic                  launch_flip = 1'b0;
  logic [2:0][WIDTH-1:0] held_seen;      // held at the last three receive edges

  always_ff @(posedge receive_clk) begin
    copy_flip <= copy_flip ^ take;
    held_seen <= {held_seen[1:0], held};
  end

  always_ff @(posedge send_clk)
    launch_flip <= launch_flip ^ launch;

  logic       copy_flip_q = 1'b0;
  logic       launch_flip_q = 1'b0;
  logic       copied;
  logic       launched;
  logic       fresh = 1'b0;          // the last launch is not copied yet
  logic       reset_now;
  logic [1:0] quiet_edges = '0;      // send edges since the last reset, up to 2
  logic       racing;
  logic       reset_since = 1'b0;    // the last launch met a reset
  logic       send_reset_since = 1'b0;

  assign copied = copy_flip != copy_flip_q;
  assign launched = launch_flip != launch_flip_q;
  assign reset_now = !send_rst_n || !receive_rst_n;

  // The acknowledge that a launch sees left the receiver two send edges earlier, so a
  // reset since then can cut the transfer without the sender knowing.
  assign racing = reset_now || quiet_edges < 2'd2;

  always @($global_clock) begin
    copy_flip_q <= copy_flip;
    launch_flip_q <= launch_flip;
    if (launched) begin
      fresh <= 1'b1;
    end else if (copied) begin
      fresh <= 1'b0;
    end
    if (reset_now) begin
      quiet_edges <= '0;
    end else if (send_edge && quiet_edges < 2'd2) begin
      quiet_edges <= quiet_edges + 2'd1;
    end
    reset_since <= launched ? racing : reset_since || reset_now;
    send_reset_since <= !send_rst_n || (send_reset_since && !launched);
  end

  // PROPERTIES
  always_comb begin
    if (copied) begin
      // no copy taken twice
      assert (fresh);

      // held data settled for two receive edges
      assert (held_seen[0] == held_seen[1] && held_seen[1] == held_seen[2]);
    end

    // transfers lost only to a reset
    if (launched && fresh) begin
      assert (reset_since);
    end
  end

  always_comb begin
    cover (copied);
    cover (launched && fresh);
    cover (copied && send_reset_since);
  end

endmodule

// Frame pair control: start and end, block-row limits, statistics and clock enables.
module frame_ctrl
  import occ_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  cfg_t                         shadow,
  input  logic                         cfg_valid,
  input  logic [1:0]                   clear_done,      // forward, backward hit map
  output cfg_t                         act,
  output logic                         frame_start,
  output logic                         frame_active,
  input  logic [7:0]                   fwd_wr_done,
  input  logic [7:0]                   bwd_wr_done,
  input  logic [7:0]                   fwd_prj_done,
  input  logic [7:0]                   bwd_prj_done,
  input  logic [7:0]                   chk_done,
  output logic [7:0]                   fwd_wr_limit,
  output logic [7:0]                   bwd_wr_limit,
  output logic [7:0]                   fwd_prj_limit,
  output logic [7:0]                   bwd_prj_limit,
  output logic [7:0]                   chk_limit,
  input  logic                         streams_open,    // a field ready output is high
  input  logic [$clog2(LANES+1)-1:0]   degraded_inc,
  input  logic [$clog2(LANES+1)-1:0]   fwd_dropped_inc,
  input  logic [$clog2(LANES+1)-1:0]   bwd_dropped_inc,
  output status_t                      status,
  output logic                         status_send,
  output logic                         fwd_busy,
  output logic                         bwd_busy
);

  localparam int WRITER_LEAD = 12;        // rows a writer may take before the checker starts

  // START AND END
  logic start;
  logic finish;

  assign start = !frame_active && clear_done == 2'b11 && cfg_valid && shadow.en;

  // Row counters still show the previous frame pair in the cycle of frame_start
  assign finish = frame_active && !frame_start && chk_done == act.bh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_start <= 1'b0;
      act <= '0;
    end else begin
      frame_start <= start;
      if (start) begin
        frame_active <= 1'b1;
        act <= shadow;
      end else if (finish) begin
        frame_active <= 1'b0;
      end
    end
  end

  // ROW LIMITS
  logic       limits_open;
  logic [8:0] rows;
  logic [8:0] checker_rows;
  logic [8:0] writer_reach;
  logic [7:0] writer_limit;
  logic [7:0] fwd_projector_limit;
  logic [7:0] bwd_projector_limit;
  logic [7:0] checker_limit;

  function automatic logic [8:0] minimum(input logic [8:0] a, input logic [8:0] b);
    return (a < b) ? a : b;
  endfunction

  // Rows of a projector that its writer allows
  function automatic logic [8:0] written_rows(input logic [7:0] writer_done, input logic [8:0] total);
    if ({1'b0, writer_done} == total) begin
      return total;
    end
    if (writer_done == 8'd0) begin
      return 9'd0;
    end
    return {1'b0, writer_done} - 9'd1;
  endfunction

  // Rows of the checker that one projector allows
  function automatic logic [8:0] projected_rows(input logic [7:0] projector_done, input logic [8:0] total);
    if ({1'b0, projector_done} == total) begin
      return total;
    end
    if (projector_done < 8'd4) begin
      return 9'd0;
    end
    return {1'b0, projector_done} - 9'd4;
  endfunction

  assign rows = {1'b0, act.bh};
  assign checker_rows = {1'b0, chk_done};
  assign limits_open = frame_active && !frame_start && !finish;

  always_comb begin
    writer_reach = checker_rows + 9'd8;
    if (writer_reach < 9'(WRITER_LEAD)) begin
      writer_reach = 9'(WRITER_LEAD);
    end
    writer_limit = 8'(minimum(writer_reach, rows));

    fwd_projector_limit = 8'(minimum(minimum(rows, checker_rows + 9'd7), written_rows(fwd_wr_done, rows)));
    bwd_projector_limit = 8'(minimum(minimum(rows, checker_rows + 9'd7), written_rows(bwd_wr_done, rows)));

    checker_limit = 8'(minimum(projected_rows(fwd_prj_done, rows), projected_rows(bwd_prj_done, rows)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_wr_limit <= '0;
      bwd_wr_limit <= '0;
      fwd_prj_limit <= '0;
      bwd_prj_limit <= '0;
      chk_limit <= '0;
    end else if (limits_open) begin
      fwd_wr_limit <= writer_limit;
      bwd_wr_limit <= writer_limit;
      fwd_prj_limit <= fwd_projector_limit;
      bwd_prj_limit <= bwd_projector_limit;
      chk_limit <= checker_limit;
    end else begin
      fwd_wr_limit <= '0;
      bwd_wr_limit <= '0;
      fwd_prj_limit <= '0;
      bwd_prj_limit <= '0;
      chk_limit <= '0;
    end
  end

  // FRAME STATISTICS
  logic [23:0] cycles;
  logic [23:0] cycles_next;
  logic [21:0] degraded;
  logic [21:0] degraded_next;
  logic [21:0] dropped;
  logic [21:0] dropped_next;

  assign cycles_next = (cycles == '1) ? cycles : cycles + 24'd1;
  assign degraded_next = degraded + 22'(degraded_inc);
  assign dropped_next = dropped + 22'(fwd_dropped_inc) + 22'(bwd_dropped_inc);

  // Cycles count from the first cycle in which a field ready output is high. The checker
  // reports its last row one cycle after the last beat is accepted, so the end cycle
  // itself is not counted.
  logic counting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycles <= '0;
      degraded <= '0;
      dropped <= '0;
    end else if (start) begin
      counting <= 1'b0;
      cycles <= '0;
      degraded <= '0;
      dropped <= '0;
    end else if (frame_active) begin
      if (streams_open) begin
        counting <= 1'b1;
      end
      if (counting || streams_open) begin
        cycles <= cycles_next;
      end
      degraded <= degraded_next;
      dropped <= dropped_next;
    end
  end

  // STATUS
  // The figures stay as they are at the end until the next end, so an end transfer that
  // waits behind the start transfer still finds them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      status_send <= 1'b0;
    end else begin
      status_send <= start || finish;
      if (start) begin
        status.busy <= 1'b1;
        status.done <= 1'b0;
      end else if (finish) begin
        status.busy <= 1'b0;
        status.done <= 1'b1;
        status.cycles <= cycles;
        status.degraded <= degraded_next;
        status.dropped <= dropped_next;
      end
    end
  end

  // CLOCK ENABLES
  // Registered and set one cycle ahead of every edge that a gated unit needs, from the
  // cycle of frame_start to the frame end and through the clear after a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_busy <= 1'b1;
      bwd_busy <= 1'b1;
    end else begin
      fwd_busy <= start || (frame_active && !finish) || !clear_done[0];
      bwd_busy <= start || (frame_active && !finish) || !clear_done[1];
    end
  end

endmodule

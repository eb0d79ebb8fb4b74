// Frame control and both projectors of the level, with the backward projector's clear mutant beside them.
module idle_check
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // register port
  input  cfg_t                   shadow,
  input  logic                   cfg_valid,

  // hit maps, field writers and statistics
  input  logic [1:0]             clear_done,
  input  logic [8:0]             fwd_wr_done,
  input  logic [8:0]             bwd_wr_done,
  input  logic                   streams_open,
  input  logic [2:0]             degraded_inc,
  input  logic [2:0]             fwd_dropped_inc,
  input  logic [2:0]             bwd_dropped_inc,

  // field banks and hit maps seen by the projectors
  input  logic [1:0]             fwd_fr_gnt,
  input  logic [1:0][63:0]       fwd_fr_data,
  input  logic                   fwd_hit_gnt,
  input  logic                   fwd_merge_busy,
  input  logic                   fwd_clear_busy,
  input  logic [1:0]             bwd_fr_gnt,
  input  logic [1:0][63:0]       bwd_fr_data,
  input  logic                   bwd_hit_gnt,
  input  logic                   bwd_merge_busy,
  input  logic                   bwd_clear_busy,

  // checkers and class stream
  input  logic [1:0]             row_active,
  input  logic                   row_out         // the class stream completes a row
);

  // CLOCK GATES
  logic fwd_busy;
  logic bwd_busy;
  logic fwd_clk;
  logic bwd_clk;

  clock_gate u_cg_fwd (
    .clk         (clk),
    .enable      (fwd_busy),
    .test_enable (1'b0),
    .gated_clk   (fwd_clk)
  );

  clock_gate u_cg_bwd (
    .clk         (clk),
    .enable      (bwd_busy),
    .test_enable (1'b0),
    .gated_clk   (bwd_clk)
  );

  // FRAME CONTROL
  cfg_t       act;
  logic       frame_start;
  logic       frame_active;
  logic [8:0] fwd_prj_done;
  logic [8:0] bwd_prj_done;
  logic [8:0] fwd_prj_limit;
  logic [8:0] bwd_prj_limit;
  logic [8:0] chk_done;
  logic [8:0] chk_limit;

  frame_ctrl u_frame_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .shadow          (shadow),
    .cfg_valid       (cfg_valid),
    .clear_done      (clear_done),
    .act             (act),
    .frame_start     (frame_start),
    .frame_active    (frame_active),
    .fwd_wr_done     (fwd_wr_done),
    .bwd_wr_done     (bwd_wr_done),
    .fwd_prj_done    (fwd_prj_done),
    .bwd_prj_done    (bwd_prj_done),
    .chk_done        (chk_done),
    .fwd_wr_limit    (),
    .bwd_wr_limit    (),
    .fwd_prj_limit   (fwd_prj_limit),
    .bwd_prj_limit   (bwd_prj_limit),
    .chk_limit       (chk_limit),
    .streams_open    (streams_open),
    .degraded_inc    (degraded_inc),
    .fwd_dropped_inc (fwd_dropped_inc),
    .bwd_dropped_inc (bwd_dropped_inc),
    .status          (),
    .status_send     (),
    .fwd_busy        (fwd_busy),
    .bwd_busy        (bwd_busy)
  );

  // PROJECTORS
  logic bwd_clear_req;
  logic mutant_clear_req;

  projector u_fwd_projector (
    .clk         (fwd_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .act         (act),
    .frame_start (frame_start),
    .row_limit   (fwd_prj_limit),
    .rows_done   (fwd_prj_done),
    .fr_req      (),
    .fr_addr     (),
    .fr_gnt      (fwd_fr_gnt),
    .fr_data     (fwd_fr_data),
    .dropped_inc (),
    .hit_req     (),
    .hit_addr    (),
    .hit_inc     (),
    .hit_gnt     (fwd_hit_gnt),
    .merge_busy  (fwd_merge_busy),
    .clear_req   (),
    .clear_slot  (),
    .clear_busy  (fwd_clear_busy),
    .mark        ()
  );

  projector u_bwd_projector (
    .clk         (bwd_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .act         (act),
    .frame_start (frame_start),
    .row_limit   (bwd_prj_limit),
    .rows_done   (bwd_prj_done),
    .fr_req      (),
    .fr_addr     (),
    .fr_gnt      (bwd_fr_gnt),
    .fr_data     (bwd_fr_data),
    .dropped_inc (),
    .hit_req     (),
    .hit_addr    (),
    .hit_inc     (),
    .hit_gnt     (bwd_hit_gnt),
    .merge_busy  (bwd_merge_busy),
    .clear_req   (bwd_clear_req),
    .clear_slot  (),
    .clear_busy  (bwd_clear_busy),
    .mark        ()
  );

  projector_mutant u_bwd_mutant (
    .clk         (bwd_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .act         (act),
    .frame_start (frame_start),
    .row_limit   (bwd_prj_limit),
    .rows_done   (),
    .fr_req      (),
    .fr_addr     (),
    .fr_gnt      (bwd_fr_gnt),
    .fr_data     (bwd_fr_data),
    .dropped_inc (),
    .hit_req     (),
    .hit_addr    (),
    .hit_inc     (),
    .hit_gnt     (bwd_hit_gnt),
    .merge_busy  (bwd_merge_busy),
    .clear_req   (mutant_clear_req),
    .clear_slot  (),
    .clear_busy  (bwd_clear_busy),
    .mark        ()
  );

  // ROW START
  // Only the classifier's row count is used here. Its other inputs are left open.
  logic [1:0]             cls_issue_ready;
  logic                   cls_credit_ok;
  logic [1:0]             cls_done;
  logic [1:0]             cls_grp_valid;
  logic [1:0]             cls_grp_first;
  logic [1:0][1:0]        cls_grp_extra;
  logic [11:0]            cls_grp_x;
  logic                   cls_grp_row_first;
  logic                   cls_grp_row_last;
  logic [1:0]             cls_res_valid;
  logic [LANES-1:0][9:0]  cls_error;
  logic [LANES-1:0]       cls_fail;
  logic [LANES-1:0]       cls_degraded;
  logic [1:0][31:0]       cls_cl_data;
  logic [HIT_SLOTS-1:0]   cls_row_mark;

  classifier u_classifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .act           (act),
    .frame_start   (frame_start),
    .row_limit     (chk_limit),
    .row_start     (),
    .row           (),
    .row_active    (row_active),
    .issue_ready   (cls_issue_ready),
    .credit_ok     (cls_credit_ok),
    .advance       (),
    .issue         (),
    .done          (cls_done),
    .grp_valid     (cls_grp_valid),
    .grp_first     (cls_grp_first),
    .grp_extra     (cls_grp_extra),
    .grp_x         (cls_grp_x),
    .grp_row_first (cls_grp_row_first),
    .grp_row_last  (cls_grp_row_last),
    .budget_grant  (),
    .res_valid     (cls_res_valid),
    .fwd_error     (cls_error),
    .fwd_fail      (cls_fail),
    .fwd_degraded  (cls_degraded),
    .bwd_error     (cls_error),
    .bwd_fail      (cls_fail),
    .bwd_degraded  (cls_degraded),
    .cl_req        (),
    .cl_addr       (),
    .fwd_cl_data   (cls_cl_data),
    .bwd_cl_data   (cls_cl_data),
    .fwd_row_mark  (cls_row_mark),
    .bwd_row_mark  (cls_row_mark),
    .pix_valid     (),
    .pix_data      (),
    .pix_row_last  (),
    .degraded_inc  ()
  );

  // CLASS STREAM ROW COUNT
  // Same reset, clear and step as the output buffer's row count, with the row's last beat left free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_done <= '0;
    end else if (frame_start) begin
      chk_done <= '0;
    end else if (row_out) begin
      chk_done <= chk_done + 9'd1;
    end
  end

  // ENVIRONMENT
  // Everything is in reset up to the first clock edge, and the reset may fall and rise at any time
  // after. The clock is free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // The checker pipeline and the output buffer are not in this model. The class stream is taken to
  // complete a row only while fewer rows are complete than the classifier has started, which the
  // stream task proves on their RTL.
  always_comb begin
    if (row_out) assume (chk_done < u_classifier.rows_started);
  end

  // PROPERTIES
  always_comb begin
    if (frame_start) begin
      assert (u_fwd_projector.state == 2'd0);
      assert (u_bwd_projector.state == 2'd0);
      assert (fwd_prj_limit == '0);
      assert (bwd_prj_limit == '0);
      assert (chk_done == u_classifier.rows_started);
    end
    assert (mutant_clear_req == bwd_clear_req);
  end

  // INVARIANTS
  // They make the properties inductive. Between frame pairs the projectors wait in IDLE with their
  // limits at 0, and a pair ends only once both have finished row BH-1. The tasks that must fail
  // leave them out, so that they fail on the properties themselves.
`ifdef INVARIANTS
  logic pair;

  assign pair = frame_active && !frame_start;

  always_comb begin
    if (frame_start) assert (frame_active && chk_limit == '0);
    if (frame_active) assert (fwd_busy && bwd_busy);
    if (!frame_active) begin
      assert (u_fwd_projector.state == 2'd0);
      assert (u_bwd_projector.state == 2'd0);
      assert (fwd_prj_limit == '0 && bwd_prj_limit == '0 && chk_limit == '0);
      assert (chk_done == u_classifier.rows_started);
    end
    assert (fwd_prj_limit <= act.bh && bwd_prj_limit <= act.bh && chk_limit <= act.bh);
    if (!frame_start) begin
      assert (fwd_prj_done <= act.bh && bwd_prj_done <= act.bh);
      assert (u_fwd_projector.state == 2'd0 || fwd_prj_done < act.bh);
      assert (u_bwd_projector.state == 2'd0 || bwd_prj_done < act.bh);
      assert (u_classifier.rows_started <= act.bh);
    end
    if (pair && chk_limit == act.bh) assert (fwd_prj_done == act.bh && bwd_prj_done == act.bh);
    if (pair && u_classifier.rows_started == act.bh) assert (fwd_prj_done == act.bh && bwd_prj_done == act.bh);
    assert (chk_done <= u_classifier.rows_started);
    assert (u_bwd_mutant.state == u_bwd_projector.state);
    assert (u_bwd_mutant.rows_done == u_bwd_projector.rows_done);
    assert (u_bwd_mutant.clear_row == u_bwd_projector.clear_row);
  end
`endif

  // REACH
  always_comb begin
    if (rst_n) begin
      cover (bwd_clear_req);
      cover (frame_start && chk_done != '0);
    end
  end

endmodule

// Row accounting of the checker pipeline, from the classifier's row start to the class stream's row count.
module stream_check
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  cfg_t                   act,
  input  logic                   frame_start,
  input  logic [8:0]             row_limit,

  // backward checker
  input  logic                   other_row_active,
  input  logic                   other_issue_ready,
  input  logic                   other_done,
  input  logic                   other_valid,
  input  logic                   other_first,
  input  logic [1:0]             other_extra,
  input  logic                   other_res_valid,
  input  logic [LANES-1:0][9:0]  other_error,
  input  logic [LANES-1:0]       other_fail,
  input  logic [LANES-1:0]       other_degraded,

  // field banks and hit maps
  input  logic [1:0]             cu_gnt,
  input  logic [1:0][63:0]       cu_data,
  input  logic                   op_gnt,
  input  vec_t [LANES-1:0]       op_vec,
  input  logic [LANES-1:0]       op_vec_valid,
  input  logic [1:0][31:0]       fwd_cl_data,
  input  logic [1:0][31:0]       bwd_cl_data,
  input  logic [HIT_SLOTS-1:0]   fwd_row_mark,
  input  logic [HIT_SLOTS-1:0]   bwd_row_mark,

  // class stream
  input  logic                   occ_ready
);

  localparam int INC_W = $clog2(LANES + 1);

  logic                   row_start;
  logic [8:0]             row;
  logic                   row_active;
  logic                   issue_ready;
  logic                   advance;
  logic                   issue;
  logic                   credit_ok;
  logic [1:0]             budget_grant;
  logic                   done;
  logic                   grp_valid;
  logic                   grp_first;
  logic [1:0]             grp_extra;
  logic [11:0]            grp_x;
  logic                   grp_row_first;
  logic                   grp_row_last;
  logic                   res_valid;
  logic [LANES-1:0][9:0]  fwd_error;
  logic [LANES-1:0]       fwd_fail;
  logic [LANES-1:0]       fwd_degraded;
  logic                   pix_valid;
  logic [LANES-1:0][7:0]  pix_data;
  logic                   pix_row_last;
  logic [8:0]             chk_done;

  rt_checker u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .act           (act),
    .frame_start   (frame_start),
    .row_start     (row_start),
    .row           (row),
    .row_active    (row_active),
    .issue_ready   (issue_ready),
    .advance       (advance),
    .issue         (issue),
    .cu_req        (),
    .cu_addr       (),
    .cu_gnt        (cu_gnt),
    .cu_data       (cu_data),
    .op_req        (),
    .op_addr       (),
    .op_take       (),
    .op_bank       (),
    .op_sel        (),
    .op_gnt        (op_gnt),
    .op_vec        (op_vec),
    .op_vec_valid  (op_vec_valid),
    .budget_grant  (budget_grant),
    .done          (done),
    .grp_valid     (grp_valid),
    .grp_first     (grp_first),
    .grp_extra     (grp_extra),
    .grp_x         (grp_x),
    .grp_row_first (grp_row_first),
    .grp_row_last  (grp_row_last),
    .res_valid     (res_valid),
    .res_error     (fwd_error),
    .res_fail      (fwd_fail),
    .res_degraded  (fwd_degraded)
  );

  classifier u_classifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .act           (act),
    .frame_start   (frame_start),
    .row_limit     (row_limit),
    .row_start     (row_start),
    .row           (row),
    .row_active    ({other_row_active, row_active}),
    .issue_ready   ({other_issue_ready, issue_ready}),
    .credit_ok     (credit_ok),
    .advance       (advance),
    .issue         (issue),
    .done          ({other_done, done}),
    .grp_valid     ({other_valid, grp_valid}),
    .grp_first     ({other_first, grp_first}),
    .grp_extra     ({other_extra, grp_extra}),
    .grp_x         (grp_x),
    .grp_row_first (grp_row_first),
    .grp_row_last  (grp_row_last),
    .budget_grant  (budget_grant),
    .res_valid     ({other_res_valid, res_valid}),
    .fwd_error     (fwd_error),
    .fwd_fail      (fwd_fail),
    .fwd_degraded  (fwd_degraded),
    .bwd_error     (other_error),
    .bwd_fail      (other_fail),
    .bwd_degraded  (other_degraded),
    .cl_req        (),
    .cl_addr       (),
    .fwd_cl_data   (fwd_cl_data),
    .bwd_cl_data   (bwd_cl_data),
    .fwd_row_mark  (fwd_row_mark),
    .bwd_row_mark  (bwd_row_mark),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_row_last  (pix_row_last),
    .degraded_inc  ()
  );

  occ_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_row_last (pix_row_last),
    .issue        (issue),
    .advance      (advance),
    .credit_ok    (credit_ok),
    .occ_valid    (),
    .occ_ready    (occ_ready),
    .occ_data     (),
    .rows_done    (chk_done)
  );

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

  // A frame pair starts only once the class stream has completed every row that the classifier
  // started, which the prove task shows for frame control.
  always_comb begin
    if (frame_start) assume (chk_done == u_classifier.rows_started);
  end

  // PROPERTIES
  logic row_out;

  assign row_out = u_out.pop && u_out.out_row_last;

`ifndef REACH
  always_comb begin
    if (row_out) assert (chk_done < u_classifier.rows_started);
  end
`endif

  // INVARIANTS
  // Every started row has exactly one last group, which is in exactly one place: the row start, the
  // upconverter's open row, a pipeline stage, the output buffer or the output register. Credits and
  // the groups in flight always add up to the buffer's depth plus one.
`ifdef INVARIANTS
  logic [9:0] in_flight;
  logic [9:0] rows_open;
  logic [9:0] buffered_rows;

  always_comb begin
    buffered_rows = '0;
    for (int i = 0; i < 16; i++) begin
      logic [3:0] place;
      place = 4'(i) - u_out.read_ptr;
      if ({1'b0, place} < u_out.fill) begin
        buffered_rows = buffered_rows + 10'(u_out.fifo[i][32]);
      end
    end

    in_flight = 10'(u_checker.u_upconv.u1_valid) + 10'(u_checker.u_upconv.u2_valid)
              + 10'(u_checker.u_upconv.u3_valid) + 10'(u_checker.c1_valid)
              + 10'(u_classifier.c3_valid) + 10'(u_classifier.c4_valid) + 10'(u_classifier.c5_valid)
              + 10'(u_classifier.c6_valid) + 10'(u_classifier.c7_valid) + 10'(pix_valid)
              + 10'(u_out.fill) + 10'(u_out.occ_valid);

    rows_open = 10'(row_start) + 10'(row_active)
              + 10'(u_checker.u_upconv.u1_valid && u_checker.u_upconv.u1_last)
              + 10'(u_checker.u_upconv.u2_valid && u_checker.u_upconv.u2_last)
              + 10'(u_checker.u_upconv.u3_valid && u_checker.u_upconv.u3_last)
              + 10'(u_checker.c1_valid && u_checker.c1_row_last)
              + 10'(u_classifier.c3_valid && u_classifier.c3_row_last)
              + 10'(u_classifier.c4_valid && u_classifier.c4_row_last)
              + 10'(u_classifier.c5_valid && u_classifier.c5_row_last)
              + 10'(u_classifier.c6_valid && u_classifier.c6_row_last)
              + 10'(u_classifier.c7_valid && u_classifier.c7_row_last)
              + 10'(pix_valid && pix_row_last)
              + buffered_rows
              + 10'(u_out.occ_valid && u_out.out_row_last);
  end

  always_comb begin
    assert (10'(u_out.credits) + in_flight == 10'd17);
    if (credit_ok) assert (u_out.credits != '0);
    assert (u_out.fill <= 5'd16);
    assert (u_out.write_ptr == 4'(u_out.read_ptr + u_out.fill[3:0]));
    assert (!(row_start && row_active));
    assert (10'(u_classifier.rows_started) == 10'(chk_done) + rows_open);
  end
`endif

  // REACH
  // A whole row is 64 groups or more, which is deeper than a cover trace can reach in this model. The
  // reach task asserts instead that no beat leaves the output register, and must fail.
`ifdef REACH
  always_comb begin
    if (rst_n) assert (!u_out.pop);
  end
`endif

endmodule

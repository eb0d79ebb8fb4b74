// Top level of the motion-occlusion classifier with both directions, the register port and the clocks.
module occ_top
  import occ_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // forward field stream
  input  logic        fwd_valid,
  output logic        fwd_ready,
  input  logic [31:0] fwd_data,

  // backward field stream
  input  logic        bwd_valid,
  output logic        bwd_ready,
  input  logic [31:0] bwd_data,

  // class stream
  output logic        occ_valid,
  input  logic        occ_ready,
  output logic [31:0] occ_data,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int INC_W = $clog2(LANES + 1);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // RESET AND CLOCK GATES
  logic core_rst_n;
  logic fwd_busy;
  logic bwd_busy;
  logic fwd_clk;
  logic bwd_clk;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  clock_gate u_cg_fwd (
    .clk         (clk),
    .enable      (fwd_busy),
    .test_enable (scan_en),
    .gated_clk   (fwd_clk)
  );

  clock_gate u_cg_bwd (
    .clk         (clk),
    .enable      (bwd_busy),
    .test_enable (scan_en),
    .gated_clk   (bwd_clk)
  );

  // REGISTERS AND FRAME CONTROL
  cfg_t       shadow;
  logic       cfg_valid;
  status_t    status;
  logic       status_send;
  cfg_t       act;
  logic       frame_start;
  logic [1:0] clear_done;
  logic [7:0] fwd_wr_done;
  logic [7:0] bwd_wr_done;
  logic [7:0] fwd_prj_done;
  logic [7:0] bwd_prj_done;
  logic [7:0] chk_done;
  logic [7:0] fwd_wr_limit;
  logic [7:0] bwd_wr_limit;
  logic [7:0] fwd_prj_limit;
  logic [7:0] bwd_prj_limit;
  logic [7:0] chk_limit;
  logic [INC_W-1:0] degraded_inc;
  logic [INC_W-1:0] fwd_dropped_inc;
  logic [INC_W-1:0] bwd_dropped_inc;

  ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hmastlock   (hmastlock),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_n_async (rst_n),
    .shadow      (shadow),
    .cfg_valid   (cfg_valid),
    .status      (status),
    .status_send (status_send)
  );

  frame_ctrl u_frame_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .shadow          (shadow),
    .cfg_valid       (cfg_valid),
    .clear_done      (clear_done),
    .act             (act),
    .frame_start     (frame_start),
    .frame_active    (),
    .fwd_wr_done     (fwd_wr_done),
    .bwd_wr_done     (bwd_wr_done),
    .fwd_prj_done    (fwd_prj_done),
    .bwd_prj_done    (bwd_prj_done),
    .chk_done        (chk_done),
    .fwd_wr_limit    (fwd_wr_limit),
    .bwd_wr_limit    (bwd_wr_limit),
    .fwd_prj_limit   (fwd_prj_limit),
    .bwd_prj_limit   (bwd_prj_limit),
    .chk_limit       (chk_limit),
    .streams_open    (fwd_ready || bwd_ready),
    .degraded_inc    (degraded_inc),
    .fwd_dropped_inc (fwd_dropped_inc),
    .bwd_dropped_inc (bwd_dropped_inc),
    .status          (status),
    .status_send     (status_send),
    .fwd_busy        (fwd_busy),
    .bwd_busy        (bwd_busy)
  );

  // FIELD WRITERS
  logic        fwd_wr_req;
  logic        fwd_wr_bank;
  logic [8:0]  fwd_wr_addr;
  logic [63:0] fwd_wr_data;
  logic        fwd_wr_gnt;
  logic        bwd_wr_req;
  logic        bwd_wr_bank;
  logic [8:0]  bwd_wr_addr;
  logic [63:0] bwd_wr_data;
  logic        bwd_wr_gnt;

  field_writer u_fwd_writer (
    .clk         (fwd_clk),
    .rst_n       (core_rst_n),
    .act         (act),
    .frame_start (frame_start),
    .row_limit   (fwd_wr_limit),
    .rows_done   (fwd_wr_done),
    .in_valid    (fwd_valid),
    .in_ready    (fwd_ready),
    .in_data     (fwd_data),
    .wr_req      (fwd_wr_req),
    .wr_bank     (fwd_wr_bank),
    .wr_addr     (fwd_wr_addr),
    .wr_data     (fwd_wr_data),
    .wr_gnt      (fwd_wr_gnt)
  );

  field_writer u_bwd_writer (
    .clk         (bwd_clk),
    .rst_n       (core_rst_n),
    .act         (act),
    .frame_start (frame_start),
    .row_limit   (bwd_wr_limit),
    .rows_done   (bwd_wr_done),
    .in_valid    (bwd_valid),
    .in_ready    (bwd_ready),
    .in_data     (bwd_data),
    .wr_req      (bwd_wr_req),
    .wr_bank     (bwd_wr_bank),
    .wr_addr     (bwd_wr_addr),
    .wr_data     (bwd_wr_data),
    .wr_gnt      (bwd_wr_gnt)
  );

  // FIELD BANKS
  // Each field serves its own upconverters and the opposite direction's checker.
  logic [1:0]             fwd_pu_req;
  logic [1:0][8:0]        fwd_pu_addr;
  logic [1:0]             fwd_pu_gnt;
  logic [1:0]             fwd_cu_req;
  logic [1:0][8:0]        fwd_cu_addr;
  logic [1:0]             fwd_cu_gnt;
  logic [1:0][63:0]       fwd_rd_data;
  logic [1:0]             bwd_pu_req;
  logic [1:0][8:0]        bwd_pu_addr;
  logic [1:0]             bwd_pu_gnt;
  logic [1:0]             bwd_cu_req;
  logic [1:0][8:0]        bwd_cu_addr;
  logic [1:0]             bwd_cu_gnt;
  logic [1:0][63:0]       bwd_rd_data;

  // reads of the forward checker in the backward field, and the reverse
  logic [1:0]             fwd_op_req;
  logic [1:0][8:0]        fwd_op_addr;
  logic [LANES-1:0]       fwd_op_take;
  logic [LANES-1:0]       fwd_op_bank;
  logic [LANES-1:0][1:0]  fwd_op_sel;
  logic                   fwd_op_gnt;
  vec_t [LANES-1:0]       fwd_op_vec;
  logic [LANES-1:0]       fwd_op_vec_valid;
  logic [1:0]             bwd_op_req;
  logic [1:0][8:0]        bwd_op_addr;
  logic [LANES-1:0]       bwd_op_take;
  logic [LANES-1:0]       bwd_op_bank;
  logic [LANES-1:0][1:0]  bwd_op_sel;
  logic                   bwd_op_gnt;
  vec_t [LANES-1:0]       bwd_op_vec;
  logic [LANES-1:0]       bwd_op_vec_valid;

  field_mem u_fwd_field (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_req       (fwd_wr_req),
    .wr_bank      (fwd_wr_bank),
    .wr_addr      (fwd_wr_addr),
    .wr_data      (fwd_wr_data),
    .wr_gnt       (fwd_wr_gnt),
    .pu_req       (fwd_pu_req),
    .pu_addr      (fwd_pu_addr),
    .pu_gnt       (fwd_pu_gnt),
    .cu_req       (fwd_cu_req),
    .cu_addr      (fwd_cu_addr),
    .cu_gnt       (fwd_cu_gnt),
    .rd_data      (fwd_rd_data),
    .op_req       (bwd_op_req),
    .op_addr      (bwd_op_addr),
    .op_take      (bwd_op_take),
    .op_bank      (bwd_op_bank),
    .op_sel       (bwd_op_sel),
    .op_gnt       (bwd_op_gnt),
    .op_vec       (bwd_op_vec),
    .op_vec_valid (bwd_op_vec_valid)
  );

  field_mem u_bwd_field (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_req       (bwd_wr_req),
    .wr_bank      (bwd_wr_bank),
    .wr_addr      (bwd_wr_addr),
    .wr_data      (bwd_wr_data),
    .wr_gnt       (bwd_wr_gnt),
    .pu_req       (bwd_pu_req),
    .pu_addr      (bwd_pu_addr),
    .pu_gnt       (bwd_pu_gnt),
    .cu_req       (bwd_cu_req),
    .cu_addr      (bwd_cu_addr),
    .cu_gnt       (bwd_cu_gnt),
    .rd_data      (bwd_rd_data),
    .op_req       (fwd_op_req),
    .op_addr      (fwd_op_addr),
    .op_take      (fwd_op_take),
    .op_bank      (fwd_op_bank),
    .op_sel       (fwd_op_sel),
    .op_gnt       (fwd_op_gnt),
    .op_vec       (fwd_op_vec),
    .op_vec_valid (fwd_op_vec_valid)
  );

  // PROJECTORS AND HIT MAPS
  logic [1:0]                    fwd_hit_req;
  logic [1:0][8:0]               fwd_hit_addr;
  logic [1:0][3:0][INC_W-1:0]    fwd_hit_inc;
  logic                          fwd_hit_gnt;
  logic                          fwd_merge_busy;
  logic                          fwd_clear_req;
  logic [3:0]                    fwd_clear_slot;
  logic                          fwd_clear_busy;
  logic                          fwd_mark_req;
  logic [3:0]                    fwd_mark_slot;
  logic [1:0]                    bwd_hit_req;
  logic [1:0][8:0]               bwd_hit_addr;
  logic [1:0][3:0][INC_W-1:0]    bwd_hit_inc;
  logic                          bwd_hit_gnt;
  logic                          bwd_merge_busy;
  logic                          bwd_clear_req;
  logic [3:0]                    bwd_clear_slot;
  logic                          bwd_clear_busy;
  logic                          bwd_mark_req;
  logic [3:0]                    bwd_mark_slot;

  logic [1:0]                    cl_req;
  logic [1:0][8:0]               cl_addr;
  logic [1:0][31:0]              fwd_cl_data;
  logic [1:0][31:0]              bwd_cl_data;
  logic [HIT_SLOTS-1:0]          fwd_row_mark;
  logic [HIT_SLOTS-1:0]          bwd_row_mark;

  projector u_fwd_projector (
    .clk          (fwd_clk),
    .rst_n        (core_rst_n),
    .act          (act),
    .frame_start  (frame_start),
    .row_limit    (fwd_prj_limit),
    .rows_done    (fwd_prj_done),
    .fr_req       (fwd_pu_req),
    .fr_addr      (fwd_pu_addr),
    .fr_gnt       (fwd_pu_gnt),
    .fr_data      (fwd_rd_data),
    .dropped_inc  (fwd_dropped_inc),
    .hit_req      (fwd_hit_req),
    .hit_addr     (fwd_hit_addr),
    .hit_inc      (fwd_hit_inc),
    .hit_gnt      (fwd_hit_gnt),
    .merge_busy   (fwd_merge_busy),
    .clear_req    (fwd_clear_req),
    .clear_slot   (fwd_clear_slot),
    .clear_busy   (fwd_clear_busy),
    .mark_req     (fwd_mark_req),
    .mark_slot    (fwd_mark_slot)
  );

  projector u_bwd_projector (
    .clk          (bwd_clk),
    .rst_n        (core_rst_n),
    .act          (act),
    .frame_start  (frame_start),
    .row_limit    (bwd_prj_limit),
    .rows_done    (bwd_prj_done),
    .fr_req       (bwd_pu_req),
    .fr_addr      (bwd_pu_addr),
    .fr_gnt       (bwd_pu_gnt),
    .fr_data      (bwd_rd_data),
    .dropped_inc  (bwd_dropped_inc),
    .hit_req      (bwd_hit_req),
    .hit_addr     (bwd_hit_addr),
    .hit_inc      (bwd_hit_inc),
    .hit_gnt      (bwd_hit_gnt),
    .merge_busy   (bwd_merge_busy),
    .clear_req    (bwd_clear_req),
    .clear_slot   (bwd_clear_slot),
    .clear_busy   (bwd_clear_busy),
    .mark_req     (bwd_mark_req),
    .mark_slot    (bwd_mark_slot)
  );

  hitmap u_fwd_hitmap (
    .clk          (fwd_clk),
    .rst_n        (core_rst_n),
    .cl_req       (cl_req),
    .cl_addr      (cl_addr),
    .cl_data      (fwd_cl_data),
    .row_mark     (fwd_row_mark),
    .clear_done   (clear_done[0]),
    .hit_req      (fwd_hit_req),
    .hit_addr     (fwd_hit_addr),
    .hit_inc      (fwd_hit_inc),
    .hit_gnt      (fwd_hit_gnt),
    .merge_busy   (fwd_merge_busy),
    .clear_req    (fwd_clear_req),
    .clear_slot   (fwd_clear_slot),
    .clear_busy   (fwd_clear_busy),
    .mark_req     (fwd_mark_req),
    .mark_slot    (fwd_mark_slot)
  );

  hitmap u_bwd_hitmap (
    .clk          (bwd_clk),
    .rst_n        (core_rst_n),
    .cl_req       (cl_req),
    .cl_addr      (cl_addr),
    .cl_data      (bwd_cl_data),
    .row_mark     (bwd_row_mark),
    .clear_done   (clear_done[1]),
    .hit_req      (bwd_hit_req),
    .hit_addr     (bwd_hit_addr),
    .hit_inc      (bwd_hit_inc),
    .hit_gnt      (bwd_hit_gnt),
    .merge_busy   (bwd_merge_busy),
    .clear_req    (bwd_clear_req),
    .clear_slot   (bwd_clear_slot),
    .clear_busy   (bwd_clear_busy),
    .mark_req     (bwd_mark_req),
    .mark_slot    (bwd_mark_slot)
  );

  // CHECKERS
  logic                   row_start;
  logic [7:0]             row;
  logic [1:0]             row_active;
  logic [1:0]             issue_ready;
  logic                   advance;
  logic                   issue;
  logic                   credit_ok;
  logic                   budget_left;
  logic [1:0]             done;
  logic [1:0]             grp_valid;
  logic [1:0]             grp_first;
  logic [1:0]             grp_conflict;
  logic [10:0]            grp_x;
  logic                   grp_row_first;
  logic                   grp_row_last;
  logic [1:0]             res_valid;
  logic [LANES-1:0][9:0]  fwd_error;
  logic [LANES-1:0]       fwd_fail;
  logic [LANES-1:0]       fwd_degraded;
  logic [LANES-1:0][9:0]  bwd_error;
  logic [LANES-1:0]       bwd_fail;
  logic [LANES-1:0]       bwd_degraded;

  rt_checker u_fwd_checker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act           (act),
    .frame_start   (frame_start),
    .row_start     (row_start),
    .row           (row),
    .row_active    (row_active[0]),
    .issue_ready   (issue_ready[0]),
    .advance       (advance),
    .issue         (issue),
    .cu_req        (fwd_cu_req),
    .cu_addr       (fwd_cu_addr),
    .cu_gnt        (fwd_cu_gnt),
    .cu_data       (fwd_rd_data),
    .op_req        (fwd_op_req),
    .op_addr       (fwd_op_addr),
    .op_take       (fwd_op_take),
    .op_bank       (fwd_op_bank),
    .op_sel        (fwd_op_sel),
    .op_gnt        (fwd_op_gnt),
    .op_vec        (fwd_op_vec),
    .op_vec_valid  (fwd_op_vec_valid),
    .budget_left   (budget_left),
    .done          (done[0]),
    .grp_valid     (grp_valid[0]),
    .grp_first     (grp_first[0]),
    .grp_conflict  (grp_conflict[0]),
    .grp_x         (grp_x),
    .grp_row_first (grp_row_first),
    .grp_row_last  (grp_row_last),
    .res_valid     (res_valid[0]),
    .res_error     (fwd_error),
    .res_fail      (fwd_fail),
    .res_degraded  (fwd_degraded)
  );

  rt_checker u_bwd_checker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act           (act),
    .frame_start   (frame_start),
    .row_start     (row_start),
    .row           (row),
    .row_active    (row_active[1]),
    .issue_ready   (issue_ready[1]),
    .advance       (advance),
    .issue         (issue),
    .cu_req        (bwd_cu_req),
    .cu_addr       (bwd_cu_addr),
    .cu_gnt        (bwd_cu_gnt),
    .cu_data       (bwd_rd_data),
    .op_req        (bwd_op_req),
    .op_addr       (bwd_op_addr),
    .op_take       (bwd_op_take),
    .op_bank       (bwd_op_bank),
    .op_sel        (bwd_op_sel),
    .op_gnt        (bwd_op_gnt),
    .op_vec        (bwd_op_vec),
    .op_vec_valid  (bwd_op_vec_valid),
    .budget_left   (budget_left),
    .done          (done[1]),
    .grp_valid     (grp_valid[1]),
    .grp_first     (grp_first[1]),
    .grp_conflict  (grp_conflict[1]),
    .grp_x         (),
    .grp_row_first (),
    .grp_row_last  (),
    .res_valid     (res_valid[1]),
    .res_error     (bwd_error),
    .res_fail      (bwd_fail),
    .res_degraded  (bwd_degraded)
  );

  // CLASSIFIER AND OUTPUT
  logic                  pix_valid;
  logic [LANES-1:0][7:0] pix_data;
  logic                  pix_row_last;

  classifier u_classifier (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act           (act),
    .frame_start   (frame_start),
    .row_limit     (chk_limit),
    .row_start     (row_start),
    .row           (row),
    .row_active    (row_active),
    .issue_ready   (issue_ready),
    .credit_ok     (credit_ok),
    .advance       (advance),
    .issue         (issue),
    .done          (done),
    .grp_valid     (grp_valid),
    .grp_first     (grp_first),
    .grp_conflict  (grp_conflict),
    .grp_x         (grp_x),
    .grp_row_first (grp_row_first),
    .grp_row_last  (grp_row_last),
    .budget_left   (budget_left),
    .res_valid     (res_valid),
    .fwd_error     (fwd_error),
    .fwd_fail      (fwd_fail),
    .fwd_degraded  (fwd_degraded),
    .bwd_error     (bwd_error),
    .bwd_fail      (bwd_fail),
    .bwd_degraded  (bwd_degraded),
    .cl_req        (cl_req),
    .cl_addr       (cl_addr),
    .fwd_cl_data   (fwd_cl_data),
    .bwd_cl_data   (bwd_cl_data),
    .fwd_row_mark  (fwd_row_mark),
    .bwd_row_mark  (bwd_row_mark),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_row_last  (pix_row_last),
    .degraded_inc  (degraded_inc)
  );

  occ_out u_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_start  (frame_start),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_row_last (pix_row_last),
    .issue        (issue),
    .advance      (advance),
    .credit_ok    (credit_ok),
    .occ_valid    (occ_valid),
    .occ_ready    (occ_ready),
    .occ_data     (occ_data),
    .rows_done    (chk_done)
  );

endmodule

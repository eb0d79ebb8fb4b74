// Lockstep control of the checker pipeline, conflict budget, hit-word fetch and the class of each pixel.
module classifier
  import occ_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  cfg_t                          act,
  input  logic                          frame_start,
  input  logic [7:0]                    row_limit,

  // checker rows and issue, index 0 forward, 1 backward
  output logic                          row_start,
  output logic [7:0]                    row,
  input  logic [1:0]                    row_active,
  input  logic [1:0]                    issue_ready,
  input  logic                          credit_ok,
  output logic                          advance,
  output logic                          issue,

  // pixel group in C2
  input  logic [1:0]                    done,
  input  logic [1:0]                    grp_valid,
  input  logic [1:0]                    grp_first,
  input  logic [1:0]                    grp_conflict,
  input  logic [10:0]                   grp_x,
  input  logic                          grp_row_first,
  input  logic                          grp_row_last,
  output logic                          budget_left,

  // round-trip results in C6
  input  logic [1:0]                    res_valid,
  input  logic [LANES-1:0][9:0]         fwd_error,
  input  logic [LANES-1:0]              fwd_fail,
  input  logic [LANES-1:0]              fwd_degraded,
  input  logic [LANES-1:0][9:0]         bwd_error,
  input  logic [LANES-1:0]              bwd_fail,
  input  logic [LANES-1:0]              bwd_degraded,

  // hit maps, one read serves both
  output logic [1:0]                    cl_req,
  output logic [1:0][8:0]               cl_addr,
  input  logic [1:0][31:0]              fwd_cl_data,
  input  logic [1:0][31:0]              bwd_cl_data,
  input  logic [HIT_SLOTS-1:0]          fwd_row_mark,
  input  logic [HIT_SLOTS-1:0]          bwd_row_mark,

  // classes to the packer
  output logic                          pix_valid,
  output logic [LANES-1:0][7:0]         pix_data,
  output logic                          pix_row_last,
  output logic [$clog2(LANES+1)-1:0]    degraded_inc
);

  logic group_valid;
  logic group_first;

  assign group_valid = grp_valid[0];
  assign group_first = grp_first[0];

  // ROW START
  logic [7:0] rows_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_started <= '0;
      row_start <= 1'b0;
      row <= '0;
    end else if (frame_start) begin
      rows_started <= '0;
      row_start <= 1'b0;
    end else if ((row_active == 2'b00) && !row_start && (rows_started < row_limit)) begin
      rows_started <= rows_started + 8'd1;
      row_start <= 1'b1;
      row <= rows_started;
    end else begin
      row_start <= 1'b0;
    end
  end

  // LOCKSTEP ISSUE
  assign advance = &done;
  assign issue = advance && (&issue_ready) && credit_ok;

  // CONFLICT BUDGET
  // A row's count starts at its first group, and only a group's first cycle in C2 may use a unit.
  logic [15:0] budget_used;
  logic [15:0] budget_base;
  logic [15:0] budget_count;
  logic        budget_left_q;
  logic        budget_use;

  assign budget_left = grp_row_first ? (act.chk_budget != '0) : budget_left_q;
  assign budget_base = grp_row_first ? '0 : budget_used;
  assign budget_use = (grp_conflict != 2'b00) && budget_left;
  assign budget_count = budget_base + 16'(budget_use);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_used <= '0;
      budget_left_q <= 1'b0;
    end else if (group_valid && group_first) begin
      budget_used <= budget_count;
      budget_left_q <= budget_count < act.chk_budget;
    end
  end

  // HIT-WORD FETCH
  // The word of a column group is read as the group's first pixels leave C2 and lands in C5,
  // just before they are classified. Both hit maps use the same bank and address.
  logic       leave;
  logic [3:0] own_slot;
  logic       own_parity;
  logic [3:0] leave_slot;
  logic       leave_parity;
  logic       leave_fetch;
  logic       leave_bank;
  logic [8:0] fetch_addr;

  assign leave = advance && group_valid;
  assign leave_fetch = (grp_x[4:0] == '0);

  always_comb begin
    leave_slot = own_slot;
    leave_parity = own_parity;
    if (grp_row_first) begin
      leave_parity = !own_parity;
      if (own_slot == 4'(HIT_SLOTS - 1)) begin
        leave_slot = '0;
      end else begin
        leave_slot = own_slot + 4'd1;
      end
    end
  end

  assign leave_bank = grp_x[5] ^ leave_parity;

  // Starts one row before row 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_slot <= 4'(HIT_SLOTS - 1);
      own_parity <= 1'b1;
    end else if (frame_start) begin
      own_slot <= 4'(HIT_SLOTS - 1);
      own_parity <= 1'b1;
    end else if (leave) begin
      own_slot <= leave_slot;
      own_parity <= leave_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_req <= '0;
    end else begin
      cl_req[0] <= leave && leave_fetch && !leave_bank;
      cl_req[1] <= leave && leave_fetch && leave_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (leave && leave_fetch) begin
      fetch_addr <= 9'(leave_slot * 9'd30) + 9'(grp_x[10:6]);
    end
  end

  assign cl_addr[0] = fetch_addr;
  assign cl_addr[1] = fetch_addr;

  // GROUP INFO C3 TO C6
  logic       c3_valid;
  logic       c4_valid;
  logic       c5_valid;
  logic       c6_valid;
  logic       c4_fetch;
  logic       c5_fetch;
  logic       c3_bank;
  logic       c4_bank;
  logic       c5_bank;
  logic [1:0] c3_block;
  logic [1:0] c4_block;
  logic [1:0] c5_block;
  logic [1:0] c6_block;
  logic [3:0] c3_slot;
  logic [3:0] c4_slot;
  logic [3:0] c5_slot;
  logic [3:0] c6_slot;
  logic       c3_row_last;
  logic       c4_row_last;
  logic       c5_row_last;
  logic       c6_row_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c4_fetch <= 1'b0;
      c5_fetch <= 1'b0;
    end else begin
      c3_valid <= leave;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c4_fetch <= cl_req != 2'b00;
      c5_fetch <= c4_fetch;
    end
  end

  always_ff @(posedge clk) begin
    c3_bank <= leave_bank;
    c3_block <= grp_x[4:3];
    c3_slot <= leave_slot;
    c3_row_last <= grp_row_last;
    c4_bank <= c3_bank;
    c4_block <= c3_block;
    c4_slot <= c3_slot;
    c4_row_last <= c3_row_last;
    c5_bank <= c4_bank;
    c5_block <= c4_block;
    c5_slot <= c4_slot;
    c5_row_last <= c4_row_last;
    c6_block <= c5_block;
    c6_slot <= c5_slot;
    c6_row_last <= c5_row_last;
  end

  // Hit words of the group in C6
  logic [31:0] fwd_hits;
  logic [31:0] bwd_hits;

  always_ff @(posedge clk) begin
    if (c5_fetch) begin
      fwd_hits <= fwd_cl_data[c5_bank];
      bwd_hits <= bwd_cl_data[c5_bank];
    end
  end

  // C6 CLASS AND ERROR
  logic [7:0]       fwd_count;
  logic [7:0]       bwd_count;
  logic [15:0]      marks;
  logic             marked;
  logic [LANES-1:0] fwd_ok;
  logic [LANES-1:0] bwd_ok;
  logic [LANES-1:0] covered;
  logic [LANES-1:0] uncovered;
  logic [LANES-1:0] degraded;
  logic [5:0]       fwd_clip [LANES];
  logic [5:0]       bwd_clip [LANES];
  logic [5:0]       pixel_error [LANES];
  logic [1:0]       pixel_class [LANES];
  logic [$clog2(LANES+1)-1:0] degraded_count;

  assign fwd_count = fwd_hits[8*c6_block +: 8];
  assign bwd_count = bwd_hits[8*c6_block +: 8];
  assign marks = 16'(fwd_row_mark | bwd_row_mark);
  assign marked = marks[c6_slot];

  always_comb begin
    degraded_count = '0;
    for (int l = 0; l < LANES; l++) begin
      fwd_ok[l] = !fwd_fail[l] && (fwd_error[l] <= act.thr_fwd);
      bwd_ok[l] = !bwd_fail[l] && (bwd_error[l] <= act.thr_bwd);
      covered[l] = !fwd_ok[l] && (bwd_count < act.hit_min);
      uncovered[l] = !bwd_ok[l] && (fwd_count < act.hit_min);
      degraded[l] = fwd_degraded[l] || bwd_degraded[l] || marked;
      if (fwd_fail[l] || (fwd_error[l] > 10'd63)) begin
        fwd_clip[l] = 6'd63;
      end else begin
        fwd_clip[l] = fwd_error[l][5:0];
      end
      if (bwd_fail[l] || (bwd_error[l] > 10'd63)) begin
        bwd_clip[l] = 6'd63;
      end else begin
        bwd_clip[l] = bwd_error[l][5:0];
      end
      if (degraded[l]) begin
        pixel_error[l] = 6'd63;
        pixel_class[l] = 2'd3;
      end else begin
        pixel_error[l] = (fwd_clip[l] > bwd_clip[l]) ? fwd_clip[l] : bwd_clip[l];
        if (fwd_ok[l] && bwd_ok[l]) begin
          pixel_class[l] = 2'd0;
        end else if (covered[l] && !uncovered[l]) begin
          pixel_class[l] = 2'd1;
        end else if (uncovered[l] && !covered[l]) begin
          pixel_class[l] = 2'd2;
        end else begin
          pixel_class[l] = 2'd3;
        end
      end
      degraded_count = degraded_count + ($clog2(LANES+1))'(degraded[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      degraded_inc <= '0;
    end else begin
      pix_valid <= c6_valid;
      degraded_inc <= c6_valid ? degraded_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      pix_data[l] <= {pixel_error[l], pixel_class[l]};
    end
    pix_row_last <= c6_row_last && c6_valid;
  end

  // LOCKSTEP CHECKS
  assert property (@(posedge clk) grp_valid[0] === grp_valid[1]);
  assert property (@(posedge clk) grp_first[0] === grp_first[1]);
  assert property (@(posedge clk) res_valid === {2{c6_valid}});

endmodule

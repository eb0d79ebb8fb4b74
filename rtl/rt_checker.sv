// Round-trip checker of one direction, from its upconverter to the error of each lane.
module rt_checker
  import occ_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  cfg_t                        act,
  input  logic                        frame_start,

  // upconverter control
  input  logic                        row_start,
  input  logic [7:0]                  row,
  output logic                        row_active,
  output logic                        issue_ready,
  input  logic                        advance,
  input  logic                        issue,

  // own field, checker upconverter port
  output logic [1:0]                  cu_req,
  output logic [1:0][8:0]             cu_addr,
  input  logic [1:0]                  cu_gnt,
  input  logic [1:0][63:0]            cu_data,

  // opposite field
  output logic [1:0]                  op_req,
  output logic [1:0][8:0]             op_addr,
  output logic [LANES-1:0]            op_take,
  output logic [LANES-1:0]            op_bank,
  output logic [LANES-1:0][1:0]       op_sel,
  input  logic                        op_gnt,
  input  vec_t [LANES-1:0]            op_vec,
  input  logic [LANES-1:0]            op_vec_valid,

  // lockstep control
  input  logic                        budget_left, // an extra cycle is left in the row's budget
  output logic                        done,        // C2 is empty or finishes this cycle
  output logic                        grp_valid,
  output logic                        grp_first,   // first cycle of the group in C2
  output logic                        grp_conflict,
  output logic [10:0]                 grp_x,
  output logic                        grp_row_first,
  output logic                        grp_row_last,

  // results
  output logic                        res_valid,
  output logic [LANES-1:0][9:0]       res_error,
  output logic [LANES-1:0]            res_fail,    // target outside the frame
  output logic [LANES-1:0]            res_degraded
);

  // UPCONVERTER
  logic                  up_valid;
  logic [10:0]           up_x;
  logic [10:0]           up_y;
  vec_t [LANES-1:0]      up_vec;
  logic                  up_row_last;

  vec_upconv u_upconv (
    .clk          (clk),
    .rst_n        (rst_n),
    .bw           (act.bw),
    .bh           (act.bh),
    .row_start    (row_start),
    .row          (row),
    .row_active   (row_active),
    .issue_ready  (issue_ready),
    .advance      (advance),
    .issue        (issue),
    .rd_req       (cu_req),
    .rd_addr      (cu_addr),
    .rd_gnt       (cu_gnt),
    .rd_data      (cu_data),
    .out_valid    (up_valid),
    .out_x        (up_x),
    .out_y        (up_y),
    .out_vec      (up_vec),
    .out_row_last (up_row_last)
  );

  // ROW SLOT TRACKING
  // Rows reach C1 in order, so the ring slot of the group's own row follows from the last one.
  logic [7:0]  track_row;
  logic [3:0]  track_slot;
  logic [7:0]  up_row;
  logic [3:0]  up_slot;
  logic        capture;

  assign up_row = up_y[10:3];
  assign capture = advance && up_valid;

  always_comb begin
    if (up_row == track_row) begin
      up_slot = track_slot;
    end else if (track_slot == 4'(FIELD_SLOTS - 1)) begin
      up_slot = '0;
    end else begin
      up_slot = track_slot + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_row <= '0;
      track_slot <= '0;
    end else if (frame_start) begin
      track_row <= '0;
      track_slot <= '0;
    end else if (capture) begin
      track_row <= up_row;
      track_slot <= up_slot;
    end
  end

  // C1 TARGETS
  logic signed [12:0]    target_x   [LANES];
  logic signed [7:0]     target_rel [LANES];
  logic signed [3:0]     row_step   [LANES];
  logic signed [8:0]     target_row [LANES];
  logic signed [4:0]     slot_sum   [LANES];
  logic [3:0]            target_slot[LANES];
  logic [LANES-1:0]      lane_inside;
  logic [LANES-1:0]      lane_bank;
  logic [LANES-1:0][8:0] lane_addr;
  logic [LANES-1:0][1:0] lane_sel;
  logic [LANES-1:0][9:0] lane_word;
  logic                  lane_conflict;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      target_x[l] = $signed({1'b0, up_x + 11'(l), 1'b1}) + 13'(up_vec[l].x);
      target_rel[l] = $signed({4'b0, up_y[2:0], 1'b1}) + 8'(up_vec[l].y);
      row_step[l] = 4'(target_rel[l] >>> 4);
      target_row[l] = $signed({1'b0, up_row}) + 9'(row_step[l]);
      slot_sum[l] = $signed({1'b0, up_slot}) + 5'(row_step[l]);
      if (slot_sum[l] < 0) begin
        target_slot[l] = 4'(slot_sum[l] + 5'sd12);
      end else if (slot_sum[l] >= 5'sd12) begin
        target_slot[l] = 4'(slot_sum[l] - 5'sd12);
      end else begin
        target_slot[l] = 4'(slot_sum[l]);
      end
      lane_inside[l] = (target_x[l] >= 0) && (target_x[l][11:4] < act.bw)
                       && (target_row[l] >= 0) && (target_row[l] < $signed({1'b0, act.bh}));
      lane_bank[l] = target_x[l][6] ^ up_row[0] ^ row_step[l][0];
      lane_addr[l] = 9'(target_slot[l] * 9'd30) + 9'(target_x[l][11:7]);
      lane_sel[l] = target_x[l][5:4];
      lane_word[l] = {row_step[l], target_x[l][11:6]};
    end
  end

  // Lanes needing different words of one bank
  always_comb begin
    lane_conflict = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        if (lane_inside[i] && lane_inside[j] && (lane_bank[i] == lane_bank[j])
            && (lane_word[i] != lane_word[j])) begin
          lane_conflict = 1'b1;
        end
      end
    end
  end

  // READ ROUND PLANNING
  // A round reads, in every bank, the word of the lowest lane still waiting for that bank, and
  // serves every lane that needs the same word.
  typedef struct packed {
    logic [1:0]       req;
    logic [1:0][8:0]  addr;
    logic [LANES-1:0] take;
  } round_t;

  function automatic round_t plan_round(input logic [LANES-1:0] lanes, input logic [LANES-1:0] bank,
                                        input logic [LANES-1:0][9:0] word,
                                        input logic [LANES-1:0][8:0] addr);
    round_t plan;
    logic [1:0][9:0] lead;
    plan = '0;
    lead = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l] && !plan.req[bank[l]]) begin
        plan.req[bank[l]] = 1'b1;
        plan.addr[bank[l]] = addr[l];
        lead[bank[l]] = word[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      plan.take[l] = lanes[l] && (word[l] == lead[bank[l]]);
    end
    return plan;
  endfunction

  // C1 REGISTER
  logic                  c1_valid;
  logic                  c1_first;
  logic                  c1_conflict;
  logic [LANES-1:0]      c1_need;
  logic [LANES-1:0]      c1_bank;
  logic [LANES-1:0][9:0] c1_word;
  logic [LANES-1:0][8:0] c1_addr;
  logic [LANES-1:0][1:0] c1_sel;
  vec_t [LANES-1:0]      c1_vec;
  logic [10:0]           c1_x;
  logic                  c1_row_first;
  logic                  c1_row_last;

  logic [LANES-1:0]      pending;
  logic [LANES-1:0]      pending_next;
  logic                  served_once;
  logic                  served_once_next;
  logic                  allow_q;
  logic                  allow;
  logic                  round_more;
  round_t                first_round;
  round_t                next_round;
  logic [1:0]            round_req;
  logic [1:0][8:0]       round_addr;
  logic [LANES-1:0]      round_take;

  assign first_round = plan_round(lane_inside, lane_bank, lane_word, lane_addr);
  assign next_round = plan_round(pending_next, c1_bank, c1_word, c1_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_first <= 1'b0;
      pending <= '0;
      served_once <= 1'b0;
      allow_q <= 1'b0;
      round_req <= '0;
      round_take <= '0;
    end else if (advance) begin
      c1_valid <= up_valid;
      c1_first <= up_valid;
      pending <= up_valid ? lane_inside : '0;
      served_once <= 1'b0;
      round_req <= up_valid ? first_round.req : '0;
      round_take <= up_valid ? first_round.take : '0;
    end else begin
      c1_first <= 1'b0;
      pending <= pending_next;
      served_once <= served_once_next;
      allow_q <= allow;
      round_req <= round_more ? next_round.req : '0;
      round_take <= round_more ? next_round.take : '0;
    end
  end

  always_ff @(posedge clk) begin
    round_addr <= advance ? first_round.addr : next_round.addr;
    if (advance) begin
      c1_conflict <= lane_conflict;
      c1_need <= lane_inside;
      c1_bank <= lane_bank;
      c1_word <= lane_word;
      c1_addr <= lane_addr;
      c1_sel <= lane_sel;
      c1_vec <= up_vec;
      c1_x <= up_x;
      c1_row_first <= (up_x == '0) && (up_y[2:0] == '0);
      c1_row_last <= up_row_last;
    end
  end

  assign grp_valid = c1_valid;
  assign grp_first = c1_first;
  assign grp_conflict = c1_conflict;
  assign grp_x = c1_x;
  assign grp_row_first = c1_row_first;
  assign grp_row_last = c1_row_last;

  // C2 OPPOSITE READ
  // The request of each round is a register, so the banks see it through their arbiter only.
  // Rounds after the first need the row's budget, decided in the group's first cycle.
  assign op_req = round_req;
  assign op_addr = round_addr;
  assign op_take = round_take;
  assign op_bank = c1_bank;
  assign op_sel = c1_sel;

  assign allow = c1_first ? budget_left : allow_q;
  assign pending_next = op_gnt ? (pending & ~round_take) : pending;
  assign served_once_next = served_once || op_gnt;
  assign round_more = (pending_next != '0) && (!served_once_next || allow);
  assign done = !c1_valid || (pending_next == '0) || (served_once_next && !allow);

  // C3 AND C4 CARRY
  logic                  c2_valid;
  vec_t [LANES-1:0]      c2_vec;
  logic [LANES-1:0]      c2_fail;
  logic [LANES-1:0]      c2_degraded;
  logic                  c3_valid;
  vec_t [LANES-1:0]      c3_vec;
  logic [LANES-1:0]      c3_fail;
  logic [LANES-1:0]      c3_degraded;
  logic                  c4_valid;
  vec_t [LANES-1:0]      c4_vec;
  logic [LANES-1:0]      c4_fail;
  logic [LANES-1:0]      c4_degraded;
  vec_t [LANES-1:0]      c4_opposite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
    end else begin
      c2_valid <= advance && c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c2_vec <= c1_vec;
      c2_fail <= ~c1_need;
      c2_degraded <= pending_next;
    end
    c3_vec <= c2_vec;
    c3_fail <= c2_fail;
    c3_degraded <= c2_degraded;
    c4_vec <= c3_vec;
    c4_fail <= c3_fail;
    c4_degraded <= c3_degraded;
  end

  // Each round's words land here two cycles after its grant, lane by lane.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (op_vec_valid[l]) begin
        c4_opposite[l] <= op_vec[l];
      end
    end
  end

  // C5 SUM AND L1 NORM
  logic signed [9:0] sum_x [LANES];
  logic signed [7:0] sum_y [LANES];
  logic [9:0]        abs_x [LANES];
  logic [7:0]        abs_y [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sum_x[l] = 10'(c4_vec[l].x) + 10'(c4_opposite[l].x);
      sum_y[l] = 8'(c4_vec[l].y) + 8'(c4_opposite[l].y);
      abs_x[l] = sum_x[l][9] ? 10'(-sum_x[l]) : 10'(sum_x[l]);
      abs_y[l] = sum_y[l][7] ? 8'(-sum_y[l]) : 8'(sum_y[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      res_error[l] <= abs_x[l] + 10'(abs_y[l]);
    end
    res_fail <= c4_fail;
    res_degraded <= c4_degraded;
  end

endmodule

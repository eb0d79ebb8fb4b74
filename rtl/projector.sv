// Projection of one field's pixels into the opposite frame's hit map, one block row at a time.
module projector
  import occ_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  cfg_t                                  act,
  input  logic                                  frame_start,
  input  logic [7:0]                            row_limit,
  output logic [7:0]                            rows_done,
  output logic [1:0]                            fr_req,
  output logic [1:0][8:0]                       fr_addr,
  input  logic [1:0]                            fr_gnt,
  input  logic [1:0][63:0]                      fr_data,
  output logic [$clog2(LANES+1)-1:0]            dropped_inc,
  output logic [1:0]                            hit_req,
  output logic [1:0][8:0]                       hit_addr,
  output logic [1:0][3:0][$clog2(LANES+1)-1:0]  hit_inc,
  input  logic                                  hit_gnt,
  input  logic                                  merge_busy,
  output logic                                  clear_req,
  output logic [3:0]                            clear_slot,
  input  logic                                  clear_busy,
  output logic                                  mark_req,
  output logic [3:0]                            mark_slot
);

  localparam int INC_W = $clog2(LANES + 1);

  // The conflict rule and the budget below are written for two lanes.
  if (LANES != 2) begin : g_lanes
    $error("projector supports two lanes only");
  end

  // ROW SEQUENCE

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN
  } state_t;

  state_t      state;
  logic [3:0]  row_slot;              // rows_done mod 11, the slot of the row in work
  logic [7:0]  clear_row;             // next row whose slot is cleared
  logic [3:0]  clear_row_slot;
  logic        row_start;
  logic        tail;                  // last pixel group of the row has left for the hit map
  logic        row_finished;
  logic [15:0] budget_remaining;
  logic        budget_left;
  logic        clear_wanted;

  logic        row_active, issue_ready, advance;
  logic        hold;
  logic        use_budget;

  always_comb begin
    clear_wanted = (9'(clear_row) <= 9'(rows_done) + 9'd4) && (clear_row < act.bh);
    row_finished = (state == RUN) && tail && (hit_req == 2'b00) && !merge_busy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rows_done <= '0;
      row_slot <= '0;
      clear_row <= '0;
      clear_row_slot <= '0;
      clear_req <= 1'b0;
      clear_slot <= '0;
      row_start <= 1'b0;
      budget_remaining <= '0;
      budget_left <= 1'b0;
    end else begin
      clear_req <= 1'b0;
      row_start <= 1'b0;
      if (frame_start) begin
        state <= IDLE;
        rows_done <= '0;
        row_slot <= '0;
        clear_row <= '0;
        clear_row_slot <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (rows_done < row_limit) begin
              state <= CLEAR;
            end
          end
          CLEAR: begin
            if (!clear_busy) begin
              if (clear_wanted) begin
                clear_req <= 1'b1;
                clear_slot <= clear_row_slot;
                clear_row <= clear_row + 8'd1;
                clear_row_slot <= (clear_row_slot == 4'(HIT_SLOTS - 1)) ? 4'd0 : clear_row_slot + 4'd1;
              end else begin
                row_start <= 1'b1;
                state <= RUN;
              end
            end
          end
          RUN: begin
            if (row_finished) begin
              rows_done <= rows_done + 8'd1;
              row_slot <= (row_slot == 4'(HIT_SLOTS - 1)) ? 4'd0 : row_slot + 4'd1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end

      if (row_start) begin
        budget_remaining <= act.prj_budget;
        budget_left <= (act.prj_budget != 16'd0);
      end else if (use_budget) begin
        budget_remaining <= budget_remaining - 16'd1;
        budget_left <= (budget_remaining != 16'd1);
      end
    end
  end

  // UPCONVERSION

  logic             vec_valid, vec_row_last;
  logic [10:0]      vec_x, vec_y;
  vec_t [LANES-1:0] vec;

  assign advance = !hold;

  vec_upconv u_upconv (
    .clk          (clk),
    .rst_n        (rst_n),
    .bw           (act.bw),
    .bh           (act.bh),
    .row_start    (row_start),
    .row          (rows_done),
    .row_active   (row_active),
    .issue_ready  (issue_ready),
    .advance      (advance),
    .issue        (advance && issue_ready),
    .rd_req       (fr_req),
    .rd_addr      (fr_addr),
    .rd_gnt       (fr_gnt),
    .rd_data      (fr_data),
    .out_valid    (vec_valid),
    .out_x        (vec_x),
    .out_y        (vec_y),
    .out_vec      (vec),
    .out_row_last (vec_row_last)
  );

  // P1 TARGET

  logic                    target_valid, target_last;
  logic [LANES-1:0]        target_need;
  logic [LANES-1:0][7:0]   target_column;
  logic [LANES-1:0][3:0]   target_slot;
  logic [LANES-1:0]        target_parity;

  logic [LANES-1:0]        next_need;
  logic [LANES-1:0][7:0]   next_column;
  logic [LANES-1:0][3:0]   next_slot;
  logic [LANES-1:0]        next_parity;

  // Target rows are s-4 to s+4, so the slot follows from the row's own slot without a division.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [12:0] horizontal;
      logic signed [7:0]  vertical;
      logic signed [3:0]  row_step;
      logic signed [9:0]  target_row;
      logic signed [4:0]  slot_sum;
      logic               inside_x, inside_y;
      horizontal = $signed({1'b0, vec_x + 11'(l), 1'b1}) + 13'(vec[l].x);
      vertical = $signed({4'd0, vec_y[2:0], 1'b1}) + 8'(vec[l].y);
      row_step = vertical[7:4];
      target_row = $signed({2'b00, vec_y[10:3]}) + 10'(row_step);
      inside_x = !horizontal[12] && (horizontal[11:4] < act.bw);
      inside_y = !target_row[9] && (target_row[8:0] < 9'(act.bh));
      slot_sum = $signed({1'b0, row_slot}) + 5'(row_step);
      if (slot_sum < 0) begin
        slot_sum = slot_sum + 5'sd11;
      end else if (slot_sum >= 5'sd11) begin
        slot_sum = slot_sum - 5'sd11;
      end
      next_need[l] = inside_x && inside_y;
      next_column[l] = horizontal[11:4];
      next_slot[l] = slot_sum[3:0];
      next_parity[l] = target_row[0];
    end
  end

  // P2 WORDS AND CONFLICTS

  logic                    word_valid, word_last;
  logic                    word_split, word_phase;
  logic [LANES-1:0]        word_need;
  logic [LANES-1:0]        word_bank;
  logic [LANES-1:0][8:0]   word_addr;
  logic [LANES-1:0][1:0]   word_byte;

  logic                    conflict;
  logic                    drop;
  logic [LANES-1:0]        next_bank;
  logic [LANES-1:0][8:0]   next_addr;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_bank[l] = target_column[l][2] ^ target_parity[l];
      next_addr[l] = 9'({target_slot[l], 5'd0}) - 9'({target_slot[l], 1'b0}) + 9'(target_column[l][7:3]);
    end
    conflict = target_need[0] && target_need[1] && (next_bank[0] == next_bank[1])
            && ((target_slot[0] != target_slot[1]) || (target_column[0][7:3] != target_column[1][7:3]));
    drop = conflict && !budget_left;
    use_budget = !hold && target_valid && conflict && budget_left;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      word_valid <= 1'b0;
      word_phase <= 1'b0;
      dropped_inc <= '0;
      mark_req <= 1'b0;
    end else begin
      dropped_inc <= '0;
      mark_req <= 1'b0;
      if (!hold) begin
        target_valid <= vec_valid;
        word_valid <= target_valid;
        word_phase <= 1'b0;
        if (target_valid && drop) begin
          dropped_inc <= INC_W'(1);
          mark_req <= 1'b1;
        end
      end else if (hit_req == 2'b00 || hit_gnt) begin
        word_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      target_last <= vec_row_last;
      target_need <= next_need;
      target_column <= next_column;
      target_slot <= next_slot;
      target_parity <= next_parity;

      word_last <= target_last;
      word_split <= conflict && budget_left;
      word_need <= {target_need[1] && !drop, target_need[0]};
      word_bank <= next_bank;
      word_addr <= next_addr;
      for (int l = 0; l < LANES; l++) begin
        word_byte[l] <= target_column[l][1:0];
      end
      mark_slot <= target_slot[1];
    end
  end

  // R0 HIT REQUEST
  // A conflicting pair within the budget goes out lane 0 first and lane 1 in the next cycle.

  logic [LANES-1:0]                  serve;
  logic [1:0]                        request;
  logic [1:0][8:0]                   request_addr;
  logic [1:0][3:0][INC_W-1:0]        request_inc;
  logic                              stall;

  always_comb begin
    serve[0] = word_need[0] && !(word_split && word_phase);
    serve[1] = word_need[1] && !(word_split && !word_phase);
    for (int b = 0; b < 2; b++) begin
      request[b] = 1'b0;
      request_addr[b] = word_addr[1];
      request_inc[b] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (serve[l] && (word_bank[l] == 1'(b))) begin
          request[b] = 1'b1;
          request_addr[b] = word_addr[l];
          request_inc[b][word_byte[l]] = request_inc[b][word_byte[l]] + INC_W'(1);
        end
      end
    end
    stall = (hit_req != 2'b00) && !hit_gnt;
    hold = stall || (word_valid && word_split && !word_phase);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_req <= '0;
      tail <= 1'b0;
    end else begin
      if (!stall) begin
        hit_req <= word_valid ? request : 2'b00;
      end
      if (row_finished || frame_start) begin
        tail <= 1'b0;
      end else if (!hold && word_valid && word_last) begin
        tail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      hit_addr <= request_addr;
      hit_inc <= request_inc;
    end
  end

endmodule

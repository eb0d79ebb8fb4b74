// Bilinear upconversion of one field's block vectors to pixel vectors, one pixel group a cycle.
module vec_upconv
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             bw,
  input  logic [7:0]             bh,
  input  logic                   row_start,
  input  logic [7:0]             row,
  output logic                   row_active,
  output logic                   issue_ready,
  input  logic                   advance,
  input  logic                   issue,
  output logic [1:0]             rd_req,
  output logic [1:0][8:0]        rd_addr,
  input  logic [1:0]             rd_gnt,
  input  logic [1:0][63:0]       rd_data,
  output logic                   out_valid,
  output logic [10:0]            out_x,
  output logic [10:0]            out_y,
  output vec_t [LANES-1:0]       out_vec,
  output logic                   out_row_last
);

  localparam int STEPS = 32 / LANES;                 // pixel groups in one column group
  localparam int STEP_W = $clog2(STEPS);
  localparam int SHIFT = $clog2(LANES);

  // ROW SETUP

  function automatic logic [3:0] slot_of(input logic [7:0] value);
    logic [3:0] digits;
    logic [1:0] third;
    digits = 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    third = 2'(digits % 4'd3);
    return {third, value[1:0]};
  endfunction

  function automatic logic [8:0] base_of(input logic [3:0] slot);
    return ({slot, 5'd0}) - ({4'd0, slot, 1'b0});
  endfunction

  logic        setup;                 // bases are computed this cycle
  logic        first;                 // first fetch of the row is launched this cycle
  logic [7:0]  row_q;
  logic [3:0]  slot_b;
  logic [8:0]  base_a, base_b, base_c;
  logic        parity_a, parity_b;
  logic        single_upper, single_lower;
  logic [5:0]  last_group;

  logic [3:0]  slot_a_next, slot_c_next;
  logic        at_top, at_bottom;

  always_comb begin
    at_top = (row_q == 8'd0);
    at_bottom = (row_q == bh - 8'd1);
    slot_a_next = (slot_b == 4'd0) ? 4'd11 : slot_b - 4'd1;
    slot_c_next = (slot_b == 4'd11) ? 4'd0 : slot_b + 4'd1;
    if (at_top) slot_a_next = slot_b;
    if (at_bottom) slot_c_next = slot_b;
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_q <= row;
      slot_b <= slot_of(row);
    end
    if (setup) begin
      base_a <= base_of(slot_a_next);
      base_b <= base_of(slot_b);
      base_c <= base_of(slot_c_next);
      parity_a <= at_top ? row_q[0] : ~row_q[0];
      parity_b <= row_q[0];
      single_upper <= at_top;
      single_lower <= at_bottom;
      last_group <= bw[7:2] - 6'd1;
    end
  end

  // STREAM POSITION

  logic [2:0]        line;
  logic [5:0]        group;
  logic [STEP_W-1:0] step;
  logic              current_valid;
  logic              next_busy;
  logic [1:0]        open;            // fetched word still to arrive, by bank
  logic              next_full;
  logic              take;
  logic              final_step;
  logic              row_end;
  logic              transfer;
  logic              prime;
  logic [4:0]        group_x;
  logic [1:0]        block;
  logic              right_half;
  logic              need_next;

  always_comb begin
    group_x = 5'(step) << SHIFT;
    block = group_x[4:3];
    right_half = group_x[2];
    final_step = (step == STEP_W'(STEPS - 1));
    row_end = final_step && (group == last_group) && (line == 3'd7);
    next_full = next_busy && (open == 2'b00);
    need_next = (block == 2'd3) && right_half
             && ((group != last_group) || (final_step && (line != 3'd7)));
    issue_ready = row_active && !setup && current_valid && (!need_next || next_full);
    take = advance && issue;
    prime = row_active && !setup && !current_valid && next_full;
    transfer = (take && final_step && !row_end) || prime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      setup <= 1'b0;
      first <= 1'b0;
      current_valid <= 1'b0;
      line <= '0;
      group <= '0;
      step <= '0;
    end else begin
      setup <= row_start;
      first <= setup;
      if (row_start) begin
        row_active <= 1'b1;
        line <= '0;
        group <= '0;
        step <= '0;
      end else if (take) begin
        step <= step + 1'b1;
        if (final_step) begin
          if (group == last_group) begin
            group <= '0;
            line <= line + 3'd1;
          end else begin
            group <= group + 6'd1;
          end
        end
        if (row_end) begin
          row_active <= 1'b0;
        end
      end
      if (take && row_end) begin
        current_valid <= 1'b0;
      end else if (transfer) begin
        current_valid <= 1'b1;
      end
    end
  end

  // FETCH

  logic [2:0]  fetch_line;
  logic [5:0]  fetch_group;
  logic        fetch_done;
  logic        launch_pending;        // fetch after a transfer, a cycle late to keep it off the stall path
  logic        launch;
  logic [8:0]  top_base, bottom_base;
  logic        top_parity;
  logic        single;
  logic [8:0]  top_addr, bottom_addr;
  logic        top_bank;
  logic [1:0]  dest_top, dest_bottom;
  logic [1:0]  held_top, held_bottom;
  logic [1:0]  flight_valid, flight_top, flight_bottom;
  logic [1:0]  land_valid, land_top, land_bottom;

  always_comb begin
    launch = first || launch_pending;
    if (fetch_line[2]) begin
      top_base = base_b;
      bottom_base = base_c;
      top_parity = parity_b;
      single = single_lower;
    end else begin
      top_base = base_a;
      bottom_base = base_b;
      top_parity = parity_a;
      single = single_upper;
    end
    top_addr = top_base + 9'(fetch_group[5:1]);
    bottom_addr = bottom_base + 9'(fetch_group[5:1]);
    top_bank = fetch_group[0] ^ top_parity;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= '0;
      open <= '0;
      next_busy <= 1'b0;
      fetch_line <= '0;
      fetch_group <= '0;
      fetch_done <= 1'b0;
      launch_pending <= 1'b0;
      flight_valid <= '0;
      land_valid <= '0;
    end else begin
      flight_valid <= rd_req & rd_gnt;
      land_valid <= flight_valid;
      rd_req <= rd_req & ~rd_gnt;
      open <= open & ~land_valid;
      launch_pending <= transfer && !fetch_done;
      if (row_start) begin
        fetch_line <= '0;
        fetch_group <= '0;
        fetch_done <= 1'b0;
      end else if (launch) begin
        rd_req[top_bank] <= 1'b1;
        open[top_bank] <= 1'b1;
        if (!single) begin
          rd_req[~top_bank] <= 1'b1;
          open[~top_bank] <= 1'b1;
        end
        if (fetch_group == last_group) begin
          fetch_group <= '0;
          fetch_line <= fetch_line + 3'd1;
          if (fetch_line == 3'd7) begin
            fetch_done <= 1'b1;
          end
        end else begin
          fetch_group <= fetch_group + 6'd1;
        end
      end
      if (launch) begin
        next_busy <= 1'b1;
      end else if (transfer) begin
        next_busy <= 1'b0;
      end
    end
  end

  // A single read serves both rows where the row above or below is clamped.
  always_ff @(posedge clk) begin
    if (launch) begin
      rd_addr[top_bank] <= top_addr;
      held_top[top_bank] <= 1'b1;
      held_bottom[top_bank] <= single;
      if (!single) begin
        rd_addr[~top_bank] <= bottom_addr;
        held_top[~top_bank] <= 1'b0;
        held_bottom[~top_bank] <= 1'b1;
      end
    end
    flight_top <= held_top;
    flight_bottom <= held_bottom;
    land_top <= flight_top;
    land_bottom <= flight_bottom;
  end

  always_comb begin
    dest_top = land_valid & land_top;
    dest_bottom = land_valid & land_bottom;
  end

  // WORD REGISTERS

  vec_t [3:0] current_top, current_bottom;
  vec_t [3:0] next_top, next_bottom;
  vec_t       previous_top, previous_bottom;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (dest_top[b]) next_top <= rd_data[b];
      if (dest_bottom[b]) next_bottom <= rd_data[b];
    end
    if (transfer) begin
      current_top <= next_top;
      current_bottom <= next_bottom;
      previous_top <= current_top[3];
      previous_bottom <= current_bottom[3];
    end
  end

  // U1 SELECT

  function automatic logic [3:0] weight(input logic [2:0] offset);
    return {offset, 1'b1} + 4'd8;
  endfunction

  logic [2:0] left_index, right_index;
  vec_t [5:0] top_row, bottom_row;
  vec_t       chosen_top_left, chosen_top_right, chosen_bottom_left, chosen_bottom_right;

  always_comb begin
    left_index = 3'(block) + 3'(right_half);
    right_index = left_index + 3'd1;

    // clamp at the frame edges
    if (group == '0 && left_index == 3'd0) left_index = 3'd1;
    if (group == last_group && right_index == 3'd5) right_index = 3'd4;
    top_row = {next_top[0], current_top, previous_top};
    bottom_row = {next_bottom[0], current_bottom, previous_bottom};
    chosen_top_left = top_row[left_index];
    chosen_top_right = top_row[right_index];
    chosen_bottom_left = bottom_row[left_index];
    chosen_bottom_right = bottom_row[right_index];
  end

  logic        u1_valid, u1_last;
  vec_t        u1_top_left, u1_top_right, u1_bottom_left, u1_bottom_right;
  logic [LANES-1:0][3:0] u1_weight;
  logic [3:0]  u1_vertical_weight;
  logic [10:0] u1_x, u1_y;

  // U2 HORIZONTAL

  logic                     u2_valid, u2_last;
  logic [3:0]               u2_vertical_weight;
  logic [10:0]              u2_x, u2_y;
  logic signed [LANES-1:0][13:0] u2_top_x, u2_bottom_x;
  logic signed [LANES-1:0][11:0] u2_top_y, u2_bottom_y;

  // (16-w)*left + w*right is taken as left plus, for each bit of w, left or right shifted by that bit,
  // which avoids a subtractor ahead of the multiplier.
  function automatic logic signed [13:0] blend_x(input logic signed [8:0] left, input logic signed [8:0] right,
                                                 input logic [3:0] w);
    logic signed [13:0] sum;
    sum = 14'(left);
    for (int i = 0; i < 4; i++) begin
      sum = sum + ((w[i] ? 14'(right) : 14'(left)) <<< i);
    end
    return sum;
  endfunction

  function automatic logic signed [11:0] blend_y(input logic signed [6:0] left, input logic signed [6:0] right,
                                                 input logic [3:0] w);
    logic signed [11:0] sum;
    sum = 12'(left);
    for (int i = 0; i < 4; i++) begin
      sum = sum + ((w[i] ? 12'(right) : 12'(left)) <<< i);
    end
    return sum;
  endfunction

  // U3 VERTICAL AND ROUNDING

  logic        u3_valid, u3_last;
  logic [10:0] u3_x, u3_y;
  vec_t [LANES-1:0] u3_vec;

  function automatic logic signed [8:0] mix_x(input logic signed [13:0] top, input logic signed [13:0] bottom,
                                              input logic [3:0] w);
    logic signed [17:0] sum;
    sum = 18'(top) + 18'sd128;
    for (int i = 0; i < 4; i++) begin
      sum = sum + ((w[i] ? 18'(bottom) : 18'(top)) <<< i);
    end
    return sum[16:8];
  endfunction

  function automatic logic signed [6:0] mix_y(input logic signed [11:0] top, input logic signed [11:0] bottom,
                                              input logic [3:0] w);
    logic signed [15:0] sum;
    sum = 16'(top) + 16'sd128;
    for (int i = 0; i < 4; i++) begin
      sum = sum + ((w[i] ? 16'(bottom) : 16'(top)) <<< i);
    end
    return sum[14:8];
  endfunction

  // PIPELINE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
    end else if (advance) begin
      u1_valid <= issue;
      u2_valid <= u1_valid;
      u3_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      u1_top_left <= chosen_top_left;
      u1_top_right <= chosen_top_right;
      u1_bottom_left <= chosen_bottom_left;
      u1_bottom_right <= chosen_bottom_right;
      for (int l = 0; l < LANES; l++) begin
        u1_weight[l] <= weight(group_x[2:0] + 3'(l));
      end
      u1_vertical_weight <= weight(line);
      u1_x <= {group, group_x};
      u1_y <= {row_q, line};
      u1_last <= row_end;

      for (int l = 0; l < LANES; l++) begin
        u2_top_x[l] <= blend_x(u1_top_left.x, u1_top_right.x, u1_weight[l]);
        u2_bottom_x[l] <= blend_x(u1_bottom_left.x, u1_bottom_right.x, u1_weight[l]);
        u2_top_y[l] <= blend_y(u1_top_left.y, u1_top_right.y, u1_weight[l]);
        u2_bottom_y[l] <= blend_y(u1_bottom_left.y, u1_bottom_right.y, u1_weight[l]);
      end
      u2_vertical_weight <= u1_vertical_weight;
      u2_x <= u1_x;
      u2_y <= u1_y;
      u2_last <= u1_last;

      for (int l = 0; l < LANES; l++) begin
        u3_vec[l].x <= mix_x(u2_top_x[l], u2_bottom_x[l], u2_vertical_weight);
        u3_vec[l].y <= mix_y(u2_top_y[l], u2_bottom_y[l], u2_vertical_weight);
      end
      u3_x <= u2_x;
      u3_y <= u2_y;
      u3_last <= u2_last;
    end
  end

  assign out_valid = u3_valid;
  assign out_x = u3_x;
  assign out_y = u3_y;
  assign out_vec = u3_vec;
  assign out_row_last = u3_last;

endmodule

package occ_ref_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h004;
  localparam logic [11:0] REG_THRESH = 12'h008;
  localparam logic [11:0] REG_HIT_MIN = 12'h00C;
  localparam logic [11:0] REG_BUDGET = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ = 12'h018;
  localparam logic [11:0] REG_FRAMES = 12'h01C;
  localparam logic [11:0] REG_CYCLES = 12'h020;
  localparam logic [11:0] REG_DEGRADED = 12'h024;
  localparam logic [11:0] REG_DROPPED = 12'h028;

  // RESET VALUES
  localparam logic [31:0] RESET_FRAME_SIZE = 32'h0087_00F0;
  localparam logic [31:0] RESET_THRESH = 32'h0008_0008;
  localparam logic [31:0] RESET_HIT_MIN = 32'h0000_0001;
  localparam logic [31:0] RESET_BUDGET = 32'h0800_0800;

  // RANDOM NUMBERS
  // A generator of our own keeps the stimulus identical in every simulator and
  // whatever the simulator does to $urandom.
  class occ_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 32'h1234_5678;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // VECTOR HELPERS
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int vec_x(bit [15:0] vector);
    return int'($signed(vector[8:0]));
  endfunction

  function automatic int vec_y(bit [15:0] vector);
    return int'($signed(vector[15:9]));
  endfunction

  function automatic bit [15:0] make_vec(int vx, int vy);
    bit [15:0] vector;
    vector[8:0] = 9'(clamp(vx, -256, 255));
    vector[15:9] = 7'(clamp(vy, -64, 63));
    return vector;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // FRAME PAIR AND ITS EXPECTED RESULT
  class occ_frame;
    string name;
    int bw;
    int bh;
    int width;
    int height;

    // configuration the frame pair runs with
    int thr_fwd;
    int thr_bwd;
    int hit_min;
    int chk_budget;
    int prj_budget;

    // block vector fields, index by * bw + bx
    bit [15:0] fwd[];
    bit [15:0] bwd[];

    // pixel vectors, index y * width + x
    shortint fwd_px[];
    shortint fwd_py[];
    shortint bwd_px[];
    shortint bwd_py[];

    // hit maps and row marks: 0 forward (over B), 1 backward (over A)
    int hits[2][];
    bit marked[2][];

    // result bytes and figures
    byte unsigned result[];
    bit degraded_budget[];
    int degraded;
    int dropped;

    // statistics
    int class_count[4];
    int prj_conflicts[2];
    int chk_conflicts;
    int chk_conflicts_over;
    int outside_targets;
    int saturated_blocks;
    int marked_rows;
    int max_row_conflicts;
    int row_prj_conflicts[2][];
    int row_chk_conflicts[];
    int merge_revisits[2];
    int merge_gaps[2];
    bit computed;

    function new(string frame_name, int block_columns, int block_rows);
      name = frame_name;
      bw = block_columns;
      bh = block_rows;
      width = 8 * bw;
      height = 8 * bh;
      thr_fwd = 8;
      thr_bwd = 8;
      hit_min = 1;
      chk_budget = 2048;
      prj_budget = 2048;
      fwd = new[bw * bh];
      bwd = new[bw * bh];
      foreach (fwd[i]) begin
        fwd[i] = 0;
        bwd[i] = 0;
      end
      computed = 0;
    endfunction

    function void set_config(int threshold_fwd, int threshold_bwd, int hit_minimum, int budget_chk,
                             int budget_prj);
      thr_fwd = threshold_fwd;
      thr_bwd = threshold_bwd;
      hit_min = hit_minimum;
      chk_budget = budget_chk;
      prj_budget = budget_prj;
      computed = 0;
    endfunction

    // register images of the configuration
    function bit [31:0] frame_size_word();
      return {8'd0, 8'(bh), 8'd0, 8'(bw)};
    endfunction

    function bit [31:0] thresh_word();
      return {6'd0, 10'(thr_bwd), 6'd0, 10'(thr_fwd)};
    endfunction

    function bit [31:0] budget_word();
      return {16'(prj_budget), 16'(chk_budget)};
    endfunction

    function int field_beats();
      return bh * bw / 2;
    endfunction

    function int output_beats();
      return width * height / 4;
    endfunction

    function int row_beats();
      return 2 * width;
    endfunction

    function bit [31:0] field_beat(bit backward, int index);
      if (backward)
        return {bwd[2 * index + 1], bwd[2 * index]};
      return {fwd[2 * index + 1], fwd[2 * index]};
    endfunction

    function bit [31:0] output_beat(int index);
      return {result[4 * index + 3], result[4 * index + 2], result[4 * index + 1], result[4 * index]};
    endfunction

    function bit [15:0] block(bit backward, int by, int bx);
      return backward ? bwd[by * bw + bx] : fwd[by * bw + bx];
    endfunction

    function void set_block(bit backward, int by, int bx, int vx, int vy);
      if (backward)
        bwd[by * bw + bx] = make_vec(vx, vy);
      else
        fwd[by * bw + bx] = make_vec(vx, vy);
      computed = 0;
    endfunction

    // PIXEL VECTOR
    function void interpolate(bit backward, int x, int y, output int vx, output int vy);
      int ox, oy, cx, cy, wx, wy, left, right, top_row, bottom_row;
      int top, bottom;
      bit [15:0] tl, tr, bl, br;
      ox = x & 7;
      oy = y & 7;
      cx = (ox < 4) ? (x >> 3) - 1 : (x >> 3);
      cy = (oy < 4) ? (y >> 3) - 1 : (y >> 3);
      wx = (2 * ox + 9) % 16;
      wy = (2 * oy + 9) % 16;
      left = clamp(cx, 0, bw - 1);
      right = clamp(cx + 1, 0, bw - 1);
      top_row = clamp(cy, 0, bh - 1);
      bottom_row = clamp(cy + 1, 0, bh - 1);
      tl = block(backward, top_row, left);
      tr = block(backward, top_row, right);
      bl = block(backward, bottom_row, left);
      br = block(backward, bottom_row, right);

      top = (16 - wx) * vec_x(tl) + wx * vec_x(tr);
      bottom = (16 - wx) * vec_x(bl) + wx * vec_x(br);
      vx = ((16 - wy) * top + wy * bottom + 128) >>> 8;

      top = (16 - wx) * vec_y(tl) + wx * vec_y(tr);
      bottom = (16 - wx) * vec_y(bl) + wx * vec_y(br);
      vy = ((16 - wy) * top + wy * bottom + 128) >>> 8;
    endfunction

    // TARGET BLOCK
    function void target(bit backward, int x, int y, output int tbx, output int tby, output bit in_frame);
      int index;
      index = y * width + x;
      if (backward) begin
        tbx = (2 * x + 1 + bwd_px[index]) >>> 4;
        tby = (2 * y + 1 + bwd_py[index]) >>> 4;
      end else begin
        tbx = (2 * x + 1 + fwd_px[index]) >>> 4;
        tby = (2 * y + 1 + fwd_py[index]) >>> 4;
      end
      in_frame = tbx >= 0 && tbx < bw && tby >= 0 && tby < bh;
    endfunction

    // Out-of-frame lanes need no word, so they never conflict.
    function bit conflict(int tbx0, int tby0, bit inside0, int tbx1, int tby1, bit inside1);
      int group0, group1;
      if (!inside0 || !inside1)
        return 0;
      group0 = tbx0 >> 2;
      group1 = tbx1 >> 2;
      if (group0 == group1 && tby0 == tby1)
        return 0;
      return ((group0 + tby0) & 1) == ((group1 + tby1) & 1);
    endfunction

    function void add_hit(bit backward, int tby, int tbx);
      int index;
      index = tby * bw + tbx;
      if (hits[backward][index] < 255)
        hits[backward][index]++;
    endfunction

    // HIT MAPS
    // Counts the word sequences A,B,A and A,-,-,A that the projector meets,
    // taking one pixel group a cycle.
    function void note_words(bit backward, ref int history[4][2], input int word0, input int word1);
      for (int i = 3; i > 0; i--)
        history[i] = history[i - 1];
      history[0] = '{word0, word1};
      for (int w = 0; w < 2; w++) begin
        if (history[0][w] < 0)
          continue;
        if (history[0][w] inside {history[2][0], history[2][1]} && history[1][0] >= 0
            && !(history[0][w] inside {history[1][0], history[1][1]}))
          merge_revisits[backward]++;
        if (history[0][w] inside {history[3][0], history[3][1]}
            && !(history[0][w] inside {history[1][0], history[1][1], history[2][0], history[2][1]}))
          merge_gaps[backward]++;
      end
    endfunction

    function void project(bit backward);
      int tbx0, tby0, tbx1, tby1, used, word0, word1;
      int history[4][2];
      bit inside0, inside1, clash;
      hits[backward] = new[bw * bh];
      marked[backward] = new[bh];
      for (int i = 0; i < bw * bh; i++)
        hits[backward][i] = 0;
      for (int i = 0; i < bh; i++)
        marked[backward][i] = 0;
      prj_conflicts[backward] = 0;
      row_prj_conflicts[backward] = new[bh];
      merge_revisits[backward] = 0;
      merge_gaps[backward] = 0;
      foreach (history[i, j])
        history[i][j] = -1;
      for (int row = 0; row < bh; row++) begin
        used = 0;
        for (int y = 8 * row; y < 8 * row + 8; y++) begin
          for (int x = 0; x < width; x += 2) begin
            target(backward, x, y, tbx0, tby0, inside0);
            target(backward, x + 1, y, tbx1, tby1, inside1);
            clash = conflict(tbx0, tby0, inside0, tbx1, tby1, inside1);
            if (clash) begin
              used++;
              prj_conflicts[backward]++;
            end
            word0 = inside0 ? tby0 * 64 + (tbx0 >> 2) : -1;
            word1 = inside1 ? tby1 * 64 + (tbx1 >> 2) : -1;
            if (word1 == word0)
              word1 = -1;
            note_words(backward, history, word0, word1);
            if (inside0)
              add_hit(backward, tby0, tbx0);
            if (inside1) begin
              if (clash && used > prj_budget) begin
                dropped++;
                marked[backward][tby1] = 1;
              end else begin
                add_hit(backward, tby1, tbx1);
              end
            end
          end
        end
        row_prj_conflicts[backward][row] = used;
        if (used > max_row_conflicts)
          max_row_conflicts = used;
      end
    endfunction

    // ROUND TRIP OF ONE PIXEL
    // Returns the error, or -1 for a target outside the frame.
    function int round_trip(bit backward, int x, int y, int tbx, int tby, bit in_frame);
      int index;
      bit [15:0] other;
      if (!in_frame)
        return -1;
      index = y * width + x;
      other = block(!backward, tby, tbx);
      if (backward)
        return magnitude(bwd_px[index] + vec_x(other)) + magnitude(bwd_py[index] + vec_y(other));
      return magnitude(fwd_px[index] + vec_x(other)) + magnitude(fwd_py[index] + vec_y(other));
    endfunction

    function void classify_pixel(int x, int y, int fwd_error, int bwd_error, bit degrade);
      bit okf, okb, cov, unc;
      int hf, hb, by, bx, cls, error;
      by = y >> 3;
      bx = x >> 3;
      hf = hits[0][by * bw + bx];
      hb = hits[1][by * bw + bx];
      okf = fwd_error >= 0 && fwd_error <= thr_fwd;
      okb = bwd_error >= 0 && bwd_error <= thr_bwd;
      cov = !okf && hb < hit_min;
      unc = !okb && hf < hit_min;
      if (okf && okb)
        cls = 0;
      else if (cov && !unc)
        cls = 1;
      else if (unc && !cov)
        cls = 2;
      else
        cls = 3;
      error = fwd_error > bwd_error ? fwd_error : bwd_error;
      if (error > 63 || fwd_error < 0 || bwd_error < 0)
        error = 63;
      if (degrade || marked[0][by] || marked[1][by]) begin
        cls = 3;
        error = 63;
        degraded++;
      end
      result[y * width + x] = 8'((error << 2) | cls);
      degraded_budget[y * width + x] = degrade;
      class_count[cls]++;
    endfunction

    // CHECKER
    function void check();
      int ftx[2], fty[2], btx[2], bty[2];
      bit fin[2], bin[2];
      bit clash_fwd, clash_bwd, over;
      int used, fwd_error, bwd_error;
      result = new[width * height];
      degraded_budget = new[width * height];
      row_chk_conflicts = new[bh];
      for (int row = 0; row < bh; row++) begin
        used = 0;
        for (int y = 8 * row; y < 8 * row + 8; y++) begin
          for (int x = 0; x < width; x += 2) begin
            for (int lane = 0; lane < 2; lane++) begin
              target(0, x + lane, y, ftx[lane], fty[lane], fin[lane]);
              target(1, x + lane, y, btx[lane], bty[lane], bin[lane]);
              outside_targets += !fin[lane] + !bin[lane];
            end
            clash_fwd = conflict(ftx[0], fty[0], fin[0], ftx[1], fty[1], fin[1]);
            clash_bwd = conflict(btx[0], bty[0], bin[0], btx[1], bty[1], bin[1]);
            over = 0;
            if (clash_fwd || clash_bwd) begin
              used++;
              chk_conflicts++;
              over = used > chk_budget;
              chk_conflicts_over += over;
            end
            for (int lane = 0; lane < 2; lane++) begin
              fwd_error = round_trip(0, x + lane, y, ftx[lane], fty[lane], fin[lane]);
              bwd_error = round_trip(1, x + lane, y, btx[lane], bty[lane], bin[lane]);
              classify_pixel(x + lane, y, fwd_error, bwd_error, lane == 1 && over);
            end
          end
        end
        row_chk_conflicts[row] = used;
        if (used > max_row_conflicts)
          max_row_conflicts = used;
      end
    endfunction

    // WHOLE FRAME PAIR
    function void compute();
      int vx, vy, index;
      fwd_px = new[width * height];
      fwd_py = new[width * height];
      bwd_px = new[width * height];
      bwd_py = new[width * height];
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          index = y * width + x;
          interpolate(0, x, y, vx, vy);
          fwd_px[index] = 16'(vx);
          fwd_py[index] = 16'(vy);
          interpolate(1, x, y, vx, vy);
          bwd_px[index] = 16'(vx);
          bwd_py[index] = 16'(vy);
        end
      end

      degraded = 0;
      dropped = 0;
      chk_conflicts = 0;
      chk_conflicts_over = 0;
      outside_targets = 0;
      max_row_conflicts = 0;
      foreach (class_count[i])
        class_count[i] = 0;
      project(0);
      project(1);
      check();

      saturated_blocks = 0;
      marked_rows = 0;
      for (int i = 0; i < bw * bh; i++)
        saturated_blocks += (hits[0][i] == 255) + (hits[1][i] == 255);
      for (int i = 0; i < bh; i++)
        marked_rows += marked[0][i] + marked[1][i];
      computed = 1;
    endfunction

    function string summary();
      string text;
      text = $sformatf("%s %0dx%0d thr %0d/%0d hit_min %0d budget %0d/%0d: ", name, width, height, thr_fwd,
                       thr_bwd, hit_min, chk_budget, prj_budget);
      text = {text, $sformatf("classes %0d %0d %0d %0d, outside %0d, saturated %0d, ", class_count[0],
                              class_count[1], class_count[2], class_count[3], outside_targets, saturated_blocks)};
      text = {text, $sformatf("conflicts chk %0d (%0d over) prj %0d/%0d, degraded %0d, dropped %0d, ",
                              chk_conflicts, chk_conflicts_over, prj_conflicts[0], prj_conflicts[1], degraded,
                              dropped)};
      text = {text, $sformatf("marked rows %0d, merge A,B,A %0d/%0d A,-,-,A %0d/%0d", marked_rows,
                              merge_revisits[0], merge_revisits[1], merge_gaps[0], merge_gaps[1])};
      return text;
    endfunction

    // how the model reached one pixel's result
    function string explain(int x, int y);
      int ftx, fty, btx, bty, by, bx, index;
      bit fin, bin;
      string text;
      index = y * width + x;
      by = y >> 3;
      bx = x >> 3;
      target(0, x, y, ftx, fty, fin);
      target(1, x, y, btx, bty, bin);
      text = $sformatf("pixel (%0d,%0d) block (%0d,%0d): vf (%0d,%0d) -> block (%0d,%0d)%s ef %0d; ", x, y, bx,
                       by, fwd_px[index], fwd_py[index], ftx, fty, fin ? "" : " outside",
                       round_trip(0, x, y, ftx, fty, fin));
      text = {text, $sformatf("vb (%0d,%0d) -> block (%0d,%0d)%s eb %0d; ", bwd_px[index], bwd_py[index], btx,
                              bty, bin ? "" : " outside", round_trip(1, x, y, btx, bty, bin))};
      text = {text, $sformatf("hf %0d hb %0d; budget degrade %0b, row marks %0b/%0b", hits[0][by * bw + bx],
                              hits[1][by * bw + bx], degraded_budget[index], marked[0][by], marked[1][by])};
      return text;
    endfunction

    // FIELD PATTERNS
    // Smooth motion from a coarse random grid, the backward field roughly
    // the negated forward one so that most pixels come out visible.
    function void fill_smooth(occ_random random, int amplitude_x, int amplitude_y, int noise);
      int step, nodes_x, nodes_y, gx, gy, fx, fy, vx, vy, base_x, base_y, noise_x, noise_y;
      int grid_x[], grid_y[];
      step = 4;
      nodes_x = bw / step + 2;
      nodes_y = bh / step + 2;
      grid_x = new[nodes_x * nodes_y];
      grid_y = new[nodes_x * nodes_y];
      base_x = random.range(-amplitude_x, amplitude_x);
      base_y = random.range(-amplitude_y, amplitude_y);
      foreach (grid_x[i]) begin
        vx = random.range(-amplitude_x / 2, amplitude_x / 2);
        vy = random.range(-amplitude_y / 2, amplitude_y / 2);
        grid_x[i] = clamp(base_x + vx, -256, 255);
        grid_y[i] = clamp(base_y + vy, -64, 63);
      end
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          gx = bx / step;
          gy = by / step;
          fx = bx % step;
          fy = by % step;
          vx = ((step - fx) * (step - fy) * grid_x[gy * nodes_x + gx]
                + fx * (step - fy) * grid_x[gy * nodes_x + gx + 1]
                + (step - fx) * fy * grid_x[(gy + 1) * nodes_x + gx]
                + fx * fy * grid_x[(gy + 1) * nodes_x + gx + 1]) / (step * step);
          vy = ((step - fx) * (step - fy) * grid_y[gy * nodes_x + gx]
                + fx * (step - fy) * grid_y[gy * nodes_x + gx + 1]
                + (step - fx) * fy * grid_y[(gy + 1) * nodes_x + gx]
                + fx * fy * grid_y[(gy + 1) * nodes_x + gx + 1]) / (step * step);
          noise_x = random.range(-noise, noise);
          noise_y = random.range(-noise, noise);
          set_block(0, by, bx, vx + noise_x, vy + noise_y);
          noise_x = random.range(-noise, noise);
          noise_y = random.range(-noise, noise);
          set_block(1, by, bx, -vx + noise_x, -vy + noise_y);
        end
      end
    endfunction

    // A pan with smooth local variation. The backward vector of a block of B
    // is the negated forward vector of the block of A that moved there, so
    // the round trip closes as it does in real motion.
    function void fill_pan(occ_random random, int pan_x, int pan_y, int variation);
      int source_x, source_y;
      bit [15:0] forward;
      fill_smooth(random, variation, variation / 4, 0);
      for (int i = 0; i < bw * bh; i++)
        fwd[i] = make_vec(vec_x(fwd[i]) + pan_x, vec_y(fwd[i]) + pan_y);
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          forward = fwd[by * bw + bx];
          source_x = clamp(bx - (vec_x(forward) + 8) / 16, 0, bw - 1);
          source_y = clamp(by - (vec_y(forward) + 8) / 16, 0, bh - 1);
          forward = fwd[source_y * bw + source_x];
          bwd[by * bw + bx] = make_vec(-vec_x(forward), -vec_y(forward));
        end
      end
    endfunction

    // An object over a background, in blocks of A; in B it has moved by its
    // own vector, rounded to whole blocks.
    function void fill_object(int back_x, int back_y, int object_x, int object_y, int left, int top,
                              int right, int bottom);
      int shift_x, shift_y;
      bit covers;
      shift_x = object_x / 16;
      shift_y = object_y / 16;
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          covers = bx >= left && bx <= right && by >= top && by <= bottom;
          if (covers)
            set_block(0, by, bx, object_x, object_y);
          else
            set_block(0, by, bx, back_x, back_y);
          covers = bx >= left + shift_x && bx <= right + shift_x && by >= top + shift_y
                   && by <= bottom + shift_y;
          if (covers)
            set_block(1, by, bx, -object_x, -object_y);
          else
            set_block(1, by, bx, -back_x, -back_y);
        end
      end
    endfunction

    // Every vector drawn over the whole range, with the limits often.
    function void fill_extreme(occ_random random);
      int limits_x[4] = '{-256, 255, -255, 0};
      int limits_y[4] = '{-64, 63, -63, 0};
      int vx, vy;
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          for (int direction = 0; direction < 2; direction++) begin
            if (random.chance(50)) begin
              vx = limits_x[random.range(0, 3)];
              vy = limits_y[random.range(0, 3)];
            end else begin
              vx = random.range(-256, 255);
              vy = random.range(-64, 63);
            end
            set_block(direction[0], by, bx, vx, vy);
          end
        end
      end
    endfunction

    // Blocks around (cbx, cby) all pointing at its centre, so that block
    // gets far more than 255 hits in both hit maps.
    function void fill_converge(int cbx, int cby, int reach_x, int reach_y);
      bit nearby;
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          nearby = magnitude(bx - cbx) <= reach_x && magnitude(by - cby) <= reach_y;
          set_block(0, by, bx, nearby ? 16 * (cbx - bx) : 0, nearby ? 16 * (cby - by) : 0);
          set_block(1, by, bx, nearby ? 16 * (cbx - bx) : 0, nearby ? 16 * (cby - by) : 0);
        end
      end
    endfunction

    // Vectors alternating between (-128,-32) and (+127.5,+31.5) px from
    // column to column make nearly every pixel group conflict. The forward
    // field does so left of column reach and the backward field between reach
    // and twice reach, so that each projector stays within its budget while
    // the checker, which counts both directions, overruns its own.
    function void fill_checker_contention(int reach);
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          if (bx < reach)
            set_block(0, by, bx, bx[0] ? 255 : -256, bx[0] ? 63 : -64);
          else
            set_block(0, by, bx, 0, 0);
          if (bx >= reach && bx < 2 * reach)
            set_block(1, by, bx, bx[0] ? 255 : -256, bx[0] ? 63 : -64);
          else
            set_block(1, by, bx, 0, 0);
        end
      end
    endfunction

    // blocks alternating (-128,-32) and (+127.5,+31.5) px
    function void fill_projector_contention();
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          if (bx[0] ^ by[0]) begin
            set_block(0, by, bx, 255, 63);
            set_block(1, by, bx, -256, -64);
          end else begin
            set_block(0, by, bx, -256, -64);
            set_block(1, by, bx, 255, 63);
          end
        end
      end
    endfunction

    // Lays an object over the fields as they are.
    function void add_object(int object_x, int object_y, int left, int top, int right, int bottom);
      int shift_x, shift_y;
      shift_x = object_x / 16;
      shift_y = object_y / 16;
      for (int by = top; by <= bottom; by++)
        for (int bx = left; bx <= right; bx++)
          if (bx >= 0 && bx < bw && by >= 0 && by < bh)
            set_block(0, by, bx, object_x, object_y);
      for (int by = top + shift_y; by <= bottom + shift_y; by++)
        for (int bx = left + shift_x; bx <= right + shift_x; bx++)
          if (bx >= 0 && bx < bw && by >= 0 && by < bh)
            set_block(1, by, bx, -object_x, -object_y);
    endfunction

    // vertical vectors of +31.5 and -32 px from block row to block row
    function void fill_vertical_rows(occ_random random);
      int vx;
      for (int by = 0; by < bh; by++) begin
        for (int bx = 0; bx < bw; bx++) begin
          vx = random.range(-6, 6);
          set_block(0, by, bx, vx, by[0] ? -64 : 63);
          set_block(1, by, bx, -vx, by[0] ? 63 : -64);
        end
      end
    endfunction

    function occ_frame copy(string copy_name);
      occ_frame other;
      other = new(copy_name, bw, bh);
      other.set_config(thr_fwd, thr_bwd, hit_min, chk_budget, prj_budget);
      foreach (fwd[i]) begin
        other.fwd[i] = fwd[i];
        other.bwd[i] = bwd[i];
      end
      return other;
    endfunction
  endclass

endpackage

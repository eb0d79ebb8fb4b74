// Output packer and buffer of the class stream, with the credits of the checker pipeline.
module occ_out
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_start,

  // classes from C6
  input  logic                   pix_valid,
  input  logic [LANES-1:0][7:0]  pix_data,
  input  logic                   pix_row_last,

  // checker issue
  input  logic                   issue,
  input  logic                   advance,
  output logic                   credit_ok,

  // class stream
  output logic                   occ_valid,
  input  logic                   occ_ready,
  output logic [31:0]            occ_data,

  output logic [7:0]             rows_done
);

  localparam int GROUPS_PER_BEAT = 4 / LANES;
  localparam int DEPTH = (LANES == 4) ? 16 : 8;                  // beats behind the output register
  localparam int CREDITS = GROUPS_PER_BEAT * (DEPTH + 1);        // pixel groups in flight
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // C7 PACKING
  logic [31:0] beat_data;
  logic        beat_valid;
  logic        beat_row_last;

  generate
    if (GROUPS_PER_BEAT == 1) begin : g_whole
      assign beat_valid = pix_valid;
      assign beat_data = pix_data;
    end else begin : g_pack
      localparam int PACK_BITS = 32 - 8 * LANES;
      logic [PACK_BITS-1:0] pack_data;
      logic [1:0]           pack_count;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pack_count <= '0;
        end else if (pix_valid) begin
          pack_count <= (pack_count == 2'(GROUPS_PER_BEAT - 1)) ? '0 : pack_count + 2'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (pix_valid) begin
          pack_data <= PACK_BITS'({pix_data, pack_data} >> (8 * LANES));
        end
      end

      assign beat_valid = pix_valid && (pack_count == 2'(GROUPS_PER_BEAT - 1));
      assign beat_data = {pix_data, pack_data};
    end
  endgenerate

  assign beat_row_last = pix_row_last;

  // BUFFER
  logic [DEPTH-1:0][32:0]  fifo;
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS:0]   fill;
  logic                    out_row_last;
  logic                    pop;
  logic                    head_free;
  logic                    load_fifo;
  logic                    load_beat;
  logic                    push;

  assign pop = occ_valid && occ_ready;
  assign head_free = !occ_valid || occ_ready;
  assign load_fifo = head_free && (fill != '0);
  assign load_beat = head_free && (fill == '0) && beat_valid;
  assign push = beat_valid && !load_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (load_fifo) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill <= fill + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(load_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_ptr] <= {beat_row_last, beat_data};
    end
  end

  // OUTPUT REGISTER
  // Cleared whenever it empties, which keeps the data at 0 while not valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_valid <= 1'b0;
      occ_data <= '0;
      out_row_last <= 1'b0;
    end else if (load_fifo) begin
      occ_valid <= 1'b1;
      {out_row_last, occ_data} <= fifo[read_ptr];
    end else if (load_beat) begin
      occ_valid <= 1'b1;
      occ_data <= beat_data;
      out_row_last <= beat_row_last;
    end else if (pop) begin
      occ_valid <= 1'b0;
      occ_data <= '0;
      out_row_last <= 1'b0;
    end
  end

  // CREDITS
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  assign credits_next = credits - CREDIT_BITS'(issue) + (pop ? CREDIT_BITS'(GROUPS_PER_BEAT) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
      credit_ok <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != '0;
    end
  end

  // The credits keep the buffer from overflowing
  assert property (@(posedge clk) issue |-> (credits != '0));
  assert property (@(posedge clk) push |-> (fill != (POINTER_BITS+1)'(DEPTH)));

  // ROWS DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= '0;
    end else if (frame_start) begin
      rows_done <= '0;
    end else if (pop && out_row_last) begin
      rows_done <= rows_done + 8'd1;
    end
  end

  // LATENCY CHECK
  // Every pixel group that meets no stall must be presented within 11 cycles of entering U1.
  // A stall is a held pipeline, a held output or a beat whose groups were not issued back to
  // back, and it exempts every group in flight. Only the assertion reads these registers.
  localparam int TRACK = 32;                                     // at least CREDITS

  logic [7:0]             cycle;
  logic [TRACK-1:0][7:0]  issue_cycle;
  logic [TRACK-1:0]       stalled;
  logic [4:0]             issue_ptr;
  logic [4:0]             present_ptr;
  logic [1:0]             issue_phase;
  logic                   stall;
  logic                   present;

  assign stall = !advance || (occ_valid && !occ_ready) || (!issue && (issue_phase != '0));
  assign present = load_fifo || load_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      issue_ptr <= '0;
      present_ptr <= '0;
      issue_phase <= '0;
      stalled <= '1;
    end else begin
      cycle <= cycle + 8'd1;
      if (stall) begin
        stalled <= '1;
      end
      if (issue) begin
        stalled[issue_ptr] <= stall;
        issue_ptr <= issue_ptr + 5'd1;
        issue_phase <= (issue_phase == 2'(GROUPS_PER_BEAT - 1)) ? '0 : issue_phase + 2'd1;
      end
      if (present) begin
        present_ptr <= present_ptr + 5'(GROUPS_PER_BEAT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_cycle[issue_ptr] <= cycle;
    end
  end

  for (genvar g = 0; g < GROUPS_PER_BEAT; g++) begin : g_latency
    logic [4:0] entry;
    logic [7:0] latency;

    assign entry = present_ptr + 5'(g);
    assign latency = cycle + 8'd1 - issue_cycle[entry];

    assert property (@(posedge clk) present |-> (stalled[entry] || (latency <= 8'd11)));
  end

endmodule

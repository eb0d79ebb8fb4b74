// Field stream writer that packs two beats into a word of the field ring.
module field_writer
  import occ_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cfg_t        act,
  input  logic        frame_start,
  input  logic [7:0]  row_limit,
  output logic [7:0]  rows_done,

  // field stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // field banks
  output logic        wr_req,
  output logic        wr_bank,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_gnt
);

  logic [7:0]  row;          // block row of the next beat
  logic [6:0]  beat;         // beat within the row
  logic [8:0]  slot_base;    // first word of the row's ring slot
  logic [3:0]  slot;
  logic [31:0] low_half;
  logic        wr_last;      // the pending write ends its row

  logic        accept;
  logic        beat_last;
  logic [7:0]  row_next;
  logic [6:0]  beat_next;
  logic        write_pending_next;

  // STREAM POSITION
  assign accept = in_valid && in_ready;
  assign beat_last = (beat == act.bw[7:1] - 7'd1);

  always_comb begin
    row_next = row;
    beat_next = beat;
    if (accept) begin
      if (beat_last) begin
        row_next = row + 8'd1;
        beat_next = '0;
      end else begin
        beat_next = beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      beat <= '0;
      slot <= '0;
      slot_base <= '0;
    end else if (frame_start) begin
      row <= '0;
      beat <= '0;
      slot <= '0;
      slot_base <= '0;
    end else begin
      row <= row_next;
      beat <= beat_next;
      if (accept && beat_last) begin
        if (slot == 4'(FIELD_SLOTS - 1)) begin
          slot <= '0;
          slot_base <= '0;
        end else begin
          slot <= slot + 4'd1;
          slot_base <= slot_base + 9'(SLOT_WORDS);
        end
      end
    end
  end

  // READY
  // Registered for the port budget. A second beat needs the write register free, which the
  // writer's first priority makes the normal case.
  assign write_pending_next = (wr_req && !wr_gnt) || (accept && beat[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (frame_start) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (row_next < row_limit) && !(write_pending_next && beat_next[0]);
    end
  end

  // PACKING
  always_ff @(posedge clk) begin
    if (accept && !beat[0]) begin
      low_half <= in_data;
    end
    if (accept && beat[0]) begin
      wr_data <= {in_data, low_half};
      wr_addr <= slot_base + 9'(beat[6:2]);
      wr_bank <= beat[1] ^ row[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
      wr_last <= 1'b0;
    end else if (accept && beat[0]) begin
      wr_req <= 1'b1;
      wr_last <= beat_last;
    end else if (wr_gnt) begin
      wr_req <= 1'b0;
    end
  end

  // ROWS WRITTEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= '0;
    end else if (frame_start) begin
      rows_done <= '0;
    end else if (wr_req && wr_gnt && wr_last) begin
      rows_done <= rows_done + 8'd1;
    end
  end

endmodule

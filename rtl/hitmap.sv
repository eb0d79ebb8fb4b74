// Hit-map banks of one direction with the read-modify-write merge, clears and row marks.
module hitmap
  import occ_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              cl_req,
  input  logic [1:0][8:0]                         cl_addr,
  output logic [1:0][31:0]                        cl_data,
  output logic [HIT_SLOTS-1:0]                    row_mark,
  output logic                                    clear_done,
  input  logic [1:0]                              hit_req,
  input  logic [1:0][8:0]                         hit_addr,
  input  logic [1:0][3:0][$clog2(LANES+1)-1:0]    hit_inc,
  output logic                                    hit_gnt,
  output logic                                    merge_busy,
  input  logic                                    clear_req,
  input  logic [3:0]                              clear_slot,
  output logic                                    clear_busy,
  input  logic                                    mark_req,
  input  logic [3:0]                              mark_slot
);

  localparam int INC_W = $clog2(LANES + 1);

  // CLEARS

  logic       clearing;
  logic [8:0] clear_addr;
  logic [8:0] clear_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      clear_left <= 9'(HIT_WORDS - 1);
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      clear_left <= clear_left - 9'd1;
      if (clear_left == '0) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end else if (clear_req) begin
      clearing <= 1'b1;
      clear_addr <= 9'({clear_slot, 5'd0}) - 9'({clear_slot, 1'b0});
      clear_left <= 9'(SLOT_WORDS - 1);
    end
  end

  assign clear_busy = clearing || clear_req;

  // ROW MARKS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_mark <= '0;
    end else begin
      if (clear_req && !clearing) begin
        row_mark[clear_slot] <= 1'b0;
      end
      if (mark_req) begin
        row_mark[mark_slot] <= 1'b1;
      end
    end
  end

  // PORT A ARBITER
  // The projector's reads of both banks go together, and only once neither is taken by the classifier.

  logic [1:0]        read_en;
  logic [1:0][8:0]   read_addr;
  logic [1:0][31:0]  read_q;

  always_comb begin
    hit_gnt = !clearing && ((hit_req & cl_req) == 2'b00);
    for (int b = 0; b < 2; b++) begin
      read_en[b] = cl_req[b] || (hit_req[b] && hit_gnt);
      read_addr[b] = cl_req[b] ? cl_addr[b] : hit_addr[b];
    end
  end

  assign cl_data = read_q;

  // MERGE

  logic [1:0]                        write_valid;
  logic [1:0][8:0]                   write_addr;
  logic [1:0][31:0]                  write_data;
  logic [1:0]                        port_b_en;
  logic [1:0][8:0]                   port_b_addr;
  logic [1:0][31:0]                  port_b_data;

  logic [1:0]                        flight_valid;
  logic [1:0][8:0]                   flight_addr;
  logic [1:0][3:0][INC_W-1:0]        flight_inc;
  logic [1:0]                        flight_hit;
  logic [1:0][31:0]                  flight_word;

  logic [1:0]                        merge_valid;
  logic [1:0][8:0]                   merge_addr;
  logic [1:0][3:0][INC_W-1:0]        merge_inc;
  logic [1:0]                        merge_hit;
  logic [1:0][31:0]                  merge_word;
  logic [1:0]                        merge_own;

  logic [1:0]                        issue_match;
  logic [1:0]                        flight_match;
  logic [1:0][31:0]                  operand;
  logic [1:0][31:0]                  merged;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      port_b_en[b] = clearing || write_valid[b];
      port_b_addr[b] = clearing ? clear_addr : write_addr[b];
      port_b_data[b] = clearing ? 32'd0 : write_data[b];
      issue_match[b] = port_b_en[b] && (port_b_addr[b] == hit_addr[b]);
      flight_match[b] = port_b_en[b] && (port_b_addr[b] == flight_addr[b]);
    end
  end

  // Newest value first: the previous merge, then any port B write seen since the read was issued.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (merge_own[b]) begin
        operand[b] = write_data[b];
      end else if (merge_hit[b]) begin
        operand[b] = merge_word[b];
      end else begin
        operand[b] = read_q[b];
      end
      for (int i = 0; i < 4; i++) begin
        logic [8:0] sum;
        sum = 9'(operand[b][8*i +: 8]) + 9'(merge_inc[b][i]);
        merged[b][8*i +: 8] = sum[8] ? 8'hff : sum[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      merge_valid <= '0;
      write_valid <= '0;
    end else begin
      flight_valid <= hit_req & {2{hit_gnt}};
      merge_valid <= flight_valid;
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      flight_addr[b] <= hit_addr[b];
      flight_inc[b] <= hit_inc[b];
      flight_hit[b] <= issue_match[b];
      flight_word[b] <= port_b_data[b];

      merge_addr[b] <= flight_addr[b];
      merge_inc[b] <= flight_inc[b];
      merge_hit[b] <= flight_hit[b] || flight_match[b];
      merge_word[b] <= flight_match[b] ? port_b_data[b] : flight_word[b];
      merge_own[b] <= merge_valid[b] && (merge_addr[b] == flight_addr[b]);

      write_addr[b] <= merge_addr[b];
      write_data[b] <= merged[b];
    end
  end

  assign merge_busy = (flight_valid != '0) || (merge_valid != '0) || (write_valid != '0);

  // BANKS

  sram_tp_512x32 u_bank0 (
    .clk     (clk),
    .rd_en   (read_en[0]),
    .rd_addr (read_addr[0]),
    .rd_q    (read_q[0]),
    .wr_en   (port_b_en[0]),
    .wr_addr (port_b_addr[0]),
    .wr_data (port_b_data[0])
  );

  sram_tp_512x32 u_bank1 (
    .clk     (clk),
    .rd_en   (read_en[1]),
    .rd_addr (read_addr[1]),
    .rd_q    (read_q[1]),
    .wr_en   (port_b_en[1]),
    .wr_addr (port_b_addr[1]),
    .wr_data (port_b_data[1])
  );

endmodule

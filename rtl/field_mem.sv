// Two field banks with their arbiter and the select for the opposite checker's reads.
module field_mem
  import occ_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // writer, first priority
  input  logic                        wr_req,
  input  logic                        wr_bank,
  input  logic [8:0]                  wr_addr,
  input  logic [63:0]                 wr_data,
  output logic                        wr_gnt,

  // projector upconverter, second
  input  logic [1:0]                  pu_req,
  input  logic [1:0][8:0]             pu_addr,
  output logic [1:0]                  pu_gnt,

  // checker upconverter, third
  input  logic [1:0]                  cu_req,
  input  logic [1:0][8:0]             cu_addr,
  output logic [1:0]                  cu_gnt,

  output logic [1:0][63:0]            rd_data,

  // opposite checker, fourth, granted over all its banks at once
  input  logic [1:0]                  op_req,
  input  logic [1:0][8:0]             op_addr,
  input  logic [LANES-1:0]            op_take,     // lane served by this request
  input  logic [LANES-1:0]            op_bank,
  input  logic [LANES-1:0][1:0]       op_sel,      // block within the word
  output logic                        op_gnt,
  output vec_t [LANES-1:0]            op_vec,
  output logic [LANES-1:0]            op_vec_valid
);

  logic [1:0]       write_hit;
  logic [1:0]       upper_busy;
  logic [1:0]       op_bank_gnt;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][8:0]  bank_addr;

  // ARBITER
  assign wr_gnt = wr_req;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_hit[b] = wr_req && (wr_bank == b[0]);
      pu_gnt[b] = pu_req[b] && !write_hit[b];
      cu_gnt[b] = cu_req[b] && !write_hit[b] && !pu_req[b];
      upper_busy[b] = write_hit[b] || pu_req[b] || cu_req[b];
    end
  end

  assign op_gnt = (op_req != 2'b00) && !(|(op_req & upper_busy));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      op_bank_gnt[b] = op_gnt && op_req[b];
    end
  end

  // BANK INPUTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write_hit[b];
      bank_read[b] = pu_gnt[b] || cu_gnt[b] || op_bank_gnt[b];
      bank_enable[b] = bank_write[b] || bank_read[b];
      if (write_hit[b]) begin
        bank_addr[b] = wr_addr;
      end else if (pu_req[b]) begin
        bank_addr[b] = pu_addr[b];
      end else if (cu_req[b]) begin
        bank_addr[b] = cu_addr[b];
      end else begin
        bank_addr[b] = op_addr[b];
      end
    end
  end

  // BANKS
  sram_sp_512x64 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .read_enable  (bank_read[0]),
    .addr         (bank_addr[0]),
    .wdata        (wr_data),
    .rd_q         (rd_data[0])
  );

  sram_sp_512x64 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .read_enable  (bank_read[1]),
    .addr         (bank_addr[1]),
    .wdata        (wr_data),
    .rd_q         (rd_data[1])
  );

  // OPPOSITE READ SELECT
  // The lane selects follow the read by two cycles to meet its word in the read register. Only
  // 16 bits a lane leave the banks.
  logic [LANES-1:0]      take_sample;
  logic [LANES-1:0]      take_data;
  logic [LANES-1:0]      bank_sample;
  logic [LANES-1:0]      bank_data;
  logic [LANES-1:0][1:0] sel_sample;
  logic [LANES-1:0][1:0] sel_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_sample <= '0;
      take_data <= '0;
    end else begin
      take_sample <= op_gnt ? op_take : '0;
      take_data <= take_sample;
    end
  end

  always_ff @(posedge clk) begin
    bank_sample <= op_bank;
    sel_sample <= op_sel;
    bank_data <= bank_sample;
    sel_data <= sel_sample;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      op_vec[l] = rd_data[bank_data[l]][16*sel_data[l] +: 16];
      op_vec_valid[l] = take_data[l];
    end
  end

endmodule

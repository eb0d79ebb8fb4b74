// Resets the netlist, runs it idle in four states and checks that no control output is unknown.
`timescale 1ns / 1ps

module xprop_tb;
  localparam realtime CLK_HALF = 4.3475ns;
  localparam realtime HCLK_HALF = 10ns;
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 2000;
  localparam int REGISTERS = 12;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'd0;

  wire fwd_ready, bwd_ready, occ_valid, hreadyout, hresp, irq;
  wire [31:0] occ_data, hrdata;
  wire [7:0] scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;

  // DESIGN IN FUNCTION MODE
  occ_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .fwd_valid(1'b0), .fwd_ready(fwd_ready), .fwd_data(32'd0),
    .bwd_valid(1'b0), .bwd_ready(bwd_ready), .bwd_data(32'd0),
    .occ_valid(occ_valid), .occ_ready(1'b0), .occ_data(occ_data),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(1'b0), .hsize(3'd2), .hburst(3'd0),
    .hprot(4'd0), .hmastlock(1'b0), .hready(1'b1), .hwdata(32'd0),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp), .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // CHECKS
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int wrong = 0;

  task automatic expect_known(string name, logic [31:0] value, logic [31:0] expected,
                              logic [31:0] compared = '1);
    if ($isunknown(value)) begin
      if (unknown < 10) $error("xprop: %s is %h at %0t", name, value, $time);
      unknown++;
    end else if ((value & compared) !== (expected & compared)) begin
      if (wrong < 10) $error("xprop: %s is %h at %0t, %h expected", name, value, $time, expected);
      wrong++;
    end
  endtask

  // Idle with CTRL.EN at its reset value of 0, so no frame pair starts and every stream stays quiet.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("fwd_ready", fwd_ready, 0);
      expect_known("bwd_ready", bwd_ready, 0);
      expect_known("occ_valid", occ_valid, 0);
      expect_known("occ_data", occ_data, 0);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("hreadyout", hreadyout, 1);
      expect_known("hresp", hresp, 0);
      expect_known("irq", irq, 0);
    end
  end

  // REGISTER READS
  // Word address and reset value of every register, and one unused address that reads 0. STATUS
  // depends on how far the first configuration transfer has come, so only its bits are checked.
  logic [11:0] read_address [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                            12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C};
  logic [31:0] read_value [REGISTERS] = '{32'h0, 32'h0087_00F0, 32'h0008_0008, 32'h1, 32'h0800_0800, 32'h0,
                                          32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam int STATUS = 5;
  int reads = 0;

  // A level with other reset values names them
  initial begin
    void'($value$plusargs("frame_size_reset=%h", read_value[1]));
    void'($value$plusargs("budget_reset=%h", read_value[4]));
  end

  task automatic read_registers();
    for (int index = 0; index <= REGISTERS; index++) begin
      @(posedge hclk);
      #1ns;
      if (index < REGISTERS) begin
        hsel = 1'b1;
        htrans = 2'd2;
        haddr = read_address[index];
      end else begin
        hsel = 1'b0;
        htrans = 2'd0;
        haddr = '0;
      end
      if (index > 0) begin
        @(negedge hclk);
        reads++;
        expect_known($sformatf("hrdata (0x%03h)", read_address[index - 1]), hrdata, read_value[index - 1],
                     index - 1 == STATUS ? 32'hFFFF_FFFC : '1);
      end
    end
  endtask

  // SEQUENCE
  // Both resets are asserted together. hresetn is released in step with hclk, rst_n at a time that is
  // unrelated to either clock.
  initial begin
    #1ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1ns;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
    #3.3ns;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    read_registers();
    repeat (10) @(posedge clk);

    $display("xprop: %0d clk cycles checked, %0d register reads, %0d unknown, %0d wrong",
             samples, reads, unknown, wrong);
    if (samples < IDLE_CYCLES || reads != REGISTERS) $error("xprop: the run ended early");
    $display("%s", unknown == 0 && wrong == 0 && samples >= IDLE_CYCLES && reads == REGISTERS ?
             "XPROP PASS" : "XPROP FAIL");
    $finish;
  end
endmodule

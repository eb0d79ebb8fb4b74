// Shifts known patterns through every scan chain of the netlist and compares each scan output.
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN IN SHIFT MODE
  occ_top dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .fwd_valid(1'b0), .fwd_ready(), .fwd_data(32'd0),
    .bwd_valid(1'b0), .bwd_ready(), .bwd_data(32'd0),
    .occ_valid(), .occ_ready(1'b0), .occ_data(),
    .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd0), .hburst(3'd0),
    .hprot(4'd0), .hmastlock(1'b0), .hready(1'b1), .hwdata(32'd0),
    .hrdata(), .hreadyout(), .hresp(), .irq(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  string clock [CHAINS];
  int longest;
  int pattern_length;

  // PATTERN
  // Alternating bits, then a walking one and a walking zero, then pseudo-random bits. Every chain gets
  // its own phase and positions, so that two swapped chains of equal length differ at the outputs.
  function automatic logic pattern(int chain, int index);
    longint unsigned mixed;
    if (index < 64) return logic'((index + chain) % 2);
    if (index < 160) return logic'(index == 70 + 9 * chain);
    if (index < 256) return logic'(index != 166 + 9 * chain);
    mixed = (longint'(index) * 64'h9E37_79B9_7F4A_7C15) ^ (longint'(chain + 1) * 64'hC2B2_AE3D_27D4_EB4F);
    mixed = mixed ^ (mixed >> 29);
    return mixed[17];
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // SHIFT
  // The input changes while the clock is low, and each output is compared after the falling edge,
  // when the last flop holds the bit that entered length cycles before.
  task automatic shift(string domain);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock[chain] == domain && pattern_length + length[chain] > cycles) begin
        cycles = pattern_length + length[chain];
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock[chain] == domain) scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF_PERIOD);
      if (domain == "clk") clk = 1'b1; else hclk = 1'b1;
      #(HALF_PERIOD);
      if (domain == "clk") clk = 1'b0; else hclk = 1'b0;
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = cycle + 1 - length[chain];
        if (clock[chain] != domain || index < 0 || index >= pattern_length) continue;
        checked[chain]++;
        if (scan_out[chain] !== pattern(chain, index)) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = index;
          mismatches[chain]++;
        end
      end
    end
    $display("scan shift: %0d cycles of %s", cycles, domain);
  endtask

  initial begin
    automatic int failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("clock%0d=%%s", chain), clock[chain])) begin
        $error("scan shift: no length or clock given for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (clock[chain] != "clk" && clock[chain] != "hclk") begin
        $error("scan shift: chain %0d is on %s, which is neither clk nor hclk", chain, clock[chain]);
        failed++;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    pattern_length = longest + MARGIN;

    #(100ns);
    shift("clk");
    shift("hclk");

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] != pattern_length) begin
        $error("scan shift: chain %0d (%0d flops on %s): %0d of %0d bits wrong, first at pattern bit %0d",
               chain, length[chain], clock[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("scan shift: chain %0d, %0d flops on %s: %0d bits after exactly %0d cycles",
                 chain, length[chain], clock[chain], checked[chain], length[chain]);
      end
    end
    $display("%s", failed == 0 ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL");
    $finish;
  end
endmodule

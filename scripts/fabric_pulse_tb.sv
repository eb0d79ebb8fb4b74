// Reset pulses against the configuration crossing of the AHB registers.
`timescale 1ns / 1ps

module fabric_pulse_tb;
  import occ_pkg::*;

  // CLOCKS
  // exact 8.695 ns period
  localparam realtime CLK_HIGH = 4.348ns;
  localparam realtime CLK_LOW = 4.347ns;
  localparam realtime CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam realtime HCLK_HALF = 10ns;
  localparam realtime CLK_START = 3.217ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime EDGE_MARGIN = 50ps;

  // BOUNDS AND TRIALS
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h014;
  localparam int TRANSFER_BOUND = 22;
  localparam int IDLE_TRANSFER_BOUND = 12;
  localparam int RELEASE_BOUND = 60;
  localparam int SWEEP_CYCLES = 26;
  localparam int LONG_PULSE_CYCLES = 10870;   // 25,000 clk cycles
  localparam realtime WATCHDOG = 3ms;
  localparam int ERROR_LIMIT = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  realtime clk_stretch = 0ns;
  realtime last_clk_rise = 0ns;

  // phase change between trials
  initial begin
    #(CLK_START);
    forever begin
      clk = 1'b1;
      last_clk_rise = $realtime;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
      if (clk_stretch > 0ns) begin
        #(clk_stretch);
        clk_stretch = 0ns;
      end
    end
  end

  always #(HCLK_HALF) hclk = !hclk;

  // DESIGN
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  cfg_t        shadow;
  logic        cfg_valid;

  ahb_regs dut (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(3'b010), .hburst(3'b000), .hprot(4'b0000), .hmastlock(1'b0), .hready(1'b1), .hwdata(hwdata),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp), .irq(irq), .scan_en(1'b0), .test_mode(1'b0),
    .clk(clk), .rst_n(rst_n), .rst_n_async(rst_n), .shadow(shadow), .cfg_valid(cfg_valid),
    .status('0), .status_send(1'b0)
  );

  // ERRORS AND END OF RUN
  int errors = 0;
  int trials = 0;
  int longest_transfer = 0;
  int longest_idle_transfer = 0;
  int longest_release = 0;
  string trial_name = "initial reset";

  task automatic finish_run();
    $display("%0d trials; longest transfer %0d of %0d hclk cycles, %0d of %0d with none running; longest after a release %0d of %0d",
             trials, longest_transfer, TRANSFER_BOUND, longest_idle_transfer, IDLE_TRANSFER_BOUND, longest_release,
             RELEASE_BOUND);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, trial_name, message);
    end
  endfunction

  always @(posedge hclk) begin
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog: the trials did not end");
    finish_run();
  end

  // CORE SIDE CHECKS
  bit checking = 1'b0;
  bit fabric_guard = 1'b0;
  bit first_edge_due = 1'b0;
  bit core_guard = 1'b0;
  bit expected_enable = 1'b0;
  realtime fabric_fall = 0ns;
  realtime core_fall = 0ns;

  always @(negedge hresetn) begin
    if (checking) begin
      fabric_guard = 1'b1;
      first_edge_due = 1'b1;
      fabric_fall = $realtime;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(cfg_valid)) begin
        fail("cfg_valid is unknown");
      end
      if (fabric_guard && (cfg_valid && shadow.en) !== 1'b0) begin
        fail($sformatf("cfg_valid && shadow.en is 1 after hresetn fell at %0.3f ns, before CTRL.EN was written with 1",
                       fabric_fall));
      end
      if (first_edge_due && cfg_valid !== 1'b0) begin
        fail($sformatf("cfg_valid is %b at the first clk edge after hresetn fell at %0.3f ns", cfg_valid, fabric_fall));
      end
      if (hresetn === 1'b0 && cfg_valid !== 1'b0) begin
        fail($sformatf("cfg_valid is %b while hresetn is low", cfg_valid));
      end
      if (rst_n === 1'b0 && cfg_valid !== 1'b0) begin
        fail($sformatf("cfg_valid is %b while rst_n is low", cfg_valid));
      end
      if (core_guard && cfg_valid === 1'b1 && shadow.en !== expected_enable) begin
        fail($sformatf("shadow.en is %b with cfg_valid after rst_n fell at %0.3f ns, CTRL.EN is %b",
                       shadow.en, core_fall, expected_enable));
      end
      first_edge_due = 1'b0;
    end
  end

  // reset falls away from clk edges
  task automatic leave_clk_edge();
    while ($realtime - last_clk_rise < EDGE_MARGIN || last_clk_rise + CLK_PERIOD - $realtime < EDGE_MARGIN) begin
      #(EDGE_MARGIN);
    end
  endtask

  // AHB MASTER
  // One bus step is one hclk cycle: the address phase given and the data phase of the transfer before.
  // Values of hrdata and of the core side are taken at the edge that opens the step.
  logic [31:0] data_phase_value = '0;
  logic [31:0] edge_read;
  logic        edge_valid;
  logic        edge_enable;

  task automatic drive(input bit active, input bit write, input logic [11:0] address, input logic [31:0] value);
    hwdata = data_phase_value;
    hsel = active;
    htrans = active ? 2'b10 : 2'b00;
    hwrite = active && write;
    haddr = address;
    data_phase_value = value;
  endtask

  task automatic bus_step(input bit active, input bit write, input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    edge_read = hrdata;
    edge_valid = cfg_valid;
    edge_enable = shadow.en;
    #(DRIVE_DELAY);
    drive(active, write, address, value);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) bus_step(1'b0, 1'b0, '0, '0);
  endtask

  // data phase in the next step
  task automatic write_ctrl(input logic [31:0] value);
    if (value[0]) begin
      fabric_guard = 1'b0;
    end
    bus_step(1'b1, 1'b1, CTRL_ADDRESS, value);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bus_step(1'b1, 1'b0, address, '0);
    idle(2);
    value = edge_read;
  endtask

  // CONFIGURATION TRANSFER
  // Reads STATUS back to back from step 0 on until CFG_PENDING reads 0. Step 0 is the data phase of the
  // last write, or the cycle after a reset's release. When it reads 0 the core must hold the
  // expected CTRL.EN, as sampled at the edge that took the read.
  task automatic wait_config(input int bound, input bit enable, input string after, output int cycles);
    logic valid_at_read;
    logic enable_at_read;

    cycles = -1;
    for (int step = 0; step <= bound + 2; step++) begin
      bus_step(step <= bound, 1'b0, STATUS_ADDRESS, '0);
      if (step >= 2) begin
        if ($isunknown(edge_read)) begin
          fail($sformatf("STATUS reads %h", edge_read));
        end else if (!edge_read[1]) begin
          cycles = step - 2;
          break;
        end
      end
      valid_at_read = edge_valid;
      enable_at_read = edge_enable;
    end

    if (cycles < 0) begin
      fail($sformatf("CFG_PENDING still reads 1 %0d hclk cycles after %s", bound, after));
    end else if (valid_at_read !== 1'b1 || enable_at_read !== enable) begin
      fail($sformatf("CFG_PENDING reads 0 %0d hclk cycles after %s, but the core has cfg_valid %b and EN %b, EN %b expected",
                     cycles, after, valid_at_read, enable_at_read, enable));
    end
    idle(1);
  endtask

  // a negative gap: one write
  task automatic write_and_wait(input logic [31:0] value, input int gap, input logic [31:0] last_value);
    int cycles;

    if (gap >= 0) begin
      write_ctrl(value);
      idle(gap);
      write_ctrl(last_value);
      wait_config(TRANSFER_BOUND, last_value[0], "the last write of CTRL", cycles);
      longest_transfer = cycles > longest_transfer ? cycles : longest_transfer;
    end else begin
      write_ctrl(last_value);
      wait_config(IDLE_TRANSFER_BOUND, last_value[0], "a write of CTRL with no transfer running", cycles);
      longest_idle_transfer = cycles > longest_idle_transfer ? cycles : longest_idle_transfer;
    end
  endtask

  function automatic realtime spread(input int trial, input realtime step, input realtime range);
    realtime value;

    value = trial * step;
    return value - range * $floor(value / range);
  endfunction

  // FABRIC RESET TRIAL
  // The core starts from EN 0, reached by a write behind a write of EN 1 (a transfer running). A write of
  // EN 1 is followed by a pulse of hresetn that falls sweep cycles after the start of the write's data
  // phase (0 lands in it) and stays low over width hclk edges. After the release CTRL.EN is written
  // with 1 in the first cycle, or after the reset values have reached the core.
  task automatic fabric_trial(input int sweep, input int width, input bit write_at_once);
    logic [31:0] ctrl;
    int cycles;

    trials++;
    trial_name = $sformatf("hresetn trial %0d, %0d cycles after the write, %0d cycles low", trials, sweep, width);
    clk_stretch = 0.1ns + spread(trials, 2.913ns, CLK_PERIOD);
    idle(2);

    write_and_wait(32'h1, trials % 10, 32'h0);

    write_ctrl(32'h1);
    idle(sweep + 1);
    #(spread(trials, 7.31ns, 17.5ns));
    leave_clk_edge();
    hresetn = 1'b0;

    repeat (width) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    if (write_at_once) begin
      fabric_guard = 1'b0;
      drive(1'b1, 1'b1, CTRL_ADDRESS, 32'h1);
      wait_config(RELEASE_BOUND, 1'b1, "a write of CTRL.EN in the first cycle after hresetn", cycles);
    end else begin
      wait_config(RELEASE_BOUND, 1'b0, "the release of hresetn", cycles);
      read_register(CTRL_ADDRESS, ctrl);
      if (ctrl !== 32'h0) begin
        fail($sformatf("CTRL reads %h after hresetn", ctrl));
      end
      idle(trials % 4);
      write_and_wait(32'h0, -1, 32'h1);
    end
    if (cycles > longest_release) begin
      longest_release = cycles;
    end
  endtask

  // CORE RESET TRIAL
  // With CTRL.EN 1 at the core, rst_n falls when idle or a few cycles after a write, and the core must get
  // EN back from the registers without a new write.
  task automatic core_trial(input int low_cycles, input int after_write);
    logic [31:0] ctrl;
    int cycles;

    trials++;
    trial_name = $sformatf("rst_n trial %0d, %0d clk cycles low", trials, low_cycles);
    clk_stretch = 0.1ns + spread(trials, 2.913ns, CLK_PERIOD);
    idle(2);

    write_and_wait(32'h0, 3, 32'h1);
    if (after_write >= 0) begin
      write_ctrl(32'h3);
      idle(after_write + 1);
    end
    expected_enable = 1'b1;
    core_guard = 1'b1;
    #(spread(trials, 5.77ns, 17.5ns));
    leave_clk_edge();
    rst_n = 1'b0;
    core_fall = $realtime;

    repeat (low_cycles) @(posedge clk);
    #0.5ns;
    rst_n = 1'b1;

    wait_config(RELEASE_BOUND, 1'b1, "the release of rst_n", cycles);
    if (cycles > longest_release) begin
      longest_release = cycles;
    end
    read_register(CTRL_ADDRESS, ctrl);
    if (ctrl[0] !== 1'b1) begin
      fail($sformatf("CTRL reads %h after rst_n", ctrl));
    end
    core_guard = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int cycles;

    #1ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1ns;
    checking = 1'b1;
    fabric_guard = 1'b1;
    repeat (5) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge clk);
    #0.5ns;
    rst_n = 1'b1;
    wait_config(RELEASE_BOUND, 1'b0, "the first reset", cycles);

    for (int width = 1; width <= 3; width++) begin
      for (int sweep = 0; sweep < SWEEP_CYCLES; sweep++) begin
        fabric_trial(sweep, width, (sweep + width) % 2 == 0);
      end
    end
    for (int sweep = 0; sweep < SWEEP_CYCLES; sweep += 4) begin
      fabric_trial(sweep, 40, sweep % 8 == 0);
    end
    fabric_trial(1, LONG_PULSE_CYCLES, 1'b0);
    fabric_trial(6, LONG_PULSE_CYCLES, 1'b1);
    fabric_trial(14, LONG_PULSE_CYCLES, 1'b0);

    core_trial(12, -1);
    core_trial(20, 0);
    core_trial(2000, 3);

    finish_run();
  end

endmodule

`timescale 1ns / 1ps

module occ_tb;
  import occ_ref_pkg::*;
  import occ_tb_pkg::*;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  longint max_cycles;
  real period_ns;
  bit trace_bus;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    trace_bus = $test$plusargs("trace_bus");
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = (test_name == "workload") ? 64'd2_500_000 : 64'd1_200_000;
  end

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an odd phase so that its edges wander against clk.
  initial begin
    #3.3;
    forever #10 hclk = ~hclk;
  end

  // DUT PORTS
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic fwd_valid = 1'b0;
  logic fwd_ready;
  logic [31:0] fwd_data = '0;
  logic bwd_valid = 1'b0;
  logic bwd_ready;
  logic [31:0] bwd_data = '0;
  logic occ_valid;
  logic occ_ready = 1'b0;
  logic [31:0] occ_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  occ_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fwd_valid(fwd_valid),
    .fwd_ready(fwd_ready),
    .fwd_data(fwd_data),
    .bwd_valid(bwd_valid),
    .bwd_ready(bwd_ready),
    .bwd_data(bwd_data),
    .occ_valid(occ_valid),
    .occ_ready(occ_ready),
    .occ_data(occ_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS AND END OF RUN
  int errors = 0;
  longint cycle = 0;
  bit finishing = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0t ps, clk cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    finishing = 1;
    $display("test %s seed %0d: %0d frame pairs and %0d class beats checked", test_name, seed, frames_ended,
             out_accepted);
    if (errors == 0) begin
      $display("test %s seed %0d: all checks passed at clk cycle %0d", test_name, seed, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s seed %0d: %0d errors", test_name, seed, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Cut a failing run short once the log holds enough to diagnose it.
  always @(posedge clk)
    if (errors > 40 && !finishing)
      finish_run();

  // WATCHDOG
  longint progress_cycle = 0;

  always @(posedge clk) begin
    if (!finishing && cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d clk cycles", max_cycles));
      finish_run();
    end
    if (!finishing && cycle - progress_cycle > 300_000) begin
      fail("watchdog: no stream progress for 300000 clk cycles while beats are pending");
      finish_run();
    end
  end

  // FIELD STREAMS
  // Queues hold the beats still to be sent; index 0 forward, 1 backward.
  bit [31:0] field_queue[2][$];
  bit field_flush[2] = '{0, 0};
  int field_gap_percent[2] = '{0, 0};
  longint field_pause_at[2] = '{-1, -1};
  int field_pause_cycles[2] = '{0, 0};
  int field_pause_left[2] = '{0, 0};
  longint field_accepted[2] = '{0, 0};
  occ_random stall_random[3];

  initial begin
    for (int i = 0; i < 3; i++)
      stall_random[i] = new(seed * 7 + i + 100);
  end

  always @(posedge clk) begin : field_driver
    bit fire[2];
    bit holding;
    fire[0] = fwd_valid && fwd_ready;
    fire[1] = bwd_valid && bwd_ready;
    for (int s = 0; s < 2; s++) begin
      if (field_flush[s]) begin
        field_queue[s].delete();
        field_flush[s] = 0;
        fire[s] = 0;
        holding = 0;
      end else begin
        if (fire[s]) begin
          void'(field_queue[s].pop_front());
          field_accepted[s]++;
          if (field_accepted[s] == field_pause_at[s])
            field_pause_left[s] = field_pause_cycles[s];
        end
        holding = (s == 0 ? fwd_valid : bwd_valid) && !fire[s];
      end

      // valid and data stay until the beat moves
      if (holding) begin
        if (s == 0)
          fwd_valid <= 1'b1;
        else
          bwd_valid <= 1'b1;
      end else if (field_queue[s].size() > 0 && field_pause_left[s] == 0
                   && !stall_random[s].chance(field_gap_percent[s])) begin
        if (s == 0) begin
          fwd_valid <= 1'b1;
          fwd_data <= field_queue[s][0];
        end else begin
          bwd_valid <= 1'b1;
          bwd_data <= field_queue[s][0];
        end
      end else begin
        if (s == 0) begin
          fwd_valid <= 1'b0;
          fwd_data <= stall_random[s].next();
        end else begin
          bwd_valid <= 1'b0;
          bwd_data <= stall_random[s].next();
        end
      end
      if (field_pause_left[s] > 0)
        field_pause_left[s]--;
    end
  end

  // OUTPUT SIDE
  occ_frame expected[$];
  int expect_beat = 0;
  bit out_flush = 0;
  int out_gap_percent = 0;
  longint out_hold_at[$];
  int out_hold_cycles[$];
  int out_hold_left = 0;
  longint out_accepted = 0;
  int mismatches = 0;

  // frame pair timing
  bit frame_running = 0;
  longint frame_start_cycle = 0;
  longint frame_first_field_cycle = -1;
  longint frame_end_cycle = 0;
  longint row_end_cycle[$];
  int frames_ended = 0;
  int frames_since_hreset = 0;
  occ_frame last_ended;
  longint last_ended_cycles = 0;
  longint last_ended_span = 0;

  // reset tracking
  int rst_low_edges = 0;
  bit rst_fell = 0;
  longint release_cycle = -1000000;
  bit core_reset_seen = 0;
  bit prev_valid_stalled = 0;
  logic [31:0] prev_occ_data;

  // Cycles from the first clk edge with rst_n high to the first edge with a field ready
  // high, when CTRL.EN is held and the configuration transfer ends inside the clear.
  localparam int READY_LATENCY = 336;
  bit latency_armed = 0;
  int latency_want = -1;

  // A pulse that no clk edge sees still resets the core when test_mode is set.
  always @(negedge rst_n)
    rst_fell = 1;

  function automatic void report_mismatch(occ_frame frame, int beat, logic [31:0] got);
    bit [31:0] want;
    int x, y, pixel;
    want = frame.output_beat(beat);
    mismatches++;
    fail($sformatf("%s beat %0d of %0d: expected %08h got %08h", frame.name, beat, frame.output_beats(),
                   want, got));
    if (mismatches > 6)
      return;
    for (int i = 0; i < 4; i++) begin
      if (want[8 * i +: 8] !== got[8 * i +: 8]) begin
        pixel = 4 * beat + i;
        x = pixel % frame.width;
        y = pixel / frame.width;
        $display("  pixel (%0d,%0d): expected class %0d error %0d, got class %0d error %0d", x, y,
                 want[8 * i +: 2], want[8 * i + 2 +: 6], got[8 * i +: 2], got[8 * i + 2 +: 6]);
        $display("  model: %s", frame.explain(x, y));
      end
    end
  endfunction

  always @(posedge clk) begin : output_side
    bit fire;
    occ_frame frame;
    cycle <= cycle + 1;

    // core reset: outputs low at once, and readies low until clear and configuration
    if (rst_n === 1'b0) begin
      rst_low_edges++;
      if (fwd_ready !== 1'b0 || bwd_ready !== 1'b0 || occ_valid !== 1'b0)
        fail($sformatf("stream handshake not low in core reset: fwd_ready %b bwd_ready %b occ_valid %b",
                       fwd_ready, bwd_ready, occ_valid));
    end else begin
      if (rst_low_edges > 0 || rst_fell) begin
        release_cycle = cycle;
        latency_armed = 1;
      end
      rst_low_edges = 0;
      if (core_reset_seen && cycle - release_cycle < 330 && (fwd_ready !== 1'b0 || bwd_ready !== 1'b0))
        fail($sformatf("field ready high %0d cycles after rst_n rose, before the hit maps can be cleared",
                       cycle - release_cycle));
    end

    // protocol of the class stream
    if (core_reset_seen) begin
      if ($isunknown({fwd_ready, bwd_ready, occ_valid}))
        fail($sformatf("unknown stream control: fwd_ready %b bwd_ready %b occ_valid %b", fwd_ready,
                       bwd_ready, occ_valid));
      if (occ_valid !== 1'b1 && occ_data !== 32'd0)
        fail($sformatf("occ_data %h while occ_valid is low", occ_data));
      if (occ_valid === 1'b1 && $isunknown(occ_data))
        fail($sformatf("unknown occ_data %h while valid", occ_data));
      if (prev_valid_stalled && rst_n === 1'b1 && !rst_fell
          && (occ_valid !== 1'b1 || occ_data !== prev_occ_data))
        fail($sformatf("class beat withdrawn or changed before it moved: valid %b data %h, was %h",
                       occ_valid, occ_data, prev_occ_data));
    end
    if (rst_n === 1'b0 || rst_fell)
      core_reset_seen = 1;
    if (rst_n === 1'b1)
      rst_fell = 0;
    prev_valid_stalled = rst_n === 1'b1 && occ_valid === 1'b1 && occ_ready === 1'b0;
    prev_occ_data = occ_data;

    // frame pair timing
    if (out_flush) begin
      expected.delete();
      expect_beat = 0;
      frame_running = 0;
      frame_first_field_cycle = -1;
      row_end_cycle.delete();
      out_flush = 0;
    end
    if (rst_n === 1'b1 && !frame_running && (fwd_ready === 1'b1 || bwd_ready === 1'b1)) begin
      frame_running = 1;
      frame_start_cycle = cycle;
      if (latency_armed && latency_want >= 0 && cycle - release_cycle != latency_want)
        fail($sformatf("field ready rose %0d cycles after rst_n, expected %0d with CTRL.EN held",
                       cycle - release_cycle, latency_want));
      latency_armed = 0;
      if (trace_bus)
        $display("frame pair start at clk cycle %0d, %0d cycles after the last class beat", cycle,
                 cycle - frame_end_cycle);
      frame_first_field_cycle = -1;
      row_end_cycle.delete();
    end
    if (frame_running && frame_first_field_cycle < 0
        && ((fwd_valid && fwd_ready === 1'b1) || (bwd_valid && bwd_ready === 1'b1)))
      frame_first_field_cycle = cycle;
    if ((fwd_valid && fwd_ready === 1'b1) || (bwd_valid && bwd_ready === 1'b1))
      progress_cycle = cycle;
    if (expected.size() == 0 && field_queue[0].size() == 0 && field_queue[1].size() == 0)
      progress_cycle = cycle;

    // class beats against the model
    fire = rst_n === 1'b1 && occ_valid === 1'b1 && occ_ready === 1'b1;
    if (fire) begin
      out_accepted++;
      progress_cycle = cycle;
      if (expected.size() == 0) begin
        fail($sformatf("class beat %h with no frame pair expected", occ_data));
      end else begin
        frame = expected[0];
        if (occ_data !== frame.output_beat(expect_beat))
          report_mismatch(frame, expect_beat, occ_data);
        expect_beat++;
        if (expect_beat % frame.row_beats() == 0)
          row_end_cycle.push_back(cycle);
        if (expect_beat == frame.output_beats()) begin
          frame_end_cycle = cycle;
          last_ended = frame;
          last_ended_cycles = frame_running ? cycle - frame_start_cycle : -1;
          last_ended_span = frame_first_field_cycle >= 0 ? cycle - frame_first_field_cycle : -1;
          frame_running = 0;
          frames_ended++;
          frames_since_hreset++;
          void'(expected.pop_front());
          expect_beat = 0;
        end
      end
    end

    // ready towards the block
    if (out_hold_left > 0) begin
      out_hold_left--;
      occ_ready <= 1'b0;
    end else if (out_hold_at.size() > 0 && out_accepted >= out_hold_at[0]) begin
      out_hold_left = out_hold_cycles[0] - 1;
      void'(out_hold_at.pop_front());
      void'(out_hold_cycles.pop_front());
      occ_ready <= 1'b0;
    end else begin
      occ_ready <= !stall_random[2].chance(out_gap_percent);
    end
  end

  // FABRIC SIDE CHECKS
  bit fabric_reset_seen = 0;
  logic [31:0] ctrl_value = 0;
  int irq_enable_recent = 0;

  always @(posedge hclk) begin : fabric_checks
    // irq is registered, so it may follow CTRL.IRQ_EN by a cycle or two
    if (ctrl_value[1])
      irq_enable_recent = 3;
    else if (irq_enable_recent > 0)
      irq_enable_recent--;
    if (fabric_reset_seen) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
      if ($isunknown(irq))
        fail("irq unknown");
      if (irq === 1'b1 && irq_enable_recent == 0)
        fail("irq high while CTRL.IRQ_EN is 0");
    end
    if (hresetn === 1'b0)
      fabric_reset_seen = 1;
  end

  // AHB MASTER
  // Transfers posted together run back to back, address phase of one beside
  // the data phase of the one before.
  ahb_op_t ahb_address;
  ahb_op_t ahb_data;
  bit ahb_address_valid = 0;
  bit ahb_data_valid = 0;
  bit fabric_reset_active = 0;
  bit bus_noise = 1;
  occ_random bus_random;
  occ_bus bus;

  initial begin
    bus_random = new(seed + 555);
    bus = new();
  end

  always @(posedge hclk) begin : ahb_master
    // end of a data phase
    if (ahb_data_valid) begin
      if (taken(ahb_data) && !ahb_data.write) begin
        bus.results[ahb_data.id] = hrdata;
        if ($isunknown(hrdata))
          fail($sformatf("unknown hrdata %h reading %03h", hrdata, ahb_data.addr));
      end
      if (trace_bus && taken(ahb_data))
        $display("bus %0t: %s %03h size %0d data %08h irq %b", $time, ahb_data.write ? "write" : "read ",
                 ahb_data.addr, ahb_data.size, ahb_data.write ? ahb_data.wdata : hrdata, irq);
      if (taken(ahb_data) && ahb_data.write && ahb_data.addr[11:2] == REG_CTRL[11:2])
        ctrl_value = merge_lanes(ctrl_value, ahb_data.addr, ahb_data.size, ahb_data.wdata) & 32'h3;
      bus.completed = ahb_data.id + 1;
    end

    // address phase moves to the data phase
    ahb_data = ahb_address;
    ahb_data_valid = ahb_address_valid;
    if (ahb_address_valid && ahb_address.write)
      hwdata <= ahb_address.wdata;
    else
      hwdata <= bus_noise ? bus_random.next() : 32'd0;

    // next address phase
    ahb_address_valid = bus.pending.size() > 0;
    if (ahb_address_valid)
      ahb_address = bus.pending.pop_front();
    if (ahb_address_valid && ahb_address.hold_reset)
      hresetn <= 1'b0;
    if (ahb_address_valid && ahb_address.release_reset)
      hresetn <= 1'b1;
    if (ahb_address_valid && !ahb_address.hold_reset) begin
      hsel <= ahb_address.sel;
      htrans <= ahb_address.trans;
      haddr <= ahb_address.addr;
      hwrite <= ahb_address.write;
      hsize <= ahb_address.size;
      hburst <= 3'(bus_random.next());
      hprot <= 4'(bus_random.next());
      hmastlock <= 1'(bus_random.next());
      hready <= ahb_address.ready;
    end else begin
      hsel <= bus_noise ? 1'(bus_random.next()) : 1'b0;
      htrans <= 2'b00;
      haddr <= bus_noise ? 12'(bus_random.next()) : 12'd0;
      hwrite <= bus_noise ? 1'(bus_random.next()) : 1'b0;
      hsize <= 3'd2;
      hready <= 1'b1;
    end
  end

  task automatic wait_bus(int done);
    while (bus.completed < done)
      @(posedge hclk);
  endtask

  task automatic ahb_run(ref ahb_op_t ops[$]);
    wait_bus(bus.post_all(ops));
    bus.collect(ops);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
    wait_bus(bus.write(addr, data, size));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    int done;
    done = bus.read(addr);
    wait_bus(done);
    data = bus.take(done - 1);
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] want, string what);
    bit [31:0] got;
    reg_read(addr, got);
    if (got !== want)
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, addr, got, want));
  endtask

  // STATUS POLLER
  // Reads the frame count in the background and checks each frame pair's
  // figures as soon as its end transfer has arrived.
  bit poll_enable = 0;
  int frames_seen = 0;

  function automatic void check_figures(bit [31:0] cycles, bit [31:0] degraded, bit [31:0] dropped,
                                        string when);
    longint span;
    if (last_ended == null) begin
      fail($sformatf("%s: a frame pair was counted with none ended", when));
      return;
    end
    if (degraded !== 32'(last_ended.degraded))
      fail($sformatf("%s: DEGRADED of %s is %0d, model %0d", when, last_ended.name, degraded,
                     last_ended.degraded));
    if (dropped !== 32'(last_ended.dropped))
      fail($sformatf("%s: DROPPED of %s is %0d, model %0d", when, last_ended.name, dropped,
                     last_ended.dropped));
    span = last_ended_cycles;
    if (span >= 0 && (longint'(cycles) < span - 2 || longint'(cycles) > span + 2))
      fail($sformatf("%s: CYCLES of %s is %0d, the bench counted %0d from the readies rising", when,
                     last_ended.name, cycles, span));
  endfunction

  initial begin : status_poller
    ahb_op_t ops[$];
    forever begin
      @(posedge hclk);
      if (poll_enable && !fabric_reset_active && hresetn === 1'b1) begin
        ops.delete();
        ops.push_back(op_read(REG_FRAMES));
        ops.push_back(op_read(REG_CYCLES));
        ops.push_back(op_read(REG_DEGRADED));
        ops.push_back(op_read(REG_DROPPED));
        ahb_run(ops);
        if (ops[0].rdata != 32'(frames_seen)) begin
          if (ops[0].rdata != 32'(frames_seen + 1))
            fail($sformatf("FRAMES went from %0d to %0d between two polls", frames_seen, ops[0].rdata));
          check_figures(ops[1].rdata, ops[2].rdata, ops[3].rdata, "status poll");
          frames_seen = ops[0].rdata;
        end
        repeat (4) @(posedge hclk);
      end
    end
  end

  // Waits until the fabric side has counted every ended frame pair.
  task automatic wait_frames_counted(string when);
    bit [31:0] count;
    int tries;
    tries = 0;
    do begin
      if (poll_enable) begin
        @(posedge hclk);
        count = frames_seen;
      end else begin
        reg_read(REG_FRAMES, count);
      end
      tries++;
    end while (count != 32'(frames_since_hreset) && tries < 400);
    if (count != 32'(frames_since_hreset))
      fail($sformatf("%s: FRAMES is %0d, %0d frame pairs ended since hresetn", when, count,
                     frames_since_hreset));
  endtask

  task automatic check_status_now(string when);
    ahb_op_t ops[$];
    ops.push_back(op_read(REG_FRAMES));
    ops.push_back(op_read(REG_CYCLES));
    ops.push_back(op_read(REG_DEGRADED));
    ops.push_back(op_read(REG_DROPPED));
    ahb_run(ops);
    if (ops[0].rdata != 32'(frames_since_hreset))
      fail($sformatf("%s: FRAMES %0d, expected %0d", when, ops[0].rdata, frames_since_hreset));
    check_figures(ops[1].rdata, ops[2].rdata, ops[3].rdata, when);
  endtask

  // RESETS
  // hresetn falls with the bus held, and rises with the given transfers
  // starting in its first cycle.
  task automatic fabric_reset_assert();
    ahb_op_t ops[$];
    fabric_reset_active = 1;
    ops.push_back(op_idle());
    ops[0].hold_reset = 1;
    ahb_run(ops);
    frames_seen = 0;
    frames_since_hreset = 0;
    ctrl_value = 0;
  endtask

  task automatic fabric_reset_release(ref ahb_op_t ops[$], input int cycles_low);
    ahb_op_t all[$];
    for (int i = 1; i < cycles_low; i++) begin
      all.push_back(op_idle());
      all[i - 1].hold_reset = 1;
    end
    if (ops.size() == 0)
      ops.push_back(op_idle());
    ops[0].release_reset = 1;
    foreach (ops[i])
      all.push_back(ops[i]);
    frames_seen = 0;
    frames_since_hreset = 0;
    ahb_run(all);
    fabric_reset_active = 0;
    foreach (ops[i])
      ops[i] = all[cycles_low - 1 + i];
  endtask

  task automatic reset_all();
    ahb_op_t none[$];
    #2;
    rst_n = 1'b0;
    fabric_reset_assert();
    #57;
    fabric_reset_release(none, 4);
    @(posedge clk);
    #2.1;
    rst_n = 1'b1;
  endtask

  // CONFIGURATION
  task automatic wait_config_done(string when);
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[1] && tries < 300);
    if (status[1])
      fail($sformatf("%s: STATUS.CFG_PENDING still set after %0d reads", when, tries));
  endtask

  task automatic program_config(occ_frame frame);
    ahb_op_t ops[$];
    ops.push_back(op_write(REG_FRAME_SIZE, frame.frame_size_word()));
    ops.push_back(op_write(REG_THRESH, frame.thresh_word()));
    ops.push_back(op_write(REG_HIT_MIN, 32'(frame.hit_min)));
    ops.push_back(op_write(REG_BUDGET, frame.budget_word()));
    ahb_run(ops);
    wait_config_done({"configuring ", frame.name});
  endtask

  // FRAME PAIRS
  function automatic void prepare(occ_frame frame);
    if (!frame.computed) begin
      frame.compute();
      $display("model: %s", frame.summary());
    end
  endfunction

  function automatic void queue_frame(occ_frame frame);
    prepare(frame);
    expected.push_back(frame);
    for (int i = 0; i < frame.field_beats(); i++) begin
      field_queue[0].push_back(frame.field_beat(0, i));
      field_queue[1].push_back(frame.field_beat(1, i));
    end
  endfunction

  task automatic wait_output_drained(string when);
    while (expected.size() > 0 && !finishing)
      @(posedge clk);
  endtask

  // Streams out the frame pairs with one configuration, starting them with
  // CTRL.EN and clearing it once the last one has started. One process runs
  // every batch, which keeps the compiled bench small.
  occ_frame batch_frames[$];
  bit batch_configure;
  bit batch_irq;
  bit batch_pending = 0;

  initial begin : frame_runner
    longint base;
    int beats;
    string name;
    forever begin
      while (!batch_pending)
        @(posedge hclk);
      if (batch_configure)
        program_config(batch_frames[0]);
      foreach (batch_frames[i])
        queue_frame(batch_frames[i]);
      beats = batch_frames[0].field_beats();
      name = batch_frames[batch_frames.size() - 1].name;
      base = field_accepted[0] > field_accepted[1] ? field_accepted[0] : field_accepted[1];
      reg_write(REG_CTRL, {30'd0, batch_irq, 1'b1});
      while ((field_accepted[0] - base) <= longint'(beats) * (batch_frames.size() - 1)
             && (field_accepted[1] - base) <= longint'(beats) * (batch_frames.size() - 1))
        @(posedge hclk);
      reg_write(REG_CTRL, {30'd0, batch_irq, 1'b0});
      wait_output_drained(name);
      wait_frames_counted(name);
      if (!poll_enable)
        check_status_now(name);
      repeat (200) @(posedge clk);
      if (frame_running)
        fail($sformatf("a frame pair started after %s with CTRL.EN cleared", name));
      batch_pending = 0;
    end
  end

  task automatic run_frames(occ_frame frames[$], bit configure = 1, bit irq_enable = 0);
    batch_frames = frames;
    batch_configure = configure;
    batch_irq = irq_enable;
    batch_pending = 1;
    while (batch_pending)
      @(posedge hclk);
  endtask

  task automatic run_one(occ_frame frame, bit configure = 1);
    occ_frame frames[$];
    frames.push_back(frame);
    run_frames(frames, configure);
  endtask

  function automatic occ_frame new_frame(string name, int bw, int bh);
    occ_frame frame;
    frame = new(name, bw, bh);
    return frame;
  endfunction

  // A block row's slot is 11,428 cycles at 1080p, of which 7,680 are its
  // pixel groups; narrower frames keep the same allowance over their groups.
  function automatic longint row_limit(occ_frame frame);
    return 4 * frame.width + 11428 - 7680;
  endfunction

  // Per-row spans at the output, for frame pairs run with every stream free.
  function automatic void check_row_spans(occ_frame frame, longint limit);
    longint span, worst;
    worst = 0;
    for (int r = 1; r < row_end_cycle.size(); r++) begin
      span = row_end_cycle[r] - row_end_cycle[r - 1];
      if (span > worst)
        worst = span;
      if (span > limit)
        fail($sformatf("%s: block row %0d took %0d cycles at the output, limit %0d", frame.name, r, span,
                       limit));
    end
    if (row_end_cycle.size() != frame.bh)
      fail($sformatf("%s: %0d row ends recorded, expected %0d", frame.name, row_end_cycle.size(), frame.bh));
    $display("%s: longest block row %0d cycles (limit %0d)", frame.name, worst, limit);
  endfunction

  function automatic void self_check(bit condition, string message);
    if (!condition)
      fail({"stimulus or model self-check: ", message});
  endfunction

  // TESTS

  // SMOKE
  task automatic test_smoke();
    occ_frame frame;
    occ_random random;
    bit all_zero;
    bit all_64;
    random = new(seed);
    poll_enable = 1;

    frame = new_frame("zero field", 8, 8);
    prepare(frame);
    all_zero = 1;
    all_64 = 1;
    foreach (frame.result[i])
      all_zero &= frame.result[i] == 0;
    for (int i = 0; i < frame.bw * frame.bh; i++)
      all_64 &= frame.hits[0][i] == 64 && frame.hits[1][i] == 64;
    self_check(all_zero, "a zero field must give class 0 and error 0 everywhere");
    self_check(all_64, "a zero field must give 64 hits in every block");
    run_one(frame);

    frame = new_frame("smooth 64x64", 8, 8);
    frame.fill_smooth(random, 40, 12, 3);
    frame.set_config(10, 10, 1, 2400, 2400);
    run_one(frame);
  endtask

  // FIELDS AT SEVERAL FRAME SIZES
  task automatic test_fields();
    occ_frame frame;
    occ_frame batch[$];
    occ_random random;
    int sizes[6][2] = '{'{12, 9}, '{16, 16}, '{8, 135}, '{20, 8}, '{32, 12}, '{44, 10}};
    int amplitude_x, amplitude_y, noise, threshold_fwd, threshold_bwd, hit_minimum;
    random = new(seed);
    poll_enable = 1;

    foreach (sizes[i]) begin
      frame = new_frame($sformatf("smooth %0dx%0d", 8 * sizes[i][0], 8 * sizes[i][1]), sizes[i][0],
                        sizes[i][1]);
      amplitude_x = random.range(4, 120);
      amplitude_y = random.range(2, 40);
      noise = random.range(0, 6);
      frame.fill_smooth(random, amplitude_x, amplitude_y, noise);
      threshold_fwd = random.range(0, 40);
      threshold_bwd = random.range(0, 40);
      hit_minimum = random.range(1, 80);
      frame.set_config(threshold_fwd, threshold_bwd, hit_minimum, 2400, 2400);
      run_one(frame);
    end

    frame = new_frame("occluding object", 24, 12);
    frame.fill_object(12, -4, -72, 10, 6, 3, 13, 7);
    frame.set_config(6, 6, 24, 2400, 2400);
    run_one(frame);
    self_check(frame.class_count[1] > 0 && frame.class_count[2] > 0,
               "the occluding object must give covered and uncovered pixels");

    frame = new_frame("extreme vectors", 16, 10);
    frame.fill_extreme(random);
    frame.set_config(1023, 300, 255, 2400, 2400);
    run_one(frame);
    self_check(frame.outside_targets > 0, "extreme vectors must reach outside the frame");

    frame = new_frame("hit saturation", 16, 10);
    frame.fill_converge(8, 5, 3, 3);
    frame.set_config(4, 4, 255, 2400, 2400);
    run_one(frame);
    self_check(frame.saturated_blocks >= 2, "the converging field must saturate a block in both hit maps");

    for (int i = 0; i < 3; i++) begin
      frame = new_frame($sformatf("back to back %0d", i), 12, 8);
      frame.fill_smooth(random, 60, 20, 4);
      frame.set_config(12, 5, 3, 2400, 2400);
      batch.push_back(frame);
    end
    run_frames(batch);
  endtask

  // RANDOM STALLS ON ALL THREE STREAMS
  task automatic set_stalls(int fwd_gap, int bwd_gap, int out_gap);
    field_gap_percent[0] = fwd_gap;
    field_gap_percent[1] = bwd_gap;
    out_gap_percent = out_gap;
  endtask

  task automatic test_stalls();
    occ_frame frames[$];
    occ_frame frame;
    occ_frame batch[$];
    occ_random random;
    longint out_base;
    int gap_fwd, gap_bwd, gap_out;
    random = new(seed);
    poll_enable = 1;

    frame = new_frame("smooth", 16, 10);
    frame.fill_smooth(random, 80, 30, 4);
    frame.set_config(9, 11, 5, 2400, 2400);
    frames.push_back(frame);
    frame = new_frame("object", 20, 8);
    frame.fill_object(-20, 6, 90, -20, 4, 2, 10, 5);
    frame.set_config(8, 8, 30, 2400, 2400);
    frames.push_back(frame);
    frame = new_frame("extreme", 12, 8);
    frame.fill_extreme(random);
    frame.set_config(200, 100, 100, 60, 40);
    frames.push_back(frame);

    foreach (frames[i]) begin
      set_stalls(0, 0, 0);
      run_one(frames[i].copy({frames[i].name, " without stalls"}));
      gap_fwd = random.range(20, 70);
      gap_bwd = random.range(20, 70);
      gap_out = random.range(20, 70);
      set_stalls(gap_fwd, gap_bwd, gap_out);
      field_pause_at[0] = field_accepted[0] + random.range(1, frames[i].field_beats() - 1);
      field_pause_cycles[0] = random.range(100, 900);
      field_pause_at[1] = field_accepted[1] + random.range(1, frames[i].field_beats() - 1);
      field_pause_cycles[1] = random.range(100, 900);
      out_base = out_accepted;
      out_hold_at.push_back(out_base + random.range(1, frames[i].output_beats() / 2));
      out_hold_cycles.push_back(random.range(200, 1500));
      $display("stalls: gaps %0d%% %0d%% %0d%%", field_gap_percent[0], field_gap_percent[1], out_gap_percent);
      run_one(frames[i].copy({frames[i].name, " with stalls"}));
    end

    for (int i = 0; i < 2; i++) begin
      frame = new_frame($sformatf("stalled back to back %0d", i), 12, 8);
      frame.fill_smooth(random, 100, 40, 8);
      frame.set_config(15, 15, 2, 2400, 2400);
      batch.push_back(frame);
    end
    set_stalls(50, 30, 60);
    run_frames(batch);
    set_stalls(0, 0, 0);
  endtask

  // REGISTERS
  task automatic write_then_read(bit [11:0] addr, bit [31:0] data, bit [31:0] want, bit [2:0] size = 3'd2);
    ahb_op_t ops[$];
    ops.push_back(op_write(addr, data, size));
    ops.push_back(op_read({addr[11:2], 2'b00}));
    ahb_run(ops);
    if (ops[1].rdata !== want)
      fail($sformatf("write %08h size %0d to %03h, then read back to back: %08h, expected %08h", data, size,
                     addr, ops[1].rdata, want));
  endtask

  function automatic bit [31:0] clamp_frame_size(bit [31:0] data);
    int bw, bh;
    bw = clamp(data[7:0] & 8'hFC, 8, 240);
    bh = clamp(data[23:16], 8, 135);
    return {8'd0, 8'(bh), 8'd0, 8'(bw)};
  endfunction

  task automatic expect_all(bit [31:0] values[11], string when);
    ahb_op_t ops[$];
    for (int i = 0; i < 11; i++)
      ops.push_back(op_read(12'(4 * i)));
    ahb_run(ops);
    for (int i = 0; i < 11; i++)
      if (i != 5 && ops[i].rdata !== values[i])
        fail($sformatf("%s: register %03h read %08h, expected %08h", when, 4 * i, ops[i].rdata, values[i]));
  endtask

  task automatic wait_irq(bit level, int limit_cycles, string when);
    int count;
    count = 0;
    while (irq !== level && count < limit_cycles) begin
      @(posedge hclk);
      count++;
    end
    if (irq !== level)
      fail($sformatf("%s: irq not %b after %0d hclk cycles", when, level, limit_cycles));
  endtask

  task automatic test_registers();
    bit [31:0] values[11];
    bit [31:0] value;
    bit [31:0] status;
    bit seen;
    check_entry_t checks[$];
    ahb_op_t ops[$];
    occ_frame frame;
    occ_frame next;
    occ_random random;
    bit [11:0] unused[6] = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
    int bw_values[8] = '{0, 7, 9, 13, 55, 240, 241, 255};
    int bh_values[8] = '{0, 7, 8, 9, 100, 135, 136, 255};
    random = new(seed);
    poll_enable = 0;

    // reset values
    values = '{0, RESET_FRAME_SIZE, RESET_THRESH, RESET_HIT_MIN, RESET_BUDGET, 0, 0, 0, 0, 0, 0};
    expect_all(values, "reset value");
    reg_read(REG_STATUS, status);
    if (status[31:2] != 0 || status[0] != 0)
      fail($sformatf("STATUS after reset reads %08h", status));
    wait_config_done("after reset");
    expect_reg(REG_STATUS, 0, "STATUS with the core idle and configured");

    // read and write, with the read right behind the write
    checks.push_back(check_entry(REG_CTRL, 32'hFFFF_FFFE, 32'h2));
    checks.push_back(check_entry(REG_CTRL, 32'h0, 32'h0));
    checks.push_back(check_entry(REG_THRESH, 32'hFFFF_FFFF, 32'h03FF_03FF));
    checks.push_back(check_entry(REG_THRESH, 32'h1234_5678, 32'h0234_0278));
    checks.push_back(check_entry(REG_HIT_MIN, 32'hFFFF_FFA5, 32'hA5));
    checks.push_back(check_entry(REG_HIT_MIN, 32'h0000_0100, 32'h0));
    checks.push_back(check_entry(REG_BUDGET, 32'hDEAD_BEEF, 32'hDEAD_BEEF));
    checks.push_back(check_entry(REG_BUDGET, 32'h0000_0000, 32'h0));
    foreach (bw_values[i])
      foreach (bh_values[j]) begin
        value = random.next();
        value[7:0] = bw_values[i];
        value[23:16] = bh_values[j];
        checks.push_back(check_entry(REG_FRAME_SIZE, value, clamp_frame_size(value)));
      end

    // byte and halfword writes change only their own lanes
    checks.push_back(check_entry(REG_THRESH, 32'h0, 32'h0));
    checks.push_back(check_entry(12'h009, 32'hC3C3_C3C3, 32'h0000_0300, 3'd0));
    checks.push_back(check_entry(12'h00A, 32'hA5A5_A5A5, 32'h00A5_0300, 3'd0));
    checks.push_back(check_entry(12'h00B, 32'hFFFF_FFFF, 32'h03A5_0300, 3'd0));
    checks.push_back(check_entry(12'h008, 32'h5A5A_5A5A, 32'h03A5_035A, 3'd0));
    checks.push_back(check_entry(12'h00A, 32'h0001_FFFF, 32'h0001_035A, 3'd1));
    checks.push_back(check_entry(12'h008, 32'hFFFF_0102, 32'h0001_0102, 3'd1));
    checks.push_back(check_entry(REG_BUDGET, 32'h0800_0800, 32'h0800_0800));
    checks.push_back(check_entry(12'h012, 32'h1234_5678, 32'h1234_0800, 3'd1));
    checks.push_back(check_entry(12'h010, 32'h1234_5678, 32'h1234_5678, 3'd1));
    checks.push_back(check_entry(12'h013, 32'h00FF_FFFF, 32'h0034_5678, 3'd0));
    checks.push_back(check_entry(12'h011, 32'hFFFF_ABFF, 32'h0034_AB78, 3'd0));
    checks.push_back(check_entry(REG_FRAME_SIZE, 32'h0020_0010, 32'h0020_0010));
    checks.push_back(check_entry(12'h006, 32'h00C8_0000, 32'h0087_0010, 3'd0));
    checks.push_back(check_entry(12'h004, 32'hFFFF_FF03, 32'h0087_0008, 3'd0));
    checks.push_back(check_entry(12'h004, 32'hFF02_00F3, 32'h0087_00F0, 3'd1));
    checks.push_back(check_entry(12'h006, 32'h0005_FFFF, 32'h0008_00F0, 3'd1));
    checks.push_back(check_entry(12'h005, 32'hFFFF_FFFF, 32'h0008_00F0, 3'd0));
    checks.push_back(check_entry(REG_HIT_MIN, 32'h0000_0042, 32'h42));
    checks.push_back(check_entry(12'h00F, 32'hFF00_0000, 32'h42, 3'd0));
    checks.push_back(check_entry(12'h00E, 32'hFFFF_FFFF, 32'h42, 3'd1));
    checks.push_back(check_entry(REG_THRESH, 32'h0001_0002, 32'h0001_0002, 3'd3));
    checks.push_back(check_entry(REG_THRESH, 32'h0003_0004, 32'h0003_0004, 3'd5));

    // unused addresses and read-only registers
    values = '{0, 32'h0008_00F0, 32'h0003_0004, 32'h42, 32'h0034_AB78, 0, 0, 0, 0, 0, 0};
    foreach (unused[i]) begin
      expect_reg(unused[i], 0, "unused address");
      checks.push_back(check_entry(unused[i], 32'hFFFF_FFFF, 0));
    end
    for (int i = 6; i < 11; i++)
      checks.push_back(check_entry(12'(4 * i), 32'hFFFF_FFFF, 0));
    foreach (checks[i])
      write_then_read(checks[i].addr, checks[i].data, checks[i].want, checks[i].size);
    expect_all(values, "after writes to unused and read-only addresses");

    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    wait_config_done("after a write to STATUS");
    expect_reg(REG_STATUS, 0, "STATUS after a write to it");

    // transfers that are not taken
    ops.delete();
    ops.push_back(op_write(REG_THRESH, 32'h0111_0111));
    ops[0].sel = 0;
    ops.push_back(op_write(REG_THRESH, 32'h0222_0222));
    ops[1].trans = 2'b00;
    ops.push_back(op_write(REG_THRESH, 32'h0333_0333));
    ops[2].trans = 2'b01;
    ops.push_back(op_write(REG_THRESH, 32'h0044_0044));
    ops[3].ready = 0;
    ops.push_back(op_read(REG_THRESH));
    ahb_run(ops);
    if (ops[4].rdata !== 32'h0003_0004)
      fail($sformatf("THRESH %08h after transfers without hsel, htrans or hready", ops[4].rdata));

    // pending configuration
    wait_config_done("before the pending check");
    ops.delete();
    ops.push_back(op_write(REG_HIT_MIN, 32'h7));
    ops.push_back(op_read(REG_STATUS));
    ops.push_back(op_read(REG_STATUS));
    ops.push_back(op_read(REG_STATUS));
    ahb_run(ops);
    seen = ops[1].rdata[1] | ops[2].rdata[1] | ops[3].rdata[1];
    if (!seen)
      fail("STATUS.CFG_PENDING not seen after a write to HIT_MIN");
    wait_config_done("after a write to HIT_MIN");

    // CTRL.EN with the core held in reset
    @(posedge clk);
    #1.7;
    rst_n = 1'b0;
    write_then_read(REG_CTRL, 32'hFFFF_FFFF, 32'h3);
    repeat (60) @(posedge hclk);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %08h with the core in reset, CFG_PENDING expected", status));
    write_then_read(REG_CTRL, 32'h0, 32'h0);
    @(posedge clk);
    #3.1;
    rst_n = 1'b1;
    wait_config_done("after the core reset");
    repeat (2000) begin
      @(posedge clk);
      if (fwd_ready || bwd_ready)
        fail("field ready high with CTRL.EN clear");
    end

    // configuration written during a frame pair is used from the next one
    poll_enable = 1;
    frame = new_frame("before a write", 16, 8);
    frame.fill_object(8, 2, -40, 6, 3, 2, 8, 5);
    frame.set_config(6, 6, 2, 2400, 2400);
    next = frame.copy("after a write");
    next.set_config(30, 3, 90, 2400, 2400);
    program_config(frame);
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h1);
    while (field_accepted[0] == 0 && field_accepted[1] == 0)
      @(posedge hclk);
    ops.delete();
    ops.push_back(op_write(REG_THRESH, next.thresh_word()));
    ops.push_back(op_write(REG_HIT_MIN, 32'(next.hit_min)));
    ops.push_back(op_write(REG_CTRL, 32'h0));
    ahb_run(ops);
    wait_output_drained(frame.name);
    wait_frames_counted(frame.name);
    run_one(next, 0);

    // frame end on an idle bus, taken by interrupt
    poll_enable = 0;
    bus_noise = 0;
    reg_write(REG_IRQ, 32'h1);
    expect_reg(REG_IRQ, 0, "IRQ cleared before the interrupt check");
    frame = new_frame("interrupt", 8, 8);
    frame.fill_smooth(random, 30, 10, 2);
    frame.set_config(8, 8, 4, 2400, 2400);
    program_config(frame);
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h3);
    do
      reg_read(REG_STATUS, status);
    while (!status[0] && expected.size() > 0);
    if (!status[0])
      fail("STATUS.BUSY never seen during the frame pair");
    reg_write(REG_CTRL, 32'h2);
    wait_irq(1, 200_000, "frame end with the bus idle");
    if (expected.size() != 0)
      fail("irq before the last class beat");
    expect_reg(REG_IRQ, 1, "IRQ after the frame end");
    expect_reg(REG_STATUS, 0, "STATUS after the frame end");
    check_status_now(frame.name);
    reg_write(REG_IRQ, 32'hFFFF_FFFE);
    reg_write(12'h019, 32'hFFFF_FFFF, 3'd0);
    reg_write(12'h01A, 32'hFFFF_FFFF, 3'd1);
    repeat (4) @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq cleared by a write that does not set IRQ.DONE");
    expect_reg(REG_IRQ, 1, "IRQ after writes of 0 to DONE");
    reg_write(REG_IRQ, 32'h1);
    wait_irq(0, 3, "IRQ.DONE cleared");
    expect_reg(REG_IRQ, 0, "IRQ after a write of 1 to DONE");

    frame = frame.copy("interrupt disabled");
    run_one(frame, 0);
    expect_reg(REG_IRQ, 1, "IRQ after a frame end with IRQ_EN clear");
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN clear");
    reg_write(REG_CTRL, 32'h2);
    wait_irq(1, 4, "IRQ_EN set with DONE pending");
    reg_write(12'h018, 32'h0000_0001, 3'd0);
    wait_irq(0, 3, "DONE cleared by a byte write");
    reg_write(REG_CTRL, 32'h0);
    bus_noise = 1;
  endtask

  // CORE RESET
  task automatic flush_streams();
    field_flush[0] = 1;
    field_flush[1] = 1;
    out_flush = 1;
    while (field_flush[0] || field_flush[1] || out_flush)
      @(posedge clk);
  endtask

  task automatic reset_core_when(int beat, int cycles, string when);
    while (expect_beat < beat && expected.size() > 0)
      @(posedge clk);
    $display("core reset %s, at class beat %0d", when, expect_beat);
    @(posedge clk);
    #2.9;
    rst_n = 1'b0;
    flush_streams();
    repeat (cycles) @(posedge clk);
  endtask

  task automatic release_core();
    #1.3;
    rst_n = 1'b1;
  endtask

  task automatic wait_started();
    longint base0, base1;
    base0 = field_accepted[0];
    base1 = field_accepted[1];
    while (field_accepted[0] == base0 && field_accepted[1] == base1)
      @(posedge hclk);
  endtask

  // Returns just after the clk edge at which the frame pair at the head of the queue has
  // run the given cycles since its readies rose and passed the given class beat.
  task automatic wait_point(occ_frame frame, longint cycles, int beat);
    do begin
      @(posedge clk);
      #(period_ns * 0.1);
    end while (!finishing && !(expected.size() > 0 && expected[0] == frame && frame_running
                               && cycle - frame_start_cycle >= cycles && expect_beat >= beat));
  endtask

  // With test_mode set this pulse reaches the core directly and falls and rises between
  // two clk edges, so no flip-flop is clocked while it is in reset.
  task automatic pulse_core_reset();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    #(period_ns * 0.15);
    if (fwd_ready !== 1'b0 || bwd_ready !== 1'b0 || occ_valid !== 1'b0)
      fail($sformatf("fwd_ready %b bwd_ready %b occ_valid %b in a short core reset, expected all low",
                     fwd_ready, bwd_ready, occ_valid));
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // hclk first rises at 13.3 ns, clk half a period after 1 ns
  function automatic real hclk_phase();
    real since;
    since = $realtime - 13.3;
    return since - 20.0 * $floor(since / 20.0);
  endfunction

  function automatic real clk_phase();
    real since;
    since = $realtime - 1.0 - period_ns / 2.0;
    return since - period_ns * $floor(since / period_ns);
  endfunction

  // Releases rst_n at a phase of hclk, moved clear of the clk edges so that every
  // simulator sees the release in the same clk cycle.
  task automatic release_at_hclk_phase(real phase);
    @(posedge hclk);
    #(phase);
    if (clk_phase() < 0.6 || clk_phase() > period_ns - 0.6)
      #1.2;
    $display("core reset released at hclk phase %0.1f ns", hclk_phase());
    rst_n = 1'b1;
  endtask

  // The checker starts a row about ten cycles before the last class beat of the row
  // before is taken, when nothing stalls. Short pulses land at that point and a few
  // cycles either side of it, where the row's first words are being fetched.
  localparam int PULSE_TRIALS = 6;
  int pulse_row[PULSE_TRIALS] = '{2, 3, 4, 5, 6, 7};
  int pulse_beats_before[PULSE_TRIALS] = '{4, 5, 5, 4, 4, 3};
  int pulse_delay[PULSE_TRIALS] = '{0, 0, 1, 1, 0, 0};

  task automatic test_core_reset();
    occ_frame frame;
    occ_frame again;
    occ_random random;
    ahb_op_t ops[$];
    longint field_base[2];
    occ_frame cut;
    occ_frame other;
    longint point;
    random = new(seed);
    poll_enable = 1;

    // mid-frame, then a new frame pair offered from the first cycle after reset
    frame = new_frame("cut by core reset", 16, 10);
    frame.fill_smooth(random, 70, 25, 3);
    frame.set_config(12, 9, 4, 2000, 1800);
    again = new_frame("after core reset", 16, 10);
    again.fill_object(-10, 4, 60, -12, 5, 2, 11, 6);
    again.set_config(12, 9, 4, 2000, 1800);
    prepare(again);
    program_config(frame);
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h1);
    reset_core_when(frame.output_beats() * 2 / 5, 6, "in mid-frame");
    queue_frame(again);
    release_core();
    wait_started();
    reg_write(REG_CTRL, 32'h0);
    wait_output_drained(again.name);
    wait_frames_counted(again.name);

    // while the field streams are being taken
    frame = again.copy("cut by core reset in field intake");
    again = frame.copy("after core reset in field intake");
    again.fill_extreme(random);
    prepare(again);
    field_base = field_accepted;
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h1);
    while (field_accepted[0] < field_base[0] + 5 && field_accepted[1] < field_base[1] + 5)
      @(posedge clk);
    reset_core_when(0, 4, "in field intake");
    queue_frame(again);
    release_core();
    wait_started();
    reg_write(REG_CTRL, 32'h0);
    wait_output_drained(again.name);
    wait_frames_counted(again.name);

    // mid-frame with the class stream held
    frame = again.copy("cut by core reset while output held");
    frame.set_config(12, 9, 4, 2000, 1800);
    again = frame.copy("after core reset while output held");
    again.fill_smooth(random, 40, 40, 5);
    prepare(again);
    queue_frame(frame);
    out_hold_at.push_back(out_accepted + frame.output_beats() / 3);
    out_hold_cycles.push_back(3000);
    reg_write(REG_CTRL, 32'h1);
    reset_core_when(frame.output_beats() / 3 + 1, 3, "with occ_ready low");
    out_hold_left = 0;
    queue_frame(again);
    release_core();
    wait_started();
    reg_write(REG_CTRL, 32'h0);
    wait_output_drained(again.name);
    wait_frames_counted(again.name);

    // during a configuration transfer
    frame = again.copy("configured across a core reset");
    frame.set_config(25, 2, 9, 700, 650);
    ops.push_back(op_write(REG_THRESH, frame.thresh_word()));
    ops.push_back(op_write(REG_HIT_MIN, 32'(frame.hit_min)));
    ops.push_back(op_write(REG_BUDGET, frame.budget_word()));
    ahb_run(ops);
    repeat (2) @(posedge hclk);
    @(posedge clk);
    #2.2;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    release_core();
    wait_config_done("configuration across a core reset");
    run_one(frame, 0);

    // idle core reset, then a normal frame pair
    reset_core_when(0, 10, "while idle");
    release_core();
    frame = new_frame("after idle core reset", 16, 10);
    frame.fill_extreme(random);
    frame.set_config(25, 2, 9, 700, 650);
    wait_config_done("after idle core reset");
    run_one(frame, 0);

    // test_mode takes the synchronizer out of the core reset
    test_mode = 1'b1;
    reset_core_when(0, 5, "with test_mode set");
    release_core();
    frame = frame.copy("after core reset with test_mode set");
    wait_config_done("after core reset with test_mode set");
    run_one(frame, 0);
    test_mode = 1'b0;

    // resets at many points with CTRL.EN held, each followed by a whole frame pair
    frame = new_frame("objects over a smooth field", 16, 10);
    frame.fill_smooth(random, 30, 10, 2);
    frame.add_object(90, 0, 3, 2, 7, 5);
    frame.add_object(-70, 8, 10, 5, 14, 8);
    frame.set_config(2, 2, 64, 2400, 2400);
    prepare(frame);
    self_check(frame.class_count[1] > 0 && frame.class_count[2] > 0,
               "the objects must give covered and uncovered pixels");
    other = new_frame("objects over a steeper field", 16, 10);
    other.fill_smooth(random, 60, 20, 4);
    other.add_object(-80, -8, 8, 1, 12, 4);
    other.set_config(2, 2, 64, 2400, 2400);
    program_config(frame);
    latency_want = READY_LATENCY;
    cut = other.copy("cut at point 0");
    queue_frame(cut);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 8; i++) begin
      point = 100 + i * 877;
      wait_point(cut, point, 0);
      #(period_ns * 0.07 * (i % 6));
      rst_n = 1'b0;
      flush_streams();
      repeat (1 + i % 4) @(posedge clk);
      queue_frame(frame.copy($sformatf("after core reset at point %0d", i)));
      cut = other.copy($sformatf("cut at point %0d", i + 1));
      queue_frame(cut);
      $display("core reset at cycle %0d of the frame pair", point);
      release_at_hclk_phase(2.5 * i);
    end
    wait_point(cut, 0, 0);
    reg_write(REG_CTRL, 32'h0);
    wait_output_drained(cut.name);
    wait_frames_counted(cut.name);

    // short pulses with test_mode set, at and around the checker's row starts
    test_mode = 1'b1;
    latency_want = READY_LATENCY - 2;
    cut = other.copy("cut by a short pulse 0");
    queue_frame(cut);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < PULSE_TRIALS; i++) begin
      wait_point(cut, 0, (pulse_row[i] + 1) * frame.row_beats() - pulse_beats_before[i]);
      repeat (pulse_delay[i]) @(posedge clk);
      if (pulse_delay[i] > 0)
        #(period_ns * 0.1);
      pulse_core_reset();
      $display("short core reset %0d cycles after class beat %0d, released at hclk phase %0.1f ns",
               pulse_delay[i], expect_beat, hclk_phase());
      flush_streams();
      queue_frame(frame.copy($sformatf("after short pulse %0d", i)));
      cut = other.copy($sformatf("cut by a short pulse %0d", i + 1));
      queue_frame(cut);
    end
    wait_point(cut, 0, 0);
    reg_write(REG_CTRL, 32'h0);
    wait_output_drained(cut.name);
    wait_frames_counted(cut.name);
    test_mode = 1'b0;
    latency_want = -1;
  endtask

  // FABRIC RESET
  task automatic test_fabric_reset();
    occ_frame frame;
    occ_frame next;
    occ_random random;
    ahb_op_t ops[$];
    bit [31:0] values[11];
    bit [31:0] count;
    int counted;
    random = new(seed);
    poll_enable = 1;

    frame = new_frame("programmed", 16, 8);
    frame.fill_smooth(random, 50, 20, 3);
    frame.set_config(20, 12, 3, 1000, 900);
    run_one(frame);

    // mid-traffic with CTRL.EN still set, reads in its first cycles and no
    // write after it, so only the reset values can stop the next frame pair
    frame = new_frame("across fabric reset", 16, 8);
    frame.fill_object(6, 0, -50, 14, 4, 2, 9, 5);
    frame.set_config(20, 12, 3, 1000, 900);
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h1);
    while (expect_beat < frame.output_beats() / 2 && expected.size() > 0)
      @(posedge clk);
    $display("fabric reset at class beat %0d", expect_beat);
    fabric_reset_assert();
    ops.push_back(op_read(REG_CTRL));
    ops.push_back(op_read(REG_THRESH));
    fabric_reset_release(ops, 3);
    if (ops[0].rdata !== 0 || ops[1].rdata !== RESET_THRESH)
      fail($sformatf("reads in the first cycles after hresetn: CTRL %08h THRESH %08h", ops[0].rdata,
                     ops[1].rdata));
    values = '{0, RESET_FRAME_SIZE, RESET_THRESH, RESET_HIT_MIN, RESET_BUDGET, 0, 0, 0, 0, 0, 0};
    expect_all(values, "after fabric reset");
    wait_output_drained(frame.name);
    wait_frames_counted(frame.name);
    expect_reg(REG_IRQ, 1, "IRQ after the frame pair that ran across hresetn");

    // enable 0 after the reset: nothing starts though beats are offered
    next = new_frame("defaults after fabric reset", 16, 8);
    next.fill_object(6, 0, -50, 14, 4, 2, 9, 5);
    next.set_config(8, 8, 1, 2400, 2400);
    prepare(next);
    field_queue[0].push_back(next.field_beat(0, 0));
    field_queue[1].push_back(next.field_beat(1, 0));
    repeat (3000) @(posedge clk);
    if (frame_running)
      fail("a frame pair started after hresetn, with CTRL.EN at its reset value");
    flush_streams();

    // hresetn held across the end of a frame pair with CTRL.EN set: that frame
    // pair finishes, and none starts while hresetn is low or after it rises
    frame = new_frame("across a held fabric reset", 16, 8);
    frame.fill_object(6, 0, -50, 14, 4, 2, 9, 5);
    frame.set_config(20, 12, 3, 1000, 900);
    program_config(frame);
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h1);
    while (expect_beat < frame.output_beats() / 2 && expected.size() > 0)
      @(posedge clk);
    fabric_reset_assert();
    wait_output_drained(frame.name);
    field_queue[0].push_back(frame.field_beat(0, 0));
    field_queue[1].push_back(frame.field_beat(1, 0));
    repeat (3000) @(posedge clk);
    if (frame_running)
      fail("a frame pair started while hresetn was low");
    ops.delete();
    fabric_reset_release(ops, 2);
    repeat (3000) @(posedge clk);
    if (frame_running)
      fail("a frame pair started after a held hresetn, with CTRL.EN not written since");
    flush_streams();

    // idle, with a write and a read in its first cycle
    fabric_reset_assert();
    ops.delete();
    ops.push_back(op_write(REG_HIT_MIN, 32'h55));
    ops.push_back(op_read(REG_HIT_MIN));
    ops.push_back(op_read(REG_THRESH));
    fabric_reset_release(ops, 2);
    if (ops[1].rdata !== 32'h55 || ops[2].rdata !== RESET_THRESH)
      fail($sformatf("transfers in the first cycles after hresetn: HIT_MIN %08h THRESH %08h", ops[1].rdata,
                     ops[2].rdata));

    // the core took the reset values: only the frame size is written again
    reg_write(REG_HIT_MIN, 32'h1);
    reg_write(REG_FRAME_SIZE, next.frame_size_word());
    wait_config_done("after fabric reset");
    run_one(next, 0);

    // hresetn during configuration transfers, at several phases
    for (int delay = 0; delay < 4; delay++) begin
      ops.delete();
      ops.push_back(op_write(REG_THRESH, 32'h0100_0100));
      ops.push_back(op_write(REG_HIT_MIN, 32'h20));
      ops.push_back(op_write(REG_BUDGET, 32'h0010_0010));
      ahb_run(ops);
      repeat (delay) @(posedge hclk);
      fabric_reset_assert();
      ops.delete();
      fabric_reset_release(ops, 2);
      frame = new_frame($sformatf("defaults after hresetn in a transfer, delay %0d", delay), 8, 8);
      frame.fill_extreme(random);
      frame.set_config(8, 8, 1, 2400, 2400);
      reg_write(REG_FRAME_SIZE, frame.frame_size_word());
      wait_config_done(frame.name);
      run_one(frame, 0);
    end

    // core reset during a status transfer; the core then takes the programmed configuration again
    frame = new_frame("ended before core reset", 12, 8);
    frame.fill_smooth(random, 40, 12, 3);
    frame.set_config(14, 22, 6, 300, 200);
    next = new_frame("after core reset in a status transfer", 12, 8);
    next.fill_projector_contention();
    next.set_config(14, 22, 6, 300, 200);
    prepare(next);
    program_config(frame);
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h1);
    wait_output_drained(frame.name);
    repeat (2) @(posedge clk);
    #2.5;
    poll_enable = 0;
    counted = frames_since_hreset;
    rst_n = 1'b0;
    flush_streams();
    queue_frame(next);
    repeat (3) @(posedge clk);
    release_core();
    repeat (100) @(posedge hclk);
    reg_read(REG_FRAMES, count);
    if (count != 32'(counted) && count != 32'(counted - 1))
      fail($sformatf("FRAMES %0d after a core reset in a status transfer, expected %0d or %0d", count,
                     counted - 1, counted));
    frames_since_hreset = count;
    frames_seen = count;
    poll_enable = 1;
    wait_started();
    reg_write(REG_CTRL, 32'h0);
    wait_output_drained(next.name);
    wait_frames_counted(next.name);

    // fabric reset during a status transfer; later ones arrive normally
    frame = next.copy("ended before fabric reset");
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h1);
    wait_started();
    reg_write(REG_CTRL, 32'h0);
    wait_output_drained(frame.name);
    poll_enable = 0;
    fabric_reset_assert();
    ops.delete();
    fabric_reset_release(ops, 2);
    repeat (100) @(posedge hclk);
    reg_read(REG_FRAMES, count);
    if (count > 1)
      fail($sformatf("FRAMES %0d after hresetn in a status transfer", count));
    frames_since_hreset = count;
    frames_seen = count;
    poll_enable = 1;
    next = frame.copy("after fabric reset in a status transfer");
    run_one(next);
  endtask

  // OUTPUT HELD AND FIELD STREAMS PAUSED
  task automatic test_hold();
    occ_frame frame;
    occ_frame batch[$];
    occ_random random;
    longint out_base;
    random = new(seed);
    poll_enable = 1;

    for (int i = 0; i < 2; i++) begin
      frame = new_frame($sformatf("vertical extremes %0d", i), 16, 12);
      frame.fill_vertical_rows(random);
      frame.set_config(10, 10, 2, 2400, 2400);
      prepare(frame);
      batch.push_back(frame);
    end
    out_base = out_accepted;
    out_hold_at.push_back(out_base + 3 * frame.row_beats() + 2);
    out_hold_cycles.push_back(6000);
    out_hold_at.push_back(out_base + (frame.bh - 2) * frame.row_beats() + 3);
    out_hold_cycles.push_back(6000);
    out_hold_at.push_back(out_base + (frame.bh - 1) * frame.row_beats() + 1);
    out_hold_cycles.push_back(4000);
    run_frames(batch);

    frame = new_frame("forward stream paused", 16, 12);
    frame.fill_smooth(random, 60, 50, 3);
    frame.set_config(10, 10, 2, 2400, 2400);
    field_pause_at[0] = field_accepted[0] + 3 * frame.bw / 2;
    field_pause_cycles[0] = 20000;
    run_one(frame);

    frame = frame.copy("backward stream paused");
    field_pause_at[1] = field_accepted[1] + 3 * frame.bw / 2;
    field_pause_cycles[1] = 20000;
    run_one(frame);
  endtask

  // HIT-MAP MERGE AND HIT_MIN
  task automatic test_merge();
    occ_frame frame;
    occ_frame sweep;
    occ_random random;
    int minimums[7] = '{0, 1, 40, 64, 65, 128, 255};
    random = new(seed);
    poll_enable = 1;

    frame = new_frame("object +40 px", 24, 8);
    frame.fill_object(0, 0, 80, 0, 4, 2, 11, 5);
    frame.set_config(4, 4, 1, 2400, 2400);
    run_one(frame);
    self_check(frame.merge_revisits[0] + frame.merge_revisits[1] > 0, "no A,B,A word sequence in the projectors");
    self_check(frame.merge_gaps[0] + frame.merge_gaps[1] > 0, "no A,-,-,A word sequence in the projectors");

    frame = new_frame("object -40 px", 24, 8);
    frame.fill_object(0, 0, -80, 6, 12, 1, 19, 5);
    frame.set_config(4, 4, 1, 2400, 2400);
    run_one(frame);

    frame = new_frame("objects over a pan", 24, 8);
    frame.fill_smooth(random, 12, 4, 1);
    frame.add_object(80, 0, 2, 1, 7, 4);
    frame.add_object(-80, 10, 14, 3, 20, 6);
    foreach (minimums[i]) begin
      sweep = frame.copy($sformatf("objects over a pan, HIT_MIN %0d", minimums[i]));
      sweep.set_config(6, 6, minimums[i], 2400, 2400);
      run_one(sweep);
    end
  endtask

  // CONTENTION AND ROW BUDGETS
  task automatic test_contention();
    occ_frame frame;
    occ_frame stalled;
    occ_random random;
    int counts[$];
    longint limit;
    random = new(seed);
    poll_enable = 1;

    // checker budget overrun with both projectors inside theirs
    frame = new_frame("checker contention", 240, 8);
    frame.fill_checker_contention(48);
    prepare(frame);
    self_check(frame.chk_conflicts_over > 0 && frame.dropped == 0,
               "the checker contention field must overrun the checker budget alone");
    run_one(frame);
    limit = row_limit(frame);
    check_row_spans(frame, limit);

    stalled = frame.copy("checker contention, output stalled");
    out_gap_percent = 50;
    out_hold_at.push_back(out_accepted + 3 * frame.row_beats() + 5);
    out_hold_cycles.push_back(5000);
    out_hold_at.push_back(out_accepted + 5 * frame.row_beats() + 100);
    out_hold_cycles.push_back(5000);
    run_one(stalled);
    out_gap_percent = 0;

    // projector budget overrun
    frame = new_frame("projector contention", 240, 8);
    frame.fill_projector_contention();
    prepare(frame);
    self_check(frame.dropped > 0, "the projector contention field must drop hits");
    run_one(frame);
    check_row_spans(frame, limit);

    // a projector budget between the rows' conflict counts marks some rows only
    frame = new_frame("projector budget in mid-range", 32, 16);
    frame.fill_extreme(random);
    frame.set_config(100, 100, 20, 65535, 65535);
    prepare(frame);
    counts = frame.row_prj_conflicts[0];
    counts.sort();
    frame.set_config(100, 100, 20, 65535, counts[counts.size() / 2]);
    frame.compute();
    $display("model: %s", frame.summary());
    self_check(frame.marked_rows > 0 && frame.marked_rows < 2 * frame.bh, "only some rows must be marked");
    run_one(frame);

    frame = frame.copy("small checker budget");
    frame.set_config(100, 100, 20, 40, 65535);
    run_one(frame);

    frame = frame.copy("zero budgets");
    frame.set_config(100, 100, 20, 0, 0);
    run_one(frame);
  endtask

  // CASES FROM THE PYTHON MODEL
  localparam int CASE_FIELD_WORDS = 65536;
  localparam int CASE_OUTPUT_WORDS = 262144;
  logic [32:0] case_config[16];
  logic [32:0] case_fields[CASE_FIELD_WORDS];
  logic [32:0] case_output[CASE_OUTPUT_WORDS];

  task automatic run_case(string name);
    occ_frame frame;
    string base;
    int handle;
    int beats;
    int model_mismatches;
    bit complete;
    base = {"tests/cases/", name};
    handle = $fopen({base, ".cfg"}, "r");
    if (handle == 0) begin
      fail({"case file missing: ", base, ".cfg"});
      return;
    end
    $fclose(handle);
    foreach (case_config[i])
      case_config[i] = {1'b1, 32'd0};
    foreach (case_fields[i])
      case_fields[i] = {1'b1, 32'd0};
    foreach (case_output[i])
      case_output[i] = {1'b1, 32'd0};
    $readmemh({base, ".cfg"}, case_config);
    complete = 1;
    for (int i = 0; i < 9; i++)
      complete &= !case_config[i][32];
    if (!complete) begin
      fail({"case configuration incomplete: ", base, ".cfg"});
      return;
    end
    frame = new_frame({"case ", name}, case_config[0][31:0], case_config[1][31:0]);
    frame.set_config(case_config[2][31:0], case_config[3][31:0], case_config[4][31:0], case_config[5][31:0],
                     case_config[6][31:0]);
    beats = frame.field_beats();
    if (2 * beats > CASE_FIELD_WORDS || frame.output_beats() > CASE_OUTPUT_WORDS) begin
      fail({"case too large for the bench: ", name});
      return;
    end
    $readmemh({base, ".fields.hex"}, case_fields);
    $readmemh({base, ".expected.hex"}, case_output);
    for (int i = 0; i < 2 * beats; i++)
      complete &= !case_fields[i][32];
    for (int i = 0; i < frame.output_beats(); i++)
      complete &= !case_output[i][32];
    if (!complete || !case_fields[2 * beats][32] || !case_output[frame.output_beats()][32]) begin
      fail({"case files do not match the frame size in ", base, ".cfg"});
      return;
    end
    for (int i = 0; i < beats; i++) begin
      frame.fwd[2 * i] = case_fields[i][15:0];
      frame.fwd[2 * i + 1] = case_fields[i][31:16];
      frame.bwd[2 * i] = case_fields[beats + i][15:0];
      frame.bwd[2 * i + 1] = case_fields[beats + i][31:16];
    end
    prepare(frame);

    // the two models against each other
    model_mismatches = 0;
    for (int i = 0; i < frame.output_beats(); i++) begin
      if (frame.output_beat(i) !== case_output[i][31:0]) begin
        model_mismatches++;
        if (model_mismatches <= 3)
          fail($sformatf("case %s beat %0d: file %08h, bench model %08h; %s", name, i, case_output[i][31:0],
                         frame.output_beat(i), frame.explain((4 * i) % frame.width, (4 * i) / frame.width)));
      end
    end
    if (model_mismatches > 0)
      fail($sformatf("case %s: %0d beats differ between the file and the bench model", name, model_mismatches));
    if (frame.degraded != case_config[7][31:0] || frame.dropped != case_config[8][31:0])
      fail($sformatf("case %s: file has degraded %0d dropped %0d, bench model %0d and %0d", name,
                     case_config[7][31:0], case_config[8][31:0], frame.degraded, frame.dropped));

    // the block against the file, through the model object
    for (int i = 0; i < frame.output_beats(); i++)
      {frame.result[4 * i + 3], frame.result[4 * i + 2], frame.result[4 * i + 1], frame.result[4 * i]} =
          case_output[i][31:0];
    frame.degraded = case_config[7][31:0];
    frame.dropped = case_config[8][31:0];
    run_one(frame);
  endtask

  task automatic test_case();
    string names[4] = '{"object", "extreme", "adversarial", "projector"};
    poll_enable = 1;
    foreach (names[i])
      run_case(names[i]);
  endtask

  // WORKLOAD
  task automatic test_workload();
    occ_frame frame;
    occ_random random;
    real seconds;
    random = new(seed);
    poll_enable = 0;
    bus_noise = 0;

    frame = new_frame("workload 1920x1080", 240, 135);
    frame.fill_pan(random, 24, 6, 12);
    frame.add_object(-90, 8, 30, 20, 70, 60);
    frame.add_object(120, -20, 150, 70, 200, 110);
    frame.add_object(40, 30, 100, 90, 130, 120);
    prepare(frame);

    // reset values of every configuration register but CTRL
    queue_frame(frame);
    reg_write(REG_CTRL, 32'h3);
    wait_started();
    reg_write(REG_CTRL, 32'h2);
    wait_irq(1, 1_500_000, "workload frame end");
    if (expected.size() != 0)
      fail("irq before the last class beat of the workload");
    check_status_now(frame.name);
    check_row_spans(frame, row_limit(frame));
    if (last_ended_span > 1_600_000)
      fail($sformatf("workload frame pair took %0d cycles, more than 1.6M", last_ended_span));
    $display("FIGURE frame_cycles %0d", last_ended_span);
    reg_write(REG_IRQ, 32'h1);
  endtask

  // MAIN
  // Each test runs in a process of its own, so that the compiled bench comes
  // in pieces that build in parallel.
  event test_go;
  bit test_finished = 0;
  string test_names[11] = '{"smoke", "fields", "stalls", "registers", "core_reset", "fabric_reset", "hold",
                            "merge", "contention", "case", "workload"};

  initial begin
    @(test_go);
    if (test_name == "smoke") begin
      test_smoke();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "fields") begin
      test_fields();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "stalls") begin
      test_stalls();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "hold") begin
      test_hold();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "merge") begin
      test_merge();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "contention") begin
      test_contention();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "case") begin
      test_case();
      test_finished = 1;
    end
  end

  initial begin
    @(test_go);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : main
    #0;
    if (occ_pkg::LANES != 2)
      fail($sformatf("the model covers LANES = 2 only, occ_pkg has %0d", occ_pkg::LANES));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {test_names})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    reset_all();
    -> test_go;
    while (!test_finished)
      @(posedge clk);
    repeat (100) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d frame pairs still expected at the end", expected.size()));
    finish_run();
  end

endmodule

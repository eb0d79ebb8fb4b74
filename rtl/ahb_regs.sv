// AHB-Lite registers with the configuration and status crossings to the core clock.
module ahb_regs
  import occ_pkg::*;
(
  // AHB-LITE SLAVE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,  // the core reset port, ahead of its synchronizer
  output cfg_t        shadow,
  output logic        cfg_valid,
  input  status_t     status,
  input  logic        status_send
);

  // REGISTER MAP
  localparam logic [9:0] CTRL_INDEX       = 10'd0;
  localparam logic [9:0] FRAME_SIZE_INDEX = 10'd1;
  localparam logic [9:0] THRESH_INDEX     = 10'd2;
  localparam logic [9:0] HIT_MIN_INDEX    = 10'd3;
  localparam logic [9:0] BUDGET_INDEX     = 10'd4;
  localparam logic [9:0] STATUS_INDEX     = 10'd5;
  localparam logic [9:0] IRQ_INDEX        = 10'd6;
  localparam logic [9:0] FRAMES_INDEX     = 10'd7;
  localparam logic [9:0] CYCLES_INDEX     = 10'd8;
  localparam logic [9:0] DEGRADED_INDEX   = 10'd9;
  localparam logic [9:0] DROPPED_INDEX    = 10'd10;

  localparam cfg_t CONFIG_RESET = '{
    en:         1'b0,
    bw:         8'd240,
    bh:         8'd135,
    thr_fwd:    10'd8,
    thr_bwd:    10'd8,
    hit_min:    8'd1,
    chk_budget: 16'd2048,
    prj_budget: 16'd2048
  };

  // FRAME SIZE LIMITS
  function automatic logic [7:0] limit_columns(input logic [7:0] value);
    logic [7:0] rounded;
    rounded = value & 8'hFC;
    if (rounded < 8'd8) begin
      return 8'd8;
    end
    if (rounded > 8'd240) begin
      return 8'd240;
    end
    return rounded;
  endfunction

  function automatic logic [7:0] limit_rows(input logic [7:0] value);
    if (value < 8'd8) begin
      return 8'd8;
    end
    if (value > 8'd135) begin
      return 8'd135;
    end
    return value;
  endfunction

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // ADDRESS PHASE
  logic       transfer;
  logic [3:0] lanes;
  logic       write_pending;
  logic       config_write;
  logic [9:0] write_index;
  logic [3:0] write_lanes;

  assign transfer = hsel && hready && htrans[1];

  always_comb begin
    case (hsize)
      3'd0:    lanes = 4'b0001 << haddr[1:0];
      3'd1:    lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      config_write <= 1'b0;
      write_index <= '0;
      write_lanes <= '0;
    end else begin
      write_pending <= transfer && hwrite;
      config_write <= transfer && hwrite && haddr[11:2] <= BUDGET_INDEX;
      if (transfer && hwrite) begin
        write_index <= haddr[11:2];
        write_lanes <= lanes;
      end
    end
  end

  // DATA PHASE
  cfg_t        config_q;
  cfg_t        config_next;
  logic        irq_enable_q;
  logic        irq_enable_next;
  logic [31:0] write_mask;
  logic [31:0] old_word;
  logic [31:0] write_word;
  logic        write_irq;

  assign write_mask = {{8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};

  always_comb begin
    case (write_index)
      CTRL_INDEX:       old_word = {30'd0, irq_enable_q, config_q.en};
      FRAME_SIZE_INDEX: old_word = {8'd0, config_q.bh, 8'd0, config_q.bw};
      THRESH_INDEX:     old_word = {6'd0, config_q.thr_bwd, 6'd0, config_q.thr_fwd};
      HIT_MIN_INDEX:    old_word = {24'd0, config_q.hit_min};
      BUDGET_INDEX:     old_word = {config_q.prj_budget, config_q.chk_budget};
      default:          old_word = '0;
    endcase
  end

  assign write_word = (old_word & ~write_mask) | (hwdata & write_mask);
  assign write_irq = write_pending && write_index == IRQ_INDEX;

  always_comb begin
    config_next = config_q;
    irq_enable_next = irq_enable_q;
    if (config_write) begin
      case (write_index)
        CTRL_INDEX: begin
          config_next.en = write_word[0];
          irq_enable_next = write_word[1];
        end
        FRAME_SIZE_INDEX: begin
          config_next.bw = limit_columns(write_word[7:0]);
          config_next.bh = limit_rows(write_word[23:16]);
        end
        THRESH_INDEX: begin
          config_next.thr_fwd = write_word[9:0];
          config_next.thr_bwd = write_word[25:16];
        end
        HIT_MIN_INDEX: begin
          config_next.hit_min = write_word[7:0];
        end
        BUDGET_INDEX: begin
          config_next.chk_budget = write_word[15:0];
          config_next.prj_budget = write_word[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION REGISTERS
  logic config_clk;

  clock_gate u_cg_cfg (
    .clk(hclk),
    .enable(config_write),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge hresetn) begin
    if (!hresetn) begin
      config_q <= CONFIG_RESET;
      irq_enable_q <= 1'b0;
    end else begin
      config_q <= config_next;
      irq_enable_q <= irq_enable_next;
    end
  end

  // CONFIGURATION CROSSING
  // After a reset each handshake half waits 16 of its own cycles. That covers three cycles
  // of the other clock as long as its period is at most five times the own one.
  localparam int RECOVERY_CYCLES = 16;

  logic config_due;
  logic config_launch;
  logic config_busy;
  logic config_req;
  logic config_ack;
  logic config_take;
  logic no_config_sync;
  cfg_t config_held;

  // A transfer is due after reset, after a write and while the core has no configuration
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_due <= 1'b1;
    end else begin
      config_due <= (config_due && !config_launch) || config_write || no_config_sync;
    end
  end

  sync_2ff u_no_config_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(!cfg_valid),
    .q(no_config_sync)
  );

  handshake_sender #(
    .WIDTH($bits(cfg_t)),
    .RECOVERY_CYCLES(RECOVERY_CYCLES)
  ) u_config_sender (
    .clk(hclk),
    .rst_n(hresetn),
    .due(config_due),
    .data(config_q),
    .launch(config_launch),
    .busy(config_busy),
    .req(config_req),
    .held(config_held),
    .ack(config_ack)
  );

  handshake_receiver #(.RECOVERY_CYCLES(RECOVERY_CYCLES)) u_config_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .req(config_req),
    .take(config_take),
    .ack(config_ack)
  );

  always_ff @(posedge clk) begin
    if (config_take) begin
      shadow <= config_held;
    end
  end

  // A fabric reset clears the core's configuration flag, so that no frame pair starts until the
  // transfer that follows the reset has brought the reset values (CTRL.EN 0). The flag's reset is
  // asserted at once by either reset port and released through a synchronizer of its own on clk; test
  // mode bypasses it, as the core reset's.
  logic cfg_valid_rst_n;

  reset_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n(hresetn && rst_n_async),
    .test_mode(test_mode),
    .rst_n_sync(cfg_valid_rst_n)
  );

  always_ff @(posedge clk or negedge cfg_valid_rst_n) begin
    if (!cfg_valid_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (config_take) begin
      cfg_valid <= 1'b1;
    end
  end

  // STATUS CROSSING
  logic    status_due;
  logic    end_due;
  logic    status_wanted;
  logic    end_wanted;
  logic    status_launch;
  logic    status_req;
  logic    status_ack;
  logic    status_take;
  status_t status_word;
  status_t status_held;

  // An end that is still waiting rides along with the next start, so no frame is lost
  assign status_wanted = status_due || status_send;
  assign end_wanted = end_due || (status_send && status.done);

  always_comb begin
    status_word = status;
    status_word.done = end_wanted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_due <= 1'b0;
      end_due <= 1'b0;
    end else begin
      status_due <= status_wanted && !status_launch;
      end_due <= end_wanted && !status_launch;
    end
  end

  handshake_sender #(
    .WIDTH($bits(status_t)),
    .RECOVERY_CYCLES(RECOVERY_CYCLES)
  ) u_status_sender (
    .clk(clk),
    .rst_n(rst_n),
    .due(status_wanted),
    .data(status_word),
    .launch(status_launch),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy(),
    /* verilator lint_on PINCONNECTEMPTY */
    .req(status_req),
    .held(status_held),
    .ack(status_ack)
  );

  handshake_receiver #(.RECOVERY_CYCLES(RECOVERY_CYCLES)) u_status_receiver (
    .clk(hclk),
    .rst_n(hresetn),
    .req(status_req),
    .take(status_take),
    .ack(status_ack)
  );

  // STATUS REGISTERS
  logic        busy_q;
  logic        busy_next;
  logic        done_q;
  logic        done_next;
  logic        config_pending;
  logic [31:0] frames_q;
  logic [31:0] frames_next;
  logic [23:0] cycles_q;
  logic [23:0] cycles_next;
  logic [21:0] degraded_q;
  logic [21:0] degraded_next;
  logic [21:0] dropped_q;
  logic [21:0] dropped_next;
  logic        frame_end;

  assign frame_end = status_take && status_held.done;

  // A core without configuration runs no frame pair, whatever status was last sent
  assign busy_next = no_config_sync ? 1'b0 : status_take ? status_held.busy : busy_q;

  // Interrupt clear loses against a frame end in the same cycle
  assign done_next = frame_end || (done_q && !(write_irq && write_mask[0] && hwdata[0]));

  assign frames_next = frame_end ? frames_q + 32'd1 : frames_q;
  assign cycles_next = frame_end ? status_held.cycles : cycles_q;
  assign degraded_next = frame_end ? status_held.degraded : degraded_q;
  assign dropped_next = frame_end ? status_held.dropped : dropped_q;
  assign config_pending = config_due || config_write || no_config_sync || config_busy;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      frames_q <= '0;
      cycles_q <= '0;
      degraded_q <= '0;
      dropped_q <= '0;
      irq <= 1'b0;
    end else begin
      busy_q <= busy_next;
      done_q <= done_next;
      frames_q <= frames_next;
      cycles_q <= cycles_next;
      degraded_q <= degraded_next;
      dropped_q <= dropped_next;
      irq <= done_next && irq_enable_next;
    end
  end

  // READ DATA
  // Reads take the values as they stand after this cycle, so a read right behind a
  // write returns the written value.
  logic [31:0] read_word;

  always_comb begin
    case (haddr[11:2])
      CTRL_INDEX:       read_word = {30'd0, irq_enable_next, config_next.en};
      FRAME_SIZE_INDEX: read_word = {8'd0, config_next.bh, 8'd0, config_next.bw};
      THRESH_INDEX:     read_word = {6'd0, config_next.thr_bwd, 6'd0, config_next.thr_fwd};
      HIT_MIN_INDEX:    read_word = {24'd0, config_next.hit_min};
      BUDGET_INDEX:     read_word = {config_next.prj_budget, config_next.chk_budget};
      STATUS_INDEX:     read_word = {30'd0, config_pending, busy_next};
      IRQ_INDEX:        read_word = {31'd0, done_next};
      FRAMES_INDEX:     read_word = frames_next;
      CYCLES_INDEX:     read_word = {8'd0, cycles_next};
      DEGRADED_INDEX:   read_word = {10'd0, degraded_next};
      DROPPED_INDEX:    read_word = {10'd0, dropped_next};
      default:          read_word = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (transfer && !hwrite) begin
      hrdata <= read_word;
    end
  end

endmodule

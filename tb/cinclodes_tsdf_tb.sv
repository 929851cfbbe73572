// Self-checking testbench of cinclodes_tsdf, playing one case of tests/cases
module cinclodes_tsdf_tb #(
  parameter int LANES = tsdf_pkg::LANES
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OPS_SIZE = 16384;
  localparam int DEPTH_SIZE = 65536;
  localparam int VIS_SIZE = 65536;
  localparam int MODEL_SIZE = 65536;
  localparam int WINDOW_BEATS = 256;
  localparam int HASH_CLEAR_CYCLES = 2048;
  localparam int STALL_LIMIT = 20000;
  localparam int REST_CYCLES = 256;
  localparam int SNAPSHOT_TRIES = 400;
  localparam int RECORDS = 8192;
  localparam int LANE_INTERVALS = 4;
  localparam logic [127:0] OP_MISSING = '1;
  localparam logic [63:0] WORD_MISSING = 64'hDEAD_DEAD_DEAD_DEAD;
  localparam logic [31:0] ID_VALUE = 32'h5453_4446;
  localparam real PCLK_NS = 5.0;

  // opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ = 8'h02;
  localparam logic [7:0] OP_COMMIT = 8'h03;
  localparam logic [7:0] OP_WAIT_COMMIT = 8'h04;
  localparam logic [7:0] OP_WINDOW = 8'h10;
  localparam logic [7:0] OP_LIST = 8'h11;
  localparam logic [7:0] OP_WAIT_PASSES = 8'h20;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h21;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h22;
  localparam logic [7:0] OP_WAIT_ENTRY = 8'h23;
  localparam logic [7:0] OP_RESET_CORE = 8'h30;
  localparam logic [7:0] OP_RESET_APB = 8'h31;
  localparam logic [7:0] OP_EXPECT_COUNTS = 8'h40;
  localparam logic [7:0] OP_EXPECT_READS = 8'h41;
  localparam logic [7:0] OP_POOL_STALE = 8'h50;

  // checks that RESET_CORE and COMMIT ask for in argument A
  localparam int CHECK_OPEN = 0;
  localparam int CHECK_LANES = 1;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT = 12'h014;
  localparam logic [11:0] REG_ALLOC_COUNT = 12'h018;
  localparam logic [11:0] REG_PASS_COUNT = 12'h01C;

  // design ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   pclk = 1'b0;
  logic                   presetn = 1'b0;
  logic                   s_depth_tvalid = 1'b0;
  logic                   s_depth_tready;
  logic [63:0]            s_depth_tdata = '0;
  logic                   s_depth_tlast = 1'b0;
  logic [31:0]            s_depth_tuser = '0;
  logic                   m_model_tvalid;
  logic                   m_model_tready = 1'b0;
  logic [63:0]            m_model_tdata;
  logic                   m_model_tlast;
  logic                   s_vis_tvalid = 1'b0;
  logic                   s_vis_tready;
  logic [63:0]            s_vis_tdata = '0;
  logic                   s_vis_tlast = 1'b0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   apb_irq;
  logic                   m_breq_valid;
  logic                   m_breq_ready;
  logic [1:0]             m_breq_lane;
  logic [11:0]            m_breq_index;
  logic                   m_breq_flush;
  logic [LANES-1:0]       s_brick_tvalid;
  logic [LANES-1:0]       s_brick_tready;
  logic [128*LANES-1:0]   s_brick_tdata;
  logic [LANES-1:0]       s_brick_tlast;
  logic [LANES-1:0]       m_brick_tvalid;
  logic [LANES-1:0]       m_brick_tready;
  logic [128*LANES-1:0]   m_brick_tdata;
  logic [LANES-1:0]       m_brick_tlast;
  logic [12*LANES-1:0]    m_brick_tuser;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [16:0]            scan_in = '0;
  logic [16:0]            scan_out;

  // run settings
  string  test_name = "";
  string  case_dir = "";
  logic   stalls = 1'b0;
  logic   verbose = 1'b0;
  longint cycle_limit = 250000;

  // case files
  logic [127:0] ops [OPS_SIZE];
  logic [63:0]  depth_beats [DEPTH_SIZE];
  logic [63:0]  vis_entries [VIS_SIZE];
  logic [63:0]  model_beats [MODEL_SIZE];

  // sample points: a quarter period ahead of each rising edge
  logic   sample = 1'b0;
  logic   pclk_sample = 1'b0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  // reset state as the bench judges it
  int     core_low = 0;
  int     core_high = 0;
  logic   core_judged = 1'b0;
  logic   core_hold = 1'b0;
  int     apb_low = 0;
  int     apb_high = 0;
  logic   apb_judged = 1'b0;
  logic   apb_hold = 1'b0;
  int     core_resets = 0;
  realtime apb_mark = -1.0;
  logic [2:0] irq_enable = '0;
  int     irq_enable_age = 0;

  // commit bookkeeping for the acceptance rules
  logic   commit_unconfirmed = 1'b0;
  logic   may_be_configured = 1'b0;
  logic   depth_after_reset = 1'b0;

  // Lanes mid-brick at a core reset or a commit that a case places there. The bound assertions read these
  // flags, and the bench itself checks what the ports show.
  logic   reset_lanes_due = 1'b0;
  logic   commit_lanes_due = 1'b0;
  logic   pass_open = 1'b0;
  int     open_checks = 0;

  // handshakes as the ports show them
  real     clk_period_ns = 0.7407;
  real     snapshot_ns;
  int      apb_resets = 0;
  realtime apb_release_time = 0.0;
  realtime irq_clear_time [3] = '{0.0, 0.0, 0.0};
  int      irq_clears [3] = '{0, 0, 0};
  realtime decoded_at = 0.0;
  logic    commit_open = 1'b0;
  int      commit_core_resets = 0;
  int      commit_apb_resets = 0;
  int      commit_access = 0;
  int      apb_accesses = 0;
  realtime commit_written_at = 0.0;
  int      passes_since_reset = 0;
  realtime count_change_time = 0.0;
  realtime pass_history_time [$];
  int      pass_history_value [$];
  int      snapshot_checks = 0;
  int      last_drops = 0;
  int      drops_resets = 0;
  int      drops_apb_resets = 0;
  int      drops_clears = 0;

  // driver queues and requests from the player
  int          window_numbers [$];
  logic [31:0] window_origins [$];
  int          list_starts [$];
  int          list_lengths [$];
  int          core_reset_request = 0;
  int          core_reset_left = 16;
  logic [23:0] core_reset_checks = '0;
  int          offered_window = -1;
  logic [31:0] offered_origin = '0;

  // model stream stalls
  int          model_hold = 0;

  // depth driver
  logic        depth_active = 1'b0;
  int          depth_window = 0;
  logic [31:0] depth_origin = '0;
  int          depth_beat = 0;
  logic        depth_fired = 1'b0;

  // visible-brick driver
  logic        vis_probe = 1'b0;
  logic        vis_active = 1'b0;
  int          vis_next = 0;
  int          vis_left = 0;
  logic        vis_fired = 1'b0;
  int          entry_taken = -1;

  // what the design has accepted since the core reset
  int          windows_started = 0;
  int          windows_loaded = 0;
  int          lists_done = 0;
  int          depth_seen_beat = 0;
  logic        list_open = 1'b0;

  // model windows
  int          windows_compared = 0;
  int          model_beat = 0;
  int          model_bad_pixels = 0;
  string       model_first_bad = "";

  // figure records
  int          passes_started = 0;
  int          windows_queued = 0;
  int          lists_queued = 0;
  longint      pass_start_cycle [RECORDS];
  longint      model_first_cycle [RECORDS];
  longint      window_queued_cycle [RECORDS];
  longint      list_queued_cycle [RECORDS];
  longint      lane_done_cycle [LANES][RECORDS];
  int          lane_done_count [LANES];

  // watchdog
  longint      last_progress = 0;
  string       waiting_for = "";

  // fabric state seen by the player
  int          fabric_rest;
  int          fabric_reads;
  logic [LANES-1:0] fabric_writing;

  cinclodes_tsdf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_depth_tvalid (s_depth_tvalid),
    .s_depth_tready (s_depth_tready),
    .s_depth_tdata  (s_depth_tdata),
    .s_depth_tlast  (s_depth_tlast),
    .s_depth_tuser  (s_depth_tuser),
    .m_model_tvalid (m_model_tvalid),
    .m_model_tready (m_model_tready),
    .m_model_tdata  (m_model_tdata),
    .m_model_tlast  (m_model_tlast),
    .s_vis_tvalid   (s_vis_tvalid),
    .s_vis_tready   (s_vis_tready),
    .s_vis_tdata    (s_vis_tdata),
    .s_vis_tlast    (s_vis_tlast),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .m_breq_valid   (m_breq_valid),
    .m_breq_ready   (m_breq_ready),
    .m_breq_lane    (m_breq_lane),
    .m_breq_index   (m_breq_index),
    .m_breq_flush   (m_breq_flush),
    .s_brick_tvalid (s_brick_tvalid),
    .s_brick_tready (s_brick_tready),
    .s_brick_tdata  (s_brick_tdata),
    .s_brick_tlast  (s_brick_tlast),
    .m_brick_tvalid (m_brick_tvalid),
    .m_brick_tready (m_brick_tready),
    .m_brick_tdata  (m_brick_tdata),
    .m_brick_tlast  (m_brick_tlast),
    .m_brick_tuser  (m_brick_tuser),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tsdf_tb_fabric #(
    .LANES (LANES)
  ) u_fabric (
    .clk            (clk),
    .sample         (sample),
    .cycle          (cycle),
    .judging        (core_judged),
    .rst_n          (rst_n),
    .stalls         (stalls),
    .m_breq_valid   (m_breq_valid),
    .m_breq_ready   (m_breq_ready),
    .m_breq_lane    (m_breq_lane),
    .m_breq_index   (m_breq_index),
    .m_breq_flush   (m_breq_flush),
    .s_brick_tvalid (s_brick_tvalid),
    .s_brick_tready (s_brick_tready),
    .s_brick_tdata  (s_brick_tdata),
    .s_brick_tlast  (s_brick_tlast),
    .m_brick_tvalid (m_brick_tvalid),
    .m_brick_tready (m_brick_tready),
    .m_brick_tdata  (m_brick_tdata),
    .m_brick_tlast  (m_brick_tlast),
    .m_brick_tuser  (m_brick_tuser),
    .rest           (fabric_rest),
    .read_count     (fabric_reads),
    .writing        (fabric_writing)
  );

  // stream rules on every stream the design sends
  tsdf_tb_stream_check #(
    .WIDTH (65),
    .NAME  ("m_model")
  ) u_check_model (
    .sample  (sample),
    .enable  (core_judged && rst_n),
    .cycle   (cycle),
    .valid   (m_model_tvalid),
    .ready   (m_model_tready),
    .payload ({m_model_tlast, m_model_tdata})
  );

  tsdf_tb_stream_check #(
    .WIDTH (14),
    .NAME  ("m_breq")
  ) u_check_breq (
    .sample  (sample),
    .enable  (core_judged && rst_n),
    .cycle   (cycle),
    .valid   (m_breq_valid),
    .ready   (m_breq_ready),
    .payload ({m_breq_lane, m_breq_index})
  );

  for (genvar l = 0; l < LANES; l++) begin : g_check_brick
    tsdf_tb_stream_check #(
      .WIDTH (141),
      .NAME  ("m_brick lane"),
      .LANE  (l)
    ) u_check (
      .sample  (sample),
      .enable  (core_judged && rst_n),
      .cycle   (cycle),
      .valid   (m_brick_tvalid[l]),
      .ready   (m_brick_tready[l]),
      .payload ({m_brick_tlast[l], m_brick_tuser[12*l +: 12], m_brick_tdata[128*l +: 128]})
    );
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Inputs change on the falling edge and outputs are sampled a quarter period before the rising edge, so the
  // bench never races the design's flops, on RTL or on a netlist.
  initial begin : core_clock
    real period_ns;
    int  period_ps;
    int  high_ps;
    int  low_ps;
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ns = period_ns;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #((low_ps - low_ps / 2) * 1ps);
      sample = 1'b1;
      #((low_ps / 2) * 1ps);
      clk = 1'b1;
      sample = 1'b0;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // pclk at 5 ns, started at a phase unrelated to clk
  initial begin : apb_clock
    #1.3ns;
    forever begin
      pclk = 1'b1;
      #2.5ns;
      pclk = 1'b0;
      #1.25ns;
      pclk_sample = 1'b1;
      #1.25ns;
      pclk_sample = 1'b0;
    end
  end

  // core reset, depth driver and visible-brick driver
  always @(negedge clk) begin
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      if (core_reset_checks[CHECK_OPEN]) begin
        check_busy("the core reset");
      end
      rst_n <= 1'b0;
    end
    if (core_reset_left > 0) begin
      window_numbers.delete();
      window_origins.delete();
      list_starts.delete();
      list_lengths.delete();
      depth_active = 1'b0;
      depth_fired = 1'b0;
      vis_active = 1'b0;
      vis_probe = 1'b0;
      vis_fired = 1'b0;
      s_depth_tvalid <= 1'b0;
      s_vis_tvalid <= 1'b0;
      core_reset_left--;
      if (core_reset_left == 0) begin
        // Offer a harmless entry (brick bit 0, no TLAST) in the first cycle out of reset, which the design
        // may only take once a pass has started.
        rst_n <= 1'b1;
        vis_probe = 1'b1;
        s_vis_tvalid <= 1'b1;
        s_vis_tdata <= '0;
        s_vis_tlast <= 1'b0;
        // A window offered in the same cycle must wait until a commit has been applied.
        if (offered_window >= 0) begin
          depth_window = offered_window;
          depth_origin = offered_origin;
          depth_beat = 0;
          depth_active = 1'b1;
          offered_window = -1;
          put_depth_beat();
          s_depth_tvalid <= 1'b1;
        end
      end
    end else begin
      drive_depth();
      drive_vis();
    end
    // Now and then the model stream stalls for tens of cycles, long enough to fill the merge buffer.
    if (!stalls) begin
      m_model_tready <= 1'b1;
    end else if (model_hold > 0) begin
      model_hold--;
      m_model_tready <= 1'b0;
    end else if ($urandom_range(127, 0) == 0) begin
      model_hold = $urandom_range(64, 16);
      m_model_tready <= 1'b0;
    end else begin
      m_model_tready <= ($urandom_range(3, 0) != 0);
    end
  end

  task automatic drive_depth();
    logic valid;
    valid = s_depth_tvalid;
    if (depth_fired) begin
      depth_fired = 1'b0;
      valid = 1'b0;
      depth_beat++;
      if (depth_beat == WINDOW_BEATS) begin
        depth_active = 1'b0;
      end
    end
    if (!depth_active && window_numbers.size() != 0) begin
      depth_window = window_numbers.pop_front();
      depth_origin = window_origins.pop_front();
      depth_beat = 0;
      depth_active = 1'b1;
    end
    if (!depth_active) begin
      valid = 1'b0;
    end else if (!valid && !(stalls && $urandom_range(3, 0) == 0)) begin
      valid = 1'b1;
      put_depth_beat();
    end
    s_depth_tvalid <= valid;
  endtask

  function automatic void put_depth_beat();
    logic [63:0] beat;
    int          line;
    line = depth_window * WINDOW_BEATS + depth_beat;
    beat = (line < DEPTH_SIZE) ? depth_beats[line] : WORD_MISSING;
    if (beat == WORD_MISSING) begin
      fail($sformatf("depth.hex has no beat %0d of window %0d", depth_beat, depth_window));
    end
    s_depth_tdata <= beat;
    s_depth_tuser <= depth_origin;
    s_depth_tlast <= (depth_beat == WINDOW_BEATS - 1);
  endfunction

  // A reset or commit that a case places among bricks in flight must find a pass running, its list begun and
  // its model window not, and a write-back open on some lane.
  function automatic void check_busy(input string what);
    logic [LANES-1:0] open;
    open = fabric_writing | m_brick_tvalid;
    if (!pass_open) begin
      fail($sformatf("cycle %0d: %s came with no pass running", cycle, what));
    end
    if (open == '0) begin
      fail($sformatf("cycle %0d: %s came with no write-back open", cycle, what));
    end
    open_checks++;
  endfunction

  task automatic drive_vis();
    logic valid;
    valid = s_vis_tvalid;
    if (vis_fired) begin
      vis_fired = 1'b0;
      valid = 1'b0;
      if (vis_probe) begin
        vis_probe = 1'b0;
      end else begin
        vis_next++;
        vis_left--;
        if (vis_left == 0) begin
          vis_active = 1'b0;
        end
      end
    end
    if (!vis_probe && !vis_active && list_starts.size() != 0) begin
      vis_next = list_starts.pop_front();
      vis_left = list_lengths.pop_front();
      vis_active = 1'b1;
    end
    if (vis_probe) begin
      valid = 1'b1;
    end else if (!vis_active) begin
      valid = 1'b0;
    end else if (!valid && !(stalls && $urandom_range(3, 0) == 0)) begin
      logic [63:0] entry;
      entry = (vis_next < VIS_SIZE) ? vis_entries[vis_next] : WORD_MISSING;
      if (entry == WORD_MISSING) begin
        fail($sformatf("vis.hex has no entry %0d", vis_next));
      end
      valid = 1'b1;
      s_vis_tdata <= entry;
      s_vis_tlast <= (vis_left == 1);
    end
    s_vis_tvalid <= valid;
  endtask

  // clk sample point: reset state, acceptance rules, model windows
  always @(posedge sample) begin
    logic depth_fire;
    logic vis_fire;
    logic model_fire;
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles without the END of the case", cycle_limit));
    end

    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end
    if (!rst_n && core_low >= 4) begin
      core_judged = 1'b1;
    end
    // Two synchronizer stages and the reset itself: outputs are reset from the fourth cycle of rst_n low, and
    // stay so for the first two cycles after it rises.
    core_hold = core_judged && ((!rst_n && core_low >= 4) || (rst_n && core_high <= 2));

    // reset behaviour of the outputs
    if (core_judged && $isunknown({s_depth_tready, m_model_tvalid, m_model_tlast, s_vis_tready, m_breq_valid,
                                   m_breq_flush, s_brick_tready, m_brick_tvalid, m_brick_tlast})) begin
      report_unknown();
    end
    if (core_hold && {s_depth_tready, s_vis_tready, m_model_tvalid, m_breq_valid, s_brick_tready,
                      m_brick_tvalid} !== '0) begin
      report_hold();
    end
    if (core_judged && !rst_n && core_low >= 4 && m_breq_flush !== 1'b1) begin
      fail($sformatf("cycle %0d: m_breq_flush is low during the core reset", cycle));
    end
    if (core_judged && rst_n && core_high <= HASH_CLEAR_CYCLES && s_vis_tready === 1'b1) begin
      fail($sformatf("cycle %0d: s_vis_tready is high %0d cycles after the core reset, before the hash clear",
                     cycle, core_high));
    end
    if (core_judged && rst_n && !may_be_configured && s_depth_tready === 1'b1) begin
      fail($sformatf("cycle %0d: s_depth_tready is high with no commit since the core reset", cycle));
    end

    depth_fire = s_depth_tvalid && (s_depth_tready === 1'b1);
    vis_fire = s_vis_tvalid && (s_vis_tready === 1'b1);
    model_fire = (m_model_tvalid === 1'b1) && m_model_tready;
    depth_fired = depth_fire;
    vis_fired = vis_fire;
    if (vis_fire && !vis_probe) begin
      entry_taken = vis_next;
    end
    if (depth_fire || vis_fire || model_fire || (m_breq_valid === 1'b1 && m_breq_ready) ||
        |(s_brick_tvalid & s_brick_tready) || |(m_brick_tvalid & m_brick_tready)) begin
      last_progress = cycle;
    end
    if (waiting_for != "" && cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("cycle %0d: no stream moved for %0d cycles while waiting for %s", cycle, STALL_LIMIT,
                     waiting_for));
    end

    if (!rst_n && core_low == 1) begin
      passes_since_reset = 0;
      count_change_time = $realtime;
      pass_history_time.push_back($realtime);
      pass_history_value.push_back(0);
    end
    if (!rst_n) begin
      windows_started = 0;
      windows_loaded = 0;
      lists_done = 0;
      depth_seen_beat = 0;
      list_open = 1'b0;
      pass_open = 1'b0;
      depth_after_reset = 1'b1;
      model_beat = 0;
      // A commit still pending at the reset is taken after it.
      may_be_configured = commit_unconfirmed;
    end else if (core_judged) begin
      if (depth_fire) begin
        take_depth_beat();
      end
      if (vis_fire) begin
        take_vis_entry();
      end
      if (model_fire) begin
        take_model_beat();
      end
      for (int l = 0; l < LANES; l++) begin
        if (m_brick_tvalid[l] === 1'b1 && m_brick_tready[l] && m_brick_tlast[l] === 1'b1 &&
            lane_done_count[l] < RECORDS) begin
          lane_done_cycle[l][lane_done_count[l]] = cycle;
          lane_done_count[l]++;
        end
      end
    end
  end

  function automatic void report_hold();
    string outputs;
    outputs = $sformatf("s_depth_tready %b, s_vis_tready %b, m_model_tvalid %b", s_depth_tready, s_vis_tready,
                        m_model_tvalid);
    outputs = {outputs, $sformatf(", m_breq_valid %b, s_brick_tready %b, m_brick_tvalid %b", m_breq_valid,
                                  s_brick_tready, m_brick_tvalid)};
    fail($sformatf("cycle %0d: valid or ready high in or just after the core reset (%s)", cycle, outputs));
  endfunction

  function automatic void report_unknown();
    string unknown;
    unknown = "";
    if ($isunknown(s_depth_tready)) unknown = {unknown, " s_depth_tready"};
    if ($isunknown(m_model_tvalid)) unknown = {unknown, " m_model_tvalid"};
    if ($isunknown(m_model_tlast)) unknown = {unknown, " m_model_tlast"};
    if ($isunknown(s_vis_tready)) unknown = {unknown, " s_vis_tready"};
    if ($isunknown(m_breq_valid)) unknown = {unknown, " m_breq_valid"};
    if ($isunknown(m_breq_flush)) unknown = {unknown, " m_breq_flush"};
    if ($isunknown(s_brick_tready)) unknown = {unknown, " s_brick_tready"};
    if ($isunknown(m_brick_tvalid)) unknown = {unknown, " m_brick_tvalid"};
    if ($isunknown(m_brick_tlast)) unknown = {unknown, " m_brick_tlast"};
    fail($sformatf("cycle %0d: unknown control outputs:%s", cycle, unknown));
  endfunction

  function automatic void take_depth_beat();
    if (depth_seen_beat == 0) begin
      if (!may_be_configured) begin
        fail($sformatf("cycle %0d: s_depth took a window before any commit since the core reset", cycle));
      end
      // The commit's acknowledge must cross to pclk, two flops, before the request can fall and let a window
      // in, so the first window after a core reset comes at least two pclk periods after the write.
      if (depth_after_reset && $realtime < commit_written_at - PCLK_NS / 2.0 + 2.0 * PCLK_NS) begin
        fail($sformatf("cycle %0d: s_depth took a window %.1f ns after the commit was written, too early to be applied",
                       cycle, $realtime - commit_written_at + PCLK_NS / 2.0));
      end
      depth_after_reset = 1'b0;
      if (windows_started > lists_done) begin
        fail($sformatf("cycle %0d: s_depth took a new window before the pass of the previous one ended",
                       cycle));
      end
      windows_started++;
    end
    depth_seen_beat++;
    if (depth_seen_beat == WINDOW_BEATS) begin
      depth_seen_beat = 0;
      windows_loaded++;
    end
  endfunction

  function automatic void take_vis_entry();
    if (!may_be_configured) begin
      fail($sformatf("cycle %0d: s_vis took an entry before any commit since the core reset", cycle));
    end
    if (windows_loaded <= lists_done) begin
      fail($sformatf("cycle %0d: s_vis took an entry with no loaded window", cycle));
    end
    if (!list_open) begin
      list_open = 1'b1;
      pass_open = 1'b1;
      if (passes_started < RECORDS) begin
        pass_start_cycle[passes_started] = cycle;
      end
      passes_started++;
    end
    if (s_vis_tlast) begin
      list_open = 1'b0;
      lists_done++;
    end
  endfunction

  function automatic void take_model_beat();
    logic [63:0] expected;
    int          line;
    line = windows_compared * WINDOW_BEATS + model_beat;
    expected = (line < MODEL_SIZE) ? model_beats[line] : WORD_MISSING;
    if (expected == WORD_MISSING) begin
      fail($sformatf("cycle %0d: model window %0d was sent, and model.hex has no such window",
                     cycle, windows_compared));
    end
    if (model_beat == 0 && windows_compared < RECORDS) begin
      model_first_cycle[windows_compared] = cycle;
    end
    if (model_beat == 0) begin
      model_bad_pixels = 0;
      pass_open = 1'b0;
    end
    for (int m = 0; m < 4; m++) begin
      if (m_model_tdata[16*m +: 16] !== expected[16*m +: 16]) begin
        if (model_bad_pixels == 0) begin
          model_first_bad = $sformatf("pixel %0d is %0d, expected %0d", 4 * model_beat + m,
                                      m_model_tdata[16*m +: 16], expected[16*m +: 16]);
        end
        if (verbose) begin
          $display("model window %0d pixel %0d is %0d, expected %0d", windows_compared, 4 * model_beat + m,
                   m_model_tdata[16*m +: 16], expected[16*m +: 16]);
        end
        model_bad_pixels++;
      end
    end
    if (m_model_tlast !== (model_beat == WINDOW_BEATS - 1)) begin
      fail($sformatf("cycle %0d: m_model_tlast is %b on beat %0d", cycle, m_model_tlast, model_beat));
    end
    model_beat++;
    if (model_beat == WINDOW_BEATS) begin
      if (model_bad_pixels != 0) begin
        fail($sformatf("cycle %0d: model window %0d differs in %0d pixels, first %s", cycle, windows_compared,
                       model_bad_pixels, model_first_bad));
      end
      model_beat = 0;
      windows_compared++;
      passes_since_reset++;
      count_change_time = $realtime;
      pass_history_time.push_back($realtime);
      pass_history_value.push_back(passes_since_reset);
    end
  endfunction

  // pclk sample point: APB reset behaviour
  always @(posedge pclk_sample) begin
    pclk_cycle++;
    if (!presetn) begin
      apb_low++;
      apb_high = 0;
    end else begin
      apb_high++;
      apb_low = 0;
    end
    if (!presetn && apb_low >= 4) begin
      apb_judged = 1'b1;
    end
    apb_hold = apb_judged && ((!presetn && apb_low >= 4) || (presetn && apb_high <= 2));
    if (apb_judged && $isunknown({apb_pready, apb_pslverr, apb_irq})) begin
      fail($sformatf("pclk cycle %0d: unknown APB control outputs (pready, pslverr, irq = %b%b%b)", pclk_cycle,
                     apb_pready, apb_pslverr, apb_irq));
    end
    if (apb_hold && apb_pready !== 1'b0) begin
      fail($sformatf("pclk cycle %0d: apb_pready is high in or just after the APB reset", pclk_cycle));
    end

    // With every interrupt disabled for a while, apb_irq must stay low.
    if (!presetn) begin
      irq_enable = '0;
    end
    irq_enable_age = (!presetn || irq_enable != 0) ? 0 : irq_enable_age + 1;
    if (apb_judged && irq_enable_age > 2 && apb_irq === 1'b1) begin
      fail($sformatf("pclk cycle %0d: apb_irq is high with IRQ_ENABLE at 0", pclk_cycle));
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    if ($realtime != apb_mark) begin
      @(negedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_accesses++;
    @(posedge pclk);
    decoded_at = $realtime;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk_sample);
      if (apb_pready === 1'b1) begin
        break;
      end
      // Wait states are legal only while the APB reset still holds the port.
      if (presetn && apb_high > 3) begin
        fail($sformatf("pclk cycle %0d: APB access to %h took a wait state", pclk_cycle, address));
      end
      waits++;
      if (waits > 16) begin
        fail($sformatf("pclk cycle %0d: APB access to %h never completed", pclk_cycle, address));
      end
      // The design decodes again in every wait state.
      @(negedge pclk);
      decoded_at = $realtime - PCLK_NS / 2.0;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_mark = $realtime;
  endtask

  function automatic logic listed(input logic [31:0] address);
    return (address <= 32'h01C || (address >= 32'h040 && address <= 32'h088)) && address[1:0] == 2'b00;
  endfunction

  task automatic apb_write(input logic [31:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address[11:0], data, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (address == 32'(REG_IRQ_ENABLE) && error === 1'b0) begin
      irq_enable = data[2:0];
    end
    if (address == 32'(REG_IRQ_STATUS) && error === 1'b0) begin
      for (int i = 0; i < 3; i++) begin
        if (data[i]) begin
          irq_clear_time[i] = $realtime;
          irq_clears[i]++;
        end
      end
    end
  endtask

  // Status and counters are a snapshot a few pclk cycles old, so their reads are retried for a while.
  task automatic apb_expect(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    logic        error;
    int          tries;
    tries = (address >= 32'h008 && address <= 32'h01C) ? SNAPSHOT_TRIES : 1;
    for (int t = 0; t < tries; t++) begin
      apb_access(1'b0, address[11:0], '0, rdata, error);
      if (error !== !listed(address)) begin
        fail($sformatf("APB read of %h: pslverr %b", address, error));
      end
      if (address == 32'(REG_IRQ_STATUS) && (rdata[2:0] & irq_enable) != 0) begin
        expect_irq(rdata[2:0]);
      end
      if (address == 32'(REG_PASS_COUNT)) begin
        check_pass_count(rdata);
      end
      if ((rdata & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("APB read of %h gave %h, expected %h under mask %h", address, rdata, expected, mask));
  endtask

  // Status bits stay set until written, so an enabled one must hold apb_irq high.
  task automatic expect_irq(input logic [2:0] status);
    repeat (2) @(posedge pclk_sample);
    if (apb_irq !== 1'b1) begin
      fail($sformatf("pclk cycle %0d: apb_irq is low with IRQ_STATUS %b and IRQ_ENABLE %b", pclk_cycle, status,
                     irq_enable));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, '0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h: pslverr %b", address, error));
    end
  endtask

  task automatic expect_counts(input logic [31:0] drops, input logic [31:0] allocs, input logic [31:0] passes);
    logic [31:0] drop_count;
    logic [31:0] alloc_count;
    logic [31:0] pass_count;
    logic [31:0] irq_status;
    logic        fresh;
    int          tries;
    // Once every queued pass has ended and the snapshot bound has passed, the first read must be right.
    fresh = settled() && $realtime >= count_change_time + snapshot_ns && apb_settled();
    tries = fresh ? 1 : SNAPSHOT_TRIES;
    for (int t = 0; t < tries; t++) begin
      apb_read(REG_DROP_COUNT, drop_count);
      apb_read(REG_ALLOC_COUNT, alloc_count);
      apb_read(REG_PASS_COUNT, pass_count);
      check_pass_count(pass_count);
      if (drop_count[15:0] === drops[15:0] && alloc_count[11:0] === allocs[11:0] &&
          pass_count[15:0] === passes[15:0]) begin
        break;
      end
      if (t == tries - 1) begin
        fail($sformatf("counts are drop %0d, alloc %0d, pass %0d; expected %0d, %0d, %0d%s", drop_count[15:0],
                       alloc_count[11:0], pass_count[15:0], drops, allocs, passes,
                       fresh ? $sformatf(" at the first read, %.1f ns after the last pass ended",
                                         $realtime - count_change_time) : ""));
      end
    end

    // New drops since the last count with no clear or reset between must have set IRQ_STATUS bit 2.
    if (drops_resets != core_resets) begin
      last_drops = 0;
      drops_resets = core_resets;
    end
    if (fresh && int'(drops[15:0]) > last_drops && drops_apb_resets == apb_resets &&
        drops_clears == irq_clears[2]) begin
      apb_read(REG_IRQ_STATUS, irq_status);
      if (irq_status[2] !== 1'b1) begin
        fail($sformatf("IRQ_STATUS is %b after DROP_COUNT rose from %0d to %0d", irq_status[2:0], last_drops,
                       drops[15:0]));
      end
    end
    if (fresh) begin
      last_drops = int'(drops[15:0]);
      drops_apb_resets = apb_resets;
      drops_clears = irq_clears[2];
    end
    snapshot_checks++;
  endtask

  // Status snapshot age. A value that the core held at some time within snapshot_ns before the access was
  // decoded is right. An APB reset empties the snapshot until a capture follows its release.
  function automatic void check_pass_count(input logic [31:0] value);
    realtime oldest;
    int      held;
    logic    found;
    oldest = decoded_at - snapshot_ns;
    found = 1'b0;
    held = 0;
    foreach (pass_history_time[i]) begin
      if (pass_history_time[i] <= oldest) begin
        held = pass_history_value[i];
      end else if (pass_history_time[i] <= decoded_at && pass_history_value[i] == int'(value[15:0])) begin
        found = 1'b1;
      end
    end
    if (int'(value[15:0]) == held) begin
      found = 1'b1;
    end
    if (value[15:0] == 16'd0 && (!presetn || decoded_at < apb_release_time + snapshot_ns + 3.0 * PCLK_NS)) begin
      found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("PASS_COUNT reads %0d at %.1f ns, and %0d passes had ended %.1f ns before", value[15:0],
                     decoded_at, held, snapshot_ns));
    end
  endfunction

  // Every queued window and list has made its pass, so the core's counters and STATUS stand still.
  function automatic logic settled();
    return window_numbers.size() == 0 && list_starts.size() == 0 && !depth_active && !vis_active && !list_open &&
           windows_loaded == lists_done && lists_done == passes_since_reset && passes_since_reset > 0;
  endfunction

  function automatic logic apb_settled();
    return presetn && $realtime >= apb_release_time + snapshot_ns + 3.0 * PCLK_NS;
  endfunction

  // After a pass has ended, the snapshot must show it within snapshot_ns: PASS_COUNT, STATUS and the pass
  // done interrupt.
  task automatic check_pass_snapshot();
    logic [31:0] rdata;
    realtime     ended;
    ended = count_change_time;
    while ($realtime < ended + snapshot_ns) begin
      @(negedge pclk);
    end
    apb_read(REG_PASS_COUNT, rdata);
    check_pass_count(rdata);
    if (!settled() || !apb_settled()) begin
      return;
    end
    if (rdata[15:0] !== 16'(passes_since_reset)) begin
      fail($sformatf("PASS_COUNT reads %0d %.1f ns after pass %0d ended", rdata[15:0], $realtime - ended,
                     passes_since_reset));
    end
    apb_read(REG_STATUS, rdata);
    if (rdata[3:1] !== 3'b011) begin
      fail($sformatf("STATUS reads %b %.1f ns after the last pass ended, expected 011x", rdata[3:0],
                     $realtime - ended));
    end
    apb_read(REG_IRQ_STATUS, rdata);
    if (ended > irq_clear_time[1] && ended >= apb_release_time + snapshot_ns + 3.0 * PCLK_NS &&
        rdata[1] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS is %b %.1f ns after a pass ended", rdata[2:0], $realtime - ended));
    end
    if ((rdata[2:0] & irq_enable) != 0) begin
      expect_irq(rdata[2:0]);
    end
    snapshot_checks++;
  endtask

  // The player names what it waits for, and the sample point fails the run when nothing moves meanwhile.
  task automatic watch(input string what);
    last_progress = cycle;
    waiting_for = what;
  endtask

  // Commit handshake at the ports: CTRL.COMMIT reads 1 from the write until the handshake is idle again,
  // the commit applied interrupt is set before that, and the snapshot shows the configuration within
  // snapshot_ns after it.
  task automatic wait_commit();
    logic [31:0] ctrl;
    logic [31:0] rdata;
    realtime     idle_at;
    watch("the commit");
    forever begin
      logic next_to_write;
      next_to_write = commit_open && apb_accesses == commit_access && $realtime < commit_written_at + PCLK_NS;
      apb_read(REG_CTRL, ctrl);
      // The access right after the write is decoded one pclk cycle later, before any acknowledge can return.
      if (next_to_write && ctrl[0] !== 1'b1) begin
        fail("CTRL.COMMIT read 0 at the access right after the commit was written");
      end
      if (ctrl[0] === 1'b0) begin
        break;
      end
    end
    waiting_for = "";
    commit_unconfirmed = 1'b0;
    commit_lanes_due = 1'b0;
    if (!commit_open || commit_apb_resets != apb_resets) begin
      commit_open = 1'b0;
      return;
    end
    commit_open = 1'b0;
    idle_at = decoded_at;
    apb_read(REG_IRQ_STATUS, rdata);
    if (irq_clear_time[0] < commit_written_at && rdata[0] !== 1'b1) begin
      fail($sformatf("CTRL.COMMIT is back to 0 and IRQ_STATUS is %b, without the commit applied bit",
                     rdata[2:0]));
    end
    while ($realtime < idle_at + snapshot_ns) begin
      @(negedge pclk);
    end
    apb_read(REG_STATUS, rdata);
    if (rdata[0] !== 1'b0 || (commit_core_resets == core_resets && rdata[1] !== 1'b1)) begin
      fail($sformatf("STATUS reads %b %.1f ns after CTRL.COMMIT read 0, expected xx10", rdata[3:0],
                     $realtime - idle_at));
    end
    snapshot_checks++;
  endtask

  task automatic wait_passes(input int passes);
    watch("a model window");
    wait (windows_compared >= passes);
    waiting_for = "";
  endtask

  task automatic wait_rest();
    watch("the write-backs to end");
    wait (fabric_rest >= REST_CYCLES);
    waiting_for = "";
  endtask

  task automatic reset_core(input int cycles, input logic [23:0] checks, input int offer,
                            input logic [31:0] origin);
    @(negedge clk);
    core_reset_checks = checks;
    reset_lanes_due = checks[CHECK_LANES];
    offered_window = offer;
    offered_origin = origin;
    core_reset_request = (cycles < 4) ? 4 : cycles;
    core_resets++;
    @(negedge clk);
    while (core_reset_request > 0 || core_reset_left > 0) begin
      @(negedge clk);
    end
    core_reset_checks = '0;
    reset_lanes_due = 1'b0;
  endtask

  task automatic reset_apb(input int cycles);
    if ($realtime != apb_mark) begin
      @(negedge pclk);
    end
    presetn <= 1'b0;
    apb_resets++;
    repeat ((cycles < 4) ? 4 : cycles) @(negedge pclk);
    release_apb();
  endtask

  // Start an access in the first pclk cycle out of reset, which must wait out the synchronizer.
  task automatic release_apb();
    presetn <= 1'b1;
    apb_mark = $realtime;
    apb_release_time = $realtime;
    apb_expect(32'(REG_ID), ID_VALUE, '1);
  endtask

  // Mean interval between write-back ends of one lane inside passes first to last. Each lane's first two
  // ends in a pass are left out, because they may belong to the previous pass or to the filling pipeline.
  // A figure needs LANE_INTERVALS or more from every lane in each of its passes, so that no lane's pipeline
  // fill or drain can pass for its steady rate.
  function automatic int lane_brick_cycles(input string name, input int first, input int last,
                                           output int intervals, output string by_lane);
    longint total;
    int     lane_total [LANES];
    int     fewest;
    total = 0;
    intervals = 0;
    fewest = RECORDS;
    for (int l = 0; l < LANES; l++) begin
      lane_total[l] = 0;
    end
    for (int p = first; p <= last; p++) begin
      for (int l = 0; l < LANES; l++) begin
        int     seen;
        int     steady;
        longint previous;
        seen = 0;
        steady = 0;
        previous = 0;
        for (int n = 0; n < lane_done_count[l]; n++) begin
          longint done;
          done = lane_done_cycle[l][n];
          if (done > pass_start_cycle[p] && done <= model_first_cycle[p]) begin
            seen++;
            if (seen > 3) begin
              total += done - previous;
              steady++;
            end
            previous = done;
          end
        end
        if (steady < LANE_INTERVALS) begin
          fail($sformatf("%s: lane %0d has %0d steady intervals in pass %0d, fewer than %0d", name, l, steady, p,
                         LANE_INTERVALS));
        end
        lane_total[l] += steady;
        intervals += steady;
        fewest = (steady < fewest) ? steady : fewest;
      end
    end
    by_lane = "";
    for (int l = 0; l < LANES; l++) begin
      by_lane = {by_lane, $sformatf(" %0d", lane_total[l])};
    end
    by_lane = {by_lane, $sformatf(", at least %0d a lane in each pass", fewest)};
    return (intervals == 0) ? 0 : int'((total + longint'(intervals) / 2) / longint'(intervals));
  endfunction

  task automatic print_figures();
    int    intervals;
    int    figure;
    string by_lane;
    if (test_name != "workload" && test_name != "walls") begin
      return;
    end
    if (core_resets != 0 || windows_compared != passes_started || windows_compared == 0) begin
      fail("figures need every pass of the case compared and no core reset");
    end
    if (test_name == "workload") begin
      longint gap;
      int      gaps;
      figure = lane_brick_cycles("lane_brick_cycles", 0, windows_compared - 1, intervals, by_lane);
      if (intervals < 4) begin
        fail($sformatf("lane_brick_cycles has only %0d steady intervals", intervals));
      end
      $display("lane_brick_cycles is the mean of %0d intervals, by lane%s", intervals, by_lane);
      $display("FIGURE lane_brick_cycles %0d", figure);
      // The specification's peak: one brick a lane every 512 cycles with a fabric that never stalls.
      if (figure > 512) begin
        fail($sformatf("lane_brick_cycles %0d is above 512", figure));
      end
      // From the first model beat of a pass, the earliest sign that its fusion has ended, to the first entry
      // the next pass accepts, for passes whose next window and list were queued by then.
      gap = 0;
      gaps = 0;
      for (int p = 0; p + 1 < windows_compared; p++) begin
        if (window_queued_cycle[p + 1] <= model_first_cycle[p] && list_queued_cycle[p + 1] <= model_first_cycle[p]) begin
          gaps++;
          if (pass_start_cycle[p + 1] - model_first_cycle[p] > gap) begin
            gap = pass_start_cycle[p + 1] - model_first_cycle[p];
          end
        end
      end
      if (gaps == 0) begin
        fail("pass_gap_cycles has no pass whose successor was queued in time");
      end
      $display("FIGURE pass_gap_cycles %0d", gap);
    end else begin
      string axes [3] = '{"i", "j", "k"};
      if (windows_compared < 3) begin
        fail("walls needs three passes");
      end
      for (int p = 0; p < 3; p++) begin
        figure = lane_brick_cycles($sformatf("wall_%s_cycles", axes[p]), p, p, intervals, by_lane);
        if (intervals == 0) begin
          fail($sformatf("wall_%s_cycles has no steady interval", axes[p]));
        end
        $display("wall_%s_cycles is the mean of %0d intervals, by lane%s", axes[p], intervals, by_lane);
        $display("FIGURE wall_%s_cycles %0d", axes[p], figure);
        // A band one voxel thick never stalls the voxel issue.
        if (figure > 512) begin
          fail($sformatf("wall_%s_cycles %0d is above 512", axes[p], figure));
        end
      end
    end
  endtask

  task automatic finish_case();
    int bricks;
    wait_rest();
    // A bound check still due has not met its reset or commit, and fails when its flag falls.
    reset_lanes_due = 1'b0;
    commit_lanes_due = 1'b0;
    repeat (2) @(negedge clk);
    if (window_numbers.size() != 0 || list_starts.size() != 0 || depth_active || vis_active) begin
      fail("END with depth windows or lists still queued");
    end
    if (windows_compared * WINDOW_BEATS < MODEL_SIZE && model_beats[windows_compared * WINDOW_BEATS] != WORD_MISSING) begin
      fail($sformatf("%0d model windows received, and model.hex holds more", windows_compared));
    end
    u_fabric.check_pool(case_dir, bricks);
    $display("%0d model windows and %0d bricks compared in %0d cycles", windows_compared, bricks, cycle);
    $display("%0d snapshot checks within %.1f ns", snapshot_checks, snapshot_ns);
    if (open_checks != 0) begin
      $display("%0d resets or commits with a pass running and a write-back open", open_checks);
    end
    print_figures();
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic play();
    int pc;
    pc = 0;
    forever begin
      logic [127:0] op;
      logic [7:0]   opcode;
      logic [23:0]  a;
      logic [31:0]  b;
      logic [31:0]  c;
      logic [31:0]  d;
      op = ops[pc];
      opcode = op[127:120];
      a = op[119:96];
      b = op[95:64];
      c = op[63:32];
      d = op[31:0];
      if (op == OP_MISSING) begin
        fail($sformatf("ops.hex ends at line %0d without END", pc));
      end
      if (verbose) begin
        $display("cycle %0d: op %0d: %h %h %h %h %h", cycle, pc, opcode, a, b, c, d);
      end
      case (opcode)
        OP_END: begin
          finish_case();
          return;
        end
        OP_APB_WRITE: begin
          apb_write(b, c, d[0]);
        end
        OP_APB_READ: begin
          apb_expect(b, c, d);
        end
        OP_COMMIT: begin
          commit_lanes_due = a[CHECK_LANES];
          apb_write(32'(REG_CTRL), 32'd1, 1'b0);
          if (a[CHECK_OPEN]) begin
            check_busy("the commit");
          end
          commit_unconfirmed = 1'b1;
          may_be_configured = 1'b1;
          commit_open = 1'b1;
          commit_written_at = $realtime;
          commit_core_resets = core_resets;
          commit_apb_resets = apb_resets;
          commit_access = apb_accesses;
        end
        OP_WAIT_COMMIT: begin
          wait_commit();
        end
        OP_WINDOW: begin
          window_numbers.push_back(int'(b));
          window_origins.push_back(c);
          if (windows_queued < RECORDS) begin
            window_queued_cycle[windows_queued] = cycle;
          end
          windows_queued++;
        end
        OP_LIST: begin
          if (c == 0) begin
            fail($sformatf("ops.hex line %0d: LIST of no entries", pc));
          end
          list_starts.push_back(int'(b));
          list_lengths.push_back(int'(c));
          if (lists_queued < RECORDS) begin
            list_queued_cycle[lists_queued] = cycle;
          end
          lists_queued++;
        end
        OP_WAIT_PASSES: begin
          wait_passes(int'(b));
          check_pass_snapshot();
        end
        OP_WAIT_IDLE: begin
          wait_rest();
        end
        OP_WAIT_CYCLES: begin
          repeat (b) @(negedge clk);
        end
        OP_WAIT_ENTRY: begin
          watch($sformatf("entry %0d", b));
          wait (entry_taken >= int'(b));
          waiting_for = "";
        end
        OP_RESET_CORE: begin
          reset_core(int'(b), a, int'(c) - 1, d);
        end
        OP_RESET_APB: begin
          reset_apb(int'(b));
        end
        OP_EXPECT_COUNTS: begin
          expect_counts(b, c, d);
        end
        OP_EXPECT_READS: begin
          if (fabric_reads != int'(b)) begin
            fail($sformatf("%0d read requests since the core reset, expected %0d", fabric_reads, b));
          end
        end
        OP_POOL_STALE: begin
          u_fabric.fill_stale();
        end
        default: begin
          fail($sformatf("ops.hex line %0d: unknown opcode %h", pc, opcode));
        end
      endcase
      pc++;
      if (pc == OPS_SIZE) begin
        fail("ops.hex has no END");
      end
    end
  endtask

  function automatic void load_case();
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME");
    end
    case_dir = {"tests/cases/", test_name};
    stalls = (test_name == "stalls") || $test$plusargs("stalls");
    verbose = $test$plusargs("verbose");
    if (test_name == "hash") begin
      cycle_limit = 2000000;
    end
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < OPS_SIZE; i++) begin
      ops[i] = OP_MISSING;
    end
    for (int i = 0; i < DEPTH_SIZE; i++) begin
      depth_beats[i] = WORD_MISSING;
    end
    for (int i = 0; i < VIS_SIZE; i++) begin
      vis_entries[i] = WORD_MISSING;
    end
    for (int i = 0; i < MODEL_SIZE; i++) begin
      model_beats[i] = WORD_MISSING;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_done_count[l] = 0;
    end
    $readmemh({case_dir, "/ops.hex"}, ops);
    $readmemh({case_dir, "/depth.hex"}, depth_beats);
    $readmemh({case_dir, "/vis.hex"}, vis_entries);
    $readmemh({case_dir, "/model.hex"}, model_beats);
    if (ops[0] == OP_MISSING) begin
      fail($sformatf("%s/ops.hex is missing or empty", case_dir));
    end
  endfunction

  // player
  initial begin : player
    load_case();
    while (core_reset_left > 0) begin
      @(negedge clk);
    end
    // Worst age of a snapshot: a change just after the core sampled waits one whole four-phase round, four
    // crossings of two synchronizer flops and a register each, and then one more crossing of the request.
    // Nine core cycles also cover the two from a port event to the counter.
    snapshot_ns = 9.0 * PCLK_NS + 9.0 * clk_period_ns;
    repeat (6) @(negedge pclk);
    release_apb();
    play();
  end

endmodule

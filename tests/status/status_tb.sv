// Status snapshot of cinclodes_tsdf through core and APB resets at every phase of its handshake
module status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tsdf_pkg::status_t;

  localparam int LANES = tsdf_pkg::LANES;
  localparam real PCLK_NS = 5.0;
  localparam real PROGRESS_NS = 20000.0;

  // sweeps, with pclk moved against clk between them
  localparam int SWEEPS = 8;
  localparam int PCLK_SHIFT_PS = 1300;
  localparam int SWEEP_CYCLES = 64;
  localparam int APB_SWEEP_STEP = 2;
  localparam int BOTH_SWEEP_STEP = 4;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h014;
  localparam logic [11:0] REG_ALLOC_COUNT = 12'h018;
  localparam logic [11:0] REG_PASS_COUNT = 12'h01C;
  localparam logic [11:0] REG_CFG_FIRST = 12'h040;

  // checks
  localparam int CHECK_WINDOW = 0;
  localparam int CHECK_HELD = 1;
  localparam int CHECK_RESTART = 2;
  localparam int CHECK_READBACK = 3;
  localparam int CHECK_IRQ = 4;
  localparam int CHECKS = 5;
  localparam int PRINT_LIMIT = 10;

  // reset kinds
  localparam int KIND_CORE = 0;
  localparam int KIND_APB = 1;
  localparam int KIND_BOTH = 2;

  // design ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   pclk = 1'b0;
  logic                   presetn = 1'b0;
  logic                   s_depth_tready;
  logic                   m_model_tvalid;
  logic [63:0]            m_model_tdata;
  logic                   m_model_tlast;
  logic                   s_vis_tready;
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
  logic [1:0]             m_breq_lane;
  logic [11:0]            m_breq_index;
  logic                   m_breq_flush;
  logic [LANES-1:0]       s_brick_tready;
  logic [LANES-1:0]       m_brick_tvalid;
  logic [128*LANES-1:0]   m_brick_tdata;
  logic [LANES-1:0]       m_brick_tlast;
  logic [12*LANES-1:0]    m_brick_tuser;
  logic [16:0]            scan_out;

  // clocks
  real    clk_ns = 0.7407;
  int     clk_ps = 741;
  int     pclk_shift_ps = 0;
  logic   pclk_sample = 1'b0;

  // checker state
  logic    armed = 1'b0;
  logic    window_open = 1'b0;
  status_t window_data;
  logic    request_last = 1'b0;
  logic    outstanding = 1'b0;
  status_t request_data;
  int      request_rises = 0;
  int      captures = 0;
  int      failures [CHECKS] = '{0, 0, 0, 0, 0};
  int      failed_resets [CHECKS] = '{0, 0, 0, 0, 0};
  int      failed_at [CHECKS] = '{-1, -1, -1, -1, -1};

  // reset bookkeeping
  int      kind = KIND_CORE;
  int      resets = 0;
  int      resets_by_kind [3] = '{0, 0, 0};
  int      phase_counts [3][4];
  int      window_counts [3] = '{0, 0, 0};
  int      pclk_quarters [4] = '{0, 0, 0, 0};
  int      gaps = 0;
  logic    core_reset_seen = 1'b0;
  logic    apb_reset_seen = 1'b0;
  status_t prior;
  realtime restart_longest = 0.0;
  realtime restart_bound_ns;
  realtime pclk_edge_time = 0.0;
  realtime progress_time = 0.0;
  string   waiting_for = "the first capture";

  cinclodes_tsdf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_depth_tvalid (1'b0),
    .s_depth_tready (s_depth_tready),
    .s_depth_tdata  (64'b0),
    .s_depth_tlast  (1'b0),
    .s_depth_tuser  (32'b0),
    .m_model_tvalid (m_model_tvalid),
    .m_model_tready (1'b1),
    .m_model_tdata  (m_model_tdata),
    .m_model_tlast  (m_model_tlast),
    .s_vis_tvalid   (1'b0),
    .s_vis_tready   (s_vis_tready),
    .s_vis_tdata    (64'b0),
    .s_vis_tlast    (1'b0),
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
    .m_breq_ready   (1'b1),
    .m_breq_lane    (m_breq_lane),
    .m_breq_index   (m_breq_index),
    .m_breq_flush   (m_breq_flush),
    .s_brick_tvalid ({LANES{1'b0}}),
    .s_brick_tready (s_brick_tready),
    .s_brick_tdata  ({128*LANES{1'b0}}),
    .s_brick_tlast  ({LANES{1'b0}}),
    .m_brick_tvalid (m_brick_tvalid),
    .m_brick_tready ({LANES{1'b1}}),
    .m_brick_tdata  (m_brick_tdata),
    .m_brick_tlast  (m_brick_tlast),
    .m_brick_tuser  (m_brick_tuser),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'b0),
    .scan_out       (scan_out)
  );

  // core clock, rounded to whole picoseconds as in the bench
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_ns));
    clk_ps = $rtoi(clk_ns * 1000.0 + 0.5);
    forever begin
      #((clk_ps - clk_ps / 2) * 1ps);
      clk = 1'b1;
      #((clk_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // pclk, its low phase stretched once by pclk_shift_ps when a sweep asks for a new phase
  initial begin : apb_clock
    #1.3ns;
    forever begin
      pclk = 1'b1;
      pclk_edge_time = $realtime;
      #2.5ns;
      pclk = 1'b0;
      if (pclk_shift_ps > 0) begin
        #(pclk_shift_ps * 1ps);
        pclk_shift_ps = 0;
      end
      #1.25ns;
      pclk_sample = 1'b1;
      #1.25ns;
      pclk_sample = 1'b0;
    end
  end

  function automatic string check_name(input int check);
    case (check)
      CHECK_WINDOW:   return "capture window";
      CHECK_HELD:     return "held request";
      CHECK_RESTART:  return "restart";
      CHECK_READBACK: return "readback";
      default:        return "interrupt";
    endcase
  endfunction

  function automatic void violation(input int check, input string text);
    failures[check]++;
    if (failed_at[check] != resets) begin
      failed_at[check] = resets;
      failed_resets[check]++;
    end
    if (failures[check] <= PRINT_LIMIT) begin
      $display("STATUS FAIL %s: %s at %.3f ns, reset %0d", check_name(check), text, $realtime, resets);
    end
  endfunction

  function automatic int failure_total();
    int total = 0;
    for (int c = 0; c < CHECKS; c++) begin
      total += failures[c];
    end
    return total;
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      0:       return "request";
      1:       return "acknowledge";
      2:       return "release";
      default: return "idle";
    endcase
  endfunction

  function automatic void report();
    string kinds [3] = '{"core", "APB", "core and APB"};
    string line;
    for (int k = 0; k < 3; k++) begin
      line = "";
      for (int p = 0; p < 4; p++) begin
        line = {line, $sformatf(" %s %0d", phase_name(p), phase_counts[k][p])};
      end
      $display("%s resets: %0d, by phase%s, in the capture window %0d", kinds[k], resets_by_kind[k], line,
               window_counts[k]);
    end
    $display("core resets by the phase of pclk against clk at the request rise, in quarters of a clk period:%s",
             $sformatf(" %0d %0d %0d %0d", pclk_quarters[0], pclk_quarters[1], pclk_quarters[2], pclk_quarters[3]));
    $display("restart after a reset: longest %.1f ns, bound %.1f ns", restart_longest, restart_bound_ns);
    $display("%0d captures, %.1f us simulated", captures, $realtime / 1000.0);
    for (int c = 0; c < CHECKS; c++) begin
      if (failures[c] != 0) begin
        $display("%s: %0d violations at %0d resets", check_name(c), failures[c], failed_resets[c]);
      end
    end
  endfunction

  function automatic void stop(input string text);
    $display("STATUS FAIL %s at %.3f ns, reset %0d", text, $realtime, resets);
    report();
    $fatal(1, "status check stopped");
  endfunction

  // snapshot rules, sampled just before every edge of either clock
  always @(posedge clk or posedge pclk) begin
    if (armed) begin
      if (dut.u_apb.status_req === 1'b1 && dut.u_apb.status_ack === 1'b0) begin
        if (window_open && dut.u_frame.status_data !== window_data) begin
          violation(CHECK_WINDOW, $sformatf("status_data went from %h to %h while the APB side could capture it",
                                            window_data, dut.u_frame.status_data));
        end
        window_open = 1'b1;
        window_data = dut.u_frame.status_data;
      end else begin
        window_open = 1'b0;
      end

      // A new rise while the last request is still unacknowledged must keep its data too.
      if (dut.u_frame.status_req === 1'b1 && request_last !== 1'b1) begin
        if (outstanding && dut.u_frame.status_data !== request_data) begin
          violation(CHECK_HELD, $sformatf("status_req rose again with status_data %h before %h was acknowledged",
                                          dut.u_frame.status_data, request_data));
        end
        request_rises++;
        outstanding = 1'b1;
        request_data = dut.u_frame.status_data;
      end else if (outstanding && dut.u_frame.status_data !== request_data) begin
        violation(CHECK_HELD, $sformatf("status_data went from %h to %h before the core saw the acknowledge",
                                        request_data, dut.u_frame.status_data));
        request_data = dut.u_frame.status_data;
      end
      if (outstanding && dut.u_frame.status_ack === 1'b1) begin
        outstanding = 1'b0;
      end
      request_last = dut.u_frame.status_req;
    end
  end

  // captures, pass and drop interrupts
  always @(posedge pclk) begin
    if (dut.u_apb.rst === 1'b0 && dut.u_apb.status_req === 1'b1 && dut.u_apb.status_ack === 1'b0) begin
      captures++;
    end
    if (armed && dut.u_apb.irq_status[2:1] !== 2'b00) begin
      violation(CHECK_IRQ, $sformatf("IRQ_STATUS holds %b with no pass and no drop", dut.u_apb.irq_status));
    end
  end

  // The handshake phase is taken at the first edge at which each side's own logic sees its reset.
  function automatic int phase_now();
    case ({dut.u_frame.status_req, dut.u_apb.status_ack})
      2'b10:   return 0;
      2'b11:   return 1;
      2'b01:   return 2;
      default: return 3;
    endcase
  endfunction

  function automatic void classify();
    phase_counts[kind][phase_now()]++;
    if (dut.u_apb.status_req === 1'b1 && dut.u_apb.status_ack === 1'b0) begin
      window_counts[kind]++;
    end
  endfunction

  always @(posedge clk) begin
    if (armed && dut.u_frame.rst === 1'b1 && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      if (kind != KIND_APB) begin
        classify();
      end
    end else if (dut.u_frame.rst === 1'b0) begin
      core_reset_seen = 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (armed && dut.u_apb.rst === 1'b1 && !apb_reset_seen) begin
      apb_reset_seen = 1'b1;
      if (kind == KIND_APB) begin
        classify();
      end
    end else if (dut.u_apb.rst === 1'b0) begin
      apb_reset_seen = 1'b0;
    end
  end

  // watchdog
  always @(posedge pclk) begin
    if ($realtime - progress_time > PROGRESS_NS) begin
      stop($sformatf("no progress for %.0f ns while waiting for %s", PROGRESS_NS, waiting_for));
    end
  end

  function automatic void progress(input string what);
    progress_time = $realtime;
    waiting_for = what;
  endfunction

  // APB master: drive on the falling edge, sample a quarter period before the rising edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk_sample);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 16) begin
        stop($sformatf("APB access to %h never completed", address));
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      stop($sformatf("APB access to %h ended with pslverr %b", address, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, address, data, rdata);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_access(1'b0, address, '0, rdata);
  endtask

  // Identity pose 1 m from the origin, 500 px focal lengths, 16 mm voxels.
  task automatic write_configuration();
    logic [31:0] words [19] = '{
      32'h3F80_0000, 32'h0000_0000, 32'h0000_0000,
      32'h0000_0000, 32'h3F80_0000, 32'h0000_0000,
      32'h0000_0000, 32'h0000_0000, 32'h3F80_0000,
      32'h0000_0000, 32'h0000_0000, 32'h3F80_0000,
      32'h43FA_0000, 32'h43FA_0000, 32'h43A0_0000, 32'h4370_0000,
      32'h3C83_126F, 32'h3D44_9BA6, 32'h3E99_999A
    };
    for (int w = 0; w < 19; w++) begin
      apb_write(REG_CFG_FIRST + 12'(4 * w), words[w]);
    end
  endtask

  // commit when asked, then wait until STATUS shows configured and hash clear done
  task automatic settle(input logic commit);
    logic [31:0] rdata;
    int          reads;
    if (commit) begin
      progress("the commit");
      apb_write(REG_CTRL, 32'h1);
      reads = 0;
      do begin
        apb_read(REG_CTRL, rdata);
        reads++;
      end while (rdata[0] !== 1'b0 && reads < 400);
      if (rdata[0] !== 1'b0) begin
        stop("CTRL.COMMIT still reads 1 after 400 reads");
      end
    end
    // The hash clear takes 2,048 cycles from the reset, about 100 reads.
    progress("STATUS configured and hash clear done");
    reads = 0;
    do begin
      apb_read(REG_STATUS, rdata);
      reads++;
    end while (rdata[3:0] !== 4'b0110 && reads < 400);
    if (rdata[3:0] !== 4'b0110) begin
      stop($sformatf("STATUS reads %b after 400 reads, expected 0110", rdata[3:0]));
    end
  endtask

  // Wait for a rise of the core's request, then for offset more clk cycles.
  task automatic wait_offset(input int offset);
    progress("a rise of status_req");
    @(posedge dut.u_frame.status_req);
    if (kind == KIND_CORE) begin
      pclk_quarters[4 * ($rtoi(($realtime - pclk_edge_time) * 1000.0 + 0.5) % clk_ps) / clk_ps]++;
    end
    @(negedge clk);
    repeat (offset) @(negedge clk);
    prior = dut.u_frame.status_data;
    if (prior.configured !== 1'b1 || prior.clear_done !== 1'b1) begin
      stop($sformatf("status_data is %h before the reset, not configured and hash clear done", prior));
    end
    resets++;
    resets_by_kind[kind]++;
  endtask

  task automatic reset_core(input int offset, input int hold);
    kind = KIND_CORE;
    wait_offset(offset);
    rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_apb(input int offset, input int hold);
    kind = KIND_APB;
    wait_offset(offset);
    presetn = 1'b0;
    repeat (hold) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_both(input int offset, input int hold);
    kind = KIND_BOTH;
    wait_offset(offset);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    repeat (hold) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // After both synchronized resets are low, a request must rise and be captured within the bound.
  task automatic expect_restart();
    realtime ended;
    int      rises;
    int      captured;
    logic    risen;
    string   missing;
    progress("the end of the reset");
    wait (dut.u_frame.rst === 1'b0 && dut.u_apb.rst === 1'b0);
    ended = $realtime;
    rises = request_rises;
    captured = captures;
    risen = 1'b0;
    forever begin
      @(posedge clk);
      if (!risen && request_rises != rises) begin
        risen = 1'b1;
        captured = captures;
      end
      if (risen && captures != captured) begin
        break;
      end
      if ($realtime - ended > restart_bound_ns) begin
        missing = risen ? "the APB side captured no new request" : "status_req did not rise";
        violation(CHECK_RESTART, $sformatf("%s within %.1f ns of the reset's end", missing, restart_bound_ns));
        stop("the handshake did not restart");
      end
    end
    if ($realtime - ended > restart_longest) begin
      restart_longest = $realtime - ended;
    end
  endtask

  function automatic logic [31:0] status_value(input status_t snapshot);
    return {28'b0, snapshot.pass_running, snapshot.clear_done, snapshot.configured, 1'b0};
  endfunction

  // Every read must show the snapshot held just before the reset or the reset values.
  task automatic readback();
    logic [31:0] rdata;
    logic [31:0] held [4];
    logic [31:0] cleared [4];
    logic [11:0] addresses [4] = '{REG_STATUS, REG_PASS_COUNT, REG_DROP_COUNT, REG_ALLOC_COUNT};
    string       names [4] = '{"STATUS", "PASS_COUNT", "DROP_COUNT", "ALLOC_COUNT"};
    held[0] = status_value(prior);
    held[1] = {16'b0, prior.pass_count};
    held[2] = {16'b0, prior.drop_count};
    held[3] = {20'b0, prior.alloc_count};
    cleared[0] = status_value('0);
    for (int r = 1; r < 4; r++) begin
      cleared[r] = '0;
    end
    progress("the readback");
    for (int r = 0; r < 4; r++) begin
      apb_read(addresses[r], rdata);
      if (rdata !== held[r] && rdata !== cleared[r]) begin
        violation(CHECK_READBACK, $sformatf("%s reads %h, expected %h from before the reset or %h",
                                            names[r], rdata, held[r], cleared[r]));
      end
    end
    apb_read(REG_IRQ_STATUS, rdata);
    if (rdata[2:1] !== 2'b00) begin
      violation(CHECK_IRQ, $sformatf("IRQ_STATUS reads %b", rdata[2:0]));
    end
  endtask

  initial begin : stimulus
    realtime round_ns;
    foreach (phase_counts[k, p]) begin
      phase_counts[k][p] = 0;
    end

    // after the clock has read +period_ns
    #1ps;

    // A round is four crossings of at most three edges of the receiving clock. From a reset's end the next
    // rise takes at most one round and its capture three pclk periods more. We allow twice that.
    round_ns = 6.0 * PCLK_NS + 6.0 * clk_ns;
    restart_bound_ns = 2.0 * (round_ns + 3.0 * PCLK_NS);
    if (SWEEP_CYCLES * clk_ns < round_ns + 4.0 * clk_ns) begin
      stop($sformatf("a sweep of %0d cycles is shorter than one round of %.1f ns", SWEEP_CYCLES, round_ns));
    end

    // power-up with both resets
    repeat (6) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    progress("the first capture");
    wait (captures > 0);
    @(posedge clk);
    armed = 1'b1;
    write_configuration();
    settle(1'b1);

    // core resets over a whole round after a rise, pclk shifted between sweeps
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      if (sweep > 0) begin
        @(negedge pclk);
        pclk_shift_ps = PCLK_SHIFT_PS;
      end
      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        reset_core(offset, 4 + offset % 4);
        expect_restart();
        readback();
        settle(1'b1);
      end
    end

    // APB resets alone, then both together
    for (int offset = 0; offset < SWEEP_CYCLES; offset += APB_SWEEP_STEP) begin
      reset_apb(offset, 4 + offset % 3);
      expect_restart();
      readback();
      settle(1'b0);
    end
    for (int offset = 0; offset < SWEEP_CYCLES; offset += BOTH_SWEEP_STEP) begin
      reset_both(offset, 4 + offset % 3);
      expect_restart();
      readback();
      settle(1'b1);
    end

    report();
    for (int p = 0; p < 4; p++) begin
      if (phase_counts[KIND_CORE][p] == 0) begin
        $display("STATUS FAIL no core reset fell in the %s phase of the handshake", phase_name(p));
        gaps++;
      end
    end
    if (window_counts[KIND_CORE] == 0) begin
      $display("STATUS FAIL no core reset fell in the capture window");
      gaps++;
    end
    if (failure_total() + gaps != 0) begin
      $display("STATUS FAIL %0d violations, %0d gaps in the sweep", failure_total(), gaps);
      $fatal(1, "status check failed");
    end
    $display("STATUS PASS %0d core resets, %0d of them with the APB side's request high and its acknowledge low",
             resets_by_kind[KIND_CORE], window_counts[KIND_CORE]);
    $finish;
  end

endmodule

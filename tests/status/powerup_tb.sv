// Power-up of cinclodes_tsdf: a commit request that the APB side's flop holds before its reset arrives
// The APB side's flops keep their power-up values until presetn has passed the APB reset synchronizer, and the
// core may leave its own reset before that, as the testbench's start-up does (rst_n for 16 clk cycles, presetn
// until 6 pclk cycles later). Each round holds both resets, gives the APB side's commit request flop the value
// 1 that it may have at power-up, releases rst_n after 4 to 18 clk cycles and presetn 6 pclk cycles later,
// and fails if the core takes a commit (commit_take) that software never asked for. A last commit through
// CTRL shows that commits still work. The core period comes from +period_ns.
module powerup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = tsdf_pkg::LANES;
  localparam int ROUNDS = 8;
  localparam logic [11:0] REG_CTRL = 12'h004;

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

  real    clk_ns = 0.7407;
  int     clk_ps = 741;
  logic   pclk_sample = 1'b0;
  logic   asked = 1'b0;
  int     takes = 0;
  int     spurious = 0;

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

  // every commit that the core takes, and whether software asked for it
  always @(posedge clk) begin
    if (dut.commit_take === 1'b1) begin
      takes++;
      if (!asked) begin
        spurious++;
        $display("POWERUP FAIL the core took a commit at %.3f ns that software never asked for", $realtime);
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk_sample);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    if (apb_pready !== 1'b1) begin
      $display("POWERUP FAIL the APB write to %h never completed", address);
      $finish;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin : stimulus
    for (int round = 0; round < ROUNDS; round++) begin
      // both resets low, and the APB side's request flop at the value 1 that it may hold at power-up
      rst_n = 1'b0;
      presetn = 1'b0;
      force dut.u_apb.commit_req = 1'b1;
      #0.2ns;
      release dut.u_apb.commit_req;
      repeat (4 + 2 * round) @(negedge clk);
      rst_n = 1'b1;
      repeat (6) @(negedge pclk);
      presetn = 1'b1;
      #500ns;
    end
    // a commit that software asks for is still taken
    asked = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    #500ns;
    if (spurious != 0) begin
      $display("POWERUP FAIL %0d commits taken without a request in %0d rounds", spurious, ROUNDS);
    end else if (takes != 1) begin
      $display("POWERUP FAIL the commit through CTRL was taken %0d times, not once", takes);
    end else begin
      $display("POWERUP PASS %0d power-up rounds without a commit, and the commit through CTRL taken once", ROUNDS);
    end
    $finish;
  end

endmodule

module cinclodes_tsdf #(
  parameter int LANES = tsdf_pkg::LANES
) (
  // clocks and resets
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  // depth window in
  input  logic                    s_depth_tvalid,
  output logic                    s_depth_tready,
  input  logic [63:0]             s_depth_tdata,
  input  logic                    s_depth_tlast,
  input  logic [31:0]             s_depth_tuser,

  // model depth out
  output logic                    m_model_tvalid,
  input  logic                    m_model_tready,
  output logic [63:0]             m_model_tdata,
  output logic                    m_model_tlast,

  // visible bricks in
  input  logic                    s_vis_tvalid,
  output logic                    s_vis_tready,
  input  logic [63:0]             s_vis_tdata,
  input  logic                    s_vis_tlast,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  // brick read requests
  output logic                    m_breq_valid,
  input  logic                    m_breq_ready,
  output logic [1:0]              m_breq_lane,
  output logic [11:0]             m_breq_index,
  output logic                    m_breq_flush,

  // brick data in, one stream a lane
  input  logic [LANES-1:0]        s_brick_tvalid,
  output logic [LANES-1:0]        s_brick_tready,
  input  logic [128*LANES-1:0]    s_brick_tdata,
  input  logic [LANES-1:0]        s_brick_tlast,

  // brick data out, one stream a lane
  output logic [LANES-1:0]        m_brick_tvalid,
  input  logic [LANES-1:0]        m_brick_tready,
  output logic [128*LANES-1:0]    m_brick_tdata,
  output logic [LANES-1:0]        m_brick_tlast,
  output logic [12*LANES-1:0]     m_brick_tuser,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [16:0]             scan_in,
  output logic [16:0]             scan_out
);

  logic                    rst_core;
  logic                    rst_apb;

  logic [18:0][31:0]       cfg_words;
  logic                    commit_req;
  logic                    commit_req_sync;
  logic                    apb_reset_seen;
  logic                    commit_req_taken;
  logic                    commit_ack;
  logic                    commit_ack_sync;
  logic                    commit_take;
  logic                    cfg_done;
  logic                    cfg_load;
  tsdf_pkg::frame_t        frame;

  logic                    status_req;
  logic                    status_req_sync;
  tsdf_pkg::status_t       status_data;
  logic                    status_ack;
  logic                    status_ack_sync;

  logic                    org_valid;
  logic                    org_ready;
  logic [1:0]              org_lane;
  logic [11:0]             org_index;
  logic                    org_new;
  logic [26:0]             org_block;
  logic                    org_busy;
  logic [LANES-1:0]        asg_valid;
  tsdf_pkg::brick_t        asg_brick;
  logic                    transform_active;

  logic                    pass_active;
  logic                    pass_start;
  logic                    pass_end;
  logic [31:0]             window_origin;
  logic                    list_done;
  logic                    clear_done;
  logic [15:0]             drop_count;
  logic [11:0]             alloc_count;
  logic [LANES-1:0]        wb_first;
  logic [LANES-1:0]        wb_start;
  logic [LANES-1:0]        wb_done;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_active;

  logic                    depth_allow_first;
  logic                    depth_start;
  logic                    depth_loaded;
  logic [31:0]             depth_origin;
  logic                    dwr_valid;
  logic [7:0]              dwr_addr;
  logic [63:0]             dwr_data;

  logic                    merge_start;
  logic                    merge_busy;
  logic                    merge_done;
  logic                    mrg_read;
  logic [7:0]              mrg_addr;
  logic [LANES-1:0]        mrg_valid;
  logic [LANES-1:0][63:0]  mrg_data;

  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_clk;
  logic                    transform_enable;
  logic                    transform_clk;
  logic                    merge_enable;
  logic                    merge_clk;

  // reset synchronizers
  tsdf_sync u_core_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (rst_core)
  );

  tsdf_sync u_apb_reset (
    .clk (pclk),
    .rst (1'b0),
    .d   (~presetn),
    .q   (rst_apb)
  );

  // Handshake synchronizers are not reset. Each one keeps showing the other
  // side's level through a reset of its own domain, so a reset never shows
  // an edge that the other side did not make.
  tsdf_sync u_commit_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  // The APB side's flops hold their power-up values until its reset has
  // passed its synchronizer, and the core can leave its own reset before
  // that. The core therefore takes no commit request while presetn is low,
  // which it sees through a synchronizer of its own.
  tsdf_sync u_apb_reset_seen (
    .clk (clk),
    .rst (1'b0),
    .d   (~presetn),
    .q   (apb_reset_seen)
  );

  assign commit_req_taken = commit_req_sync & ~apb_reset_seen;

  tsdf_sync u_commit_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  tsdf_sync u_status_req_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (status_req),
    .q   (status_req_sync)
  );

  tsdf_sync u_status_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // APB registers
  tsdf_apb_regs u_apb (
    .clk         (pclk),
    .rst         (rst_apb),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .cfg_words   (cfg_words),
    .commit_req  (commit_req),
    .commit_ack  (commit_ack_sync),
    .status_req  (status_req_sync),
    .status_data (status_data),
    .status_ack  (status_ack)
  );

  // frame control
  tsdf_frame_ctrl #(
    .LANES (LANES)
  ) u_frame (
    .clk               (clk),
    .rst               (rst_core),
    .commit_req        (commit_req_taken),
    .commit_ack        (commit_ack),
    .commit_take       (commit_take),
    .cfg_done          (cfg_done),
    .depth_allow_first (depth_allow_first),
    .depth_start       (depth_start),
    .depth_loaded      (depth_loaded),
    .depth_origin      (depth_origin),
    .pass_active       (pass_active),
    .pass_start        (pass_start),
    .window_origin     (window_origin),
    .pass_end          (pass_end),
    .list_done         (list_done),
    .org_busy          (org_busy),
    .lane_idle         (lane_idle),
    .merge_start       (merge_start),
    .merge_busy        (merge_busy),
    .merge_done        (merge_done),
    .clear_done        (clear_done),
    .drop_count        (drop_count),
    .alloc_count       (alloc_count),
    .status_req        (status_req),
    .status_data       (status_data),
    .status_ack        (status_ack_sync),
    .s_brick_tvalid    (s_brick_tvalid),
    .m_breq_flush      (m_breq_flush)
  );

  // transform
  assign transform_enable = rst_core | commit_take | org_valid | transform_active;

  tsdf_clock_gate u_gate_transform (
    .clk       (clk),
    .enable    (transform_enable),
    .test_mode (test_mode),
    .gated_clk (transform_clk)
  );

  tsdf_transform #(
    .LANES (LANES)
  ) u_transform (
    .clk              (transform_clk),
    .rst              (rst_core),
    .cfg_words        (cfg_words),
    .commit_take      (commit_take),
    .cfg_done         (cfg_done),
    .cfg_load         (cfg_load),
    .frame            (frame),
    .org_valid        (org_valid),
    .org_ready        (org_ready),
    .org_lane         (org_lane),
    .org_index        (org_index),
    .org_new          (org_new),
    .org_block        (org_block),
    .org_busy         (org_busy),
    .asg_valid        (asg_valid),
    .asg_brick        (asg_brick),
    .transform_active (transform_active)
  );

  // dispatcher
  tsdf_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst          (rst_core),
    .test_mode    (test_mode),
    .s_vis_tvalid (s_vis_tvalid),
    .s_vis_tready (s_vis_tready),
    .s_vis_tdata  (s_vis_tdata),
    .s_vis_tlast  (s_vis_tlast),
    .pass_active  (pass_active),
    .pass_end     (pass_end),
    .list_done    (list_done),
    .clear_done   (clear_done),
    .drop_count   (drop_count),
    .alloc_count  (alloc_count),
    .drop_event   (),
    .org_valid    (org_valid),
    .org_ready    (org_ready),
    .org_lane     (org_lane),
    .org_index    (org_index),
    .org_new      (org_new),
    .org_block    (org_block),
    .wb_start     (wb_start),
    .wb_done      (wb_done),
    .m_breq_valid (m_breq_valid),
    .m_breq_ready (m_breq_ready),
    .m_breq_lane  (m_breq_lane),
    .m_breq_index (m_breq_index)
  );

  // depth window input
  tsdf_depth_in u_depth_in (
    .clk               (clk),
    .rst               (rst_core),
    .s_depth_tvalid    (s_depth_tvalid),
    .s_depth_tready    (s_depth_tready),
    .s_depth_tdata     (s_depth_tdata),
    .s_depth_tuser     (s_depth_tuser),
    .depth_allow_first (depth_allow_first),
    .depth_start       (depth_start),
    .depth_loaded      (depth_loaded),
    .depth_origin      (depth_origin),
    .dwr_valid         (dwr_valid),
    .dwr_addr          (dwr_addr),
    .dwr_data          (dwr_data)
  );

  // lanes
  tsdf_clock_gate u_gate_lane [LANES-1:0] (
    .clk       (clk),
    .enable    (lane_enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_enable[l] = rst_core | lane_active[l] | asg_valid[l] | dwr_valid | mrg_read
                            | cfg_load | pass_start;

    tsdf_lane u_lane (
      .clk            (lane_clk[l]),
      .rst            (rst_core),
      .test_mode      (test_mode),
      .cfg_load       (cfg_load),
      .frame          (frame),
      .asg_valid      (asg_valid[l]),
      .asg_brick      (asg_brick),
      .pass_start     (pass_start),
      .window_origin  (window_origin),
      .lane_idle      (lane_idle[l]),
      .lane_active    (lane_active[l]),
      .dwr_valid      (dwr_valid),
      .dwr_addr       (dwr_addr),
      .dwr_data       (dwr_data),
      .mrg_read       (mrg_read),
      .mrg_addr       (mrg_addr),
      .mrg_valid      (mrg_valid[l]),
      .mrg_data       (mrg_data[l]),
      .wb_done        (wb_done[l]),
      .flush          (m_breq_flush),
      .s_brick_tvalid (s_brick_tvalid[l]),
      .s_brick_tready (s_brick_tready[l]),
      .s_brick_tdata  (s_brick_tdata[128*l +: 128]),
      .s_brick_tlast  (s_brick_tlast[l]),
      .m_brick_tvalid (m_brick_tvalid[l]),
      .m_brick_tready (m_brick_tready[l]),
      .m_brick_tdata  (m_brick_tdata[128*l +: 128]),
      .m_brick_tlast  (m_brick_tlast[l]),
      .m_brick_tuser  (m_brick_tuser[12*l +: 12])
    );
  end

  // write-back starts
  // wb_start follows the first beat of each lane's write-back taken at the
  // port. It is kept out of the lane, whose logic stays as it was.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      wb_first <= '1;
      wb_start <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (m_brick_tvalid[l] & m_brick_tready[l]) begin
          wb_first[l] <= m_brick_tlast[l];
        end
      end
      wb_start <= m_brick_tvalid & m_brick_tready & wb_first;
    end
  end

  // model window merge
  assign merge_enable = rst_core | merge_start | merge_busy;

  tsdf_clock_gate u_gate_merge (
    .clk       (clk),
    .enable    (merge_enable),
    .test_mode (test_mode),
    .gated_clk (merge_clk)
  );

  tsdf_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk            (merge_clk),
    .rst            (rst_core),
    .merge_start    (merge_start),
    .merge_busy     (merge_busy),
    .merge_done     (merge_done),
    .mrg_read       (mrg_read),
    .mrg_addr       (mrg_addr),
    .mrg_valid      (mrg_valid),
    .mrg_data       (mrg_data),
    .m_model_tvalid (m_model_tvalid),
    .m_model_tready (m_model_tready),
    .m_model_tdata  (m_model_tdata),
    .m_model_tlast  (m_model_tlast)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule

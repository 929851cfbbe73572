module cinclodes_tsdf #(
  parameter int LANES = 4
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

endmodule

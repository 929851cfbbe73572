// Depth window input. The port takes the first beat of a window only while the
// frame control allows it, then the other 255 beats as they come, and every
// beat is broadcast to the depth SRAM of every lane. The lanes never stall a
// depth write, so the port needs no skid buffer: s_depth_tready is a flop that
// is high exactly while a beat may be taken.
module tsdf_depth_in (
  input  logic        clk,
  input  logic        rst,

  // depth window port
  input  logic        s_depth_tvalid,
  output logic        s_depth_tready,
  input  logic [63:0] s_depth_tdata,
  input  logic [31:0] s_depth_tuser,

  // frame control
  input  logic        depth_allow_first,
  output logic        depth_start,
  output logic        depth_loaded,
  output logic [31:0] depth_origin,

  // depth write broadcast
  output logic        dwr_valid,
  output logic [7:0]  dwr_addr,
  output logic [63:0] dwr_data
);

  logic        accept;
  logic        in_window;
  logic        in_window_next;
  logic [7:0]  port_count;
  logic        beat_valid;
  logic [7:0]  beat_addr;
  logic [63:0] beat_data;
  logic [31:0] beat_user;

  assign accept = s_depth_tvalid & s_depth_tready;
  assign in_window_next = accept ? port_count != 8'd255 : in_window;

  // port
  always_ff @(posedge clk) begin
    if (rst) begin
      s_depth_tready <= 1'b0;
      in_window <= 1'b0;
      port_count <= '0;
      beat_valid <= 1'b0;
      depth_start <= 1'b0;
    end else begin
      s_depth_tready <= in_window_next | (depth_allow_first & ~accept);
      in_window <= in_window_next;
      beat_valid <= accept;
      depth_start <= accept & ~in_window;
      if (accept) begin
        port_count <= port_count + 8'd1;
      end
    end
  end

  // The data pins go straight to flops without an enable, and beat_valid
  // qualifies them.
  always_ff @(posedge clk) begin
    beat_addr <= port_count;
    beat_data <= s_depth_tdata;
    beat_user <= s_depth_tuser;
  end

  always_ff @(posedge clk) begin
    if (depth_start) begin
      depth_origin <= beat_user;
    end
  end

  // broadcast to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      dwr_valid <= 1'b0;
      depth_loaded <= 1'b0;
    end else begin
      dwr_valid <= beat_valid;
      depth_loaded <= dwr_valid & dwr_addr == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    dwr_addr <= beat_addr;
    dwr_data <= beat_data;
  end

endmodule

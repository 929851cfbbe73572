// One fusion lane. Bricks handed to the lane are streamed into one of two brick
// buffers, fused voxel by voxel in raster order through the projection, the
// depth SRAM and the update, and streamed out with their index. Each brick word
// is read once, as its voxel pair leaves the projection, and split over the two
// voxels on the way to the update. The fused word is written back a fixed number
// of cycles after the pair's issue.
// Near-surface voxels feed the z-test of the lane's model window, which the
// merge reads between passes.
module tsdf_lane
  import tsdf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  // frame and pass
  input  logic          cfg_load,
  input  frame_t        frame,
  input  logic          pass_start,
  input  logic [31:0]   window_origin,

  // assignments and write-back
  input  logic          asg_valid,
  input  brick_t        asg_brick,
  output logic          wb_done,
  output logic          lane_idle,
  output logic          lane_active,

  // depth window
  input  logic          dwr_valid,
  input  logic [7:0]    dwr_addr,
  input  logic [63:0]   dwr_data,

  // model window merge
  input  logic          mrg_read,
  input  logic [7:0]    mrg_addr,
  output logic          mrg_valid,
  output logic [63:0]   mrg_data,

  // brick streams
  input  logic          flush,
  input  logic          s_brick_tvalid,
  output logic          s_brick_tready,
  input  logic [127:0]  s_brick_tdata,
  input  logic          s_brick_tlast,
  output logic          m_brick_tvalid,
  input  logic          m_brick_tready,
  output logic [127:0]  m_brick_tdata,
  output logic          m_brick_tlast,
  output logic [11:0]   m_brick_tuser
);

  // Issue to fuse write: projection, three depth stages, update and the odd
  // voxel's cycle behind the even one. The write must land in an odd slot, so
  // a register stage is added when that sum is even.
  localparam int PAD = (PROJECT_LATENCY + UPDATE_LATENCY + 1) % 2;
  localparam int FUSE_DELAY = PROJECT_LATENCY + UPDATE_LATENCY + 4 + PAD;
  localparam int LATE = (FUSE_DELAY - 1) / 2;
  // The fetch keeps the slot parity, so it comes an even number of cycles after
  // the issue.
  localparam int FETCH_DELAY = PROJECT_LATENCY - PROJECT_LATENCY % 2;
  localparam int CARRY = PROJECT_LATENCY - FETCH_DELAY;
  localparam int UPDATE_TAG_BITS = 10;
  // An even voxel is issued in an even cycle, so the slot phase tells the odd
  // voxel at the update's output.
  localparam logic ODD_EXIT_PHASE = 1'((PROJECT_LATENCY + UPDATE_LATENCY + 4) % 2);

  // frame constants
  logic [31:0]  znear;
  logic [14:0]  mu;
  logic [18:0]  inv;
  logic [15:0]  band;
  logic [15:0]  u0;
  logic [15:0]  v0;

  // assignment queue
  brick_t       assign_queue [3];
  logic [1:0]   assign_write_ptr;
  logic [1:0]   assign_read_ptr;
  logic [2:0]   assign_count;
  brick_t       head;
  logic         head_valid;
  logic         head_pop;

  // brick stream in
  logic [9:0]   beats_expected;
  logic [9:0]   expected_base;
  logic         brick_accept;
  logic         brick_allow;
  logic         beat_valid;
  logic         beat_pop;
  logic [127:0] beat_data;
  logic [63:0]  beat_high;

  // schedule
  logic         phase_odd;
  logic         room;
  logic         issue_pair;
  logic         fuse_read;
  logic         fuse_buf;
  logic [7:0]   fuse_word;
  logic         issue;
  logic         step_wrap_i;
  logic         step_wrap_j;
  logic         fill_write;
  logic         fill_buf;
  logic [7:0]   fill_word;
  logic         fill_zero;
  logic [63:0]  fill_data;
  logic         out_room;
  logic         port_empty;
  logic         drain_read;
  logic         drain_buf;
  logic [7:0]   drain_word;
  logic [11:0]  drain_index;
  logic         fusing;
  logic         schedule_busy;
  logic         stepper_busy;

  // voxel pipeline
  logic [31:0]  voxel_z;
  logic [31:0]  voxel_nu;
  logic [31:0]  voxel_nv;

  logic         word_pending;
  logic         word_buf;
  logic         even_at_split;
  logic [63:0]  word;
  logic [31:0]  half_line [CARRY+1];

  logic                         project_valid;
  logic                         project_tag;
  logic                         project_inside;
  logic [9:0]                   project_pix;
  logic [22:0]                  project_z12;

  logic                         depth_valid;
  logic                         depth_inside;
  logic [9:0]                   depth_pix;
  logic [16:0]                  depth_z12;
  logic                         depth_read;

  logic                         pixel_valid;
  logic                         pixel_inside;
  logic [9:0]                   pixel_pix;
  logic [16:0]                  pixel_z12;
  logic [15:0]                  pixel_dep;

  logic                         update_in_valid;
  logic [UPDATE_TAG_BITS-1:0]   update_in_tag;
  logic                         update_in_fuse;
  logic [15:0]                  update_in_dep;
  logic [16:0]                  update_in_z12;

  logic                         update_valid;
  logic [UPDATE_TAG_BITS-1:0]   update_tag;
  logic [31:0]                  update_voxel;
  logic                         update_near;
  logic [15:0]                  update_zm;
  logic                         update_odd;
  logic [9:0]                   update_pix;

  logic [8:0]   pairs_fused;
  logic [31:0]  pair_low;
  logic         fuse_write;
  logic         fuse_write_buf;
  logic [7:0]   fuse_write_word;
  logic [63:0]  fuse_write_data;
  logic         write_busy;

  // brick stream out
  logic         drain_pending;
  logic         drain_buf_q;
  logic         drain_odd_q;
  logic         drain_last_q;
  logic [11:0]  drain_index_q;
  logic [63:0]  drain_data;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [11:0]  out_index;
  logic         port_free;
  logic         out_move;
  logic [127:0] port_data;

  // z-test and model
  logic         ztest_idle;
  logic         ztest_busy;
  logic         model_ce;
  logic         model_we;
  logic [7:0]   model_addr;
  logic [63:0]  model_wdata;
  logic [63:0]  model_rdata;

  // depth window writes
  logic         depth_write_valid;
  logic [7:0]   depth_write_addr;
  logic [63:0]  depth_write_data;
  logic         depth_ce;
  logic [7:0]   depth_addr;
  logic [63:0]  depth_rdata;

  // brick buffers
  logic [1:0]        buf_fuse_read;
  logic [1:0]        buf_drain_read;
  logic [1:0]        buf_fuse_write;
  logic [1:0]        buf_fill_write;
  logic [1:0]        buf_ce;
  logic [1:0]        buf_we;
  logic [1:0][7:0]   buf_addr;
  logic [1:0][63:0]  buf_wdata;
  logic [1:0][63:0]  buf_rdata;

  // frame and window registers
  always_ff @(posedge clk) begin
    if (cfg_load) begin
      znear <= frame.znear;
      mu <= frame.mu;
      inv <= frame.inv;
      band <= frame.band;
    end
    if (pass_start) begin
      u0 <= window_origin[15:0];
      v0 <= window_origin[31:16];
    end
  end

  // assignment queue
  // Three entries are enough. A fourth waiting brick would mean that none of
  // the lane's bricks is fusing, and then the head leaves at the next odd cycle.
  assign head = assign_queue[assign_read_ptr];
  assign head_valid = assign_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_write_ptr <= 2'd0;
      assign_read_ptr <= 2'd0;
      assign_count <= 3'd0;
    end else begin
      if (asg_valid) begin
        assign_write_ptr <= (assign_write_ptr == 2'd2) ? 2'd0 : assign_write_ptr + 2'd1;
      end
      if (head_pop) begin
        assign_read_ptr <= (assign_read_ptr == 2'd2) ? 2'd0 : assign_read_ptr + 2'd1;
      end
      assign_count <= assign_count + 3'(asg_valid) - 3'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (asg_valid) begin
      assign_queue[assign_write_ptr] <= asg_brick;
    end
  end

  // brick stream in
  // Ready is allowed only while beats of an assigned brick are still due, so
  // the port never takes a beat the lane cannot place. The counter follows
  // accepted beats at the port.
  assign brick_accept = s_brick_tvalid & s_brick_tready;
  assign expected_base = beats_expected + ((asg_valid & ~asg_brick.is_new) ? 10'd128 : 10'd0);
  assign brick_allow = ~flush & (brick_accept ? (expected_base > 10'd1) : (expected_base != 10'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_expected <= 10'd0;
    end else begin
      beats_expected <= brick_accept ? (expected_base - 10'd1) : expected_base;
    end
  end

  // One beat register at the port. The schedule writes a beat's low word first
  // and keeps its high word aside in that cycle, so the register is free again
  // and a registered ready still takes a beat every four cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      s_brick_tready <= 1'b0;
    end else begin
      beat_valid <= brick_accept | (beat_valid & ~beat_pop);
      s_brick_tready <= brick_allow & ~(brick_accept | (beat_valid & ~beat_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (brick_accept) begin
      beat_data <= s_brick_tdata;
    end
    if (beat_pop) begin
      beat_high <= ~beat_data[127:64];
    end
  end

  // schedule
  tsdf_lane_schedule #(
    .LATE        (LATE),
    .FETCH_DELAY (FETCH_DELAY)
  ) u_schedule (
    .clk            (clk),
    .rst            (rst),
    .phase_odd      (phase_odd),
    .head_valid     (head_valid),
    .head_new       (head.is_new),
    .head_index     (head.index),
    .head_pop       (head_pop),
    .beat_valid     (beat_valid),
    .beat_pop       (beat_pop),
    .room           (room),
    .issue_pair     (issue_pair),
    .issue          (issue),
    .step_wrap_i    (step_wrap_i),
    .step_wrap_j    (step_wrap_j),
    .fuse_read      (fuse_read),
    .fuse_buf       (fuse_buf),
    .fuse_word      (fuse_word),
    .fuse_write     (fuse_write),
    .fuse_write_buf (fuse_write_buf),
    .fill_write     (fill_write),
    .fill_buf       (fill_buf),
    .fill_word      (fill_word),
    .fill_zero      (fill_zero),
    .out_room       (out_room),
    .port_empty     (port_empty),
    .drain_read     (drain_read),
    .drain_buf      (drain_buf),
    .drain_word     (drain_word),
    .drain_index    (drain_index),
    .fusing         (fusing),
    .busy           (schedule_busy)
  );

  // voxel stepping
  tsdf_lane_stepper u_stepper (
    .clk      (clk),
    .rst      (rst),
    .cfg_load (cfg_load),
    .step_z   (frame.step_z),
    .step_u   (frame.step_u),
    .step_v   (frame.step_v),
    .busy     (stepper_busy),
    .load     (head_pop),
    .origin_z (head.origin_z),
    .origin_u (head.origin_u),
    .origin_v (head.origin_v),
    .advance  (issue),
    .wrap_i   (step_wrap_i),
    .wrap_j   (step_wrap_j),
    .z        (voxel_z),
    .nu       (voxel_nu),
    .nv       (voxel_nv)
  );

  // projection
  tsdf_project #(
    .TAG_BITS (1)
  ) u_project (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (issue),
    .in_tag     (1'b0),
    .in_z       (voxel_z),
    .in_nu      (voxel_nu),
    .in_nv      (voxel_nv),
    .znear      (znear),
    .u0         (u0),
    .v0         (v0),
    .out_valid  (project_valid),
    .out_tag    (project_tag),
    .out_inside (project_inside),
    .out_pix    (project_pix),
    .out_z12    (project_z12)
  );

  // brick word to the voxel halves
  // The word fetched as the even voxel leaves the projection is held for two
  // cycles, in which the even and then the odd voxel pass the split stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_pending <= 1'b0;
      even_at_split <= 1'b0;
    end else begin
      word_pending <= fuse_read;
      even_at_split <= word_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (fuse_read) begin
      word_buf <= fuse_buf;
    end
    if (word_pending) begin
      word <= buf_rdata[word_buf];
    end
    // Carried values flip polarity from one register to the next. The flops
    // have an inverted output only, so a register that takes its predecessor's
    // complement needs no inverter.
    half_line[0] <= even_at_split ? ~word[31:0] : ~word[63:32];
    for (int stage = 1; stage <= CARRY; stage++) begin
      half_line[stage] <= ~half_line[stage-1];
    end
  end

  // depth read
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_valid <= 1'b0;
      pixel_valid <= 1'b0;
      update_in_valid <= 1'b0;
    end else begin
      depth_valid <= project_valid;
      pixel_valid <= depth_valid;
      update_in_valid <= pixel_valid;
    end
  end

  // Z12 is held at 2^17 - 1 at most. A larger Z12 lies behind every sample
  // (DEP - Z12 < -MU) and gives the far ZM, so the update's result is the same.
  always_ff @(posedge clk) begin
    depth_inside <= project_inside;
    depth_pix <= ~project_pix;
    depth_z12 <= ~((project_z12[22:17] != 6'd0) ? 17'h1FFFF : project_z12[16:0]);
    pixel_inside <= depth_inside;
    pixel_pix <= ~depth_pix;
    pixel_z12 <= ~depth_z12;
  end

  assign depth_read = depth_valid & depth_inside;
  assign pixel_dep = pixel_inside ? depth_rdata[16*pixel_pix[1:0] +: 16] : 16'd0;

  always_ff @(posedge clk) begin
    update_in_tag <= ~pixel_pix;
    update_in_fuse <= pixel_inside;
    update_in_dep <= pixel_dep;
    update_in_z12 <= ~pixel_z12;
  end

  // update
  tsdf_update #(
    .TAG_BITS (UPDATE_TAG_BITS)
  ) u_update (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (update_in_valid),
    .in_tag    (~update_in_tag),
    .in_fuse   (update_in_fuse),
    .in_dep    (update_in_dep),
    .in_z12    ({6'd0, ~update_in_z12}),
    .in_voxel  (half_line[CARRY] ^ {32{CARRY % 2 == 0}}),
    .mu        (mu),
    .inv       (inv),
    .band      (band),
    .out_valid (update_valid),
    .out_tag   (update_tag),
    .out_voxel (update_voxel),
    .out_near  (update_near),
    .out_zm    (update_zm)
  );

  assign update_odd = phase_odd == ODD_EXIT_PHASE;
  assign update_pix = update_tag;

  // fuse write
  // Pairs leave the update in issue order, and every brick has 256 of them in
  // the buffer after its predecessor's, so a count of pairs gives the word and
  // the buffer of each write.
  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_fused <= 9'd0;
    end else if (update_valid & update_odd) begin
      pairs_fused <= pairs_fused + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid & ~update_odd) begin
      pair_low <= update_voxel;
    end
  end

  if (PAD == 1) begin : g_write_stage
    logic         write_valid;
    logic         write_buf;
    logic [7:0]   write_word;
    logic [63:0]  write_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= update_valid & update_odd;
      end
    end

    always_ff @(posedge clk) begin
      write_buf <= pairs_fused[8];
      write_word <= pairs_fused[7:0];
      write_data <= {update_voxel, pair_low};
    end

    assign fuse_write = write_valid;
    assign fuse_write_buf = write_buf;
    assign fuse_write_word = write_word;
    assign fuse_write_data = write_data;
    assign write_busy = write_valid | (update_valid & update_odd);
  end else begin : g_write_direct
    assign fuse_write = update_valid & update_odd;
    assign fuse_write_buf = pairs_fused[8];
    assign fuse_write_word = pairs_fused[7:0];
    assign fuse_write_data = {update_voxel, pair_low};
    assign write_busy = fuse_write;
  end

  // z-test
  tsdf_lane_ztest u_ztest (
    .clk        (clk),
    .rst        (rst),
    .phase_odd  (phase_odd),
    .issue_pair (issue_pair),
    .voxel_exit (update_valid),
    .push       (update_valid & update_near),
    .push_pix   (update_pix),
    .push_zm    (update_zm),
    .room       (room),
    .idle       (ztest_idle),
    .busy       (ztest_busy),
    .mrg_read   (mrg_read),
    .mrg_addr   (mrg_addr),
    .mrg_valid  (mrg_valid),
    .mrg_data   (mrg_data),
    .ram_ce     (model_ce),
    .ram_we     (model_we),
    .ram_addr   (model_addr),
    .ram_wdata  (model_wdata),
    .ram_rdata  (model_rdata)
  );

  // brick stream out
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      drain_pending <= drain_read;
      if (drain_pending & drain_odd_q) begin
        out_valid <= 1'b1;
      end else if (out_move) begin
        out_valid <= 1'b0;
      end
    end
  end

  // The index is taken with a brick's first word, because the schedule may hand
  // its entry to the next brick of the buffer before the last words are out.
  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_buf_q <= drain_buf;
      drain_odd_q <= drain_word[0];
      drain_last_q <= drain_word == 8'd255;
    end
    if (drain_read & (drain_word == 8'd0)) begin
      drain_index_q <= drain_index;
    end
  end

  assign drain_data = buf_rdata[drain_buf_q];

  always_ff @(posedge clk) begin
    if (drain_pending & ~drain_odd_q) begin
      out_data[63:0] <= drain_data;
    end
    if (drain_pending & drain_odd_q) begin
      out_data[127:64] <= drain_data;
      out_last <= drain_last_q;
      out_index <= drain_index_q;
    end
  end

  // A beat is assembled in out_data and moves on to the port register. The
  // read of its low word waits for an empty port register, so the beat before
  // has left out_data when the word arrives, and the read of the high word
  // waits for out_data to be marked free. Two registers thus take the place of
  // a skid slice, and m_brick_tready only enables the port register, whose
  // data is held inverted.
  assign out_room = ~out_valid;
  assign port_empty = ~m_brick_tvalid;
  assign port_free = ~m_brick_tvalid | m_brick_tready;
  assign out_move = out_valid & port_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_brick_tvalid <= 1'b0;
      m_brick_tlast <= 1'b0;
      m_brick_tuser <= 12'd0;
    end else if (port_free) begin
      m_brick_tvalid <= out_valid;
      m_brick_tlast <= out_valid & out_last;
      m_brick_tuser <= out_valid ? out_index : 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_move) begin
      port_data <= ~out_data;
    end
  end

  assign m_brick_tdata = ~port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_done <= 1'b0;
    end else begin
      wb_done <= m_brick_tvalid & m_brick_tready & m_brick_tlast;
    end
  end

  // brick buffers
  assign fill_data = fill_zero ? 64'd0 : (fill_word[0] ? ~beat_high : beat_data[63:0]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_fuse_read[b] = fuse_read & (fuse_buf == 1'(b));
      buf_drain_read[b] = drain_read & (drain_buf == 1'(b));
      buf_fuse_write[b] = fuse_write & (fuse_write_buf == 1'(b));
      buf_fill_write[b] = fill_write & (fill_buf == 1'(b));
      buf_ce[b] = buf_fuse_read[b] | buf_drain_read[b] | buf_fuse_write[b] | buf_fill_write[b];
      buf_we[b] = buf_fuse_write[b] | buf_fill_write[b];
      if (buf_fuse_write[b]) begin
        buf_addr[b] = fuse_write_word;
      end else if (buf_fill_write[b]) begin
        buf_addr[b] = fill_word;
      end else if (buf_fuse_read[b]) begin
        buf_addr[b] = fuse_word;
      end else begin
        buf_addr[b] = drain_word;
      end
      buf_wdata[b] = buf_fuse_write[b] ? fuse_write_data : fill_data;
    end
  end

  tsdf_sram_256x64 u_buf_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buf_ce[0]),
    .we        (buf_we[0]),
    .addr      (buf_addr[0]),
    .wdata     (buf_wdata[0]),
    .rdata     (buf_rdata[0])
  );

  tsdf_sram_256x64 u_buf_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buf_ce[1]),
    .we        (buf_we[1]),
    .addr      (buf_addr[1]),
    .wdata     (buf_wdata[1]),
    .rdata     (buf_rdata[1])
  );

  // depth window
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_write_valid <= 1'b0;
    end else begin
      depth_write_valid <= dwr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dwr_valid) begin
      depth_write_addr <= dwr_addr;
      depth_write_data <= ~dwr_data;
    end
  end

  assign depth_ce = depth_write_valid | depth_read;
  assign depth_addr = depth_write_valid ? depth_write_addr : ~depth_pix[9:2];

  tsdf_sram_256x64 u_depth (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (depth_ce),
    .we        (depth_write_valid),
    .addr      (depth_addr),
    .wdata     (~depth_write_data),
    .rdata     (depth_rdata)
  );

  // model window
  tsdf_sram_256x64 u_model (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (model_ce),
    .we        (model_we),
    .addr      (model_addr),
    .wdata     (model_wdata),
    .rdata     (model_rdata)
  );

  // idle and clock enable
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle <= 1'b1;
      lane_active <= 1'b1;
    end else begin
      lane_idle <= ~(asg_valid | head_valid | fusing | ~ztest_idle | write_busy);
      lane_active <= asg_valid | dwr_valid | mrg_read | cfg_load | pass_start
                     | head_valid | schedule_busy | stepper_busy | ztest_busy | write_busy
                     | (beats_expected != 10'd0) | s_brick_tready | beat_valid
                     | drain_pending | out_valid | m_brick_tvalid | wb_done
                     | depth_write_valid | word_pending | even_at_split;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 2; b++) begin
        assert (({buf_fuse_read[b], buf_drain_read[b], buf_fuse_write[b], buf_fill_write[b]}
                 & ({buf_fuse_read[b], buf_drain_read[b], buf_fuse_write[b], buf_fill_write[b]} - 4'd1)) == 4'd0);
      end
      assert (!(depth_write_valid & depth_read));
      assert (!(asg_valid & (assign_count == 3'd3) & ~head_pop));
      assert (!(drain_pending & drain_odd_q & out_valid));
      assert (!(brick_accept & beat_valid));
      assert (!(brick_accept & (beats_expected == 10'd0)));
    end
  end

endmodule

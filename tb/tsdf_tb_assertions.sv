// Assertions bound into the design's units, for the rules that the ports cannot show

// assignment queue and frame copy of one lane
module tsdf_tb_lane_checks #(
  parameter int QUEUE_ENTRIES = 3
) (
  input logic       clk,
  input logic       rst,
  input logic       head_valid,
  input logic [1:0] assign_read_ptr,
  input logic       cfg_load,
  input logic       head_pop,
  input logic       fusing,
  input logic       ztest_idle,
  input logic       write_busy
);

  logic frame_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_loaded <= 1'b0;
    end else if (cfg_load) begin
      frame_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!head_valid || int'(assign_read_ptr) < QUEUE_ENTRIES)
        else $error("lane_queue_index: head read at entry %0d of %0d", assign_read_ptr, QUEUE_ENTRIES);

      // The lane copies the frame on cfg_load, so a brick that started before it
      // would run with the last frame's constants, or with none after a reset.
      assert (!head_pop || frame_loaded)
        else $error("lane_frame_loaded: brick started with no cfg_load since reset");
      assert (!cfg_load || !(head_valid || fusing || !ztest_idle || write_busy))
        else $error("lane_frame_steady: cfg_load while the lane holds a brick (waiting %0b fusing %0b voxels %0b write %0b)",
                    head_valid, fusing, !ztest_idle, write_busy);
    end
  end

endmodule

// z-test queue banks, exit timing and merge reads of one lane
module tsdf_tb_ztest_checks #(
  parameter int ROWS = 10,
  parameter int ROW_BITS = 4,
  parameter int COUNT_BITS = 5,
  parameter int EXIT_DELAY = 15
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  pop,
  input logic                  head_bank,
  input logic [COUNT_BITS-1:0] queue_count,
  input logic [ROW_BITS-1:0]   read_row0,
  input logic [ROW_BITS-1:0]   read_row1,
  input logic                  issue_pair,
  input logic                  voxel_exit,
  input logic                  merge_valid,
  input logic [7:0]            merge_addr
);

  logic                  bank0_used;
  logic                  bank1_used;
  logic [EXIT_DELAY+1:1] issued;
  logic                  exit_due;
  logic [7:0]            merge_next;

  // A pop reads the head's bank, and both banks when two entries may pair.
  assign bank0_used = pop & (~head_bank | (queue_count >= COUNT_BITS'(2)));
  assign bank1_used = pop & (head_bank | (queue_count >= COUNT_BITS'(2)));

  // issue history
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else begin
      issued <= {issued[EXIT_DELAY:1], issue_pair};
    end
  end

  assign exit_due = issued[EXIT_DELAY] | issued[EXIT_DELAY+1];

  // merge read order
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_next <= 8'd0;
    end else if (merge_valid) begin
      merge_next <= merge_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!bank0_used || int'(read_row0) < ROWS)
        else $error("ztest_bank0_index: pop reads row %0d of %0d", read_row0, ROWS);
      assert (!bank1_used || int'(read_row1) < ROWS)
        else $error("ztest_bank1_index: pop reads row %0d of %0d", read_row1, ROWS);

      // The reservation limit counts on the even voxel leaving the update
      // EXIT_DELAY cycles after its pair's issue and the odd one a cycle later.
      // An earlier exit could push into a full queue.
      assert (voxel_exit == exit_due)
        else $error("ztest_exit_delay: voxel exit %0b where the pair issues %0d and %0d cycles before give %0b",
                    voxel_exit, EXIT_DELAY, EXIT_DELAY + 1, exit_due);

      // The sweep to far restarts at the read of word 255, so every other word
      // must have been read before it.
      assert (!merge_valid || merge_addr == merge_next)
        else $error("merge_read_order: merge read word %0d where word %0d was due", merge_addr, merge_next);
    end
  end

endmodule

// configuration word read on the APB side
module tsdf_tb_apb_checks #(
  parameter int CFG_WORDS = 19
) (
  input logic       clk,
  input logic       rst,
  input logic       decode,
  input logic       apb_pwrite,
  input logic       refuse,
  input logic       is_cfg,
  input logic [4:0] cfg_index
);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(decode && !apb_pwrite && !refuse && is_cfg) || int'(cfg_index) < CFG_WORDS)
        else $error("apb_cfg_index: read of configuration word %0d of %0d", cfg_index, CFG_WORDS);
    end
  end

endmodule

// frame words seen by the brick origin unit
module tsdf_tb_transform_checks (
  input logic clk,
  input logic rst,
  input logic commit_take,
  input logic cfg_load,
  input logic org_valid,
  input logic org_ready,
  input logic org_busy
);

  // The words hold the frame from cfg_load until the commit_take that
  // overwrites them, and the origin unit reads its steps and offsets there.
  logic frame_valid;

  always_ff @(posedge clk) begin
    if (rst | commit_take) begin
      frame_valid <= 1'b0;
    end else if (cfg_load) begin
      frame_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((org_valid && org_ready) || org_busy) || frame_valid || cfg_load)
        else $error("origin_frame_valid: brick origin computed outside cfg_load to commit (accept %0b busy %0b)",
                    org_valid && org_ready, org_busy);
    end
  end

endmodule

bind tsdf_lane tsdf_tb_lane_checks #(
  .QUEUE_ENTRIES ($size(assign_queue))
) u_tb_lane_checks (
  .clk             (clk),
  .rst             (rst),
  .head_valid      (head_valid),
  .assign_read_ptr (assign_read_ptr),
  .cfg_load        (cfg_load),
  .head_pop        (head_pop),
  .fusing          (fusing),
  .ztest_idle      (ztest_idle),
  .write_busy      (write_busy)
);

bind tsdf_lane_ztest tsdf_tb_ztest_checks #(
  .ROWS       (ROWS),
  .ROW_BITS   (ROW_BITS),
  .COUNT_BITS (COUNT_BITS),
  .EXIT_DELAY (EXIT_DELAY)
) u_tb_ztest_checks (
  .clk         (clk),
  .rst         (rst),
  .pop         (pop),
  .head_bank   (head_bank),
  .queue_count (queue_count),
  .read_row0   (read_row0),
  .read_row1   (read_row1),
  .issue_pair  (issue_pair),
  .voxel_exit  (voxel_exit),
  .merge_valid (merge_valid),
  .merge_addr  (merge_addr)
);

bind tsdf_apb_regs tsdf_tb_apb_checks #(
  .CFG_WORDS ($size(cfg_words))
) u_tb_apb_checks (
  .clk        (clk),
  .rst        (rst),
  .decode     (decode),
  .apb_pwrite (apb_pwrite),
  .refuse     (refuse),
  .is_cfg     (is_cfg),
  .cfg_index  (cfg_index)
);

bind tsdf_transform tsdf_tb_transform_checks u_tb_transform_checks (
  .clk         (clk),
  .rst         (rst),
  .commit_take (commit_take),
  .cfg_load    (cfg_load),
  .org_valid   (org_valid),
  .org_ready   (org_ready),
  .org_busy    (org_busy)
);

// Voxels in flight in one lane at a core reset or a commit request that a case places among them. The bench
// raises the due flags around the reset and the commit, and each lane is checked at the first cycle of the
// reset and at the request's arrival in the core. The checks run on the core clock, because the lane's own
// clock may be gated off when the request arrives.
module tsdf_tb_schedule_checks (
  input logic       clk,
  input logic       rst,
  input logic       issue_valid,
  input logic [8:0] issued,
  input logic       commit_req,
  input logic       reset_due,
  input logic       commit_due
);

  logic mid_brick;
  logic rst_last = 1'b1;
  logic commit_last = 1'b1;
  logic reset_seen = 1'b0;
  logic commit_seen = 1'b0;
  logic reset_due_last = 1'b0;
  logic commit_due_last = 1'b0;

  assign mid_brick = issue_valid && issued != 9'd0 && issued != 9'd256;

  always @(posedge clk) begin
    rst_last <= rst;
    commit_last <= commit_req;
    reset_due_last <= reset_due;
    commit_due_last <= commit_due;

    if (reset_due && rst && !rst_last && !reset_seen) begin
      reset_seen <= 1'b1;
      assert (mid_brick)
        else $error("reset_mid_brick: the core reset found %0d of 256 voxel pairs issued (brick at the issue %0b)",
                    issued, issue_valid);
    end else if (!reset_due) begin
      reset_seen <= 1'b0;
    end
    if (reset_due_last && !reset_due) begin
      assert (reset_seen)
        else $error("reset_mid_brick: no core reset reached the lane while the check was due");
    end

    if (commit_due && !rst && commit_req && !commit_last && !commit_seen) begin
      commit_seen <= 1'b1;
      assert (mid_brick)
        else $error("commit_mid_brick: the commit request found %0d of 256 voxel pairs issued (brick at the issue %0b)",
                    issued, issue_valid);
    end else if (!commit_due) begin
      commit_seen <= 1'b0;
    end
    if (commit_due_last && !commit_due) begin
      assert (commit_seen)
        else $error("commit_mid_brick: no commit request reached the core while the check was due");
    end
  end

endmodule

bind tsdf_lane_schedule tsdf_tb_schedule_checks u_tb_schedule_checks (
  .clk         (cinclodes_tsdf_tb.clk),
  .rst         (rst),
  .issue_valid (issue_valid),
  .issued      (issued),
  .commit_req  (cinclodes_tsdf_tb.dut.commit_req_sync),
  .reset_due   (cinclodes_tsdf_tb.reset_lanes_due),
  .commit_due  (cinclodes_tsdf_tb.commit_lanes_due)
);

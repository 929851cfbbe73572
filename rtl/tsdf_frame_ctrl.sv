// Frame sequencing in the core. We hold the depth window state, start and end
// the passes, start the merge, and take a pending commit only at a boundary
// where no window is loading or loaded, no pass runs and the merge is over. The
// unit also owns the commit acknowledge, the status snapshot sent to the APB
// side and the brick stream flush after a reset.
module tsdf_frame_ctrl
  import tsdf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  // commit handshake
  input  logic             commit_req,
  output logic             commit_ack,
  output logic             commit_take,
  input  logic             cfg_done,

  // depth window
  output logic             depth_allow_first,
  input  logic             depth_start,
  input  logic             depth_loaded,
  input  logic [31:0]      depth_origin,

  // pass
  output logic             pass_active,
  output logic             pass_start,
  output logic [31:0]      window_origin,
  output logic             pass_end,
  input  logic             list_done,
  input  logic             org_busy,
  input  logic [LANES-1:0] lane_idle,

  // merge
  output logic             merge_start,
  input  logic             merge_busy,
  input  logic             merge_done,

  // status snapshot handshake
  input  logic             clear_done,
  input  logic [15:0]      drop_count,
  input  logic [11:0]      alloc_count,
  output logic             status_req,
  output status_t          status_data,
  input  logic             status_ack,

  // brick stream flush
  input  logic [LANES-1:0] s_brick_tvalid,
  output logic             m_breq_flush
);

  typedef enum logic [1:0] {
    WINDOW_EMPTY,
    WINDOW_LOADING,
    WINDOW_LOADED,
    WINDOW_IN_USE
  } window_t;

  window_t          window;
  logic             configured;
  logic             applying;
  logic             merge_pending;
  logic             merge_idle;
  logic [1:0]       allow_history;
  logic             take_now;
  logic             start_now;
  logic             end_ready;
  logic             end_ready_last;
  logic             end_now;
  logic [15:0]      pass_count;
  logic [LANES-1:0] brick_valid_seen;

  assign merge_idle = ~merge_pending & ~merge_busy;

  // A first beat taken at the port reaches the window state up to three cycles
  // after depth_allow_first allowed it. We take a commit only after
  // depth_allow_first has been low for three cycles, so a commit never
  // overtakes a window that has just started.
  assign take_now = commit_req & ~commit_ack & ~applying
                    & ~pass_active & merge_idle & window == WINDOW_EMPTY
                    & ~depth_start & ~depth_allow_first & allow_history == 2'b00;

  assign start_now = window == WINDOW_LOADED & ~pass_active & merge_idle & ~applying;

  assign end_ready = pass_active & list_done & ~org_busy & (&lane_idle);
  assign end_now = end_ready & end_ready_last;

  // commit
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_take <= 1'b0;
      applying <= 1'b0;
      commit_ack <= 1'b0;
      configured <= 1'b0;
    end else begin
      commit_take <= take_now;
      if (take_now) begin
        applying <= 1'b1;
      end else if (cfg_done) begin
        applying <= 1'b0;
      end
      if (applying & cfg_done) begin
        commit_ack <= 1'b1;
        configured <= 1'b1;
      end else if (~commit_req) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // window state
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= WINDOW_EMPTY;
      depth_allow_first <= 1'b0;
      allow_history <= '0;
    end else begin
      case (window)
        WINDOW_EMPTY: begin
          if (depth_start) begin
            window <= WINDOW_LOADING;
          end
        end
        WINDOW_LOADING: begin
          if (depth_loaded) begin
            window <= WINDOW_LOADED;
          end
        end
        WINDOW_LOADED: begin
          if (start_now) begin
            window <= WINDOW_IN_USE;
          end
        end
        default: begin
          if (end_now) begin
            window <= WINDOW_EMPTY;
          end
        end
      endcase
      depth_allow_first <= window == WINDOW_EMPTY & configured & ~depth_start
                           & ~commit_req & ~commit_ack & ~applying & ~take_now
                           & ~m_breq_flush;
      allow_history <= {allow_history[0], depth_allow_first};
    end
  end

  // pass and merge
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_start <= 1'b0;
      pass_end <= 1'b0;
      end_ready_last <= 1'b0;
      merge_start <= 1'b0;
      merge_pending <= 1'b0;
      pass_count <= '0;
    end else begin
      pass_start <= start_now;
      pass_end <= end_now;
      merge_start <= pass_end;
      end_ready_last <= end_ready & ~end_now;
      if (start_now) begin
        pass_active <= 1'b1;
      end else if (end_now) begin
        pass_active <= 1'b0;
      end
      if (end_now) begin
        merge_pending <= 1'b1;
      end else if (merge_done) begin
        merge_pending <= 1'b0;
      end
      if (merge_done) begin
        pass_count <= pass_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      window_origin <= depth_origin;
    end
  end

  // status snapshot
  // The snapshot is held from the rise of the request until the acknowledge
  // has been seen, and the APB side captures it while its synchronized request
  // is high. A core reset therefore keeps an outstanding request and its
  // snapshot until the acknowledge comes, and resets only the idle state, in
  // which it raises no request. The request has no reset of its own: the APB
  // reset holds the acknowledge high, which ends any request, so the handshake
  // starts from a known state at power-up, when both resets are asserted.
  always_ff @(posedge clk) begin
    if (status_ack) begin
      status_req <= 1'b0;
    end else if (~status_req & ~rst) begin
      status_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~status_req & ~status_ack) begin
      status_data.configured <= configured;
      status_data.clear_done <= clear_done;
      status_data.pass_running <= pass_active;
      status_data.drop_count <= drop_count;
      status_data.alloc_count <= alloc_count;
      status_data.pass_count <= pass_count;
    end
  end

  // Flush stays high after the reset until one cycle in which no lane's
  // s_brick_tvalid was high, so no beat of a cancelled read is taken.
  always_ff @(posedge clk) begin
    brick_valid_seen <= s_brick_tvalid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_breq_flush <= 1'b1;
    end else if (~|brick_valid_seen) begin
      m_breq_flush <= 1'b0;
    end
  end

endmodule

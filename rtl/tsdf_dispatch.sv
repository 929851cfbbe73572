// The dispatcher finds or allocates the brick index of every visible-brick entry
// in a two-way hash table (one SRAM a way) and hands the brick to a lane with
// room. A brick that already existed gets a read request, sent once the lane's
// write-back that frees the brick's buffer has begun (tsdf_dispatch_track). We
// handle one entry at a time, so every lookup sees the allocations before it. A
// brick whose index a lane still holds waits here until that lane's write-back
// of it has ended.
module tsdf_dispatch
  import tsdf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // visible bricks in
  input  logic                  s_vis_tvalid,
  output logic                  s_vis_tready,
  input  logic [63:0]           s_vis_tdata,
  input  logic                  s_vis_tlast,

  // frame control
  input  logic                  pass_active,
  output logic                  list_done,
  input  logic                  pass_end,
  output logic                  clear_done,
  output logic [15:0]           drop_count,
  output logic [11:0]           alloc_count,
  output logic                  drop_event,

  // brick to the origin unit
  output logic                  org_valid,
  input  logic                  org_ready,
  output logic [1:0]            org_lane,
  output logic [INDEX_BITS-1:0] org_index,
  output logic                  org_new,
  output logic [26:0]           org_block,

  // write-back starts and ends
  input  logic [LANES-1:0]      wb_start,
  input  logic [LANES-1:0]      wb_done,

  // brick read requests
  output logic                  m_breq_valid,
  input  logic                  m_breq_ready,
  output logic [1:0]            m_breq_lane,
  output logic [INDEX_BITS-1:0] m_breq_index
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    READ,
    COMPARE,
    DECIDE,
    WRITE,
    CHECK,
    ISSUE,
    HANDOFF,
    DONE
  } state_t;

  localparam logic [BUCKET_BITS-1:0] LAST_BUCKET = '1;
  localparam int ENTRY_BITS = 29;

  state_t                  state;

  // entry port
  logic                    port_allow;
  logic                    last_taken;
  logic                    last_accept;
  logic                    entry_valid;
  logic                    entry_take;
  logic [ENTRY_BITS-1:0]   entry_data;
  logic                    entry_last;
  logic                    entry_brick;
  logic [26:0]             entry_block;
  logic [8:0]              entry_x;
  logic [8:0]              entry_y;
  logic [8:0]              entry_z;
  logic [BUCKET_BITS-1:0]  entry_bucket;

  // entry being handled
  logic [26:0]             block;
  logic                    last;
  logic [1:0]              probe_step;
  logic [INDEX_BITS-1:0]   index;
  logic                    is_new;

  // hash SRAMs
  logic [1:0]              ram_ce;
  logic                    ram_we;
  logic [BUCKET_BITS-1:0]  ram_addr;
  logic [38:0]             ram_wdata;
  logic [38:0]             way0_data;
  logic [38:0]             way1_data;
  logic                    probe_hit;
  logic [INDEX_BITS-1:0]   probe_index;
  logic [1:0]              probe_empty;

  // lanes
  logic [LANES-1:0]        lane_match;
  logic [LANES-1:0]        lane_full;
  logic [LANES-1:0]        lane_push;
  logic [LANES-1:0]        room;
  logic [1:0]              last_lane;
  logic [1:0]              pick;
  logic [1:0]              lane;
  logic                    blocked;
  logic                    room_any;
  logic                    issue;

  // hand-off and read requests
  logic                    breq_ready;
  logic                    org_pending;
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0][INDEX_BITS-1:0] req_index;
  logic [LANES-1:0]        req_take;
  logic [LANES-1:0]        req_pending;
  logic                    breq_valid;
  logic [1:0]              breq_lane;
  logic [INDEX_BITS-1:0]   breq_index;

  // entry slice at the port
  // The port stays closed once a TLAST entry is in, so that no entry of the next
  // list is taken before its own pass starts.
  assign last_accept = s_vis_tvalid & s_vis_tready & s_vis_tlast;
  assign port_allow = clear_done & pass_active & ~last_taken & ~last_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= pass_active & (last_taken | last_accept);
    end
  end

  tsdf_axis_slice #(
    .WIDTH (ENTRY_BITS)
  ) u_vis_slice (
    .clk     (clk),
    .rst     (rst),
    .s_allow (port_allow),
    .s_valid (s_vis_tvalid),
    .s_ready (s_vis_tready),
    .s_data  ({s_vis_tlast, s_vis_tdata[32], s_vis_tdata[26:0]}),
    .m_valid (entry_valid),
    .m_ready (entry_take),
    .m_data  (entry_data)
  );

  // bucket of the entry
  assign entry_last = entry_data[28];
  assign entry_brick = entry_data[27];
  assign entry_block = entry_data[26:0];
  assign entry_x = entry_block[8:0];
  assign entry_y = entry_block[17:9];
  assign entry_z = entry_block[26:18];
  assign entry_bucket = BUCKET_BITS'({2'b00, entry_x})
                      ^ BUCKET_BITS'({entry_y, 3'b000})
                      ^ BUCKET_BITS'({entry_z, 6'b000000})
                      ^ BUCKET_BITS'(entry_y[8])
                      ^ BUCKET_BITS'(entry_z[8:5]);

  assign entry_take = (state == IDLE) & entry_valid;

  // hash ways
  assign ram_wdata = {block, index} | {39{~clear_done}};

  tsdf_sram_2048x39 u_way0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce[0]),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (way0_data)
  );

  tsdf_sram_2048x39 u_way1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce[1]),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (way1_data)
  );

  tsdf_dispatch_probe u_probe (
    .clk       (clk),
    .capture   (state == COMPARE),
    .block     (block),
    .way0      (way0_data),
    .way1      (way1_data),
    .hit       (probe_hit),
    .hit_index (probe_index),
    .empty     (probe_empty)
  );

  // tracked indices
  for (genvar l = 0; l < LANES; l++) begin : g_track
    assign lane_push[l] = issue & (lane == l);

    tsdf_dispatch_track u_track (
      .clk         (clk),
      .rst         (rst),
      .push        (lane_push[l]),
      .push_read   (~is_new),
      .wb_start    (wb_start[l]),
      .pop         (wb_done[l]),
      .index       (index),
      .match       (lane_match[l]),
      .full        (lane_full[l]),
      .req_valid   (req_valid[l]),
      .req_index   (req_index[l]),
      .req_take    (req_take[l]),
      .req_pending (req_pending[l])
    );
  end

  assign room = ~lane_full;

  // round-robin lane choice
  always_comb begin
    pick = last_lane;
    for (int step = LANES; step >= 1; step--) begin
      for (int l = 0; l < LANES; l++) begin
        if (room[l] && l == (int'(last_lane) + step) % LANES) begin
          pick = 2'(l);
        end
      end
    end
  end

  assign issue = (state == ISSUE) & ~blocked & room_any;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      ram_ce <= 2'b00;
      ram_we <= 1'b0;
      ram_addr <= '0;
      clear_done <= 1'b0;
      alloc_count <= '0;
      drop_count <= '0;
      drop_event <= 1'b0;
      list_done <= 1'b0;
      org_pending <= 1'b0;
      last_lane <= '0;
    end else begin
      drop_event <= 1'b0;

      case (state)
        CLEAR: begin
          ram_ce <= 2'b11;
          ram_we <= 1'b1;
          if (ram_ce[0]) begin
            ram_addr <= ram_addr + 1'b1;
          end
          if (ram_ce[0] && ram_addr == LAST_BUCKET) begin
            ram_ce <= 2'b00;
            ram_we <= 1'b0;
            clear_done <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (entry_valid) begin
            ram_addr <= entry_bucket;
            if (entry_brick) begin
              ram_ce <= 2'b11;
              state <= READ;
            end else begin
              state <= DONE;
            end
          end
        end

        READ: begin
          ram_ce <= 2'b00;
          state <= COMPARE;
        end

        COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (probe_hit) begin
            state <= CHECK;
          end else if (|probe_empty && alloc_count != INDEX_EMPTY) begin
            ram_ce <= probe_empty[0] ? 2'b01 : 2'b10;
            ram_we <= 1'b1;
            alloc_count <= alloc_count + 1'b1;
            state <= WRITE;
          end else if (|probe_empty || probe_step == 2'd3) begin
            if (drop_count != 16'hFFFF) begin
              drop_count <= drop_count + 1'b1;
            end
            drop_event <= 1'b1;
            state <= DONE;
          end else begin
            ram_addr <= ram_addr + 1'b1;
            ram_ce <= 2'b11;
            state <= READ;
          end
        end

        WRITE: begin
          ram_ce <= 2'b00;
          ram_we <= 1'b0;
          state <= CHECK;
        end

        CHECK: begin
          state <= ISSUE;
        end

        ISSUE: begin
          if (issue) begin
            org_pending <= 1'b1;
            last_lane <= lane;
            state <= HANDOFF;
          end else begin
            state <= CHECK;
          end
        end

        HANDOFF: begin
          if (org_ready) begin
            org_pending <= 1'b0;
            state <= DONE;
          end
        end

        DONE: begin
          // The list ends once its last read request has left.
          if (~last || (~m_breq_valid & ~|req_pending)) begin
            if (last) begin
              list_done <= 1'b1;
            end
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (pass_end) begin
        list_done <= 1'b0;
      end
    end
  end

  // entry datapath
  always_ff @(posedge clk) begin
    if (entry_take) begin
      block <= entry_block;
      last <= entry_last;
      probe_step <= 2'd0;
    end

    if (state == DECIDE) begin
      probe_step <= probe_step + 2'd1;
      index <= probe_hit ? probe_index : alloc_count;
      is_new <= ~probe_hit;
    end

    if (state == CHECK) begin
      blocked <= |lane_match;
      room_any <= |room;
      lane <= pick;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue && index == INDEX_EMPTY));
      assert (!(issue && !is_new && |lane_match));
    end
  end

  // origin unit
  assign org_valid = org_pending;
  assign org_lane = lane;
  assign org_index = index;
  assign org_new = is_new;
  assign org_block = block;

  // The lowest lane with a read that may leave goes first. A lane's reads
  // become due at most one a brick time, so no lane waits long.
  always_comb begin
    breq_valid = |req_valid;
    breq_lane = '0;
    breq_index = req_index[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (req_valid[l]) begin
        breq_lane = 2'(l);
        breq_index = req_index[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      req_take[l] = breq_ready & (breq_lane == 2'(l)) & req_valid[l];
    end
  end

  tsdf_axis_slice #(
    .WIDTH (2 + INDEX_BITS)
  ) u_breq_slice (
    .clk     (clk),
    .rst     (rst),
    .s_allow (1'b1),
    .s_valid (breq_valid),
    .s_ready (breq_ready),
    .s_data  ({breq_lane, breq_index}),
    .m_valid (m_breq_valid),
    .m_ready (m_breq_ready),
    .m_data  ({m_breq_lane, m_breq_index})
  );

endmodule

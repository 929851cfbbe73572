// Memory fabric of the testbench: brick pool, read returns and write-back capture
module tsdf_tb_fabric #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 sample,
  input  longint               cycle,
  input  logic                 judging,
  input  logic                 rst_n,
  input  logic                 stalls,

  input  logic                 m_breq_valid,
  output logic                 m_breq_ready,
  input  logic [1:0]           m_breq_lane,
  input  logic [11:0]          m_breq_index,
  input  logic                 m_breq_flush,

  output logic [LANES-1:0]     s_brick_tvalid,
  input  logic [LANES-1:0]     s_brick_tready,
  output logic [128*LANES-1:0] s_brick_tdata,
  output logic [LANES-1:0]     s_brick_tlast,

  input  logic [LANES-1:0]     m_brick_tvalid,
  output logic [LANES-1:0]     m_brick_tready,
  input  logic [128*LANES-1:0] m_brick_tdata,
  input  logic [LANES-1:0]     m_brick_tlast,
  input  logic [12*LANES-1:0]  m_brick_tuser,

  output int                   rest,
  output int                   read_count,
  output logic [LANES-1:0]     writing
);

  localparam int BRICKS = 4096;
  localparam int BEATS = 128;
  localparam int POOL_BEATS = BRICKS * BEATS;
  localparam int QUEUE_DEPTH = 16;
  localparam int SLOTS = 4;
  localparam logic [11:0] NO_INDEX = 12'hFFF;
  localparam logic [15:0] INDEX_END = 16'hFFFF;
  localparam logic [15:0] INDEX_MISSING = 16'hEEEE;
  localparam logic [127:0] BEAT_MISSING = {4{32'hDEAD_BEEF}};

  // pool and expected pool
  logic [127:0] pool [POOL_BEATS];
  logic [127:0] expected_beats [POOL_BEATS];
  logic [15:0]  expected_index [BRICKS + 1];

  // read queues, one a lane, in request order
  logic [11:0]  queue_index [LANES][QUEUE_DEPTH];
  longint       queue_due [LANES][QUEUE_DEPTH];
  longint       queue_taken [LANES][QUEUE_DEPTH];
  int           queue_head [LANES];
  int           queue_count [LANES];

  // brick being returned on each lane
  int           write_hold [LANES];
  logic         sending [LANES];
  logic [11:0]  send_index [LANES];
  int           send_beat [LANES];
  logic         send_fired [LANES];

  // With +ordered_fabric each lane's reads and write-backs are served in the
  // order they were requested: a write-back's first beat is taken only once
  // every read of that lane accepted before the beat was first offered has
  // been returned whole. With +read_priority_fabric a write-back's first beat
  // waits while any read of its lane is outstanding. The integration rules
  // allow both.
  logic         ordered;
  logic         read_priority;
  longint       offer_cycle [LANES];

  // write-back being captured on each lane
  int           capture_beat [LANES];
  logic [11:0]  capture_index [LANES];
  logic [127:0] capture_data [LANES][BEATS];

  // in-flight bookkeeping
  logic [2:0]   holder [BRICKS];
  logic         written [BRICKS];
  int           lane_bricks [LANES];
  int           held_total = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [31:0] stale_word(input int index, input int voxel);
    logic [63:0] key;
    logic [31:0] product;
    key = (64'(index) << 9) | 64'(voxel);
    product = 32'(key * 64'd2654435761);
    return 32'h7F00_0000 | (product >> 8);
  endfunction

  // start state
  initial begin
    for (int i = 0; i < POOL_BEATS; i++) begin
      pool[i] = '0;
    end
    for (int i = 0; i < BRICKS; i++) begin
      holder[i] = '0;
      written[i] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      queue_head[l] = 0;
      queue_count[l] = 0;
      sending[l] = 1'b0;
      send_index[l] = '0;
      send_beat[l] = 0;
      send_fired[l] = 1'b0;
      capture_beat[l] = 0;
      capture_index[l] = '0;
      lane_bricks[l] = 0;
      offer_cycle[l] = -1;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue_index[l][q] = '0;
        queue_due[l][q] = 0;
        queue_taken[l][q] = 0;
      end
    end
    ordered = $test$plusargs("ordered_fabric");
    read_priority = $test$plusargs("read_priority_fabric");
    m_breq_ready = 1'b0;
    s_brick_tvalid = '0;
    s_brick_tdata = '0;
    s_brick_tlast = '0;
    m_brick_tready = '0;
    rest = 0;
    read_count = 0;
    writing = '0;
  end

  task automatic fill_stale();
    for (int index = 0; index < BRICKS; index++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        pool[index * BEATS + beat] = {stale_word(index, 4 * beat + 3), stale_word(index, 4 * beat + 2),
                                      stale_word(index, 4 * beat + 1), stale_word(index, 4 * beat)};
      end
    end
  endtask

  // Pool against index.hex and bricks.hex
  task automatic check_pool(input string directory, output int bricks_checked);
    int bad_voxels;
    int bad_bricks;
    string first_bad;
    bricks_checked = 0;
    bad_voxels = 0;
    bad_bricks = 0;
    first_bad = "";
    for (int i = 0; i <= BRICKS; i++) begin
      expected_index[i] = INDEX_MISSING;
    end
    for (int i = 0; i < POOL_BEATS; i++) begin
      expected_beats[i] = BEAT_MISSING;
    end
    $readmemh({directory, "/index.hex"}, expected_index);
    $readmemh({directory, "/bricks.hex"}, expected_beats);
    for (int n = 0; n <= BRICKS; n++) begin
      logic [15:0] index;
      int bad_here;
      index = expected_index[n];
      if (index == INDEX_END) begin
        break;
      end
      if (index == INDEX_MISSING || index > 16'(NO_INDEX)) begin
        fail($sformatf("index.hex line %0d holds %h, not an index or the FFFF end", n, index));
      end
      bad_here = 0;
      for (int beat = 0; beat < BEATS; beat++) begin
        logic [127:0] expected;
        logic [127:0] actual;
        expected = expected_beats[n * BEATS + beat];
        actual = pool[int'(index) * BEATS + beat];
        if (expected == BEAT_MISSING) begin
          fail($sformatf("bricks.hex ends before brick %0d of index.hex", n));
        end
        for (int m = 0; m < 4; m++) begin
          if (actual[32*m +: 32] != expected[32*m +: 32]) begin
            if ($test$plusargs("verbose")) begin
              $display("pool index %0d voxel %0d is %h, expected %h", index, 4 * beat + m, actual[32*m +: 32],
                       expected[32*m +: 32]);
            end
            if (first_bad == "") begin
              first_bad = $sformatf("index %0d voxel %0d: pool %h, expected %h",
                                    index, 4 * beat + m, actual[32*m +: 32], expected[32*m +: 32]);
            end
            bad_here++;
          end
        end
      end
      if (bad_here != 0) begin
        bad_bricks++;
        bad_voxels += bad_here;
      end
      bricks_checked++;
    end
    if (bad_bricks != 0) begin
      fail($sformatf("pool differs in %0d voxels of %0d bricks, first at %s", bad_voxels, bad_bricks, first_bad));
    end
  endtask

  // Everything the bench can see has come to rest. The count of such cycles in a row goes out on rest.
  function automatic logic at_rest();
    logic quiet;
    quiet = (m_breq_valid !== 1'b1) && (held_total == 0);
    for (int l = 0; l < LANES; l++) begin
      quiet &= (queue_count[l] == 0) && !sending[l] && (capture_beat[l] == 0) && (m_brick_tvalid[l] !== 1'b1);
    end
    return quiet;
  endfunction

  function automatic void release_all();
    for (int i = 0; i < BRICKS; i++) begin
      holder[i] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_bricks[l] = 0;
    end
    held_total = 0;
  endfunction

  function automatic void release_brick(input int lane, input logic [11:0] index);
    if (holder[index] == 3'(lane + 1)) begin
      holder[index] = '0;
      lane_bricks[lane]--;
      held_total--;
    end
  endfunction

  // A core reset ends every copy that lanes hold, and new indices start again from 0.
  function automatic void clear_epoch();
    release_all();
    for (int i = 0; i < BRICKS; i++) begin
      written[i] = 1'b0;
    end
    read_count = 0;
  endfunction

  function automatic void flush_all();
    for (int l = 0; l < LANES; l++) begin
      queue_count[l] = 0;
      sending[l] = 1'b0;
      send_fired[l] = 1'b0;
      capture_beat[l] = 0;
      offer_cycle[l] = -1;
    end
    release_all();
  endfunction

  // Read request accepted
  function automatic void take_request(input int lane, input logic [11:0] index);
    int tail;
    int latency;
    if (index == NO_INDEX) begin
      fail($sformatf("cycle %0d: read request for index 4095 on lane %0d", cycle, lane));
    end
    if (!written[index]) begin
      fail($sformatf("cycle %0d: read of index %0d, which has not been written back since the core reset",
                     cycle, index));
    end
    if (holder[index] != 0) begin
      fail($sformatf("cycle %0d: read of index %0d on lane %0d while lane %0d still holds it",
                     cycle, index, lane, holder[index] - 1));
    end
    if (lane_bricks[lane] >= SLOTS) begin
      fail($sformatf("cycle %0d: lane %0d would hold more than %0d bricks", cycle, lane, SLOTS));
    end
    if (queue_count[lane] >= QUEUE_DEPTH) begin
      fail($sformatf("cycle %0d: more than %0d reads outstanding on lane %0d", cycle, QUEUE_DEPTH, lane));
    end
    latency = 1;
    if (stalls) begin
      latency = ($urandom_range(7, 0) == 0) ? $urandom_range(400, 100) : $urandom_range(96, 1);
    end
    tail = (queue_head[lane] + queue_count[lane]) % QUEUE_DEPTH;
    queue_index[lane][tail] = index;
    queue_due[lane][tail] = cycle + longint'(latency);
    queue_taken[lane][tail] = cycle;
    queue_count[lane]++;
    holder[index] = 3'(lane + 1);
    lane_bricks[lane]++;
    held_total++;
    read_count++;
  endfunction

  // Write-back beat accepted
  function automatic void take_beat(input int lane, input logic [11:0] index, input logic last,
                                    input logic [127:0] data);
    if (capture_beat[lane] == 0) begin
      if (index == NO_INDEX) begin
        fail($sformatf("cycle %0d: write-back of index 4095 on lane %0d", cycle, lane));
      end
      if (holder[index] == 0) begin
        if (lane_bricks[lane] >= SLOTS) begin
          fail($sformatf("cycle %0d: lane %0d would hold more than %0d bricks", cycle, lane, SLOTS));
        end
        holder[index] = 3'(lane + 1);
        lane_bricks[lane]++;
        held_total++;
      end else if (holder[index] != 3'(lane + 1)) begin
        fail($sformatf("cycle %0d: write-back of index %0d on lane %0d while lane %0d holds it",
                       cycle, index, lane, holder[index] - 1));
      end
      capture_index[lane] = index;
    end else if (index != capture_index[lane]) begin
      fail($sformatf("cycle %0d: m_brick_tuser of lane %0d changed from %0d to %0d within a packet",
                     cycle, lane, capture_index[lane], index));
    end
    if (last != (capture_beat[lane] == BEATS - 1)) begin
      fail($sformatf("cycle %0d: m_brick_tlast of lane %0d is %0d on beat %0d", cycle, lane, last,
                     capture_beat[lane]));
    end
    capture_data[lane][capture_beat[lane]] = data;
    capture_beat[lane]++;
    if (capture_beat[lane] == BEATS) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        pool[int'(index) * BEATS + beat] = capture_data[lane][beat];
      end
      release_brick(lane, index);
      written[index] = 1'b1;
      capture_beat[lane] = 0;
    end
  endfunction

  // Sample point: beats that move at the coming edge
  always @(posedge sample) begin
    if (judging) begin
      if (!rst_n) begin
        clear_epoch();
      end

      if (m_breq_flush === 1'b1) begin
        flush_all();
        if (s_brick_tready !== '0) begin
          fail($sformatf("cycle %0d: s_brick_tready is %b while m_breq_flush is high", cycle, s_brick_tready));
        end
      end else begin
        if (m_breq_valid === 1'b1 && m_breq_ready) begin
          if (rst_n) begin
            take_request(int'(m_breq_lane), m_breq_index);
          end
        end
        for (int l = 0; l < LANES; l++) begin
          send_fired[l] = sending[l] && s_brick_tvalid[l] && (s_brick_tready[l] === 1'b1);
          if (m_brick_tvalid[l] === 1'b1 && capture_beat[l] == 0 && offer_cycle[l] < 0) begin
            offer_cycle[l] = cycle;
          end
          if (m_brick_tvalid[l] === 1'b1 && m_brick_tready[l]) begin
            if (capture_beat[l] == 0) begin
              offer_cycle[l] = -1;
            end
            take_beat(l, m_brick_tuser[12*l +: 12], m_brick_tlast[l], m_brick_tdata[128*l +: 128]);
          end
        end
      end
    end
    rest = at_rest() ? rest + 1 : 0;
    for (int l = 0; l < LANES; l++) begin
      writing[l] = capture_beat[l] != 0;
    end
  end

  // Drive point: the fabric's side of every brick stream
  always @(negedge clk) begin
    logic [LANES-1:0]     valid;
    logic [128*LANES-1:0] data;
    logic [LANES-1:0]     last;
    valid = s_brick_tvalid;
    data = s_brick_tdata;
    last = s_brick_tlast;

    for (int l = 0; l < LANES; l++) begin
      if (send_fired[l]) begin
        send_fired[l] = 1'b0;
        valid[l] = 1'b0;
        send_beat[l]++;
        if (send_beat[l] == BEATS) begin
          sending[l] = 1'b0;
          queue_head[l] = (queue_head[l] + 1) % QUEUE_DEPTH;
          queue_count[l]--;
        end
      end
      if (!sending[l] && queue_count[l] != 0 && queue_due[l][queue_head[l]] <= cycle + 1) begin
        sending[l] = 1'b1;
        send_index[l] = queue_index[l][queue_head[l]];
        send_beat[l] = 0;
        valid[l] = 1'b0;
      end
      if (!judging || m_breq_flush === 1'b1 || !sending[l]) begin
        valid[l] = 1'b0;
      end else if (!valid[l] && !(stalls && $urandom_range(3, 0) == 0)) begin
        valid[l] = 1'b1;
        data[128*l +: 128] = pool[int'(send_index[l]) * BEATS + send_beat[l]];
        last[l] = (send_beat[l] == BEATS - 1);
      end
    end

    s_brick_tvalid <= valid;
    s_brick_tdata <= data;
    s_brick_tlast <= last;
    m_breq_ready <= stalls ? ($urandom_range(1, 0) == 1) : 1'b1;
    // Now and then a write-back stream stalls for tens of cycles, long enough
    // to fill the design's output registers.
    for (int l = 0; l < LANES; l++) begin
      if (capture_beat[l] == 0 && queue_count[l] != 0
          && (read_priority || (ordered && (offer_cycle[l] < 0 || queue_taken[l][queue_head[l]] < offer_cycle[l])))) begin
        m_brick_tready[l] <= 1'b0;
      end else if (!stalls) begin
        m_brick_tready[l] <= 1'b1;
      end else if (write_hold[l] > 0) begin
        write_hold[l]--;
        m_brick_tready[l] <= 1'b0;
      end else if ($urandom_range(63, 0) == 0) begin
        write_hold[l] = $urandom_range(64, 16);
        m_brick_tready[l] <= 1'b0;
      end else begin
        m_brick_tready[l] <= ($urandom_range(4, 0) > 1);
      end
    end
  end

endmodule

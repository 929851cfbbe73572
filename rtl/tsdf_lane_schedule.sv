// Slot schedule of the two brick buffers. Bricks take the buffers in turn, and
// in both buffers even cycles carry reads and odd cycles writes. A voxel pair is
// issued once its word has been streamed in, and the word itself is fetched
// FETCH_DELAY cycles later, when the pair leaves the projection. Fused words are
// read out in brick order as soon as they are written, in the even slots that
// no fetch takes, and the next brick of a buffer is streamed in behind that
// read-out.
module tsdf_lane_schedule #(
  parameter int LATE = 13,
  parameter int FETCH_DELAY = 12
) (
  input  logic        clk,
  input  logic        rst,
  output logic        phase_odd,

  // head of the assignment queue
  input  logic        head_valid,
  input  logic        head_new,
  input  logic [11:0] head_index,
  output logic        head_pop,

  // incoming beats
  input  logic        beat_valid,
  output logic        beat_pop,

  // voxel issue and fuse reads
  input  logic        room,
  output logic        issue_pair,
  output logic        issue,
  output logic        step_wrap_i,
  output logic        step_wrap_j,
  output logic        fuse_read,
  output logic        fuse_buf,
  output logic [7:0]  fuse_word,

  // fuse writes from the pipeline
  input  logic        fuse_write,
  input  logic        fuse_write_buf,

  // stream-in writes
  output logic        fill_write,
  output logic        fill_buf,
  output logic [7:0]  fill_word,
  output logic        fill_zero,

  // stream-out reads
  input  logic        out_room,
  input  logic        port_empty,
  output logic        drain_read,
  output logic        drain_buf,
  output logic [7:0]  drain_word,
  output logic [11:0] drain_index,

  // status
  output logic        fusing,
  output logic        busy
);

  // Stream-in words a brick needs before its first issue. The rest fit in the
  // odd slots before the first fuse write, which comes 2 LATE + 1 cycles after
  // the first issue.
  localparam int START = 256 - LATE;

  // A brick's first issue waits until the read-out of the brick before it in
  // the same buffer is this far, because its fetches win the even slots from
  // that read-out. Started earlier, the read-out's last words waited behind the
  // whole brick, and the lane lost a brick time.
  localparam logic [7:0] READ_OUT_CLEAR = 8'(255 - FETCH_DELAY / 2);

  // brick at the issue
  logic            issue_valid;
  logic            issue_new;
  logic            issue_buf;
  logic [8:0]      issued;
  logic [8:0]      issue_filled;
  logic [8:0]      head_filled;
  logic [2:0]      bricks_popped;
  logic [1:0][11:0] index_of;

  logic            read_go;
  logic            read_go_odd;
  logic            wrap_i;
  logic            wrap_j;
  logic            fetch_line [1:FETCH_DELAY];
  logic [8:0]      fetched;
  logic            fetch_soon;
  logic            fetch_pending;

  // Positions in the brick stream, counted from two bricks before the first:
  // brick n word w is 256 (n + 2) + w modulo 2048. Writes run at most two
  // bricks ahead of the read-out.
  logic [10:0]     stored;
  logic [10:0]     drained;

  logic            fill_go;
  logic            fill_head;
  logic            drain_go;

  logic            retire;
  logic            start_ready;
  logic            read_go_next;
  logic            drain_go_next;
  logic            issue_may_fill;
  logic            head_may_fill;
  logic            fill_to_issue;
  logic            fill_to_head;
  logic            fill_go_next;

  // A word of brick n may be streamed in once brick n - 2 has been read out
  // past it, that is when the read-out lies 1 to 512 words ahead of it.
  function automatic logic read_out_past(logic [10:0] position, logic [2:0] brick, logic [7:0] word);
    logic [10:0] ahead;
    ahead = position - {brick, word};
    return (ahead != 11'd0) & (ahead <= 11'd512);
  endfunction

  // slot phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= ~phase_odd;
    end
  end

  // retire and load
  // The head takes its buffer's index entry, so it waits until the brick
  // before it in that buffer has begun its read-out and taken the entry.
  assign retire = phase_odd & issue_valid & (issued == 9'd256);
  assign head_pop = phase_odd & head_valid & (~issue_valid | (issued == 9'd256))
                    & read_out_past(drained, bricks_popped, 8'd0);

  // stream-in write of this odd cycle, unless a fuse write takes the slot
  assign fill_write = fill_go & ~(fuse_write & (fuse_write_buf == fill_buf));
  assign beat_pop = fill_write & ~fill_zero & ~fill_word[0];

  // issue decision
  assign start_ready = (fill_write & fill_head) ? (head_filled >= 9'(START - 1)) : (head_filled >= 9'(START));

  always_comb begin
    if (!phase_odd || !room) begin
      read_go_next = 1'b0;
    end else if (head_pop) begin
      read_go_next = start_ready & read_out_past(drained, bricks_popped, READ_OUT_CLEAR);
    end else begin
      read_go_next = issue_valid & (issued != 9'd256) & (issued < issue_filled)
                     & ((issued != 9'd0) | ((issue_filled >= 9'(START))
                        & read_out_past(drained, bricks_popped - 3'd1, READ_OUT_CLEAR)));
    end
  end

  // stream-out read decision
  // A fetch cannot wait, because its pair is already in the pipeline, so the
  // read-out gives way to it.
  assign fetch_soon = fetch_line[FETCH_DELAY-1] & (fetched[8] == drained[8]);

  always_comb begin
    if (!phase_odd) begin
      drain_go_next = 1'b0;
    end else begin
      drain_go_next = (drained != stored) & ~fetch_soon & (drained[0] ? out_room : port_empty);
    end
  end

  // stream-in decision
  assign issue_may_fill = read_out_past(drained, bricks_popped - 3'd1, issue_filled[7:0]);
  assign head_may_fill = read_out_past(drained, bricks_popped, head_filled[7:0]);
  assign fill_to_issue = issue_valid & (issue_filled != 9'd256);
  assign fill_to_head = issue_valid & ~fill_to_issue & head_valid & (head_filled != 9'd256) & head_may_fill;

  always_comb begin
    if (phase_odd) begin
      fill_go_next = 1'b0;
    end else if (fill_to_issue) begin
      fill_go_next = issue_may_fill & (issue_new | issue_filled[0] | beat_valid);
    end else begin
      fill_go_next = fill_to_head & (head_new | head_filled[0] | beat_valid);
    end
  end

  // decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      read_go <= 1'b0;
      read_go_odd <= 1'b0;
      fill_go <= 1'b0;
      drain_go <= 1'b0;
      for (int stage = 1; stage <= FETCH_DELAY; stage++) begin
        fetch_line[stage] <= 1'b0;
      end
    end else begin
      read_go <= read_go_next;
      read_go_odd <= read_go;
      fill_go <= fill_go_next;
      drain_go <= drain_go_next;
      fetch_line[1] <= read_go;
      for (int stage = 2; stage <= FETCH_DELAY; stage++) begin
        fetch_line[stage] <= fetch_line[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      wrap_i <= issued[1:0] == 2'd3;
      wrap_j <= issued[4:0] == 5'd31;
    end
    if (!phase_odd) begin
      fill_buf <= fill_to_issue ? issue_buf : ~issue_buf;
      fill_word <= fill_to_issue ? issue_filled[7:0] : head_filled[7:0];
      fill_zero <= fill_to_issue ? issue_new : head_new;
      fill_head <= ~fill_to_issue;
    end
  end

  // brick positions and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_buf <= 1'b0;
      issue_valid <= 1'b0;
      issued <= 9'd0;
      issue_filled <= 9'd0;
      head_filled <= 9'd0;
      bricks_popped <= 3'd0;
      fetched <= 9'd0;
      stored <= 11'd512;
      drained <= 11'd512;
    end else begin
      if (read_go) begin
        issued <= issued + 9'd1;
      end
      if (fill_write & ~fill_head) begin
        issue_filled <= issue_filled + 9'd1;
      end
      if (fill_write & fill_head) begin
        head_filled <= head_filled + 9'd1;
      end
      if (fetch_line[FETCH_DELAY]) begin
        fetched <= fetched + 9'd1;
      end
      if (fuse_write) begin
        stored <= stored + 11'd1;
      end
      if (drain_go) begin
        drained <= drained + 11'd1;
      end

      if (retire) begin
        issue_valid <= 1'b0;
      end

      // Bricks take the buffers in turn, so brick n uses buffer n mod 2.
      if (head_pop) begin
        issue_buf <= bricks_popped[0];
        issue_valid <= 1'b1;
        issued <= 9'd0;
        issue_filled <= head_filled + 9'(fill_write & fill_head);
        head_filled <= 9'd0;
        bricks_popped <= bricks_popped + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      issue_new <= head_new;
      index_of[bricks_popped[0]] <= head_index;
    end
  end

  // outputs
  assign issue_pair = read_go;
  assign issue = read_go | read_go_odd;
  assign step_wrap_i = read_go_odd & wrap_i;
  assign step_wrap_j = read_go_odd & wrap_j;

  assign fuse_read = fetch_line[FETCH_DELAY];
  assign fuse_buf = fetched[8];
  assign fuse_word = fetched[7:0];

  assign drain_read = drain_go;
  assign drain_buf = drained[8];
  assign drain_word = drained[7:0];
  assign drain_index = index_of[drained[8]];

  always_comb begin
    fetch_pending = 1'b0;
    for (int stage = 1; stage <= FETCH_DELAY; stage++) begin
      fetch_pending = fetch_pending | fetch_line[stage];
    end
  end

  assign fusing = (issue_valid & (issued != 9'd256)) | read_go | read_go_odd | fetch_pending;
  assign busy = issue_valid | (drained != stored) | read_go | read_go_odd | fetch_pending | fill_go | drain_go;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fuse_write & ~phase_odd));
      assert (!((read_go | drain_go | fuse_read) & phase_odd));
      assert (!(fill_go & ~phase_odd));
      assert (!(fuse_write & (fuse_write_buf != stored[8])));
      assert (!(fuse_read & drain_go & (fetched[8] == drained[8])));
    end
  end

endmodule

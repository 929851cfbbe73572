// Slot schedule of the two brick buffers. One buffer has the fuse role and the
// other the stream role, and in both even cycles carry reads and odd cycles
// writes. The fuse brick is read word by word once it has been streamed in, the
// old brick in the stream buffer is read out behind its fuse writes, and the head
// of the assignment queue is streamed in behind that read-out. Every decision is
// taken a cycle ahead into a flop, and swaps happen in odd cycles, so the next
// even cycle can already read the new brick.
module tsdf_lane_schedule #(
  parameter int LATE = 13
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

  // fuse reads and voxel issue
  input  logic        room,
  output logic        fuse_read,
  output logic        fuse_buf,
  output logic [7:0]  fuse_word,
  output logic        issue,
  output logic [8:0]  issue_voxel,
  output logic        step_wrap_i,
  output logic        step_wrap_j,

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
  output logic        drain_read,
  output logic        drain_buf,
  output logic [7:0]  drain_word,
  output logic [11:0] drain_index,

  // status
  output logic        fusing,
  output logic        busy
);

  // Stream-in words a brick needs before its first fuse read. The rest fit in
  // the odd slots before the first fuse write, which comes 2 LATE + 1 cycles
  // after the first read.
  localparam int START = 256 - LATE;

  logic            fuse_valid;
  logic            fuse_new;
  logic [11:0]     fuse_index;
  logic [8:0]      fuse_reads;
  logic [8:0]      fuse_filled;
  logic [8:0]      head_filled;
  logic [8:0]      out_reads;
  logic [11:0]     out_index;
  logic [1:0][8:0] written;

  logic            read_go;
  logic            read_go_odd;
  logic [7:0]      read_word;
  logic            wrap_i;
  logic            wrap_j;

  logic            fill_go;
  logic            fill_head;

  logic            drain_go;

  logic            reads_done;
  logic            swap;
  logic            start_ready;
  logic            read_go_next;
  logic            drain_go_next;
  logic            fill_to_fuse;
  logic            fill_to_head;
  logic            fill_go_next;

  // slot phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= ~phase_odd;
    end
  end

  // swap and load
  assign reads_done = (fuse_reads == 9'd256) & (out_reads == 9'd256);
  assign swap = phase_odd & fuse_valid & reads_done;
  assign head_pop = phase_odd & head_valid & (~fuse_valid | reads_done);

  // stream-in write of this odd cycle, unless a fuse write takes the slot
  assign fill_write = fill_go & ~(fuse_write & (fuse_write_buf == fill_buf));
  assign beat_pop = fill_write & ~fill_zero & fill_word[0];

  // fuse read decision
  assign start_ready = (fill_write & fill_head) ? (head_filled >= 9'(START - 1)) : (head_filled >= 9'(START));

  always_comb begin
    if (!phase_odd || !room) begin
      read_go_next = 1'b0;
    end else if (head_pop) begin
      read_go_next = start_ready;
    end else begin
      read_go_next = fuse_valid & (fuse_reads != 9'd256) & (fuse_reads < fuse_filled)
                     & ((fuse_reads != 9'd0) | (fuse_filled >= 9'(START)));
    end
  end

  // stream-out read decision
  always_comb begin
    if (!phase_odd) begin
      drain_go_next = 1'b0;
    end else if (swap) begin
      drain_go_next = written[fuse_buf] != 9'd0;
    end else begin
      drain_go_next = (out_reads < written[~fuse_buf]) & (~out_reads[0] | out_room);
    end
  end

  // stream-in decision
  assign fill_to_fuse = fuse_valid & (fuse_filled != 9'd256);
  assign fill_to_head = fuse_valid & ~fill_to_fuse & head_valid & (head_filled != 9'd256) & (head_filled < out_reads);

  always_comb begin
    if (phase_odd) begin
      fill_go_next = 1'b0;
    end else if (fill_to_fuse) begin
      fill_go_next = fuse_new | beat_valid;
    end else begin
      fill_go_next = fill_to_head & (head_new | beat_valid);
    end
  end

  // decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      read_go <= 1'b0;
      read_go_odd <= 1'b0;
      fill_go <= 1'b0;
      drain_go <= 1'b0;
    end else begin
      read_go <= read_go_next;
      read_go_odd <= read_go;
      fill_go <= fill_go_next;
      drain_go <= drain_go_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_word <= fuse_reads[7:0];
      wrap_i <= fuse_reads[1:0] == 2'd3;
      wrap_j <= fuse_reads[4:0] == 5'd31;
    end
    if (!phase_odd) begin
      fill_buf <= fill_to_fuse ? fuse_buf : ~fuse_buf;
      fill_word <= fill_to_fuse ? fuse_filled[7:0] : head_filled[7:0];
      fill_zero <= fill_to_fuse ? fuse_new : head_new;
      fill_head <= ~fill_to_fuse;
    end
  end

  // brick positions and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      fuse_buf <= 1'b0;
      fuse_valid <= 1'b0;
      fuse_reads <= 9'd0;
      fuse_filled <= 9'd0;
      head_filled <= 9'd0;
      out_reads <= 9'd256;
      written <= '0;
    end else begin
      if (read_go) begin
        fuse_reads <= fuse_reads + 9'd1;
      end
      if (fill_write & ~fill_head) begin
        fuse_filled <= fuse_filled + 9'd1;
      end
      if (fill_write & fill_head) begin
        head_filled <= head_filled + 9'd1;
      end
      if (drain_go) begin
        out_reads <= out_reads + 9'd1;
      end
      if (fuse_write) begin
        written[fuse_write_buf] <= written[fuse_write_buf] + 9'd1;
      end

      if (swap) begin
        fuse_buf <= ~fuse_buf;
        fuse_valid <= 1'b0;
        out_reads <= 9'd0;
      end

      // The buffer that takes the head has no fuse write in flight, because its
      // last brick has been read out and that read-out waited for every write.
      if (head_pop) begin
        fuse_valid <= 1'b1;
        fuse_reads <= 9'd0;
        fuse_filled <= head_filled + 9'(fill_write & fill_head);
        head_filled <= 9'd0;
        written[fuse_buf ^ swap] <= 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      fuse_new <= head_new;
      fuse_index <= head_index;
    end
    if (swap) begin
      out_index <= fuse_index;
    end
  end

  // outputs
  assign fuse_read = read_go;
  assign fuse_word = fuse_reads[7:0];
  assign issue = read_go | read_go_odd;
  assign issue_voxel = read_go ? {fuse_reads[7:0], 1'b0} : {read_word, 1'b1};
  assign step_wrap_i = read_go_odd & wrap_i;
  assign step_wrap_j = read_go_odd & wrap_j;

  assign drain_read = drain_go;
  assign drain_buf = ~fuse_buf;
  assign drain_word = out_reads[7:0];
  assign drain_index = out_index;

  assign fusing = (fuse_valid & (fuse_reads != 9'd256)) | read_go | read_go_odd;
  assign busy = fuse_valid | (out_reads != 9'd256) | read_go | read_go_odd | fill_go | drain_go;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fuse_write & ~phase_odd));
      assert (!((read_go | drain_go) & phase_odd));
      assert (!(fill_go & ~phase_odd));
      assert (!(head_pop & fuse_write & (fuse_write_buf == (fuse_buf ^ swap))));
    end
  end

endmodule

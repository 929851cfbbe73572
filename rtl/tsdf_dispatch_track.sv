// Indices that one lane holds, oldest first, freed in assignment order, and
// the read requests of those bricks. A brick whose read is due is requested
// only once the write-back of the brick two before it in the lane, which frees
// its buffer, has begun on m_brick. The lane can then take the whole read
// without waiting for m_brick, so a fabric that serves a lane's reads and
// write-backs in request order, or reads first, cannot stop the lane.
module tsdf_dispatch_track
  import tsdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  input  logic                  push_read,
  input  logic                  wb_start,
  input  logic                  pop,
  input  logic [INDEX_BITS-1:0] index,
  output logic                  match,
  output logic                  full,
  output logic                  req_valid,
  output logic [INDEX_BITS-1:0] req_index,
  input  logic                  req_take,
  output logic                  req_pending
);

  logic [SLOTS_PER_LANE-1:0]                 held;
  logic [SLOTS_PER_LANE-1:0]                 read_due;
  logic [SLOTS_PER_LANE-1:0][INDEX_BITS-1:0] slot_index;
  logic [1:0]                                head;
  logic [1:0]                                tail;
  logic [SLOTS_PER_LANE-1:0]                 slot_match;
  logic [1:0]                                decide;
  logic [1:0]                                credit;
  logic                                      decide_step;

  // lookup
  always_comb begin
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      slot_match[slot] = held[slot] & (slot_index[slot] == index);
    end
  end

  assign match = |slot_match;
  assign full = &held;

  // read requests
  // The bricks of the lane are decided in order at `decide`: a brick with a
  // read due waits there until its request is taken, a new brick passes. Brick
  // n may be decided once brick n - 2 has begun its write-back, so `credit`
  // starts at two and counts write-backs begun less bricks decided. A brick
  // begins its write-back only after it was decided, so credit stays within
  // 0 to 2.
  assign req_valid = held[decide] & read_due[decide] & (credit != 2'd0);
  assign req_index = slot_index[decide];
  assign decide_step = held[decide] & (credit != 2'd0) & (~read_due[decide] | req_take);
  assign req_pending = |read_due;

  // checks
  // The check waits for a known reset, so that an unknown state at power-up is
  // not reported.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && full));
      assert (!(pop && !held[head]));
      assert (!(pop && read_due[head]));
      assert (!(wb_start && credit == 2'd2));
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      read_due <= '0;
      head <= '0;
      tail <= '0;
      decide <= '0;
      credit <= 2'd2;
    end else begin
      if (pop) begin
        held[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (req_take) begin
        read_due[decide] <= 1'b0;
      end
      if (push) begin
        held[tail] <= 1'b1;
        read_due[tail] <= push_read;
        tail <= tail + 2'd1;
      end
      if (decide_step) begin
        decide <= decide + 2'd1;
      end
      credit <= credit + 2'(wb_start) - 2'(decide_step);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_index[tail] <= index;
    end
  end

endmodule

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
  logic [2:0]                                begun;
  logic [SLOTS_PER_LANE-1:0]                 slot_match;
  logic [1:0]                                due_slot;
  logic                                      due_ready;
  logic                                      offer_load;

  // lookup
  always_comb begin
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      slot_match[slot] = held[slot] & (slot_index[slot] == index);
    end
  end

  assign match = |slot_match;
  assign full = &held;

  // Oldest brick whose read is still due. The bricks before it in the lane are
  // the first ones from the head, and of those the first `begun` have begun
  // their write-backs, so the brick at position p from the head may be
  // requested when p <= begun + 1. Reads leave in the lane's brick order.
  always_comb begin
    due_slot = head;
    due_ready = 1'b0;
    for (int position = SLOTS_PER_LANE - 1; position >= 0; position--) begin
      if (read_due[2'(head + 2'(position))]) begin
        due_slot = 2'(head + 2'(position));
        due_ready = 3'(position) <= begun + 3'd1;
      end
    end
  end

  // The request waits in a register of its own, which keeps the scan above off
  // the path into the request port.
  assign offer_load = due_ready & ~req_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (req_take) begin
      req_valid <= 1'b0;
    end else if (offer_load) begin
      req_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      req_index <= slot_index[due_slot];
    end
  end

  assign req_pending = (|read_due) | req_valid;

  // checks
  // The check waits for a known reset, so that an unknown state at power-up is
  // not reported.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && full));
      assert (!(pop && !held[head]));
      assert (!(pop && read_due[head]));
      assert (!(req_take && !req_valid));
      assert (!(wb_start && begun == 3'(SLOTS_PER_LANE)));
      assert (!(pop && begun == 3'd0 && !wb_start));
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      read_due <= '0;
      head <= '0;
      tail <= '0;
      begun <= '0;
    end else begin
      if (pop) begin
        held[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (offer_load) begin
        read_due[due_slot] <= 1'b0;
      end
      if (push) begin
        held[tail] <= 1'b1;
        read_due[tail] <= push_read;
        tail <= tail + 2'd1;
      end
      begun <= begun + 3'(wb_start) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_index[tail] <= index;
    end
  end

endmodule

// Indices that one lane holds, oldest first, freed in assignment order.
module tsdf_dispatch_track
  import tsdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  input  logic                  pop,
  input  logic [INDEX_BITS-1:0] index,
  output logic                  match,
  output logic                  full
);

  logic [SLOTS_PER_LANE-1:0]                 held;
  logic [SLOTS_PER_LANE-1:0][INDEX_BITS-1:0] slot_index;
  logic [1:0]                                head;
  logic [1:0]                                tail;
  logic [SLOTS_PER_LANE-1:0]                 slot_match;

  // lookup
  always_comb begin
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      slot_match[slot] = held[slot] & (slot_index[slot] == index);
    end
  end

  assign match = |slot_match;
  assign full = &held;

  // checks
  // The check waits for a known reset, so that an unknown state at power-up is
  // not reported.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && full));
      assert (!(pop && !held[head]));
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        held[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (push) begin
        held[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_index[tail] <= index;
    end
  end

endmodule

// Hit test of one bucket, both ways at once, straight from the hash SRAMs.
module tsdf_dispatch_probe
  import tsdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  capture,
  input  logic [26:0]           block,
  input  logic [38:0]           way0,
  input  logic [38:0]           way1,
  output logic                  hit,
  output logic [INDEX_BITS-1:0] hit_index,
  output logic [1:0]            empty
);

  logic match0;
  logic match1;
  logic empty0;
  logic empty1;
  logic hit0;
  logic hit1;

  // compare and empty test
  assign match0 = way0[38:12] == block;
  assign match1 = way1[38:12] == block;
  assign empty0 = way0[11:0] == INDEX_EMPTY;
  assign empty1 = way1[11:0] == INDEX_EMPTY;
  assign hit0 = match0 & ~empty0;
  assign hit1 = match1 & ~empty1;

  // The read data is only valid in the cycle after a read, so the result is
  // captured then and held for the decision that follows. The way is selected
  // by the coordinate match alone to keep the empty test off the select path.
  // That is safe because way 1 is never filled while way 0 is empty.
  always_ff @(posedge clk) begin
    if (capture) begin
      hit <= hit0 | hit1;
      hit_index <= match0 ? way0[11:0] : way1[11:0];
      empty <= {empty1, empty0};
    end
  end

endmodule

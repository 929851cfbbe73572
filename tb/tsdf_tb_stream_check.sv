// Sender rules of one valid/ready stream driven by the design
module tsdf_tb_stream_check #(
  parameter int    WIDTH = 64,
  parameter string NAME = "stream",
  parameter int    LANE = -1
) (
  input  logic             sample,
  input  logic             enable,
  input  longint           cycle,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  logic             stalled = 1'b0;
  logic [WIDTH-1:0] held_payload = '0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string label();
    return (LANE < 0) ? NAME : $sformatf("%s %0d", NAME, LANE);
  endfunction

  // A beat offered and not taken must stay, unchanged, until it is taken.
  always @(posedge sample) begin
    if (!enable) begin
      stalled <= 1'b0;
    end else begin
      if (stalled && valid !== 1'b1) begin
        fail($sformatf("cycle %0d: %s dropped valid before ready", cycle, label()));
      end
      if (stalled && payload !== held_payload) begin
        fail($sformatf("cycle %0d: %s changed its data while stalled", cycle, label()));
      end
      stalled <= (valid === 1'b1) && (ready !== 1'b1);
      held_payload <= payload;
    end
  end

endmodule

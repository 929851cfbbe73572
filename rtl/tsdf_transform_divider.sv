// Restoring division of 2^18 by a 15-bit divisor, one quotient bit a cycle.
module tsdf_transform_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [14:0] divisor,
  output logic [18:0] quotient,
  output logic        done
);

  logic        busy;
  logic [4:0]  position;
  logic [14:0] divisor_q;
  logic [14:0] remainder;
  logic [15:0] trial;
  logic [14:0] difference;
  logic        fits;

  // The dividend is a one at bit 18 followed by zeros, so only the first step
  // shifts in a one. The remainder stays below the divisor and fits 15 bits.
  assign trial = {remainder, position == 5'd18};
  assign fits = trial >= {1'b0, divisor_q};
  assign difference = trial[14:0] - divisor_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      position <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      position <= 5'd18;
    end else if (busy) begin
      position <= position - 5'd1;
      if (position == 5'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= 15'd0;
    end else if (busy) begin
      remainder <= fits ? difference : trial[14:0];
      quotient <= {quotient[17:0], fits};
    end
  end

endmodule

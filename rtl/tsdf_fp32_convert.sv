// FP32 to signed 32-bit fixed point, x * 2^frac truncated toward zero and
// saturated. The shift runs in the first stage and the sign in the second; the
// inputs should come from flops and the output should go to flops.
module tsdf_fp32_convert (
  input  logic        clk,
  input  logic [31:0] word,
  input  logic [4:0]  frac,
  output logic [31:0] value
);

  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic [9:0]  amount;
  logic        nan;
  logic        zero;
  logic        saturate;
  logic [30:0] shifted;

  logic        sign_q;
  logic        zero_q;
  logic        saturate_q;
  logic [30:0] magnitude_q;
  logic [31:0] magnitude;

  // decode and align
  assign exponent = word[30:23];
  assign mantissa = {1'b1, word[22:0]};
  assign nan = (exponent == 8'd255) & (word[22:0] != 23'd0);

  // The mantissa is placed at bits 30:7, so it is shifted right by
  // 157 - exponent - frac. A negative amount means 2^31 or more.
  assign amount = 10'd157 - {2'b00, exponent} - {5'b00000, frac};
  assign zero = (exponent == 8'd0) | nan | (~amount[9] & (amount[8:0] > 9'd30));
  assign saturate = amount[9];
  assign shifted = {mantissa, 7'b0000000} >> amount[4:0];

  always_ff @(posedge clk) begin
    sign_q <= word[31];
    zero_q <= zero;
    saturate_q <= saturate & ~zero;
    magnitude_q <= shifted;
  end

  // sign and saturation
  assign magnitude = {1'b0, magnitude_q};

  always_comb begin
    if (zero_q) begin
      value = 32'd0;
    end else if (saturate_q) begin
      value = sign_q ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else if (sign_q) begin
      value = ~magnitude + 32'd1;
    end else begin
      value = magnitude;
    end
  end

endmodule

// Projects one voxel into the depth window. The leading one of Z sets a 16-bit
// mantissa, whose seed and one Newton step give the reciprocal r1. NU and NV are
// scaled by r1 into pixel coordinates, which the window test compares with the
// window origin. A new voxel is taken every cycle and none is ever held back.
module tsdf_project
  import tsdf_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [31:0]         in_z,
  input  logic [31:0]         in_nu,
  input  logic [31:0]         in_nv,
  input  logic [31:0]         znear,
  input  logic [15:0]         u0,
  input  logic [15:0]         v0,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                out_inside,
  output logic [9:0]          out_pix,
  output logic [22:0]         out_z12
);

  localparam int LAST = PROJECT_LATENCY;

  // carried fields, indexed by the stage that holds them
  logic                valid_pipe [1:LAST];
  logic [TAG_BITS-1:0] tag_pipe [1:LAST];
  logic [22:0]         z12_pipe [1:LAST];
  logic                near_pipe [1:LAST-1];
  logic [4:0]          lead_pipe [1:LAST-2];
  logic [31:0]         nu_pipe [1:7];
  logic [31:0]         nv_pipe [1:7];
  logic [14:0]         fraction_pipe [2:3];
  logic [11:0]         seed_pipe [3:6];

  logic        near_ok;
  logic [4:0]  lead_zeros;
  logic [30:0] normalized;
  logic [11:0] seed;

  // valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        valid_pipe[stage] <= 1'b0;
      end
    end else begin
      valid_pipe[1] <= in_valid;
      for (int stage = 2; stage <= LAST; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[1] <= in_tag;
    z12_pipe[1] <= in_z[30:8];
    near_pipe[1] <= near_ok;
    lead_pipe[1] <= 5'd30 - lead_zeros;
    nu_pipe[1] <= in_nu;
    nv_pipe[1] <= in_nv;
    fraction_pipe[2] <= normalized[29:15];
    seed_pipe[3] <= seed;
    for (int stage = 2; stage <= LAST; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
      z12_pipe[stage] <= z12_pipe[stage-1];
    end
    for (int stage = 2; stage <= LAST - 1; stage++) begin
      near_pipe[stage] <= near_pipe[stage-1];
    end
    for (int stage = 2; stage <= LAST - 2; stage++) begin
      lead_pipe[stage] <= lead_pipe[stage-1];
    end
    for (int stage = 2; stage <= 7; stage++) begin
      nu_pipe[stage] <= nu_pipe[stage-1];
      nv_pipe[stage] <= nv_pipe[stage-1];
    end
    fraction_pipe[3] <= fraction_pipe[2];
    for (int stage = 4; stage <= 6; stage++) begin
      seed_pipe[stage] <= seed_pipe[stage-1];
    end
  end

  // stage 1: near limit and leading zeros
  logic [31:0] padded_z;
  logic [7:0]  nibble_zero;
  logic [1:0]  nibble_count [8];
  logic [2:0]  first_nibble;
  logic [30:0] z_body;
  logic [4:0]  shift_left;

  // A one is appended below bit 0 so that every nibble search ends, and the
  // count then runs from 0 (Z at bit 30) to 30 (Z = 1).
  assign padded_z = {in_z[30:0], 1'b1};

  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      nibble_zero[nibble] = padded_z[31-4*nibble -: 4] == 4'd0;
      casez (padded_z[31-4*nibble -: 4])
        4'b1???: nibble_count[nibble] = 2'd0;
        4'b01??: nibble_count[nibble] = 2'd1;
        4'b001?: nibble_count[nibble] = 2'd2;
        default: nibble_count[nibble] = 2'd3;
      endcase
    end
  end

  always_comb begin
    first_nibble = 3'd7;
    for (int nibble = 6; nibble >= 0; nibble--) begin
      if (!nibble_zero[nibble]) begin
        first_nibble = 3'(nibble);
      end
    end
  end

  assign lead_zeros = {first_nibble, nibble_count[first_nibble]};

  assign near_ok = ($signed(in_z) >= $signed(znear)) & ~in_z[31] & (in_z[30:0] != 31'd0);

  always_ff @(posedge clk) begin
    z_body <= in_z[30:0];
    shift_left <= lead_zeros;
  end

  // stage 2: normalize
  assign normalized = z_body << shift_left;

  // stage 3: seed table
  always_comb begin
    case (fraction_pipe[2][14:9])
      6'd0: seed = 12'd4064;
      6'd1: seed = 12'd4002;
      6'd2: seed = 12'd3942;
      6'd3: seed = 12'd3884;
      6'd4: seed = 12'd3827;
      6'd5: seed = 12'd3772;
      6'd6: seed = 12'd3718;
      6'd7: seed = 12'd3666;
      6'd8: seed = 12'd3616;
      6'd9: seed = 12'd3567;
      6'd10: seed = 12'd3519;
      6'd11: seed = 12'd3472;
      6'd12: seed = 12'd3427;
      6'd13: seed = 12'd3383;
      6'd14: seed = 12'd3339;
      6'd15: seed = 12'd3297;
      6'd16: seed = 12'd3256;
      6'd17: seed = 12'd3216;
      6'd18: seed = 12'd3178;
      6'd19: seed = 12'd3139;
      6'd20: seed = 12'd3102;
      6'd21: seed = 12'd3066;
      6'd22: seed = 12'd3031;
      6'd23: seed = 12'd2996;
      6'd24: seed = 12'd2962;
      6'd25: seed = 12'd2929;
      6'd26: seed = 12'd2897;
      6'd27: seed = 12'd2865;
      6'd28: seed = 12'd2834;
      6'd29: seed = 12'd2804;
      6'd30: seed = 12'd2774;
      6'd31: seed = 12'd2745;
      6'd32: seed = 12'd2717;
      6'd33: seed = 12'd2689;
      6'd34: seed = 12'd2661;
      6'd35: seed = 12'd2635;
      6'd36: seed = 12'd2608;
      6'd37: seed = 12'd2583;
      6'd38: seed = 12'd2558;
      6'd39: seed = 12'd2533;
      6'd40: seed = 12'd2509;
      6'd41: seed = 12'd2485;
      6'd42: seed = 12'd2461;
      6'd43: seed = 12'd2439;
      6'd44: seed = 12'd2416;
      6'd45: seed = 12'd2394;
      6'd46: seed = 12'd2372;
      6'd47: seed = 12'd2351;
      6'd48: seed = 12'd2330;
      6'd49: seed = 12'd2310;
      6'd50: seed = 12'd2289;
      6'd51: seed = 12'd2270;
      6'd52: seed = 12'd2250;
      6'd53: seed = 12'd2231;
      6'd54: seed = 12'd2212;
      6'd55: seed = 12'd2194;
      6'd56: seed = 12'd2175;
      6'd57: seed = 12'd2158;
      6'd58: seed = 12'd2140;
      6'd59: seed = 12'd2123;
      6'd60: seed = 12'd2106;
      6'd61: seed = 12'd2089;
      6'd62: seed = 12'd2072;
      6'd63: seed = 12'd2056;
    endcase
  end

  // stages 4 and 5: p = (m r0) >> 12
  logic [15:0] mantissa;
  logic [21:0] seed_low;
  logic [21:0] seed_high;
  logic [27:0] seed_product;
  logic [15:0] error_complement;

  assign mantissa = {1'b1, fraction_pipe[3]};

  always_ff @(posedge clk) begin
    seed_low <= mantissa * seed_pipe[3][5:0];
    seed_high <= mantissa * seed_pipe[3][11:6];
  end

  assign seed_product = {6'd0, seed_low} + {seed_high, 6'd0};

  // We keep ~p rather than e = 2^16 - p, and add r0 once more in stage 7,
  // because r0 e = r0 ~p + r0 while p stays below 2^16.
  always_ff @(posedge clk) begin
    error_complement <= ~seed_product[27:12];
  end

  // stages 6 and 7: r1 = (r0 e) >> 12
  logic [19:0] newton_low;
  logic [19:0] newton_high;
  logic [27:0] newton_product;
  logic [14:0] recip;

  always_ff @(posedge clk) begin
    newton_low <= seed_pipe[5] * error_complement[7:0];
    newton_high <= seed_pipe[5] * error_complement[15:8];
  end

  assign newton_product = {8'd0, newton_low} + {newton_high, 8'd0} + {16'd0, seed_pipe[6]};

  always_ff @(posedge clk) begin
    recip <= newton_product[26:12];
  end

  // stages 8 to 10: NU r1 and NV r1
  logic [23:0] u_part_low_low;
  logic [22:0] u_part_low_high;
  logic [23:0] u_part_high_low;
  logic [22:0] u_part_high_high;
  logic [23:0] v_part_low_low;
  logic [22:0] v_part_low_high;
  logic [23:0] v_part_high_low;
  logic [22:0] v_part_high_high;
  logic [30:0] u_sum_low;
  logic [30:0] u_sum_high;
  logic [30:0] v_sum_low;
  logic [30:0] v_sum_high;
  logic [46:0] u_product;
  logic [46:0] v_product;
  logic [39:0] u_scaled;
  logic [39:0] v_scaled;

  always_ff @(posedge clk) begin
    u_part_low_low <= nu_pipe[7][15:0] * recip[7:0];
    u_part_low_high <= nu_pipe[7][15:0] * recip[14:8];
    u_part_high_low <= $signed(nu_pipe[7][31:16]) * $signed({1'b0, recip[7:0]});
    u_part_high_high <= $signed(nu_pipe[7][31:16]) * $signed({1'b0, recip[14:8]});
    v_part_low_low <= nv_pipe[7][15:0] * recip[7:0];
    v_part_low_high <= nv_pipe[7][15:0] * recip[14:8];
    v_part_high_low <= $signed(nv_pipe[7][31:16]) * $signed({1'b0, recip[7:0]});
    v_part_high_high <= $signed(nv_pipe[7][31:16]) * $signed({1'b0, recip[14:8]});
  end

  always_ff @(posedge clk) begin
    u_sum_low <= {7'd0, u_part_low_low} + {u_part_low_high, 8'd0};
    u_sum_high <= {{7{u_part_high_low[23]}}, u_part_high_low} + {u_part_high_high, 8'd0};
    v_sum_low <= {7'd0, v_part_low_low} + {v_part_low_high, 8'd0};
    v_sum_high <= {{7{v_part_high_low[23]}}, v_part_high_low} + {v_part_high_high, 8'd0};
  end

  assign u_product = {u_sum_high, 16'd0} + {16'd0, u_sum_low};
  assign v_product = {v_sum_high, 16'd0} + {16'd0, v_sum_low};

  always_ff @(posedge clk) begin
    u_scaled <= u_product[46:7];
    v_scaled <= v_product[46:7];
  end

  // stage 11: shift by L
  logic [39:0] u_shifted;
  logic [39:0] v_shifted;
  logic        u_fits;
  logic        v_fits;
  logic [16:0] u_pixel;
  logic [16:0] v_pixel;

  assign u_shifted = $signed(u_scaled) >>> lead_pipe[10];
  assign v_shifted = $signed(v_scaled) >>> lead_pipe[10];

  // A pixel coordinate outside 0 .. 2^17-1 can never reach a window, so only
  // its low 17 bits and this flag go on.
  always_ff @(posedge clk) begin
    u_fits <= u_shifted[39:17] == 23'd0;
    v_fits <= v_shifted[39:17] == 23'd0;
    u_pixel <= u_shifted[16:0];
    v_pixel <= v_shifted[16:0];
  end

  // stage 12: window test
  logic [17:0] u_offset;
  logic [17:0] v_offset;

  assign u_offset = {1'b0, u_pixel} - {2'b00, u0};
  assign v_offset = {1'b0, v_pixel} - {2'b00, v0};

  always_ff @(posedge clk) begin
    out_inside <= near_pipe[LAST-1] & u_fits & v_fits
                  & (u_offset[17:5] == 13'd0) & (v_offset[17:5] == 13'd0);
    out_pix <= {v_offset[4:0], u_offset[4:0]};
  end

  assign out_valid = valid_pipe[LAST];
  assign out_tag = tag_pipe[LAST];
  assign out_z12 = z12_pipe[LAST];

endmodule

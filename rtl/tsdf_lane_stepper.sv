// Holds the frame's steps and the Z, NU and NV of the voxel about to issue. On
// cfg_load we copy the steps, and in the next four cycles we turn the y and z
// steps in place into the wrap steps step[1] - 7 step[0] and
// step[2] - 7 step[1] - 7 step[0], so that every voxel costs a single add.
module tsdf_lane_stepper (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_load,
  input  logic [2:0][31:0] step_z,
  input  logic [2:0][31:0] step_u,
  input  logic [2:0][31:0] step_v,
  output logic             busy,
  input  logic             load,
  input  logic [31:0]      origin_z,
  input  logic [31:0]      origin_u,
  input  logic [31:0]      origin_v,
  input  logic             advance,
  input  logic             wrap_i,
  input  logic             wrap_j,
  output logic [31:0]      z,
  output logic [31:0]      nu,
  output logic [31:0]      nv
);

  // step[quantity][axis], quantities Z, NU, NV
  logic [2:0][2:0][31:0] step;
  logic [2:0][31:0]      current;
  logic [2:0][31:0]      origin;
  logic [3:0]            prepare;

  logic                  prepare_high;
  logic                  subtract;
  logic [2:0][31:0]      operand_a;
  logic [2:0][31:0]      operand_b;
  logic [2:0][31:0]      prepared;
  logic [2:0][31:0]      increment;

  // wrap step preparation, one step a cycle
  //   1: step[2] - 8 step[1]
  //   2: step[1] + step[0]
  //   3: step[1] - 8 step[0]
  //   4: step[2] + step[1]
  assign prepare_high = prepare[0] | prepare[3];
  assign subtract = prepare[0] | prepare[2];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      operand_a[q] = prepare_high ? step[q][2] : step[q][1];
      operand_b[q] = ({32{prepare[0]}} & ~(step[q][1] << 3))
                     | ({32{prepare[1]}} & step[q][0])
                     | ({32{prepare[2]}} & ~(step[q][0] << 3))
                     | ({32{prepare[3]}} & step[q][1]);
      prepared[q] = operand_a[q] + operand_b[q] + {31'd0, subtract};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare <= 4'd0;
    end else if (cfg_load) begin
      prepare <= 4'd1;
    end else begin
      prepare <= prepare << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      step[0] <= step_z;
      step[1] <= step_u;
      step[2] <= step_v;
    end else if (prepare != 4'd0) begin
      for (int q = 0; q < 3; q++) begin
        if (prepare_high) begin
          step[q][2] <= prepared[q];
        end else begin
          step[q][1] <= prepared[q];
        end
      end
    end
  end

  assign busy = prepare != 4'd0;

  // voxel stepping
  assign origin = {origin_v, origin_u, origin_z};

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      if (wrap_j) begin
        increment[q] = step[q][2];
      end else if (wrap_i) begin
        increment[q] = step[q][1];
      end else begin
        increment[q] = step[q][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (load) begin
        current[q] <= origin[q];
      end else if (advance) begin
        current[q] <= current[q] + increment[q];
      end
    end
  end

  assign z = current[0];
  assign nu = current[1];
  assign nv = current[2];

endmodule

// Brick origin unit. It takes one brick from the dispatcher, computes Z, NU and
// NV at the brick's first voxel as the offset plus three steps times 8 b, and
// hands the brick to its lane with a one-cycle asg_valid. Each step times b is
// split at bit 5 of b, so 18 passes go one a cycle through a 5-bit multiplier
// into a carry-save total, which is resolved once per form. A brick takes 22
// cycles from acceptance to asg_valid, and every sum wraps at 32 bits.
module tsdf_origin #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // per-frame steps and offsets, Z, NU and NV in that order
  input  logic [2:0][2:0][31:0]  step,
  input  logic [2:0][31:0]       offset,

  // request from the dispatcher
  input  logic                   org_valid,
  output logic                   org_ready,
  input  logic [1:0]             org_lane,
  input  logic [11:0]            org_index,
  input  logic                   org_new,
  input  logic [26:0]            org_block,

  // assignment to a lane
  output logic [LANES-1:0]       asg_valid,
  output tsdf_pkg::brick_t       asg_brick,
  output logic                   busy
);

  logic              accept;
  logic [1:0]        lane;
  logic [2:0][8:0]   block;

  // issue
  logic              issuing;
  logic [1:0]        issue_form;
  logic [1:0]        issue_axis;
  logic              issue_high;
  logic              issue_close;
  logic              issue_last;
  logic [28:0]       issue_step;
  logic [8:0]        issue_block;

  // multiplier operands
  logic              operand_valid;
  logic [1:0]        operand_form;
  logic              operand_first;
  logic              operand_close;
  logic              operand_last;
  logic [31:0]       operand_step;
  logic [4:0]        operand_block;
  logic              operand_signed;

  // carry-save product
  logic              product_valid;
  logic [1:0]        product_form;
  logic              product_first;
  logic              product_close;
  logic              product_last;
  logic [31:0]       product_sum;
  logic [31:0]       product_carry;

  // carry-save total
  logic              total_valid;
  logic [1:0]        total_form;
  logic              total_close;
  logic              total_last;
  logic [31:0]       base_sum;
  logic [31:0]       base_carry;
  logic [31:0]       merge_sum;
  logic [31:0]       merge_carry;
  logic [31:0]       total_sum;
  logic [31:0]       total_carry;
  logic [31:0]       resolved;

  assign accept = org_valid & org_ready;
  assign issue_close = (issue_axis == 2'd2) & issue_high;
  assign issue_last = (issue_form == 2'd2) & issue_close;

  // request and pass control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      org_ready <= 1'b1;
      issuing <= 1'b0;
      issue_form <= 2'd0;
      issue_axis <= 2'd0;
      issue_high <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      asg_valid <= '0;
    end else begin
      operand_valid <= issuing;
      product_valid <= operand_valid;
      total_valid <= product_valid;
      asg_valid <= '0;

      if (accept) begin
        busy <= 1'b1;
        org_ready <= 1'b0;
        issuing <= 1'b1;
        issue_form <= 2'd0;
        issue_axis <= 2'd0;
        issue_high <= 1'b0;
      end else if (|asg_valid) begin
        busy <= 1'b0;
        org_ready <= 1'b1;
      end

      if (issuing) begin
        issue_high <= ~issue_high;
        if (issue_high) begin
          if (issue_axis == 2'd2) begin
            issue_axis <= 2'd0;
            issue_form <= issue_form + 2'd1;
          end else begin
            issue_axis <= issue_axis + 2'd1;
          end
        end
        if (issue_last) begin
          issuing <= 1'b0;
        end
      end

      if (total_valid & total_last) begin
        for (int l = 0; l < LANES; l++) begin
          asg_valid[l] <= (int'(lane) == l);
        end
      end
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (accept) begin
      lane <= org_lane;
      block <= org_block;
      asg_brick.index <= org_index;
      asg_brick.is_new <= org_new;
    end
  end

  // operand select
  // The voxel index is 8 b = 8 b[4:0] + 256 (b >> 5), so the step goes in
  // shifted by 3 with the low 5 bits of b, then by 8 with the signed rest.
  always_comb begin
    unique case (issue_form)
      2'd0: issue_step = pick_step(step[0], issue_axis);
      2'd1: issue_step = pick_step(step[1], issue_axis);
      default: issue_step = pick_step(step[2], issue_axis);
    endcase
  end

  always_comb begin
    unique case (issue_axis)
      2'd0: issue_block = block[0];
      2'd1: issue_block = block[1];
      default: issue_block = block[2];
    endcase
  end

  always_ff @(posedge clk) begin
    operand_form <= issue_form;
    operand_first <= (issue_axis == 2'd0) & ~issue_high;
    operand_close <= issue_close;
    operand_last <= issue_last;
    operand_signed <= issue_high;
    if (issue_high) begin
      operand_step <= {issue_step[23:0], 8'd0};
      operand_block <= {issue_block[8], issue_block[8:5]};
    end else begin
      operand_step <= {issue_step[28:0], 3'd0};
      operand_block <= issue_block[4:0];
    end
  end

  tsdf_transform_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (5),
    .P_WIDTH (32)
  ) u_multiplier (
    .clk               (clk),
    .multiplicand      (operand_step),
    .multiplier        (operand_block),
    .multiplier_signed (operand_signed),
    .sum               (product_sum),
    .carry             (product_carry)
  );

  always_ff @(posedge clk) begin
    product_form <= operand_form;
    product_first <= operand_first;
    product_close <= operand_close;
    product_last <= operand_last;
  end

  // carry-save accumulate
  always_comb begin
    if (~product_first) begin
      base_sum = total_sum;
      base_carry = total_carry;
    end else begin
      base_carry = 32'd0;
      unique case (product_form)
        2'd0: base_sum = offset[0];
        2'd1: base_sum = offset[1];
        default: base_sum = offset[2];
      endcase
    end
  end

  assign merge_sum = base_sum ^ base_carry ^ product_sum;
  assign merge_carry = carry_of(base_sum[30:0], base_carry[30:0], product_sum[30:0]);

  always_ff @(posedge clk) begin
    total_form <= product_form;
    total_close <= product_close;
    total_last <= product_last;
    if (product_valid) begin
      total_sum <= merge_sum ^ merge_carry ^ product_carry;
      total_carry <= carry_of(merge_sum[30:0], merge_carry[30:0], product_carry[30:0]);
    end
  end

  // resolve once per form
  assign resolved = total_sum + total_carry;

  always_ff @(posedge clk) begin
    if (total_valid & total_close & (total_form == 2'd0)) begin
      asg_brick.origin_z <= resolved;
    end
    if (total_valid & total_close & (total_form == 2'd1)) begin
      asg_brick.origin_u <= resolved;
    end
    if (total_valid & total_close & (total_form == 2'd2)) begin
      asg_brick.origin_v <= resolved;
    end
  end

  function automatic logic [31:0] carry_of(logic [30:0] x, logic [30:0] y, logic [30:0] z);
    logic [30:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    carry_of = {majority, 1'b0};
  endfunction

  // Only the low 29 bits of a step reach the product once it is shifted.
  function automatic logic [28:0] pick_step(logic [2:0][31:0] steps, logic [1:0] select);
    unique case (select)
      2'd0: pick_step = steps[0][28:0];
      2'd1: pick_step = steps[1][28:0];
      default: pick_step = steps[2][28:0];
    endcase
  endfunction

endmodule

// Two-entry register slice. Every output is a flop, and the inputs reach flops
// through a few gates, so the slice can sit right at a port. Ready rises only
// in cycles that follow one with s_allow high.
module tsdf_axis_slice #(
  parameter int WIDTH = 64,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             s_allow,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             drain;
  logic             skid_valid_next;

  assign accept = s_valid & s_ready;
  assign drain = ~m_valid | m_ready;
  assign skid_valid_next = drain ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_ready <= 1'b0;
      m_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      s_ready <= ~skid_valid_next & s_allow;
      skid_valid <= skid_valid_next;
      if (drain) begin
        m_valid <= skid_valid | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~drain) begin
      skid_data <= s_data;
    end
  end

  // Control bits such as TLAST sit at the top of the data. They are reset and
  // read 0 while the output is not valid, so they are never unknown at the port.
  if (RESET_BITS > 0) begin : g_reset_bits
    logic [RESET_BITS-1:0]       control_q;
    logic [WIDTH-RESET_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        control_q <= '0;
      end else if (drain) begin
        if (skid_valid) begin
          control_q <= skid_data[WIDTH-1:WIDTH-RESET_BITS];
        end else if (accept) begin
          control_q <= s_data[WIDTH-1:WIDTH-RESET_BITS];
        end else begin
          control_q <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (drain) begin
        data_q <= skid_valid ? skid_data[WIDTH-RESET_BITS-1:0] : s_data[WIDTH-RESET_BITS-1:0];
      end
    end

    assign m_data = {control_q, data_q};
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (drain) begin
        m_data <= skid_valid ? skid_data : s_data;
      end
    end
  end

endmodule

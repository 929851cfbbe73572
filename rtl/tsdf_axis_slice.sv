// Two-entry register slice. Every output is a flop, and the inputs reach flops
// through a few gates, so the slice can sit right at a port.
module tsdf_axis_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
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
      s_ready <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (drain) begin
        m_valid <= skid_valid | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      m_data <= skid_valid ? skid_data : s_data;
    end
    if (accept & ~drain) begin
      skid_data <= s_data;
    end
  end

endmodule

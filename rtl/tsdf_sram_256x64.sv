module tsdf_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  // The macro's clock pin draws power on every edge, enabled or not, so it sees edges only in access cycles.
  // Its output then holds the last read word, where a free clock would leave it unknown.
  tsdf_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

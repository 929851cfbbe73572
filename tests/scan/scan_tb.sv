// Scan shift, capture and shift exit of a cinclodes_tsdf netlist
`timescale 1ns/1ps

`ifndef SCAN_LANES
`define SCAN_LANES 2
`endif

module scan_tb;

  parameter int LANES = `SCAN_LANES;

  localparam int CHAINS = 17;
  localparam real PERIOD = 10.0;
  // Bits of each chain's pattern: alternating, a walking one, a walking zero, then random.
  localparam int PATTERN = 256;
  localparam int RESET_EDGES = 4;
  localparam int RESET_HOLD = 6;

  // ports
  logic                 clk = 1'b0;
  logic                 pclk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 presetn = 1'b1;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic [16:0]          scan_in = '0;
  wire  [16:0]          scan_out;

  wire                  s_depth_tready;
  wire                  m_model_tvalid;
  wire  [63:0]          m_model_tdata;
  wire                  m_model_tlast;
  wire                  s_vis_tready;
  wire  [31:0]          apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;
  wire                  apb_irq;
  wire                  m_breq_valid;
  wire  [1:0]           m_breq_lane;
  wire  [11:0]          m_breq_index;
  wire                  m_breq_flush;
  wire  [LANES-1:0]     s_brick_tready;
  wire  [LANES-1:0]     m_brick_tvalid;
  wire  [128*LANES-1:0] m_brick_tdata;
  wire  [LANES-1:0]     m_brick_tlast;
  wire  [12*LANES-1:0]  m_brick_tuser;

  cinclodes_tsdf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_depth_tvalid (1'b0),
    .s_depth_tready (s_depth_tready),
    .s_depth_tdata  (64'd0),
    .s_depth_tlast  (1'b0),
    .s_depth_tuser  (32'd0),
    .m_model_tvalid (m_model_tvalid),
    .m_model_tready (1'b0),
    .m_model_tdata  (m_model_tdata),
    .m_model_tlast  (m_model_tlast),
    .s_vis_tvalid   (1'b0),
    .s_vis_tready   (s_vis_tready),
    .s_vis_tdata    (64'd0),
    .s_vis_tlast    (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .m_breq_valid   (m_breq_valid),
    .m_breq_ready   (1'b0),
    .m_breq_lane    (m_breq_lane),
    .m_breq_index   (m_breq_index),
    .m_breq_flush   (m_breq_flush),
    .s_brick_tvalid ({LANES{1'b0}}),
    .s_brick_tready (s_brick_tready),
    .s_brick_tdata  ({128*LANES{1'b0}}),
    .s_brick_tlast  ({LANES{1'b0}}),
    .m_brick_tvalid (m_brick_tvalid),
    .m_brick_tready ({LANES{1'b0}}),
    .m_brick_tdata  (m_brick_tdata),
    .m_brick_tlast  (m_brick_tlast),
    .m_brick_tuser  (m_brick_tuser),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  // Both clocks run at the shift period, pclk with a phase unrelated to clk.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // chains
  int  chain_clock [CHAINS];
  int  chain_length [CHAINS];
  int  chain_parity [CHAINS];
  int  longest [2];
  int  seed = 1;
  int  checked [CHAINS];
  int  captured [CHAINS];
  int  unknown [CHAINS];
  int  failures = 0;

  // D pin reads of every flop, written by run_scan.py from the chain list
  `include "capture_probes.svh"

  function automatic void read_chains(string path);
    int    file;
    string line;
    int    chain;
    string clock;
    int    length;
    int    parity;
    int    found = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.substr(0, 5) != "chain ") continue;
      if ($sscanf(line, "chain %d %s %d %d", chain, clock, length, parity) != 4 || chain < 0 || chain >= CHAINS) begin
        $display("SCAN FAIL: bad chain line: %s", line);
        $finish;
      end
      chain_clock[chain] = clock == "pclk";
      chain_length[chain] = length;
      chain_parity[chain] = parity;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("SCAN FAIL: %0d chains in %s, expected %0d", found, path, CHAINS);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] > longest[chain_clock[c]]) longest[chain_clock[c]] = chain_length[c];
    end
  endfunction

  // The random bits are a hash of chain, cycle and seed, so both clocks' loops can ask for any bit.
  function automatic bit random_bit(int chain, int cycle);
    logic [31:0] mix;

    mix = seed ^ (chain << 24) ^ cycle;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7feb352d;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846ca68b;
    mix = mix ^ (mix >> 16);
    return mix[0];
  endfunction

  // Every chain gets its own phase and positions, so that two chains swapped or shorted show.
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < 64) return 1'((cycle + chain) % 2);
    if (cycle < 128) return cycle == 72 + chain;
    if (cycle < 192) return cycle != 136 + chain;
    return random_bit(chain, cycle);
  endfunction

  // shift
  // Inputs change on the falling edge, and scan_out is sampled a quarter period before the rising
  // edge, when it holds the bit that entered the chain length edges earlier.
  task automatic shift(int domain);
    int cycles = longest[domain] + PATTERN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (domain) @(negedge pclk);
      else @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_clock[c] == domain) scan_in[c] = stimulus(c, cycle);
      end
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_clock[c] != domain || cycle < chain_length[c]) continue;
        checked[c]++;
        if (scan_out[c] !== (stimulus(c, cycle - chain_length[c]) ^ 1'(chain_parity[c]))) begin
          failures++;
          if (failures <= 20) begin
            $display("SCAN FAIL: chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                     stimulus(c, cycle - chain_length[c]) ^ 1'(chain_parity[c]));
          end
        end
      end
    end
  endtask

  // capture
  // One edge of each clock with scan_en low and test_mode high, so that every clock gate is open. Each flop's
  // D is read a little before its clock's edge, clk at 4 ns and pclk at 7 ns after a falling edge of clk,
  // and scan_en rises again before either clock's next edge.
  task automatic capture();
    @(negedge clk);
    scan_en = 1'b0;
    fork
      begin #4.0; read_capture(0); end
      begin #7.0; read_capture(1); end
      begin #9.0; scan_en = 1'b1; end
    join
  endtask

  // After the capture the last flop of a chain shows its own D inverted, and each shift brings the next flop
  // forward, inverted once more for every flop it has passed.
  task automatic unload(int domain);
    for (int cycle = 0; cycle < longest[domain]; cycle++) begin
      if (domain) @(negedge pclk);
      else @(negedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (chain_clock[c] != domain || cycle >= chain_length[c]) continue;
        expected = ~capture_d[c][chain_length[c] - 1 - cycle] ^ 1'(cycle % 2) ^ 1'(chain_parity[c] ^ chain_length[c] % 2);
        // A flop whose D is unknown, such as one fed by an SRAM's unread output, proves nothing.
        if ($isunknown(expected)) begin
          unknown[c]++;
          continue;
        end
        captured[c]++;
        if (scan_out[c] !== expected) begin
          failures++;
          if (failures <= 20) begin
            $display("SCAN FAIL: capture, chain %0d, flop %0d from scan_in: scan_out %b, expected %b", c,
                     chain_length[c] - 1 - cycle, scan_out[c], expected);
          end
        end
      end
    end
  endtask

  // shift exit
  // Every flop now holds random data. Each reset is held for at least four edges of its clock, and
  // from the fourth edge on every control output has to be known and at its reset value.
  function automatic logic [31:0] control_outputs(int domain);
    if (domain) return {apb_pready, apb_pslverr, apb_irq};
    return {s_depth_tready, m_model_tvalid, m_model_tlast, s_vis_tready, m_breq_valid, m_breq_flush, s_brick_tready,
            m_brick_tvalid, m_brick_tlast};
  endfunction

  // Only m_breq_flush is high in reset.
  task automatic check_reset(int domain, int edge_count);
    logic [31:0] seen;
    logic [31:0] expected;

    seen = control_outputs(domain);
    expected = domain ? 32'd0 : 32'd1 << (3 * LANES);
    if ($isunknown(seen) || seen !== expected) begin
      failures++;
      $display("SCAN FAIL: %s reset, edge %0d: control outputs %b, expected %b", domain ? "APB" : "core",
               edge_count, seen, expected);
    end
  endtask

  task automatic reset_domain(int domain);
    if (domain) @(negedge pclk);
    else @(negedge clk);
    if (domain) presetn = 1'b0;
    else rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= RESET_HOLD; edge_count++) begin
      if (domain) @(negedge pclk);
      else @(negedge clk);
      #(PERIOD / 4);
      if (edge_count >= RESET_EDGES) check_reset(domain, edge_count);
    end
    if (domain) presetn = 1'b1;
    else rst_n = 1'b1;
  endtask

  // run
  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops in %0s, parity %0d", c, chain_length[c], chain_clock[c] ? "pclk" : "clk",
               chain_parity[c]);
    end

    fork
      shift(0);
      shift(1);
    join
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d bits checked at scan_out", c, checked[c]);
    end

    capture();
    fork
      unload(0);
      unload(1);
    join
    begin
      int flops = 0;
      int known = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("capture chain %0d: %0d flops checked, %0d with an unknown D", c, captured[c], unknown[c]);
        flops += chain_length[c];
        known += captured[c];
      end
      // A capture that can check few flops must not pass for one that checked them all.
      if (known * 10 < flops * 9) begin
        failures++;
        $display("SCAN FAIL: capture checked %0d of %0d flops, fewer than nine in ten", known, flops);
      end
    end

    $display("control outputs after the shift: core %b, APB %b", control_outputs(0), control_outputs(1));
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    fork
      reset_domain(0);
      reset_domain(1);
    join

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d mismatches", failures);
    $finish;
  end

endmodule

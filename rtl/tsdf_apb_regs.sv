// APB register file in the pclk domain. We decode each transfer in its setup
// phase and register the response, so the access phase completes without a
// wait state and every port output is a flop. The commit request and the status
// snapshot cross to the core by four-phase handshakes. The commit handshake's
// idle state is the reset value of both sides. The status acknowledge is held
// high in the APB reset, which ends any status request of the core, and falls
// once the synchronized request is low.
module tsdf_apb_regs
  import tsdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // APB slave
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,

  // configuration and commit handshake
  output logic [18:0][31:0] cfg_words,
  output logic              commit_req,
  input  logic              commit_ack,

  // status snapshot handshake
  input  logic              status_req,
  input  status_t           status_data,
  output logic              status_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4446;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_DROP_COUNT = 10'h005;
  localparam logic [9:0] WORD_ALLOC_COUNT = 10'h006;
  localparam logic [9:0] WORD_PASS_COUNT = 10'h007;
  localparam logic [9:0] WORD_CFG_FIRST = 10'h010;
  localparam logic [9:0] WORD_CFG_LAST = 10'h022;

  logic [9:0]  word;
  logic        aligned;
  logic        is_cfg;
  logic [4:0]  cfg_index;
  logic        is_read_only;
  logic        is_listed;
  logic        pending;
  logic        decode;
  logic        access;
  logic        refuse;
  logic [31:0] read_value;

  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_cfg;
  logic [4:0]  write_index;

  logic        ack_seen;
  logic        commit_event;
  logic        pass_event;
  logic        drop_event;
  logic        capture;
  logic        snap_valid;
  status_t     snap;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;

  // address decode
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign is_cfg = word >= WORD_CFG_FIRST && word <= WORD_CFG_LAST;
  assign cfg_index = 5'(word - WORD_CFG_FIRST);
  assign is_read_only = word == WORD_ID || word == WORD_STATUS || word == WORD_DROP_COUNT
                        || word == WORD_ALLOC_COUNT || word == WORD_PASS_COUNT;
  assign is_listed = aligned && (is_cfg || word <= WORD_PASS_COUNT);
  assign pending = commit_req | commit_ack;

  assign refuse = ~is_listed
                  | (apb_pwrite & is_read_only)
                  | (apb_pwrite & is_cfg & pending);

  always_comb begin
    read_value = '0;
    if (is_cfg) begin
      read_value = cfg_words[cfg_index];
    end else begin
      case (word)
        WORD_ID:          read_value = ID_VALUE;
        WORD_CTRL:        read_value = {31'b0, pending};
        WORD_STATUS:      read_value = {28'b0, snap.pass_running, snap.clear_done, snap.configured, pending};
        WORD_IRQ_STATUS:  read_value = {29'b0, irq_status};
        WORD_IRQ_ENABLE:  read_value = {29'b0, irq_enable};
        WORD_DROP_COUNT:  read_value = {16'b0, snap.drop_count};
        WORD_ALLOC_COUNT: read_value = {20'b0, snap.alloc_count};
        WORD_PASS_COUNT:  read_value = {16'b0, snap.pass_count};
        default:          read_value = '0;
      endcase
    end
  end

  // Every cycle of a transfer except the completing one re-evaluates the
  // decode, so a transfer that waited out the reset is answered correctly.
  assign decode = apb_psel & ~(apb_penable & apb_pready);
  assign access = apb_psel & apb_penable & apb_pready;

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      write_ctrl <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_cfg <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (decode) begin
        apb_pslverr <= refuse;
      end
      write_ctrl <= decode & apb_pwrite & ~refuse & word == WORD_CTRL;
      write_irq_status <= decode & apb_pwrite & ~refuse & word == WORD_IRQ_STATUS;
      write_irq_enable <= decode & apb_pwrite & ~refuse & word == WORD_IRQ_ENABLE;
      write_cfg <= decode & apb_pwrite & ~refuse & is_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      apb_prdata <= (apb_pwrite | refuse) ? 32'b0 : read_value;
      write_index <= cfg_index;
    end
  end

  // The configuration words have no reset. The core can still be copying them
  // for a few clk cycles after presetn withdraws a commit request, and words
  // that kept their values make that copy the configuration software wrote.
  always_ff @(posedge clk) begin
    if (access & write_cfg) begin
      cfg_words[write_index] <= apb_pwdata;
    end
  end

  // A new commit request waits until the acknowledge of the previous one has
  // fallen. CTRL.COMMIT reads 1 for that whole time, so software that polls it
  // may write the configuration as soon as it reads 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= commit_ack;
      if (commit_ack) begin
        commit_req <= 1'b0;
      end else if (access & write_ctrl & apb_pwdata[0]) begin
        commit_req <= 1'b1;
      end
    end
  end

  assign commit_event = commit_ack & ~ack_seen & commit_req;

  // status snapshot
  assign capture = status_req & ~status_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack <= 1'b1;
      snap_valid <= 1'b0;
      snap <= '0;
    end else begin
      if (capture) begin
        status_ack <= 1'b1;
        snap_valid <= 1'b1;
        snap <= status_data;
      end else if (~status_req) begin
        status_ack <= 1'b0;
      end
    end
  end

  // A core reset returns the counters to 0, which is not an event. Only a pass
  // counter wrapping from 65535 also reaches 0.
  assign pass_event = capture & snap_valid
                      & status_data.pass_count != snap.pass_count
                      & (status_data.pass_count != 16'd0 | snap.pass_count == 16'hFFFF);
  assign drop_event = capture & snap_valid
                      & status_data.drop_count != snap.drop_count
                      & status_data.drop_count != 16'd0;

  // interrupts
  assign irq_set = {drop_event, pass_event, commit_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq <= 1'b0;
    end else begin
      if (access & write_irq_status) begin
        irq_status <= (irq_status & ~apb_pwdata[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (access & write_irq_enable) begin
        irq_enable <= apb_pwdata[2:0];
      end
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule

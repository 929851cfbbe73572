// Z-test of one lane and the merge's read port of its model window. Near-surface
// voxels wait in a 64-entry queue, and every second cycle one is popped, its
// model word is read in an even slot, the pixel takes the minimum and the word is
// written back three cycles after the read. A request in the same word as the
// one just before it takes that result by forwarding, because its read came
// before the write. Room in the queue is reserved at voxel issue for every voxel
// still in the pipeline, so a push always finds a free entry.
module tsdf_lane_ztest (
  input  logic        clk,
  input  logic        rst,
  input  logic        phase_odd,

  // reservation and queue
  input  logic        issue_pair,
  input  logic        voxel_exit,
  input  logic        push,
  input  logic [9:0]  push_pix,
  input  logic [15:0] push_zm,
  output logic        room,
  output logic        idle,
  output logic        busy,

  // merge reads
  input  logic        mrg_read,
  input  logic [7:0]  mrg_addr,
  output logic        mrg_valid,
  output logic [63:0] mrg_data,

  // model SRAM
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  localparam int QUEUE_DEPTH = 64;

  logic [25:0]  queue [QUEUE_DEPTH];
  logic [5:0]   write_ptr;
  logic [5:0]   read_ptr;
  logic [6:0]   queue_count;
  logic [6:0]   reserved;
  logic         pop;
  logic         leave;
  logic [255:0] cleared;
  logic         word_cleared;

  // z-test stages: read, data, compare, write
  logic         read_valid;
  logic [9:0]   read_pix;
  logic [15:0]  read_zm;
  logic         data_valid;
  logic [9:0]   data_pix;
  logic [15:0]  data_zm;
  logic         data_forward;
  logic         compare_valid;
  logic [9:0]   compare_pix;
  logic [15:0]  compare_zm;
  logic         compare_forward;
  logic [63:0]  compare_word;
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [63:0]  write_word;

  logic [63:0]  base_word;
  logic [15:0]  base_pixel;
  logic [15:0]  lower_pixel;
  logic [63:0]  result_word;

  // merge stages
  logic         merge_valid;
  logic [7:0]   merge_addr;
  logic         merge_data_valid;

  // queue
  assign pop = phase_odd & (queue_count != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 6'd1;
      end
      queue_count <= queue_count + 7'(push) - 7'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= {push_zm, push_pix};
    end
  end

  // Every issued voxel holds an entry from its issue until it leaves the update
  // without a request, or until its request is popped.
  assign leave = voxel_exit & ~push;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 7'd0;
    end else begin
      reserved <= reserved + {5'd0, issue_pair, 1'b0} - 7'(leave) - 7'(pop);
    end
  end

  assign room = reserved <= 7'(QUEUE_DEPTH - 2);

  // read slot
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      compare_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      data_valid <= read_valid;
      compare_valid <= data_valid;
      write_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {read_zm, read_pix} <= queue[read_ptr];
    end
    data_pix <= read_pix;
    data_zm <= read_zm;
  end

  // The previous request's result sits in the write stage while this request's
  // data returns, so the forwarding choice is made here, a cycle early.
  assign data_forward = write_valid & (write_addr == data_pix[9:2]);

  always_ff @(posedge clk) begin
    compare_pix <= data_pix;
    compare_zm <= data_zm;
    compare_forward <= data_forward;
    if (data_valid) begin
      compare_word <= word_cleared ? 64'hFFFF_FFFF_FFFF_FFFF : ram_rdata;
    end
  end

  // compare slot
  assign base_word = compare_forward ? write_word : compare_word;
  assign base_pixel = base_word[16*compare_pix[1:0] +: 16];
  assign lower_pixel = (compare_zm < base_pixel) ? compare_zm : base_pixel;

  // A constant-index case instead of a variable part-select write: the two read
  // the same, but the case form maps to plain muxes in every tool.
  always_comb begin
    result_word = base_word;
    case (compare_pix[1:0])
      2'd0: result_word[15:0] = lower_pixel;
      2'd1: result_word[31:16] = lower_pixel;
      2'd2: result_word[47:32] = lower_pixel;
      default: result_word[63:48] = lower_pixel;
    endcase
  end

  // write slot
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      write_addr <= compare_pix[9:2];
      write_word <= result_word;
    end
  end

  // merge reads
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_data_valid <= 1'b0;
      mrg_valid <= 1'b0;
    end else begin
      merge_valid <= mrg_read;
      merge_data_valid <= merge_valid;
      mrg_valid <= merge_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_addr <= mrg_addr;
    if (merge_data_valid) begin
      mrg_data <= word_cleared ? 64'hFFFF_FFFF_FFFF_FFFF : ram_rdata;
    end
  end

  // cleared flags
  // The flag is sampled with each SRAM access, so it meets the read data of the
  // z-test and of the merge in the next cycle.
  always_ff @(posedge clk) begin
    word_cleared <= cleared[ram_addr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= '1;
    end else begin
      if (merge_valid) begin
        cleared[merge_addr] <= 1'b1;
      end
      if (write_valid) begin
        cleared[write_addr] <= 1'b0;
      end
    end
  end

  // model SRAM
  assign ram_ce = merge_valid | write_valid | read_valid;
  assign ram_we = write_valid & ~merge_valid;

  always_comb begin
    if (merge_valid) begin
      ram_addr = merge_addr;
    end else if (write_valid) begin
      ram_addr = write_addr;
    end else begin
      ram_addr = read_pix[9:2];
    end
  end

  assign ram_wdata = write_word;

  // status
  assign idle = (reserved == 7'd0) & ~read_valid & ~data_valid & ~compare_valid & ~write_valid;
  assign busy = ~idle | merge_valid | merge_data_valid | mrg_valid;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(merge_valid & write_valid) && !(merge_valid & read_valid) && !(write_valid & read_valid));
      assert (!(push & (queue_count == 7'(QUEUE_DEPTH)) & ~pop));
      assert (queue_count <= reserved);
    end
  end

endmodule

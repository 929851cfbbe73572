// Fuses one voxel with its depth pixel. The clamped signed distance is scaled
// into the sample d, and the new distance (W D + d) / (W + 1) is rounded half to
// even from a reciprocal table of W + 1, the remainder and the quotient's parity.
// A new voxel is taken every cycle and none is ever held back.
module tsdf_update
  import tsdf_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic                in_fuse,
  input  logic [15:0]         in_dep,
  input  logic [22:0]         in_z12,
  input  logic [31:0]         in_voxel,
  input  logic [14:0]         mu,
  input  logic [18:0]         inv,
  input  logic [15:0]         band,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0]         out_voxel,
  output logic                out_near,
  output logic [15:0]         out_zm
);

  localparam int LAST = UPDATE_LATENCY;

  // carried fields, indexed by the stage that holds them
  logic                valid_pipe [1:LAST];
  logic [TAG_BITS-1:0] tag_pipe [1:LAST];
  logic [15:0]         zm_pipe [1:LAST];
  logic                fuse_pipe [1:LAST-1];
  logic [31:0]         voxel_pipe [1:LAST-1];
  logic                negative_pipe [3:5];
  logic [3:0]          shift_pipe [3:5];
  logic [8:0]          low_pipe [3:7];
  logic [8:0]          count_pipe [6:8];
  logic [15:0]         floor_pipe [7:8];

  logic        fuse_next;
  logic        negative;
  logic [3:0]  divide_shift;
  logic [8:0]  difference_low;
  logic [8:0]  count;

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
    zm_pipe[1] <= (in_z12[22:16] != 7'd0) ? 16'hFFFF : in_z12[15:0];
    fuse_pipe[1] <= fuse_next;
    voxel_pipe[1] <= in_voxel;
    negative_pipe[3] <= negative;
    shift_pipe[3] <= divide_shift;
    low_pipe[3] <= difference_low;
    count_pipe[6] <= count;
    for (int stage = 2; stage <= LAST; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
      zm_pipe[stage] <= zm_pipe[stage-1];
    end
    for (int stage = 2; stage <= LAST - 1; stage++) begin
      fuse_pipe[stage] <= fuse_pipe[stage-1];
      voxel_pipe[stage] <= voxel_pipe[stage-1];
    end
    for (int stage = 4; stage <= 5; stage++) begin
      negative_pipe[stage] <= negative_pipe[stage-1];
      shift_pipe[stage] <= shift_pipe[stage-1];
    end
    for (int stage = 4; stage <= 7; stage++) begin
      low_pipe[stage] <= low_pipe[stage-1];
    end
    for (int stage = 7; stage <= 8; stage++) begin
      count_pipe[stage] <= count_pipe[stage-1];
    end
    floor_pipe[8] <= floor_pipe[7];
  end

  // stage 1: skips and clamp
  logic [24:0] distance;
  logic [24:0] behind_margin;
  logic [24:0] ahead_margin;
  logic [15:0] clamped;

  assign distance = {9'd0, in_dep} - {2'd0, in_z12};
  assign behind_margin = distance + {10'd0, mu};
  assign ahead_margin = {10'd0, mu} - distance;
  assign fuse_next = in_fuse & (in_dep != 16'd0) & ~behind_margin[24];

  always_ff @(posedge clk) begin
    clamped <= ahead_margin[24] ? {1'b0, mu} : distance[15:0];
  end

  // stage 2: clamped distance times INV
  logic [21:0] sample_low;
  logic [11:0] sample_high;

  // Only the low bits of each product are kept, because the sum 16 M + (d's
  // fraction) = clamped INV - 16 D lies within 2^20 and is exact modulo 2^22.
  // The term -16 D rides in the low product's adder tree.
  always_ff @(posedge clk) begin
    sample_low <= {{6{clamped[15]}}, clamped} * {12'd0, inv[9:0]}
                  - {{2{voxel_pipe[1][15]}}, voxel_pipe[1][15:0], 4'd0};
    sample_high <= clamped[11:0] * {3'd0, inv[18:10]};
  end

  // stage 3: M = d - D and the table of W + 1
  logic [21:0] scaled;
  logic [16:0] difference;
  logic [15:0] dividend;
  logic [20:0] divide_entry;
  logic [16:0] divide_recip;

  // We divide only M = d - D, because W D + d = (W + 1) D + M gives
  // floor(N / (W + 1)) = D + floor(M / (W + 1)) with the same remainder. With
  // INV = floor(2^18 / MU), M lies in -49151 .. 49152 for every stored word.
  assign scaled = sample_low + {sample_high, 10'd0};
  assign difference = scaled[20:4];
  assign negative = difference[16];
  assign difference_low = difference[8:0];

  // A negative M is divided as ~M = -M - 1, whose quotient q gives ~q.
  always_ff @(posedge clk) begin
    dividend <= difference[15:0] ^ {16{negative}};
    divide_recip <= divide_entry[16:0];
  end

  assign divide_shift = divide_entry[20:17];

  // Entry W holds ceil(2^S / (W + 1)) with the shift S - 16. S = 17 + floor(log2(W + 1)),
  // or one less for a power of two, keeps every quotient of a dividend below
  // 2^16 exact.
  always_comb begin
    case (voxel_pipe[2][23:16])
      8'd0: divide_entry = {4'd0, 17'd65536};
      8'd1: divide_entry = {4'd1, 17'd65536};
      8'd2: divide_entry = {4'd2, 17'd87382};
      8'd3: divide_entry = {4'd2, 17'd65536};
      8'd4: divide_entry = {4'd3, 17'd104858};
      8'd5: divide_entry = {4'd3, 17'd87382};
      8'd6: divide_entry = {4'd3, 17'd74899};
      8'd7: divide_entry = {4'd3, 17'd65536};
      8'd8: divide_entry = {4'd4, 17'd116509};
      8'd9: divide_entry = {4'd4, 17'd104858};
      8'd10: divide_entry = {4'd4, 17'd95326};
      8'd11: divide_entry = {4'd4, 17'd87382};
      8'd12: divide_entry = {4'd4, 17'd80660};
      8'd13: divide_entry = {4'd4, 17'd74899};
      8'd14: divide_entry = {4'd4, 17'd69906};
      8'd15: divide_entry = {4'd4, 17'd65536};
      8'd16: divide_entry = {4'd5, 17'd123362};
      8'd17: divide_entry = {4'd5, 17'd116509};
      8'd18: divide_entry = {4'd5, 17'd110377};
      8'd19: divide_entry = {4'd5, 17'd104858};
      8'd20: divide_entry = {4'd5, 17'd99865};
      8'd21: divide_entry = {4'd5, 17'd95326};
      8'd22: divide_entry = {4'd5, 17'd91181};
      8'd23: divide_entry = {4'd5, 17'd87382};
      8'd24: divide_entry = {4'd5, 17'd83887};
      8'd25: divide_entry = {4'd5, 17'd80660};
      8'd26: divide_entry = {4'd5, 17'd77673};
      8'd27: divide_entry = {4'd5, 17'd74899};
      8'd28: divide_entry = {4'd5, 17'd72316};
      8'd29: divide_entry = {4'd5, 17'd69906};
      8'd30: divide_entry = {4'd5, 17'd67651};
      8'd31: divide_entry = {4'd5, 17'd65536};
      8'd32: divide_entry = {4'd6, 17'd127101};
      8'd33: divide_entry = {4'd6, 17'd123362};
      8'd34: divide_entry = {4'd6, 17'd119838};
      8'd35: divide_entry = {4'd6, 17'd116509};
      8'd36: divide_entry = {4'd6, 17'd113360};
      8'd37: divide_entry = {4'd6, 17'd110377};
      8'd38: divide_entry = {4'd6, 17'd107547};
      8'd39: divide_entry = {4'd6, 17'd104858};
      8'd40: divide_entry = {4'd6, 17'd102301};
      8'd41: divide_entry = {4'd6, 17'd99865};
      8'd42: divide_entry = {4'd6, 17'd97542};
      8'd43: divide_entry = {4'd6, 17'd95326};
      8'd44: divide_entry = {4'd6, 17'd93207};
      8'd45: divide_entry = {4'd6, 17'd91181};
      8'd46: divide_entry = {4'd6, 17'd89241};
      8'd47: divide_entry = {4'd6, 17'd87382};
      8'd48: divide_entry = {4'd6, 17'd85599};
      8'd49: divide_entry = {4'd6, 17'd83887};
      8'd50: divide_entry = {4'd6, 17'd82242};
      8'd51: divide_entry = {4'd6, 17'd80660};
      8'd52: divide_entry = {4'd6, 17'd79138};
      8'd53: divide_entry = {4'd6, 17'd77673};
      8'd54: divide_entry = {4'd6, 17'd76261};
      8'd55: divide_entry = {4'd6, 17'd74899};
      8'd56: divide_entry = {4'd6, 17'd73585};
      8'd57: divide_entry = {4'd6, 17'd72316};
      8'd58: divide_entry = {4'd6, 17'd71090};
      8'd59: divide_entry = {4'd6, 17'd69906};
      8'd60: divide_entry = {4'd6, 17'd68760};
      8'd61: divide_entry = {4'd6, 17'd67651};
      8'd62: divide_entry = {4'd6, 17'd66577};
      8'd63: divide_entry = {4'd6, 17'd65536};
      8'd64: divide_entry = {4'd7, 17'd129056};
      8'd65: divide_entry = {4'd7, 17'd127101};
      8'd66: divide_entry = {4'd7, 17'd125204};
      8'd67: divide_entry = {4'd7, 17'd123362};
      8'd68: divide_entry = {4'd7, 17'd121575};
      8'd69: divide_entry = {4'd7, 17'd119838};
      8'd70: divide_entry = {4'd7, 17'd118150};
      8'd71: divide_entry = {4'd7, 17'd116509};
      8'd72: divide_entry = {4'd7, 17'd114913};
      8'd73: divide_entry = {4'd7, 17'd113360};
      8'd74: divide_entry = {4'd7, 17'd111849};
      8'd75: divide_entry = {4'd7, 17'd110377};
      8'd76: divide_entry = {4'd7, 17'd108943};
      8'd77: divide_entry = {4'd7, 17'd107547};
      8'd78: divide_entry = {4'd7, 17'd106185};
      8'd79: divide_entry = {4'd7, 17'd104858};
      8'd80: divide_entry = {4'd7, 17'd103564};
      8'd81: divide_entry = {4'd7, 17'd102301};
      8'd82: divide_entry = {4'd7, 17'd101068};
      8'd83: divide_entry = {4'd7, 17'd99865};
      8'd84: divide_entry = {4'd7, 17'd98690};
      8'd85: divide_entry = {4'd7, 17'd97542};
      8'd86: divide_entry = {4'd7, 17'd96421};
      8'd87: divide_entry = {4'd7, 17'd95326};
      8'd88: divide_entry = {4'd7, 17'd94255};
      8'd89: divide_entry = {4'd7, 17'd93207};
      8'd90: divide_entry = {4'd7, 17'd92183};
      8'd91: divide_entry = {4'd7, 17'd91181};
      8'd92: divide_entry = {4'd7, 17'd90201};
      8'd93: divide_entry = {4'd7, 17'd89241};
      8'd94: divide_entry = {4'd7, 17'd88302};
      8'd95: divide_entry = {4'd7, 17'd87382};
      8'd96: divide_entry = {4'd7, 17'd86481};
      8'd97: divide_entry = {4'd7, 17'd85599};
      8'd98: divide_entry = {4'd7, 17'd84734};
      8'd99: divide_entry = {4'd7, 17'd83887};
      8'd100: divide_entry = {4'd7, 17'd83056};
      8'd101: divide_entry = {4'd7, 17'd82242};
      8'd102: divide_entry = {4'd7, 17'd81443};
      8'd103: divide_entry = {4'd7, 17'd80660};
      8'd104: divide_entry = {4'd7, 17'd79892};
      8'd105: divide_entry = {4'd7, 17'd79138};
      8'd106: divide_entry = {4'd7, 17'd78399};
      8'd107: divide_entry = {4'd7, 17'd77673};
      8'd108: divide_entry = {4'd7, 17'd76960};
      8'd109: divide_entry = {4'd7, 17'd76261};
      8'd110: divide_entry = {4'd7, 17'd75574};
      8'd111: divide_entry = {4'd7, 17'd74899};
      8'd112: divide_entry = {4'd7, 17'd74236};
      8'd113: divide_entry = {4'd7, 17'd73585};
      8'd114: divide_entry = {4'd7, 17'd72945};
      8'd115: divide_entry = {4'd7, 17'd72316};
      8'd116: divide_entry = {4'd7, 17'd71698};
      8'd117: divide_entry = {4'd7, 17'd71090};
      8'd118: divide_entry = {4'd7, 17'd70493};
      8'd119: divide_entry = {4'd7, 17'd69906};
      8'd120: divide_entry = {4'd7, 17'd69328};
      8'd121: divide_entry = {4'd7, 17'd68760};
      8'd122: divide_entry = {4'd7, 17'd68201};
      8'd123: divide_entry = {4'd7, 17'd67651};
      8'd124: divide_entry = {4'd7, 17'd67109};
      8'd125: divide_entry = {4'd7, 17'd66577};
      8'd126: divide_entry = {4'd7, 17'd66053};
      8'd127: divide_entry = {4'd7, 17'd65536};
      8'd128: divide_entry = {4'd8, 17'd130056};
      8'd129: divide_entry = {4'd8, 17'd129056};
      8'd130: divide_entry = {4'd8, 17'd128071};
      8'd131: divide_entry = {4'd8, 17'd127101};
      8'd132: divide_entry = {4'd8, 17'd126145};
      8'd133: divide_entry = {4'd8, 17'd125204};
      8'd134: divide_entry = {4'd8, 17'd124276};
      8'd135: divide_entry = {4'd8, 17'd123362};
      8'd136: divide_entry = {4'd8, 17'd122462};
      8'd137: divide_entry = {4'd8, 17'd121575};
      8'd138: divide_entry = {4'd8, 17'd120700};
      8'd139: divide_entry = {4'd8, 17'd119838};
      8'd140: divide_entry = {4'd8, 17'd118988};
      8'd141: divide_entry = {4'd8, 17'd118150};
      8'd142: divide_entry = {4'd8, 17'd117324};
      8'd143: divide_entry = {4'd8, 17'd116509};
      8'd144: divide_entry = {4'd8, 17'd115705};
      8'd145: divide_entry = {4'd8, 17'd114913};
      8'd146: divide_entry = {4'd8, 17'd114131};
      8'd147: divide_entry = {4'd8, 17'd113360};
      8'd148: divide_entry = {4'd8, 17'd112599};
      8'd149: divide_entry = {4'd8, 17'd111849};
      8'd150: divide_entry = {4'd8, 17'd111108};
      8'd151: divide_entry = {4'd8, 17'd110377};
      8'd152: divide_entry = {4'd8, 17'd109656};
      8'd153: divide_entry = {4'd8, 17'd108943};
      8'd154: divide_entry = {4'd8, 17'd108241};
      8'd155: divide_entry = {4'd8, 17'd107547};
      8'd156: divide_entry = {4'd8, 17'd106862};
      8'd157: divide_entry = {4'd8, 17'd106185};
      8'd158: divide_entry = {4'd8, 17'd105518};
      8'd159: divide_entry = {4'd8, 17'd104858};
      8'd160: divide_entry = {4'd8, 17'd104207};
      8'd161: divide_entry = {4'd8, 17'd103564};
      8'd162: divide_entry = {4'd8, 17'd102928};
      8'd163: divide_entry = {4'd8, 17'd102301};
      8'd164: divide_entry = {4'd8, 17'd101681};
      8'd165: divide_entry = {4'd8, 17'd101068};
      8'd166: divide_entry = {4'd8, 17'd100463};
      8'd167: divide_entry = {4'd8, 17'd99865};
      8'd168: divide_entry = {4'd8, 17'd99274};
      8'd169: divide_entry = {4'd8, 17'd98690};
      8'd170: divide_entry = {4'd8, 17'd98113};
      8'd171: divide_entry = {4'd8, 17'd97542};
      8'd172: divide_entry = {4'd8, 17'd96979};
      8'd173: divide_entry = {4'd8, 17'd96421};
      8'd174: divide_entry = {4'd8, 17'd95870};
      8'd175: divide_entry = {4'd8, 17'd95326};
      8'd176: divide_entry = {4'd8, 17'd94787};
      8'd177: divide_entry = {4'd8, 17'd94255};
      8'd178: divide_entry = {4'd8, 17'd93728};
      8'd179: divide_entry = {4'd8, 17'd93207};
      8'd180: divide_entry = {4'd8, 17'd92692};
      8'd181: divide_entry = {4'd8, 17'd92183};
      8'd182: divide_entry = {4'd8, 17'd91679};
      8'd183: divide_entry = {4'd8, 17'd91181};
      8'd184: divide_entry = {4'd8, 17'd90688};
      8'd185: divide_entry = {4'd8, 17'd90201};
      8'd186: divide_entry = {4'd8, 17'd89718};
      8'd187: divide_entry = {4'd8, 17'd89241};
      8'd188: divide_entry = {4'd8, 17'd88769};
      8'd189: divide_entry = {4'd8, 17'd88302};
      8'd190: divide_entry = {4'd8, 17'd87839};
      8'd191: divide_entry = {4'd8, 17'd87382};
      8'd192: divide_entry = {4'd8, 17'd86929};
      8'd193: divide_entry = {4'd8, 17'd86481};
      8'd194: divide_entry = {4'd8, 17'd86038};
      8'd195: divide_entry = {4'd8, 17'd85599};
      8'd196: divide_entry = {4'd8, 17'd85164};
      8'd197: divide_entry = {4'd8, 17'd84734};
      8'd198: divide_entry = {4'd8, 17'd84308};
      8'd199: divide_entry = {4'd8, 17'd83887};
      8'd200: divide_entry = {4'd8, 17'd83469};
      8'd201: divide_entry = {4'd8, 17'd83056};
      8'd202: divide_entry = {4'd8, 17'd82647};
      8'd203: divide_entry = {4'd8, 17'd82242};
      8'd204: divide_entry = {4'd8, 17'd81841};
      8'd205: divide_entry = {4'd8, 17'd81443};
      8'd206: divide_entry = {4'd8, 17'd81050};
      8'd207: divide_entry = {4'd8, 17'd80660};
      8'd208: divide_entry = {4'd8, 17'd80274};
      8'd209: divide_entry = {4'd8, 17'd79892};
      8'd210: divide_entry = {4'd8, 17'd79513};
      8'd211: divide_entry = {4'd8, 17'd79138};
      8'd212: divide_entry = {4'd8, 17'd78767};
      8'd213: divide_entry = {4'd8, 17'd78399};
      8'd214: divide_entry = {4'd8, 17'd78034};
      8'd215: divide_entry = {4'd8, 17'd77673};
      8'd216: divide_entry = {4'd8, 17'd77315};
      8'd217: divide_entry = {4'd8, 17'd76960};
      8'd218: divide_entry = {4'd8, 17'd76609};
      8'd219: divide_entry = {4'd8, 17'd76261};
      8'd220: divide_entry = {4'd8, 17'd75916};
      8'd221: divide_entry = {4'd8, 17'd75574};
      8'd222: divide_entry = {4'd8, 17'd75235};
      8'd223: divide_entry = {4'd8, 17'd74899};
      8'd224: divide_entry = {4'd8, 17'd74566};
      8'd225: divide_entry = {4'd8, 17'd74236};
      8'd226: divide_entry = {4'd8, 17'd73909};
      8'd227: divide_entry = {4'd8, 17'd73585};
      8'd228: divide_entry = {4'd8, 17'd73263};
      8'd229: divide_entry = {4'd8, 17'd72945};
      8'd230: divide_entry = {4'd8, 17'd72629};
      8'd231: divide_entry = {4'd8, 17'd72316};
      8'd232: divide_entry = {4'd8, 17'd72006};
      8'd233: divide_entry = {4'd8, 17'd71698};
      8'd234: divide_entry = {4'd8, 17'd71393};
      8'd235: divide_entry = {4'd8, 17'd71090};
      8'd236: divide_entry = {4'd8, 17'd70790};
      8'd237: divide_entry = {4'd8, 17'd70493};
      8'd238: divide_entry = {4'd8, 17'd70198};
      8'd239: divide_entry = {4'd8, 17'd69906};
      8'd240: divide_entry = {4'd8, 17'd69616};
      8'd241: divide_entry = {4'd8, 17'd69328};
      8'd242: divide_entry = {4'd8, 17'd69043};
      8'd243: divide_entry = {4'd8, 17'd68760};
      8'd244: divide_entry = {4'd8, 17'd68479};
      8'd245: divide_entry = {4'd8, 17'd68201};
      8'd246: divide_entry = {4'd8, 17'd67924};
      8'd247: divide_entry = {4'd8, 17'd67651};
      8'd248: divide_entry = {4'd8, 17'd67379};
      8'd249: divide_entry = {4'd8, 17'd67109};
      8'd250: divide_entry = {4'd8, 17'd66842};
      8'd251: divide_entry = {4'd8, 17'd66577};
      8'd252: divide_entry = {4'd8, 17'd66314};
      8'd253: divide_entry = {4'd8, 17'd66053};
      8'd254: divide_entry = {4'd8, 17'd65794};
      8'd255: divide_entry = {4'd8, 17'd65536};
    endcase
  end

  // stages 4 and 5: dividend times reciprocal
  logic [24:0] quotient_low;
  logic [23:0] quotient_high;
  logic [32:0] quotient_product;
  logic [16:0] quotient_scaled;

  always_ff @(posedge clk) begin
    quotient_low <= dividend * divide_recip[8:0];
    quotient_high <= dividend * divide_recip[16:9];
  end

  assign quotient_product = {8'd0, quotient_low} + {quotient_high, 9'd0};

  always_ff @(posedge clk) begin
    quotient_scaled <= quotient_product[32:16];
  end

  // stage 6: quotient of M
  logic [16:0] quotient_magnitude;
  logic [16:0] quotient;

  assign quotient_magnitude = quotient_scaled >> shift_pipe[5];
  assign count = {1'b0, voxel_pipe[5][23:16]} + 9'd1;

  always_ff @(posedge clk) begin
    quotient <= quotient_magnitude ^ {17{negative_pipe[5]}};
  end

  // stage 7: floor of N / (W + 1) and the remainder's partial products
  logic [15:0] floor_sum;
  logic [8:0]  remainder_low;
  logic [4:0]  remainder_high;

  assign floor_sum = voxel_pipe[6][15:0] + quotient[15:0];

  always_ff @(posedge clk) begin
    floor_pipe[7] <= floor_sum;
    remainder_low <= quotient[8:0] * count_pipe[6][3:0];
    remainder_high <= quotient[4:0] * count_pipe[6][8:4];
  end

  // stage 8: remainder
  logic [8:0] remainder;

  // The remainder lies in 0 .. W, so it is exact modulo 2^9.
  always_ff @(posedge clk) begin
    remainder <= low_pipe[7] - remainder_low - {remainder_high, 4'd0};
  end

  // stage 9: round half to even
  logic        round_up;
  logic [15:0] rounded;
  logic [15:0] negated;
  logic [15:0] next_distance;
  logic [7:0]  next_weight;
  logic [15:0] magnitude;

  assign round_up = ({remainder, 1'b0} > {1'b0, count_pipe[8]})
                  | (({remainder, 1'b0} == {1'b0, count_pipe[8]}) & floor_pipe[8][0]);
  assign rounded = floor_pipe[8] + {15'd0, round_up};
  assign negated = round_up ? ~floor_pipe[8] : -floor_pipe[8];

  always_ff @(posedge clk) begin
    next_distance <= rounded;
    next_weight <= count_pipe[8][8] ? 8'd255 : count_pipe[8][7:0];
    magnitude <= rounded[15] ? negated : rounded;
  end

  // stage 10: near-surface test and the new word
  always_ff @(posedge clk) begin
    out_near <= fuse_pipe[LAST-1] & (magnitude < band);
    out_voxel <= fuse_pipe[LAST-1] ? {voxel_pipe[LAST-1][31:24], next_weight, next_distance}
                                   : voxel_pipe[LAST-1];
  end

  assign out_valid = valid_pipe[LAST];
  assign out_tag = tag_pipe[LAST];
  assign out_zm = zm_pipe[LAST];

endmodule

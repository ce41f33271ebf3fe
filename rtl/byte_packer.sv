module byte_packer
  import fhtx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 packet_valid,
  input  logic [1:0]           packet_width,
  input  logic [8:0]           packet_count,
  output logic                 packet_ready,
  input  logic                 prb_valid,
  input  logic [CPRB_BITS-1:0] prb_data,
  output logic                 prb_ready,
  output logic                 data_waiting,
  input  logic                 beat_ready,
  output logic                 beat_valid,
  output logic [255:0]         beat_data,
  output logic [31:0]          beat_keep,
  output logic                 beat_last
);

  logic [8:0] prbs_left;
  logic       packing;
  logic       last_prb;
  logic [1:0] width;
  logic [5:0] prb_bytes;
  logic [4:0] offset_step;
  logic [4:0] offset;
  logic [4:0] next_offset;
  logic [3:0] fine;
  logic [2:0] middle;
  logic [2:0] coarse;
  logic [3:0] next_fine;
  logic [2:0] next_middle;
  logic [2:0] next_coarse;

  logic [5:0]   fill;
  logic         closing;
  logic         fits_alone;
  logic         place;
  logic [6:0]   total;
  logic         closing_after;
  logic         emit;

  logic [319:0] fine_shifted;
  logic [383:0] middle_shifted;
  logic [2:0]   coarse_select;
  logic [543:0] placed;

  logic         carry_clk;
  logic [287:0] carry;
  logic [543:0] combined;

  // packet being packed
  // the next packet is taken in the cycle of the last prb, so that its first
  // prb follows without a gap
  assign packing = prbs_left != 9'd0;
  assign last_prb = prbs_left == 9'd1;
  assign packet_ready = !packing | (last_prb & place);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prbs_left <= 9'd0;
    end else if (packet_valid && packet_ready) begin
      prbs_left <= packet_count;
    end else if (place) begin
      prbs_left <= prbs_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid && packet_ready) begin
      width <= packet_width;
    end
  end

  always_comb begin
    case (width)
      2'd0: prb_bytes = 6'd25;
      2'd1: prb_bytes = 6'd28;
      default: prb_bytes = 6'd37;
    endcase
  end

  // offset of the prb at the head of the lane buffer
  // it is kept as one-hot selects for offset = fine + 4 middle + 12 coarse
  assign offset_step = prb_bytes[4:0];
  assign next_offset = last_prb ? 5'd0 : offset + offset_step;
  assign next_fine = 4'b0001 << next_offset[1:0];

  always_comb begin
    case (next_offset[4:2])
      3'd0: {next_coarse, next_middle} = {3'b001, 3'b001};
      3'd1: {next_coarse, next_middle} = {3'b001, 3'b010};
      3'd2: {next_coarse, next_middle} = {3'b001, 3'b100};
      3'd3: {next_coarse, next_middle} = {3'b010, 3'b001};
      3'd4: {next_coarse, next_middle} = {3'b010, 3'b010};
      3'd5: {next_coarse, next_middle} = {3'b010, 3'b100};
      3'd6: {next_coarse, next_middle} = {3'b100, 3'b001};
      default: {next_coarse, next_middle} = {3'b100, 3'b010};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
      fine <= 4'b0001;
      middle <= 3'b001;
      coarse <= 3'b001;
    end else if (place) begin
      offset <= next_offset;
      fine <= next_fine;
      middle <= next_middle;
      coarse <= next_coarse;
    end
  end

  // placement
  // the head prb goes in only while the carry is below one beat, where the
  // carry ends exactly at the prb's offset, and without a beat leaving all of
  // it must fit in the 36-byte carry
  always_comb begin
    case (width)
      2'd0: fits_alone = fill <= 6'd11;
      2'd1: fits_alone = fill <= 6'd8;
      default: fits_alone = 1'b0;
    endcase
  end

  assign prb_ready = packing & !closing & (fill < 6'd32) & (beat_ready | fits_alone);
  assign place = prb_valid & prb_ready;
  assign data_waiting = (prb_valid & packing) | (fill != 6'd0);
  assign total = {1'b0, fill} + (place ? {1'b0, prb_bytes} : 7'd0);
  assign closing_after = closing | (place & last_prb);
  assign beat_valid = closing_after | (total >= 7'd32);
  assign beat_last = closing_after & (total <= 7'd32);
  assign emit = beat_ready & beat_valid;

  // byte shift by the offset
  // offsets stop at 31, so nothing is lost above byte 67, and a prb that is
  // not placed shifts out as zero
  assign fine_shifted = ({320{fine[0]}} & {24'd0, prb_data}) | ({320{fine[1]}} & {16'd0, prb_data, 8'd0}) | ({320{fine[2]}} & {8'd0, prb_data, 16'd0}) | ({320{fine[3]}} & {prb_data, 24'd0});
  assign middle_shifted = ({384{middle[0]}} & {64'd0, fine_shifted}) | ({384{middle[1]}} & {32'd0, fine_shifted, 32'd0}) | ({384{middle[2]}} & {fine_shifted, 64'd0});
  assign coarse_select = coarse & {3{place}};
  assign placed = ({544{coarse_select[0]}} & {160'd0, middle_shifted}) | ({544{coarse_select[1]}} & {64'd0, middle_shifted, 96'd0}) | ({544{coarse_select[2]}} & {middle_shifted[351:0], 192'd0});

  // beat and carry
  assign combined = {256'd0, carry} | placed;
  assign beat_data = combined[255:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_keep[i] = !beat_last | (total > 7'(i));
    end
  end

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (emit | place | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  // reset clears the carry through both selects, and bytes above the fill
  // level stay zero from then on
  always_ff @(posedge carry_clk) begin
    carry <= ({288{emit & rst_n}} & combined[543:256]) | ({288{!emit & rst_n}} & combined[287:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 6'd0;
      closing <= 1'b0;
    end else begin
      if (!emit) begin
        fill <= total[5:0];
      end else if (beat_last) begin
        fill <= 6'd0;
      end else begin
        fill <= 6'(total - 7'd32);
      end
      closing <= closing_after & !(emit & beat_last);
    end
  end

endmodule

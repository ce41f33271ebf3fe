module framer
  import fhtx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sh_valid,
  input  section_t             sh_section,
  output logic                 sh_ready,
  input  logic                 cr_valid,
  input  logic                 cr_pending,
  input  section_t             cr_section,
  output logic                 cr_ready,
  input  logic                 prb_valid,
  input  logic [CPRB_BITS-1:0] prb_data,
  output logic                 prb_ready,
  input  logic [47:0]          src_mac,
  input  logic [3:0][47:0]     dst_mac,
  output logic [255:0]         tdata,
  output logic [31:0]          tkeep,
  output logic                 tlast,
  output logic                 tvalid,
  input  logic                 tready
);

  logic        uplane_valid;
  logic        uplane_packed;
  logic        uplane_clk;
  section_t    uplane_section;
  logic [13:0] uplane_payload;
  logic [13:0] prb_count;
  logic [13:0] prb_total;
  logic [1:0]  uplane_index;

  logic       cplane_valid;
  logic       cplane_second;
  logic       cplane_clk;
  section_t   cplane_section;
  logic [1:0] cplane_index;

  logic         packet_valid;
  logic         packet_ready;
  logic         packet_from_port;
  logic         packet_from_register;
  logic [1:0]   packet_width;
  logic [8:0]   packet_count;
  logic         data_waiting;
  logic         beat_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;

  logic data_phase;
  logic take;
  logic send_data;
  logic send_cplane_first;
  logic send_cplane_second;
  logic send_header;
  logic send;

  logic [1:0][15:0][7:0] sequence_id;
  logic [3:0]            uplane_slot;
  logic [3:0]            cplane_slot;
  logic [7:0]            uplane_sequence;
  logic [7:0]            cplane_sequence;
  logic [7:0]            header_sequence;
  logic [7:0]            next_sequence;

  section_t         head;
  logic [47:0]      destination;
  logic [7:0]       compression;
  logic [7:0]       prb_number;
  logic [31:0][7:0] header_beat;

  logic [255:0] send_beat;
  logic [31:0]  send_keep;
  logic         send_last;

  logic         out_free;
  logic         out_clk;
  logic         skid_valid;
  logic         skid_clk;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;

  // u-plane section
  assign sh_ready = rst_n & !uplane_valid;
  assign uplane_index = 2'((uplane_section.layer - 3'(LANE)) >> 1);

  // payload size 14 + N B, with B = 25, 28 or 37 built from three shifted counts
  assign prb_count = 14'(sh_section.count);
  assign prb_total = (sh_section.width[1] ? prb_count << 5 : prb_count << 4) + (sh_section.width[1] ? prb_count << 2 : prb_count << 3) + (sh_section.width[0] ? prb_count << 2 : prb_count);

  clock_gate u_uplane_gate (
    .clk         (clk),
    .enable      (sh_valid & sh_ready),
    .test_enable (scan_en),
    .gated_clk   (uplane_clk)
  );

  always_ff @(posedge uplane_clk) begin
    uplane_section <= sh_section;
    uplane_payload <= prb_total + 14'd14;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uplane_valid <= 1'b0;
      uplane_packed <= 1'b0;
    end else begin
      uplane_valid <= (sh_valid & sh_ready) | (uplane_valid & !send_header);
      uplane_packed <= (sh_valid & sh_ready) ? packet_from_port : (uplane_packed | packet_from_register);
    end
  end

  // c-plane section
  assign cr_ready = rst_n & (!cplane_valid | send_cplane_second);
  assign cplane_index = 2'((cplane_section.layer - 3'(LANE)) >> 1);

  clock_gate u_cplane_gate (
    .clk         (clk),
    .enable      (cr_valid & cr_ready),
    .test_enable (scan_en),
    .gated_clk   (cplane_clk)
  );

  always_ff @(posedge cplane_clk) begin
    cplane_section <= cr_section;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cplane_valid <= 1'b0;
      cplane_second <= 1'b0;
    end else begin
      cplane_valid <= (cr_valid & cr_ready) | (cplane_valid & !send_cplane_second);
      cplane_second <= send_cplane_first | (cplane_second & !send_cplane_second);
    end
  end

  // prb packing
  // an idle packer takes the section straight from the port, a cycle ahead of
  // the section register, so that prbs already waiting follow the header at once
  assign packet_from_port = sh_valid & sh_ready & packet_ready;
  assign packet_from_register = uplane_valid & !uplane_packed & packet_ready;
  assign packet_valid = packet_from_port | packet_from_register;
  assign packet_width = uplane_valid ? uplane_section.width : sh_section.width;
  assign packet_count = uplane_valid ? uplane_section.count : sh_section.count;

  byte_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .packet_valid (packet_valid),
    .packet_width (packet_width),
    .packet_count (packet_count),
    .packet_ready (packet_ready),
    .prb_valid    (prb_valid),
    .prb_data     (prb_data),
    .prb_ready    (prb_ready),
    .data_waiting (data_waiting),
    .beat_ready   (beat_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last)
  );

  // beat selection
  // a c-plane message waits only for the end of the packet on the link and
  // goes ahead of a header due in the same cycle, and a header waits for its
  // packet's first prb so that at 12 bits tvalid stays high to the packet's end
  assign take = !skid_valid;
  assign beat_ready = data_phase & take;
  assign send_data = beat_ready & beat_valid;
  assign send_cplane_second = cplane_second & take;
  assign send_cplane_first = !data_phase & !cplane_second & cplane_valid & take;
  assign send_header = !data_phase & !cplane_valid & !cr_valid & !cr_pending & uplane_valid & data_waiting & take;
  assign send = send_data | send_cplane_first | send_cplane_second | send_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= send_header | (data_phase & !(send_data & beat_last));
    end
  end

  // sequence counters per plane, radio unit and layer
  assign uplane_slot = {uplane_section.ru, uplane_index};
  assign cplane_slot = {cplane_section.ru, cplane_index};

  always_comb begin
    uplane_sequence = 8'd0;
    cplane_sequence = 8'd0;
    for (int i = 0; i < 16; i++) begin
      uplane_sequence |= {8{uplane_slot == 4'(i)}} & sequence_id[0][i];
      cplane_sequence |= {8{cplane_slot == 4'(i)}} & sequence_id[1][i];
    end
  end

  assign header_sequence = cplane_valid ? cplane_sequence : uplane_sequence;
  assign next_sequence = {8{rst_n}} & (header_sequence + 8'd1);

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic       step;
      logic       count_clk;
      logic [7:0] count;

      if (plane == 0) begin : g_uplane
        assign step = send_header & (uplane_slot == 4'(slot));
      end else begin : g_cplane
        assign step = send_cplane_first & (cplane_slot == 4'(slot));
      end

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (step | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        count <= next_sequence;
      end

      assign sequence_id[plane][slot] = count;
    end
  end

  // header beats
  assign head = cplane_valid ? cplane_section : uplane_section;
  assign destination = dst_mac[head.ru];
  assign prb_number = head.count[8] ? 8'd0 : head.count[7:0];

  always_comb begin
    case (head.width)
      2'd0: compression = 8'h81;
      2'd1: compression = 8'h91;
      default: compression = 8'hC1;
    endcase
  end

  always_comb begin
    header_beat = '0;
    for (int i = 0; i < 6; i++) begin
      header_beat[i] = destination[8 * (5 - i) +: 8];
      header_beat[6 + i] = src_mac[8 * (5 - i) +: 8];
    end
    header_beat[12] = 8'hAE;
    header_beat[13] = 8'hFE;
    header_beat[14] = 8'h10;
    header_beat[18] = head.eaxc[15:8];
    header_beat[19] = head.eaxc[7:0];
    header_beat[20] = header_sequence;
    header_beat[21] = 8'h80;
    header_beat[22] = 8'h90;
    header_beat[23] = head.frame_id;
    header_beat[24] = {head.subframe_id, 4'd0};
    header_beat[25] = {1'b0, head.slot_id, 2'd0, head.symbol_id};

    if (cplane_valid) begin
      header_beat[15] = 8'h02;
      header_beat[17] = 8'd20;
      header_beat[26] = 8'd1;
      header_beat[27] = 8'd1;
      header_beat[28] = compression;
      header_beat[30] = head.section_id[11:4];
      header_beat[31] = {head.section_id[3:0], 3'd0, head.start[8]};
    end else begin
      header_beat[16] = {2'd0, uplane_payload[13:8]};
      header_beat[17] = uplane_payload[7:0];
      header_beat[26] = head.section_id[11:4];
      header_beat[27] = {head.section_id[3:0], 3'd0, head.start[8]};
      header_beat[28] = head.start[7:0];
      header_beat[29] = prb_number;
      header_beat[30] = compression;
    end

    // second c-plane beat, bytes 32 to 37 with nothing kept above them
    if (cplane_second) begin
      header_beat[0] = head.start[7:0];
      header_beat[1] = prb_number;
      header_beat[2] = 8'hFF;
      header_beat[3] = 8'hF1;
      header_beat[4] = {1'b0, cplane_section.beam[14:8]};
      header_beat[5] = cplane_section.beam[7:0];
    end
  end

  assign send_beat = ({256{data_phase}} & beat_data) | ({256{!data_phase}} & header_beat);
  assign send_keep = data_phase ? beat_keep : {{26{!cplane_second}}, 6'h3F};
  assign send_last = data_phase ? beat_last : cplane_second;

  // output register and skid
  // tready only enables these two registers, so nothing upstream waits on it
  assign out_free = !tvalid | tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      tvalid <= skid_valid | send;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | send;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((out_free & (skid_valid | send)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    tdata <= ({256{skid_valid}} & skid_data) | ({256{!skid_valid}} & send_beat);
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      tkeep <= 32'd0;
      tlast <= 1'b0;
    end else begin
      tkeep <= skid_valid ? skid_keep : send_keep;
      tlast <= skid_valid ? skid_last : send_last;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!out_free & send),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= send_beat;
    skid_keep <= send_keep;
    skid_last <= send_last;
  end

endmodule

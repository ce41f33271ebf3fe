module fhtx
  import fhtx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire  [39:0]         scan_out,

  input  logic                gw_valid,
  output logic                gw_ready,
  input  logic [11:0]         gw_slot,
  input  logic [PRB_BITS-1:0] gw_data,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,

  input  logic                sym_strobe,
  input  logic [31:0]         sym_time,

  output logic [255:0]        tx0_tdata,
  output logic [31:0]         tx0_tkeep,
  output logic                tx0_tlast,
  output logic                tx0_tvalid,
  input  logic                tx0_tready,
  output logic [255:0]        tx1_tdata,
  output logic [31:0]         tx1_tkeep,
  output logic                tx1_tlast,
  output logic                tx1_tvalid,
  input  logic                tx1_tready,

  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata
);

  logic                              core_rst_n;
  logic                              fabric_rst_n;
  logic                              write_ready;
  logic                              release_ready;
  logic                              slave_ready;

  logic [17:0]                       sym_cycles;
  logic [47:0]                       src_mac;
  logic [3:0][47:0]                  dst_mac;
  logic [3:0][19:0]                  cp_adv;
  logic [3:0][19:0]                  up_adv;

  logic [BANKS-1:0]                  wr_valid;
  logic [8:0]                        wr_row;
  logic [PRB_BITS-1:0]               wr_data;
  logic [BANKS-1:0]                  wr_credit;
  logic [BANKS-1:0]                  bank_nocredit;
  logic                              fr_known;
  logic [8:0]                        fr_sym;
  logic [11:0]                       fr_off;

  logic [BANKS-1:0]                  rd_valid;
  logic [BANKS-1:0][8:0]             rd_row;
  logic [BANKS-1:0][1:0]             rd_width;
  logic [BANKS-1:0]                  rd_lane;
  logic [BANKS-1:0]                  rt_valid;
  logic [BANKS-1:0]                  rt_lane;
  logic [BANKS-1:0][CPRB_BITS-1:0]   rt_data;

  logic [LANES-1:0]                  ur_valid;
  logic [LANES-1:0]                  ur_ready;
  section_t [LANES-1:0]              ur_section;
  logic [LANES-1:0]                  cr_valid;
  logic [LANES-1:0]                  cr_pending;
  logic [LANES-1:0]                  cr_ready;
  section_t [LANES-1:0]              cr_section;
  logic [LANES-1:0]                  sh_valid;
  logic [LANES-1:0]                  sh_ready;
  section_t [LANES-1:0]              sh_section;
  logic [8:0]                        cur_sym;
  logic                              time_valid;
  logic [1:0]                        link_down;

  logic [LANES-1:0]                  zero_issue;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][CPRB_BITS-1:0]   lane_data;
  logic [LANES-1:0]                  prb_valid;
  logic [LANES-1:0]                  prb_ready;
  logic [LANES-1:0][CPRB_BITS-1:0]   prb_data;
  logic [LANES-1:0]                  credit_return;

  logic [1:0]                        drop_invalid_inc;
  logic [1:0]                        drop_window_inc;
  logic [1:0]                        flush_inc;
  logic [1:0]                        write_order_inc;
  logic [LANES-1:0]                  drop_stale_lane;
  logic [LANES-1:0]                  drop_late_lane;
  logic                              drop_late_release;
  logic [LANES-1:0]                  zero_section_lane;
  logic [1:0]                        drop_stale_inc;
  logic [1:0]                        drop_late_inc;
  logic [1:0]                        zero_section_inc;

  // resets
  reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_en     (scan_en),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .scan_en     (scan_en),
    .rst_sync_n  (fabric_rst_n)
  );

  // The synchronized resets assert at once, while the ready registers clear only at the next edge. Gating them
  // here keeps a port from taking a transfer in that edge for logic that is already in reset.
  assign gw_ready = write_ready & core_rst_n;
  assign desc_ready = release_ready & core_rst_n;
  assign hreadyout = slave_ready & fabric_rst_n;

  // registers
  assign drop_stale_inc = {1'b0, drop_stale_lane[0]} + {1'b0, drop_stale_lane[1]};
  assign drop_late_inc = {1'b0, drop_late_lane[0]} + {1'b0, drop_late_lane[1]} + {1'b0, drop_late_release};
  assign zero_section_inc = {1'b0, zero_section_lane[0]} + {1'b0, zero_section_lane[1]};

  ahb_regs u_regs (
    .hclk             (hclk),
    .hrst_n           (fabric_rst_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (slave_ready),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sym_cycles       (sym_cycles),
    .src_mac          (src_mac),
    .dst_mac          (dst_mac),
    .cp_adv           (cp_adv),
    .up_adv           (up_adv),
    .drop_invalid_inc (drop_invalid_inc),
    .drop_window_inc  (drop_window_inc),
    .drop_stale_inc   (drop_stale_inc),
    .drop_late_inc    (drop_late_inc),
    .zero_section_inc (zero_section_inc),
    .flush_inc        (flush_inc),
    .write_order_inc  (write_order_inc),
    .link_down        (link_down),
    .time_valid       (time_valid),
    .fr_known         (fr_known)
  );

  // descriptors and release
  desc_release u_release (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (release_ready),
    .desc_data        (desc_data),
    .sym_strobe       (sym_strobe),
    .sym_time         (sym_time),
    .sym_cycles       (sym_cycles),
    .cp_adv           (cp_adv),
    .up_adv           (up_adv),
    .link_valid       ({tx1_tvalid, tx0_tvalid}),
    .link_ready       ({tx1_tready, tx0_tready}),
    .ur_valid         (ur_valid),
    .ur_ready         (ur_ready),
    .ur_section       (ur_section),
    .cr_valid         (cr_valid),
    .cr_pending       (cr_pending),
    .cr_ready         (cr_ready),
    .cr_section       (cr_section),
    .cur_sym          (cur_sym),
    .time_valid       (time_valid),
    .link_down        (link_down),
    .drop_invalid_inc (drop_invalid_inc),
    .drop_window_inc  (drop_window_inc),
    .drop_late_inc    (drop_late_release),
    .flush_inc        (flush_inc)
  );

  // grid write port
  grid_write u_grid_write (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .gw_valid        (gw_valid),
    .gw_ready        (write_ready),
    .gw_slot         (gw_slot),
    .gw_data         (gw_data),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .wr_credit       (wr_credit),
    .bank_nocredit   (bank_nocredit),
    .fr_known        (fr_known),
    .fr_sym          (fr_sym),
    .fr_off          (fr_off),
    .cur_sym         (cur_sym),
    .time_valid      (time_valid),
    .write_order_inc (write_order_inc)
  );

  // section walker
  section_walker u_walker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ur_valid         (ur_valid),
    .ur_section       (ur_section),
    .ur_ready         (ur_ready),
    .cur_sym          (cur_sym),
    .time_valid       (time_valid),
    .fr_known         (fr_known),
    .fr_sym           (fr_sym),
    .fr_off           (fr_off),
    .bank_nocredit    (bank_nocredit),
    .credit_return    (credit_return),
    .rd_valid         (rd_valid),
    .rd_row           (rd_row),
    .rd_width         (rd_width),
    .rd_lane          (rd_lane),
    .zero_issue       (zero_issue),
    .sh_valid         (sh_valid),
    .sh_section       (sh_section),
    .sh_ready         (sh_ready),
    .drop_stale_inc   (drop_stale_lane),
    .drop_late_inc    (drop_late_lane),
    .zero_section_inc (zero_section_lane)
  );

  // grid banks
  grid_bank u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .rd_valid  (rd_valid[0]),
    .rd_row    (rd_row[0]),
    .rd_width  (rd_width[0]),
    .rd_lane   (rd_lane[0]),
    .wr_valid  (wr_valid[0]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[0]),
    .rt_valid  (rt_valid[0]),
    .rt_lane   (rt_lane[0]),
    .rt_data   (rt_data[0])
  );

  grid_bank u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .rd_valid  (rd_valid[1]),
    .rd_row    (rd_row[1]),
    .rd_width  (rd_width[1]),
    .rd_lane   (rd_lane[1]),
    .wr_valid  (wr_valid[1]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[1]),
    .rt_valid  (rt_valid[1]),
    .rt_lane   (rt_lane[1]),
    .rt_data   (rt_data[1])
  );

  grid_bank u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .rd_valid  (rd_valid[2]),
    .rd_row    (rd_row[2]),
    .rd_width  (rd_width[2]),
    .rd_lane   (rd_lane[2]),
    .wr_valid  (wr_valid[2]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[2]),
    .rt_valid  (rt_valid[2]),
    .rt_lane   (rt_lane[2]),
    .rt_data   (rt_data[2])
  );

  grid_bank u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .rd_valid  (rd_valid[3]),
    .rd_row    (rd_row[3]),
    .rd_width  (rd_width[3]),
    .rd_lane   (rd_lane[3]),
    .wr_valid  (wr_valid[3]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[3]),
    .rt_valid  (rt_valid[3]),
    .rt_lane   (rt_lane[3]),
    .rt_data   (rt_data[3])
  );

  grid_bank u_bank4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .rd_valid  (rd_valid[4]),
    .rd_row    (rd_row[4]),
    .rd_width  (rd_width[4]),
    .rd_lane   (rd_lane[4]),
    .wr_valid  (wr_valid[4]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[4]),
    .rt_valid  (rt_valid[4]),
    .rt_lane   (rt_lane[4]),
    .rt_data   (rt_data[4])
  );

  grid_bank u_bank5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .rd_valid  (rd_valid[5]),
    .rd_row    (rd_row[5]),
    .rd_width  (rd_width[5]),
    .rd_lane   (rd_lane[5]),
    .wr_valid  (wr_valid[5]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[5]),
    .rt_valid  (rt_valid[5]),
    .rt_lane   (rt_lane[5]),
    .rt_data   (rt_data[5])
  );

  grid_bank u_bank6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24]),
    .rd_valid  (rd_valid[6]),
    .rd_row    (rd_row[6]),
    .rd_width  (rd_width[6]),
    .rd_lane   (rd_lane[6]),
    .wr_valid  (wr_valid[6]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[6]),
    .rt_valid  (rt_valid[6]),
    .rt_lane   (rt_lane[6]),
    .rt_data   (rt_data[6])
  );

  grid_bank u_bank7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28]),
    .rd_valid  (rd_valid[7]),
    .rd_row    (rd_row[7]),
    .rd_width  (rd_width[7]),
    .rd_lane   (rd_lane[7]),
    .wr_valid  (wr_valid[7]),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit[7]),
    .rt_valid  (rt_valid[7]),
    .rt_lane   (rt_lane[7]),
    .rt_data   (rt_data[7])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[39:32] = '0;

  // gather and lane buffers
  gather u_gather (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rt_valid   (rt_valid),
    .rt_lane    (rt_lane),
    .rt_data    (rt_data),
    .zero_issue (zero_issue),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  lane_buffer u_lane_buffer0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid[0]),
    .in_data   (lane_data[0]),
    .out_valid (prb_valid[0]),
    .out_data  (prb_data[0]),
    .out_ready (prb_ready[0])
  );

  lane_buffer u_lane_buffer1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid[1]),
    .in_data   (lane_data[1]),
    .out_valid (prb_valid[1]),
    .out_data  (prb_data[1]),
    .out_ready (prb_ready[1])
  );

  assign credit_return = prb_valid & prb_ready;

  // framers
  framer #(
    .LANE (0)
  ) u_framer0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sh_valid   (sh_valid[0]),
    .sh_section (sh_section[0]),
    .sh_ready   (sh_ready[0]),
    .cr_valid   (cr_valid[0]),
    .cr_pending (cr_pending[0]),
    .cr_section (cr_section[0]),
    .cr_ready   (cr_ready[0]),
    .prb_valid  (prb_valid[0]),
    .prb_data   (prb_data[0]),
    .prb_ready  (prb_ready[0]),
    .src_mac    (src_mac),
    .dst_mac    (dst_mac),
    .tdata      (tx0_tdata),
    .tkeep      (tx0_tkeep),
    .tlast      (tx0_tlast),
    .tvalid     (tx0_tvalid),
    .tready     (tx0_tready)
  );

  framer #(
    .LANE (1)
  ) u_framer1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sh_valid   (sh_valid[1]),
    .sh_section (sh_section[1]),
    .sh_ready   (sh_ready[1]),
    .cr_valid   (cr_valid[1]),
    .cr_pending (cr_pending[1]),
    .cr_section (cr_section[1]),
    .cr_ready   (cr_ready[1]),
    .prb_valid  (prb_valid[1]),
    .prb_data   (prb_data[1]),
    .prb_ready  (prb_ready[1]),
    .src_mac    (src_mac),
    .dst_mac    (dst_mac),
    .tdata      (tx1_tdata),
    .tkeep      (tx1_tkeep),
    .tlast      (tx1_tlast),
    .tvalid     (tx1_tvalid),
    .tready     (tx1_tready)
  );

endmodule

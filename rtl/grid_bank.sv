module grid_bank
  import fhtx_pkg::*;
#(
  parameter int RE_PER_CYCLE = fhtx_pkg::BANK_RE_PER_CYCLE
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]           scan_out,
  input  logic                 rd_valid,
  input  logic [8:0]           rd_row,
  input  logic [1:0]           rd_width,
  input  logic                 rd_lane,
  input  logic                 wr_valid,
  input  logic [8:0]           wr_row,
  input  logic [PRB_BITS-1:0]  wr_data,
  output logic                 wr_credit,
  output logic                 rt_valid,
  output logic                 rt_lane,
  output logic [CPRB_BITS-1:0] rt_data
);

  logic                partition_rst_n;
  logic [1:0]          sram_enable;
  logic [1:0]          sram_write;
  logic [1:0][7:0]     sram_address;
  logic [PRB_BITS-1:0] sram_wdata;
  logic                access_valid;
  logic                access_half;
  logic [1:0]          access_width;
  logic                access_lane;
  logic                forward_valid;
  logic [PRB_BITS-1:0] forward_data;
  logic                read_valid;
  logic [1:0]          read_width;
  logic                read_lane;
  logic [PRB_BITS-1:0] read_data;

  // the chains are stitched after synthesis
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    partition_rst_n <= rst_n;
  end

  bank_port u_port (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_row        (rd_row),
    .rd_width      (rd_width),
    .rd_lane       (rd_lane),
    .wr_valid      (wr_valid),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_credit     (wr_credit),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .sram_wdata    (sram_wdata),
    .access_valid  (access_valid),
    .access_half   (access_half),
    .access_width  (access_width),
    .access_lane   (access_lane),
    .forward_valid (forward_valid),
    .forward_data  (forward_data)
  );

  bank_array u_array (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .sram_wdata    (sram_wdata),
    .access_valid  (access_valid),
    .access_half   (access_half),
    .access_width  (access_width),
    .access_lane   (access_lane),
    .forward_valid (forward_valid),
    .forward_data  (forward_data),
    .read_valid    (read_valid),
    .read_width    (read_width),
    .read_lane     (read_lane),
    .read_data     (read_data)
  );

  bfp_compress #(
    .RE_PER_CYCLE (RE_PER_CYCLE)
  ) u_compress (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_width (read_width),
    .read_lane  (read_lane),
    .read_data  (read_data),
    .rt_valid   (rt_valid),
    .rt_lane    (rt_lane),
    .rt_data    (rt_data)
  );

endmodule

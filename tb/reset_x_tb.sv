`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4521 clk = ~clk;
  always #1.25 hclk = ~hclk;

  wire gw_ready;
  wire desc_ready;
  wire [255:0] tx0_tdata;
  wire [31:0] tx0_tkeep;
  wire tx0_tlast;
  wire tx0_tvalid;
  wire [255:0] tx1_tdata;
  wire [31:0] tx1_tkeep;
  wire tx1_tlast;
  wire tx1_tvalid;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [39:0] scan_out;

  // inputs idle, data inputs unknown so that only reset can settle the controls
  fhtx dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out),
    .gw_valid(1'b0),
    .gw_ready(gw_ready),
    .gw_slot(12'bx),
    .gw_data(384'bx),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(64'bx),
    .sym_strobe(1'b0),
    .sym_time(32'bx),
    .tx0_tdata(tx0_tdata),
    .tx0_tkeep(tx0_tkeep),
    .tx0_tlast(tx0_tlast),
    .tx0_tvalid(tx0_tvalid),
    .tx0_tready(1'b1),
    .tx1_tdata(tx1_tdata),
    .tx1_tkeep(tx1_tkeep),
    .tx1_tlast(tx1_tlast),
    .tx1_tvalid(tx1_tvalid),
    .tx1_tready(1'b1),
    .hsel(1'b0),
    .haddr(12'bx),
    .htrans(2'b00),
    .hwrite(1'bx),
    .hsize(3'bx),
    .hwdata(32'bx),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  wire [11:0] controls = {gw_ready, desc_ready, tx0_tvalid, tx0_tlast, tx1_tvalid, tx1_tlast,
                          hreadyout, hresp, ^tx0_tkeep, ^tx1_tkeep, ^scan_out[31:0], ^scan_out[39:32]};
  integer unknown_cycles = 0;

  // reset held for 16 core cycles, then 200 cycles of checks
  initial begin
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    repeat (200) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t: %b", $time, controls);
      end
    end
    if (unknown_cycles == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule

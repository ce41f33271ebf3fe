`timescale 1ns/1ps

module grid_bank_tb;
  import fhtx_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 200;
  localparam int RETURNS = 2;

  real period_ns = 0.9042;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                 rd_valid = 1'b0;
  logic [8:0]           rd_row = '0;
  logic [1:0]           rd_width = '0;
  logic                 rd_lane = 1'b0;
  logic                 wr_valid = 1'b0;
  logic [8:0]           wr_row = '0;
  logic [PRB_BITS-1:0]  wr_data = '0;
  logic                 wr_credit;
  logic                 rt_valid;
  logic                 rt_lane;
  logic [CPRB_BITS-1:0] rt_data;
  logic [3:0]           scan_out;

  logic [CPRB_BITS-1:0] expected_data [RETURNS];
  logic                 expected_lane [RETURNS];
  int                   returns = 0;
  int                   errors = 0;
  int                   cycles = 0;
  bit                   checking = 1'b0;

  grid_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out),
    .rd_valid  (rd_valid),
    .rd_row    (rd_row),
    .rd_width  (rd_width),
    .rd_lane   (rd_lane),
    .wr_valid  (wr_valid),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .wr_credit (wr_credit),
    .rt_valid  (rt_valid),
    .rt_lane   (rt_lane),
    .rt_data   (rt_data)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // components stay within 12 bits, so the exponent is 0 at 12-bit width and
  // the mantissas are the components themselves
  function automatic logic [PRB_BITS-1:0] prb(input int first, input int step);
    logic [PRB_BITS-1:0] data;
    for (int c = 0; c < 24; c++) begin
      data[16 * c +: 16] = 16'(first + step * c);
    end
    return data;
  endfunction

  function automatic logic [CPRB_BITS-1:0] packed_12(input logic [PRB_BITS-1:0] data);
    logic [CPRB_BITS-1:0] result = '0;
    for (int c = 0; c < 24; c++) begin
      for (int b = 0; b < 12; b++) begin
        int string_bit = 12 * c + 11 - b;
        result[8 * (1 + string_bit / 8) + 7 - string_bit % 8] = data[16 * c + b];
      end
    end
    return result;
  endfunction

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycles, text);
    errors++;
  endtask

  // return port, in every cycle
  always @(posedge clk) begin
    cycles++;
    if (checking) begin
      if (rt_valid) begin
        if (returns >= RETURNS) begin
          fail("return beyond the reads issued");
        end else begin
          if (rt_lane !== expected_lane[returns]) fail($sformatf("return %0d on lane %b", returns, rt_lane));
          if (rt_data !== expected_data[returns]) fail($sformatf("return %0d data %h", returns, rt_data));
        end
        returns++;
      end else begin
        // the return register clears after each PRB, so an idle port shows zero
        if (rt_lane !== 1'b0) fail("rt_lane not 0 while rt_valid is low");
        if (rt_data !== '0) fail($sformatf("rt_data %h while rt_valid is low", rt_data));
      end
    end
  end

  task automatic cycle(input int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  initial begin
    logic [PRB_BITS-1:0] first_prb;
    logic [PRB_BITS-1:0] second_prb;

    first_prb = prb(-2000, 173);
    second_prb = prb(1900, -157);
    expected_data[0] = packed_12(second_prb);
    expected_lane[0] = 1'b0;
    expected_data[1] = packed_12(first_prb);
    expected_lane[1] = 1'b1;

    cycle(RESET_CYCLES);
    rst_n = 1'b1;
    cycle(2);
    checking = 1'b1;

    // a write that drains to the SRAM
    wr_valid = 1'b1;
    wr_row = 9'd300;
    wr_data = first_prb;
    cycle(1);
    wr_valid = 1'b0;
    cycle(4);

    // a write read back from the buffer in the next cycle, then the first row
    wr_valid = 1'b1;
    wr_row = 9'd301;
    wr_data = second_prb;
    cycle(1);
    wr_valid = 1'b0;
    rd_valid = 1'b1;
    rd_row = 9'd301;
    rd_width = 2'd2;
    rd_lane = 1'b0;
    cycle(1);
    rd_row = 9'd300;
    rd_lane = 1'b1;
    cycle(1);
    rd_valid = 1'b0;

    fork
      begin
        wait (returns >= RETURNS);
        cycle(16);
      end
      begin
        cycle(WATCHDOG_CYCLES);
        fail($sformatf("watchdog: %0d of %0d returns", returns, RETURNS));
      end
    join_any
    disable fork;

    if (returns != RETURNS) fail($sformatf("%0d returns, %0d expected", returns, RETURNS));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

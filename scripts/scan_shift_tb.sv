`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [2 * MAX_LENGTH];
  int                 length [CHAINS];
  int                 mismatches [CHAINS];
  int                 unknown [CHAINS];
  int                 cycles;
  int                 value;
  int                 passed = 0;
  int                 failed = 0;

  grid_bank dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rd_valid  (1'b0),
    .rd_row    ('0),
    .rd_width  ('0),
    .rd_lane   (1'b0),
    .wr_valid  (1'b0),
    .wr_row    ('0),
    .wr_data   ('0),
    .wr_credit (),
    .rt_valid  (),
    .rt_lane   (),
    .rt_data   ()
  );

  // shift clock at 100 MHz
  always #5 clk = ~clk;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = value;
      cycles = length[chain] > cycles ? length[chain] : cycles;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    cycles = 2 * cycles;

    // each SDFH inverts, so a bit leaves a chain of N flops N cycles later, inverted when N is odd
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[t - length[chain]][chain] ^ length[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0) begin
        passed++;
      end else begin
        failed++;
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               cycles - length[chain], mismatches[chain], unknown[chain]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

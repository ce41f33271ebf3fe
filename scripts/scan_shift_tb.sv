`timescale 1ns/10ps

module scan_shift_tb;

`ifdef FHTX
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [];
  logic [CHAINS-1:0]  word;
  int                 length [CHAINS];
  int                 mismatches [CHAINS];
  int                 unknown [CHAINS];
  int                 longest;
  int                 extra;
  int                 hold;
  int                 cycles;
  int                 value;
  int                 passed = 0;
  int                 failed = 0;

  // both clocks run on the shift clock, resets are released and every other input is idle
`ifdef FHTX
  fhtx dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hclk       (clk),
    .hresetn    (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .gw_valid   (1'b0),
    .gw_ready   (),
    .gw_slot    ('0),
    .gw_data    ('0),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_data  ('0),
    .sym_strobe (1'b0),
    .sym_time   ('0),
    .tx0_tdata  (),
    .tx0_tkeep  (),
    .tx0_tlast  (),
    .tx0_tvalid (),
    .tx0_tready (1'b0),
    .tx1_tdata  (),
    .tx1_tkeep  (),
    .tx1_tlast  (),
    .tx1_tvalid (),
    .tx1_tready (1'b0),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     ()
  );
`else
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
`endif

  // shift clock at 100 MHz
  always #5 clk = ~clk;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // the pattern fills the longest chain and then runs extra bits through it, by default its length again
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = longest;
    end
    if (extra < 1) begin
      $fatal(1, "+extra=%0d compares nothing", extra);
    end
    cycles = longest + extra;
    sent = new[cycles];

    // Each random bit can be held for several shift cycles, because the functional logic behind the
    // flops then toggles less and a long simulation runs several times faster.
    if (!$value$plusargs("hold=%d", hold) || hold < 1) begin
      hold = 1;
    end

    // each SDFH inverts, so a bit leaves a chain of N flops N cycles later, inverted when N is odd
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          word = sent[t - length[chain]];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (word[chain] ^ length[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
      if (t % hold == 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = $urandom % 2;
        end
      end
      sent[t] = scan_in;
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

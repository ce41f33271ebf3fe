module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic clear_n;
  logic meta;

  // the reset pin is not controlled during scan, so scan_en holds it released
  assign clear_n = rst_async_n | scan_en;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_sync_n <= meta;
    end
  end

endmodule

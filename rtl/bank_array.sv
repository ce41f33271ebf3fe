module bank_array
  import fhtx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          sram_enable,
  input  logic [1:0]          sram_write,
  input  logic [1:0][7:0]     sram_address,
  input  logic [PRB_BITS-1:0] sram_wdata,
  input  logic                access_valid,
  input  logic                access_half,
  input  logic [1:0]          access_width,
  input  logic                access_lane,
  input  logic                forward_valid,
  input  logic [PRB_BITS-1:0] forward_data,
  output logic                read_valid,
  output logic [1:0]          read_width,
  output logic                read_lane,
  output logic [PRB_BITS-1:0] read_data
);

  logic [PRB_BITS-1:0] low_data;
  logic [PRB_BITS-1:0] high_data;
  logic                read_clk;

  // rows 0 to 255
  sram_256x128 u_sram0 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (sram_wdata[127:0]),
    .rdata (low_data[127:0])
  );

  sram_256x128 u_sram1 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (sram_wdata[255:128]),
    .rdata (low_data[255:128])
  );

  sram_256x128 u_sram2 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (sram_wdata[383:256]),
    .rdata (low_data[383:256])
  );

  // rows 256 to 511
  sram_256x128 u_sram3 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (sram_wdata[127:0]),
    .rdata (high_data[127:0])
  );

  sram_256x128 u_sram4 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (sram_wdata[255:128]),
    .rdata (high_data[255:128])
  );

  sram_256x128 u_sram5 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (sram_wdata[383:256]),
    .rdata (high_data[383:256])
  );

  // read register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_width <= access_width;
    read_lane <= access_lane;
    if (forward_valid) begin
      read_data <= forward_data;
    end else if (access_half) begin
      read_data <= high_data;
    end else begin
      read_data <= low_data;
    end
  end

endmodule

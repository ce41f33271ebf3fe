module bank_port
  import fhtx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                rd_valid,
  input  logic [8:0]          rd_row,
  input  logic [1:0]          rd_width,
  input  logic                rd_lane,
  input  logic                wr_valid,
  input  logic [8:0]          wr_row,
  input  logic [PRB_BITS-1:0] wr_data,
  output logic                wr_credit,
  output logic [1:0]          sram_enable,
  output logic [1:0]          sram_write,
  output logic [1:0][7:0]     sram_address,
  output logic [PRB_BITS-1:0] sram_wdata,
  output logic                access_valid,
  output logic                access_half,
  output logic [1:0]          access_width,
  output logic                access_lane,
  output logic                forward_valid,
  output logic [PRB_BITS-1:0] forward_data
);

  logic                request_valid;
  logic [8:0]          request_row;
  logic [1:0]          request_width;
  logic                request_lane;
  logic                request_clk;
  logic                write_valid;
  logic [8:0]          write_row;
  logic [PRB_BITS-1:0] write_data;
  logic                write_clk;
  logic [1:0]          slot_valid;
  logic [8:0]          slot0_row;
  logic [PRB_BITS-1:0] slot0_data;
  logic [8:0]          slot1_row;
  logic [PRB_BITS-1:0] slot1_data;
  logic [8:0]          head_row;
  logic [1:0]          slot_load;
  logic [1:0]          slot_clk;
  logic                head;
  logic                tail;
  logic                drain;
  logic [1:0]          read_here;
  logic [1:0]          write_here;
  logic [1:0]          slot_hit;
  logic                forward_slot;

  // pin registers
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_row <= rd_row;
    request_width <= rd_width;
    request_lane <= rd_lane;
  end

  always_ff @(posedge write_clk) begin
    write_row <= wr_row;
    write_data <= wr_data;
  end

  // arbitration
  assign head_row = head ? slot1_row : slot0_row;
  assign drain = slot_valid[head] & ~(request_valid & (request_row[8] == head_row[8]));

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign read_here[h] = request_valid & (request_row[8] == h[0]);
    assign write_here[h] = drain & (head_row[8] == h[0]);
    assign sram_enable[h] = read_here[h] | write_here[h];
    assign sram_write[h] = write_here[h];
    assign sram_address[h] = read_here[h] ? request_row[7:0] : head_row[7:0];
  end

  assign sram_wdata = head ? slot1_data : slot0_data;

  // write buffer
  // the credit loop at the top allows at most two writes between the write
  // register and the buffer, so the tail slot is always free when a write arrives
  assign tail = head ^ slot_valid[head];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_load[s] = write_valid & (tail == s[0]);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (slot_load[s]) begin
        slot_valid[s] <= 1'b1;
      end else if (drain && head == s[0]) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge slot_clk[0]) begin
    slot0_row <= write_row;
    slot0_data <= write_data;
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_row <= write_row;
    slot1_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      wr_credit <= 1'b0;
    end else begin
      head <= head ^ drain;
      wr_credit <= drain;
    end
  end

  // forwarding
  // a write still in the write register is not forwarded, because it entered
  // the partition on the same edge as the read or later
  assign slot_hit[0] = slot_valid[0] & (slot0_row == request_row);
  assign slot_hit[1] = slot_valid[1] & (slot1_row == request_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_half <= request_row[8];
    access_width <= request_width;
    access_lane <= request_lane;
    forward_valid <= slot_hit[0] | slot_hit[1];
    forward_slot <= (slot_hit[0] & slot_hit[1]) ? ~head : slot_hit[1];
  end

  assign forward_data = forward_slot ? slot1_data : slot0_data;

endmodule

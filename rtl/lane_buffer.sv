module lane_buffer
  import fhtx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [CPRB_BITS-1:0] in_data,

  output logic                 out_valid,
  output logic [CPRB_BITS-1:0] out_data,
  input  logic                 out_ready
);

  // the output register is the first of the twelve entries
  localparam int STORE_ENTRIES = LANE_CREDITS - 1;

  logic [STORE_ENTRIES-1:0]                store_clk;
  logic [STORE_ENTRIES-1:0][CPRB_BITS-1:0] store_data;
  logic [STORE_ENTRIES-1:0]                store_load;
  logic [STORE_ENTRIES-1:0]                write_ptr;
  logic [STORE_ENTRIES-1:0]                read_ptr;
  logic [3:0]                              store_count;
  logic                                    store_empty;
  logic                                    store_write;
  logic                                    store_read;
  logic [CPRB_BITS-1:0]                    store_head;
  logic                                    head_free;
  logic                                    head_load;
  logic                                    head_clk;

  assign head_free = ~out_valid | out_ready;
  assign store_empty = (store_count == 4'd0);
  assign store_read = head_free & ~store_empty;
  assign store_write = in_valid & ~(head_free & store_empty);
  assign head_load = head_free & (in_valid | ~store_empty);

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= STORE_ENTRIES'(1);
      read_ptr <= STORE_ENTRIES'(1);
      store_count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (store_write) begin
        write_ptr <= {write_ptr[STORE_ENTRIES-2:0], write_ptr[STORE_ENTRIES-1]};
      end
      if (store_read) begin
        read_ptr <= {read_ptr[STORE_ENTRIES-2:0], read_ptr[STORE_ENTRIES-1]};
      end
      if (store_write & ~store_read) begin
        store_count <= store_count + 4'd1;
      end else if (store_read & ~store_write) begin
        store_count <= store_count - 4'd1;
      end
      out_valid <= (out_valid & ~out_ready) | in_valid | ~store_empty;
    end
  end

  // storage entries
  assign store_load = write_ptr & {STORE_ENTRIES{store_write}};

  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_store
    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_load[i]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[i])
    );

    logic [CPRB_BITS-1:0] data;

    always_ff @(posedge store_clk[i]) begin
      data <= in_data;
    end

    assign store_data[i] = data;
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      store_head = store_head | (store_data[i] & {CPRB_BITS{read_ptr[i]}});
    end
  end

  // output register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= store_empty ? in_data : store_head;
  end

endmodule

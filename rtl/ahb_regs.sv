module ahb_regs (
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic [17:0]      sym_cycles,
  output logic [47:0]      src_mac,
  output logic [3:0][47:0] dst_mac,
  output logic [3:0][19:0] cp_adv,
  output logic [3:0][19:0] up_adv,
  input  logic [1:0]       drop_invalid_inc,
  input  logic [1:0]       drop_window_inc,
  input  logic [1:0]       drop_stale_inc,
  input  logic [1:0]       drop_late_inc,
  input  logic [1:0]       zero_section_inc,
  input  logic [1:0]       flush_inc,
  input  logic [1:0]       write_order_inc,
  input  logic [1:0]       link_down,
  input  logic             time_valid,
  input  logic             fr_known
);

  localparam logic [31:0] ENGINE_ID = 32'h4648_5458;
  localparam int          COUNTERS = 7;

  logic                      transfer;
  logic [9:0]                word_address;
  logic                      register_hit;
  logic                      word_size;
  logic                      accept;
  logic                      raise;
  logic                      busy;
  logic                      error_first;
  logic                      request;
  logic [4:0]                request_index;
  logic                      request_write;
  logic [31:0]               request_data;
  logic                      address_clk;
  logic                      data_clk;
  logic                      acknowledge_seen;
  logic                      core_running;
  logic                      request_seen;
  logic                      acknowledge;
  logic                      core_shown;
  logic                      shown_seen;
  logic                      core_ready;
  logic                      action;
  logic                      write_enable;
  logic [COUNTERS-1:0]       counter_clear;
  logic [47:0]               unit_mac;
  logic [19:0]               unit_cp;
  logic [19:0]               unit_up;
  logic [31:0]               unit_word;
  logic [31:0]               engine_word;
  logic [31:0]               read_value;
  logic [31:0]               read_back;
  logic                      read_back_clk;
  logic                      sym_cycles_write;
  logic                      src_low_write;
  logic                      src_high_write;
  logic                      sym_cycles_clk;
  logic                      src_low_clk;
  logic                      src_high_clk;
  logic [31:0]               src_low;
  logic [15:0]               src_high;
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][15:0] count;

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign word_address = haddr[11:2];
  assign word_size = hsize == 3'd2;

  always_comb begin
    register_hit = 1'b0;
    if (word_address <= 10'd4) begin
      register_hit = 1'b1;
    end
    if (word_address >= 10'd8 && word_address <= 10'd14) begin
      register_hit = 1'b1;
    end
    if (word_address >= 10'd64 && word_address <= 10'd79) begin
      register_hit = 1'b1;
    end
  end

  assign accept = transfer & ~busy & ~error_first & word_size & register_hit & core_running;
  assign raise = busy & core_running & ~request & ~acknowledge_seen;

  // fabric side of the handshake
  // these synchronizers are not reset, so right after a fabric reset they
  // already show the core's real state and an acknowledge left from an
  // abandoned access is not taken for a new one
  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_core_state_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_running)
  );

  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_index <= {word_address[6], word_address[3:0]};
    request_write <= hwrite;
  end

  clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (raise & request_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= hwdata;
  end

  always_ff @(posedge hclk) begin
    // hreadyout stays low until the reset synchronizer has released the
    // slave, so a transfer offered in the first cycle after hresetn rises
    // waits instead of being taken by logic that is still in reset
    if (!hrst_n) begin
      busy <= 1'b0;
      error_first <= 1'b0;
      request <= 1'b0;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
    end else if (error_first) begin
      error_first <= 1'b0;
      hreadyout <= 1'b1;
    end else if (busy) begin
      if (!core_running) begin
        busy <= 1'b0;
        error_first <= 1'b1;
        request <= 1'b0;
        hresp <= 1'b1;
      end else if (raise) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        busy <= 1'b0;
        request <= 1'b0;
        hreadyout <= 1'b1;
        hrdata <= request_write ? '0 : read_back;
      end
    end else if (transfer) begin
      hrdata <= '0;
      if (!word_size || (register_hit && !core_running)) begin
        error_first <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (register_hit) begin
        busy <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end else begin
        hresp <= 1'b0;
      end
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // a request is dropped in the same edge, so the core sees no request from
  // before its reset once it sees this fall
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      core_shown <= 1'b0;
    end else begin
      core_shown <= core_running;
    end
  end

  // core side of the handshake
  // After a core reset the core takes no request until the fabric side has
  // shown that it saw the core stopped, which it does in the same edge that
  // drops a request raised before. A request from before the reset is then
  // never carried out after it, and no acknowledge rises in the reset.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff u_shown_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_shown),
    .q     (shown_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!shown_seen && !request_seen) begin
      core_ready <= 1'b1;
    end
  end

  assign action = request_seen & ~acknowledge & core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (action) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign write_enable = action & request_write;

  // configuration
  assign sym_cycles_write = write_enable & (request_index == 5'd1);
  assign src_low_write = write_enable & (request_index == 5'd2);
  assign src_high_write = write_enable & (request_index == 5'd3);

  clock_gate u_sym_cycles_gate (
    .clk         (clk),
    .enable      (sym_cycles_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sym_cycles_clk)
  );

  always_ff @(posedge sym_cycles_clk) begin
    if (!rst_n) begin
      sym_cycles <= 18'd39456;
    end else begin
      sym_cycles <= request_data[17:0];
    end
  end

  clock_gate u_src_low_gate (
    .clk         (clk),
    .enable      (src_low_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (src_low_clk)
  );

  always_ff @(posedge src_low_clk) begin
    if (!rst_n) begin
      src_low <= '0;
    end else begin
      src_low <= request_data;
    end
  end

  clock_gate u_src_high_gate (
    .clk         (clk),
    .enable      (src_high_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (src_high_clk)
  );

  always_ff @(posedge src_high_clk) begin
    if (!rst_n) begin
      src_high <= '0;
    end else begin
      src_high <= request_data[15:0];
    end
  end

  assign src_mac = {src_high, src_low};

  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic        dst_low_clk;
    logic        dst_high_clk;
    logic        cp_clk;
    logic        up_clk;
    logic [31:0] dst_low;
    logic [15:0] dst_high;
    logic [19:0] cp_value;
    logic [19:0] up_value;
    logic        dst_low_write;
    logic        dst_high_write;
    logic        cp_write;
    logic        up_write;

    assign dst_low_write = write_enable & (request_index == 5'(16 + 4 * u));
    assign dst_high_write = write_enable & (request_index == 5'(17 + 4 * u));
    assign cp_write = write_enable & (request_index == 5'(18 + 4 * u));
    assign up_write = write_enable & (request_index == 5'(19 + 4 * u));

    clock_gate u_dst_low_gate (
      .clk         (clk),
      .enable      (dst_low_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (dst_low_clk)
    );

    clock_gate u_dst_high_gate (
      .clk         (clk),
      .enable      (dst_high_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (dst_high_clk)
    );

    clock_gate u_cp_gate (
      .clk         (clk),
      .enable      (cp_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (cp_clk)
    );

    clock_gate u_up_gate (
      .clk         (clk),
      .enable      (up_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (up_clk)
    );

    always_ff @(posedge dst_low_clk) begin
      if (!rst_n) begin
        dst_low <= '0;
      end else begin
        dst_low <= request_data;
      end
    end

    always_ff @(posedge dst_high_clk) begin
      if (!rst_n) begin
        dst_high <= '0;
      end else begin
        dst_high <= request_data[15:0];
      end
    end

    always_ff @(posedge cp_clk) begin
      if (!rst_n) begin
        cp_value <= 20'd78912;
      end else begin
        cp_value <= request_data[19:0];
      end
    end

    always_ff @(posedge up_clk) begin
      if (!rst_n) begin
        up_value <= 20'd19728;
      end else begin
        up_value <= request_data[19:0];
      end
    end

    assign dst_mac[u] = {dst_high, dst_low};
    assign cp_adv[u] = cp_value;
    assign up_adv[u] = up_value;
  end

  // counters
  assign increment = {write_order_inc, flush_inc, zero_section_inc, drop_late_inc, drop_stale_inc, drop_window_inc, drop_invalid_inc};

  // a write clears the counter but still counts the events of its own cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, count[i]} + {15'b0, increment[i]};
    assign counter_clear[i] = write_enable & (request_index == 5'(8 + i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (counter_clear[i]) begin
        count[i] <= {14'b0, increment[i]};
      end else if (sum[16]) begin
        count[i] <= 16'hffff;
      end else begin
        count[i] <= sum[15:0];
      end
    end
  end

  // read back
  assign unit_mac = dst_mac[request_index[3:2]];
  assign unit_cp = cp_adv[request_index[3:2]];
  assign unit_up = up_adv[request_index[3:2]];

  assign unit_word = (request_index[1:0] == 2'd0) ? unit_mac[31:0]
                   : (request_index[1:0] == 2'd1) ? {16'b0, unit_mac[47:32]}
                   : (request_index[1:0] == 2'd2) ? {12'b0, unit_cp}
                   : {12'b0, unit_up};

  assign engine_word = (request_index[2:0] == 3'd0) ? ENGINE_ID
                     : (request_index[2:0] == 3'd1) ? {14'b0, sym_cycles}
                     : (request_index[2:0] == 3'd2) ? src_mac[31:0]
                     : (request_index[2:0] == 3'd3) ? {16'b0, src_mac[47:32]}
                     : {28'b0, fr_known, time_valid, link_down};

  assign read_value = request_index[4] ? unit_word
                    : request_index[3] ? {16'b0, count[request_index[2:0]]}
                    : engine_word;

  clock_gate u_read_back_gate (
    .clk         (clk),
    .enable      (action),
    .test_enable (scan_en),
    .gated_clk   (read_back_clk)
  );

  always_ff @(posedge read_back_clk) begin
    read_back <= read_value;
  end

endmodule

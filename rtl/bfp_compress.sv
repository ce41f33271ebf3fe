module bfp_compress
  import fhtx_pkg::*;
#(
  parameter int RE_PER_CYCLE = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_valid,
  input  logic [1:0]           read_width,
  input  logic                 read_lane,
  input  logic [PRB_BITS-1:0]  read_data,
  output logic                 rt_valid,
  output logic                 rt_lane,
  output logic [CPRB_BITS-1:0] rt_data
);

  localparam bit TWO_PHASE = RE_PER_CYCLE == 6;
  localparam int ROUNDERS = 2 * RE_PER_CYCLE;

  logic [14:6]               magnitude;
  logic [8:0]                leading;
  logic [3:0]                exponent_next;
  logic                      block_clk;
  logic                      block_valid;
  logic [3:0]                block_exponent;
  logic [1:0]                block_width;
  logic                      block_lane;
  logic [PRB_BITS-1:0]       block_data;
  logic [ROUNDERS-1:0][15:0] round_input;
  logic [ROUNDERS-1:0][12:0] rounded;
  logic [11:0][12:0]         high_source;
  logic                      low_clk;
  logic                      high_clk;
  logic                      scaled_valid;
  logic [3:0]                scaled_exponent;
  logic [1:0]                scaled_width;
  logic                      scaled_lane;
  logic [11:0][12:0]         low_scaled;
  logic [11:0][12:0]         high_scaled;
  logic [23:0][12:0]         scaled;
  logic [23:0][11:0]         mantissa;
  logic [CPRB_BITS-1:0]      packed_8;
  logic [CPRB_BITS-1:0]      packed_9;
  logic [CPRB_BITS-1:0]      packed_12;
  logic [CPRB_BITS-1:0]      packed_prb;
  logic                      return_clk;

  function automatic int bit_position(input int string_bit);
    return 8 * (1 + string_bit / 8) + 7 - string_bit % 8;
  endfunction

  // block exponent
  for (genvar b = 6; b < 15; b++) begin : g_magnitude
    logic [23:0] column;

    for (genvar c = 0; c < 24; c++) begin : g_component
      assign column[c] = read_data[16 * c + b] ^ read_data[16 * c + 15];
    end

    assign magnitude[b] = |column;
  end

  // the exponent is the leading-one position of the magnitude bits that do not fit the width
  assign leading = (read_width == 2'd0) ? magnitude[14:6]
                 : (read_width == 2'd1) ? {1'b0, magnitude[14:7]}
                 : {4'b0, magnitude[14:10]};

  always_comb begin
    exponent_next = '0;
    for (int b = 1; b < 9; b++) begin
      if (leading[b]) begin
        exponent_next = 4'(b);
      end
    end
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= read_valid;
    end
  end

  always_ff @(posedge block_clk) begin
    block_exponent <= exponent_next;
    block_width <= read_width;
    block_lane <= read_lane;
    block_data <= read_data;
  end

  // shift and saturate
  for (genvar c = 0; c < ROUNDERS; c++) begin : g_round
    logic signed [16:0] doubled;
    logic        [12:0] shifted;
    logic        [11:0] base;
    logic               at_max;

    assign doubled = {round_input[c], 1'b0};
    assign shifted = 13'(doubled >>> block_exponent);
    assign base = shifted[12:1];

    // only the largest positive code can overflow when rounded up, so its round
    // bit is dropped. the add itself waits for the next stage to keep this one short
    assign at_max = (block_width == 2'd0) ? ~base[7] & (&base[6:0])
                  : (block_width == 2'd1) ? ~base[8] & (&base[7:0])
                  : ~base[11] & (&base[10:0]);

    assign rounded[c] = {base, shifted[0] & ~at_max};
  end

  if (TWO_PHASE) begin : g_two_phase
    logic second_phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_phase <= 1'b0;
      end else begin
        second_phase <= block_valid;
      end
    end

    // REs 0 to 5 in the first cycle, 6 to 11 in the second
    assign round_input = second_phase ? block_data[383:192] : block_data[191:0];
    assign high_source = rounded;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (block_valid),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (second_phase),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scaled_valid <= 1'b0;
      end else begin
        scaled_valid <= second_phase;
      end
    end
  end else begin : g_one_phase
    assign round_input = block_data;
    assign high_source = rounded[23:12];

    clock_gate u_scaled_gate (
      .clk         (clk),
      .enable      (block_valid),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    assign high_clk = low_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scaled_valid <= 1'b0;
      end else begin
        scaled_valid <= block_valid;
      end
    end
  end

  always_ff @(posedge low_clk) begin
    low_scaled <= rounded[11:0];
  end

  always_ff @(posedge high_clk) begin
    high_scaled <= high_source;
    scaled_exponent <= block_exponent;
    scaled_width <= block_width;
    scaled_lane <= block_lane;
  end

  // round and pack
  assign scaled = {high_scaled, low_scaled};

  for (genvar c = 0; c < 24; c++) begin : g_increment
    assign mantissa[c] = scaled[c][12:1] + {11'b0, scaled[c][0]};
  end

  for (genvar c = 0; c < 24; c++) begin : g_pack
    for (genvar b = 0; b < 8; b++) begin : g_width_8
      assign packed_8[bit_position(8 * c + 7 - b)] = mantissa[c][b];
    end

    for (genvar b = 0; b < 9; b++) begin : g_width_9
      assign packed_9[bit_position(9 * c + 8 - b)] = mantissa[c][b];
    end

    for (genvar b = 0; b < 12; b++) begin : g_width_12
      assign packed_12[bit_position(12 * c + 11 - b)] = mantissa[c][b];
    end
  end

  assign packed_8[7:0] = '0;
  assign packed_8[CPRB_BITS-1:200] = '0;
  assign packed_9[7:0] = '0;
  assign packed_9[CPRB_BITS-1:224] = '0;
  assign packed_12[7:0] = '0;

  always_comb begin
    case (scaled_width)
      2'd0: packed_prb = packed_8;
      2'd1: packed_prb = packed_9;
      default: packed_prb = packed_12;
    endcase
    packed_prb[7:0] = {4'b0, scaled_exponent};
  end

  // return register
  // the register also loads in the cycle after a PRB and during reset, so
  // rt_data returns to zero whenever rt_valid is low
  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (scaled_valid | rt_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= scaled_valid;
    end
  end

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      rt_lane <= 1'b0;
      rt_data <= '0;
    end else if (scaled_valid) begin
      rt_lane <= scaled_lane;
      rt_data <= packed_prb;
    end else begin
      rt_lane <= 1'b0;
      rt_data <= '0;
    end
  end

endmodule

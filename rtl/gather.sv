module gather
  import fhtx_pkg::*;
#(
  parameter int RE_PER_CYCLE = fhtx_pkg::BANK_RE_PER_CYCLE
) (
  input  logic                                clk,
  input  logic                                rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [BANKS-1:0]                    rt_valid,
  input  logic [BANKS-1:0]                    rt_lane,
  input  logic [BANKS-1:0][CPRB_BITS-1:0]     rt_data,
  input  logic [LANES-1:0]                    zero_issue,

  output logic [LANES-1:0]                    lane_valid,
  output logic [LANES-1:0][CPRB_BITS-1:0]     lane_data
);

  // request register to lane register
  localparam int LATENCY = (RE_PER_CYCLE == 6) ? 8 : 7;

  logic [LANES-1:0][BANKS-1:0]         lane_select;
  logic [LANES-1:0]                    lane_hit;
  logic [LANES-1:0][CPRB_BITS-1:0]     lane_merge;
  logic [LANES-1:0][LATENCY-2:0]       zero_delay;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0][CPRB_BITS-1:0] gated;

    // bank returns gated by lane and merged
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lane_select[lane][b] = rt_valid[b] & (rt_lane[b] == 1'(lane));
      assign gated[b] = rt_data[b] & {CPRB_BITS{lane_select[lane][b]}};
    end

    always_comb begin
      lane_merge[lane] = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_merge[lane] = lane_merge[lane] | gated[b];
      end
    end

    assign lane_hit[lane] = |lane_select[lane];

    // zero PRBs take the same number of cycles as a bank read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        zero_delay[lane] <= '0;
      end else begin
        zero_delay[lane] <= {zero_delay[lane][LATENCY-3:0], zero_issue[lane]};
      end
    end

    // lane register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= lane_hit[lane] | zero_delay[lane][LATENCY-2];
      end
    end

    always_ff @(posedge clk) begin
      lane_data[lane] <= lane_merge[lane];
    end
  end

endmodule

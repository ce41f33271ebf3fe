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

    // The merge follows the floorplan, so that every partial merge runs toward the lane
    // register: the three columns west of it (banks 0 and 5, 1 and 6, 2 and 7) from the west
    // edge, and banks 4 and 3 from the east edge. The partial merges are kept, because
    // synthesis would otherwise rebalance the chain into a tree whose nodes the placer can only
    // put between the banks, with the buses doubling back.
    (* keep *) logic [2:0][CPRB_BITS-1:0] west_merge;
    (* keep *) logic [CPRB_BITS-1:0]      east_merge;

    assign west_merge[0] = gated[0] | gated[5];
    assign west_merge[1] = west_merge[0] | gated[1] | gated[6];
    assign west_merge[2] = west_merge[1] | gated[2] | gated[7];
    assign east_merge = gated[4] | gated[3];
    assign lane_merge[lane] = west_merge[2] | east_merge;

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

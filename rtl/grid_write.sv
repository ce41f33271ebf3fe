module grid_write
  import fhtx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                gw_valid,
  output logic                gw_ready,
  input  logic [11:0]         gw_slot,
  input  logic [PRB_BITS-1:0] gw_data,

  output logic [BANKS-1:0]    wr_valid,
  output logic [8:0]          wr_row,
  output logic [PRB_BITS-1:0] wr_data,
  input  logic [BANKS-1:0]    wr_credit,
  output logic [BANKS-1:0]    bank_nocredit,

  output logic                fr_known,
  output logic [8:0]          fr_sym,
  output logic [11:0]         fr_off,

  input  logic [8:0]          cur_sym,
  input  logic                time_valid,

  output logic [1:0]          write_order_inc
);

  logic [1:0]                 wake;
  logic                       accept;
  logic [11:0]                accept_slot;
  logic [11:0]                accept_next;
  logic [1:0]                 entry_valid;
  logic [1:0]                 entry_valid_next;
  logic [1:0]                 entry_load;
  logic [1:0]                 entry_clk;
  logic [1:0][11:0]           entry_slot;
  logic [1:0][BANKS-1:0]      entry_bank;
  logic [1:0]                 entry_follows;
  logic [1:0]                 entry_start;
  logic [1:0][PRB_BITS-1:0]   entry_data;
  logic                       write_ptr;
  logic                       read_ptr;

  logic                       head_valid;
  logic [11:0]                head_slot;
  logic [BANKS-1:0]           head_bank;
  logic [8:0]                 head_row;
  logic                       head_credit;
  logic                       move;
  logic [BANKS-1:0]           spend;
  logic [BANKS-1:0][1:0]      credit;
  logic                       broadcast_clk;

  logic                       known;
  logic [8:0]                 write_sym;
  logic [11:0]                write_off;
  logic [11:0]                next_start;
  logic                       in_order;
  logic                       out_of_order;
  logic                       symbol_full;
  logic                       symbol_first;
  logic                       next_symbol_first;
  logic [8:0]                 anchor_sym;
  logic                       count_parity;
  logic                       count_moved;
  logic [3:1][8:0]            window_row;
  logic                       window_start;

  // ready rises in the fourth cycle after reset, once the partitions are out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 2'b00;
    end else begin
      wake <= {wake[0], 1'b1};
    end
  end

  // the increment is taken after the register, to keep it off the input's path
  assign accept_next = accept_slot + 12'd1;

  // skid buffer
  assign accept = gw_valid & gw_ready;
  assign head_valid = entry_valid[read_ptr];
  assign head_slot = entry_slot[read_ptr];
  assign head_bank = entry_bank[read_ptr];
  assign head_row = head_slot[11:3];
  assign head_credit = |(head_bank & ~bank_nocredit);
  assign move = head_valid & head_credit & ~out_of_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      gw_ready <= 1'b0;
      accept_slot <= '1;
    end else begin
      entry_valid <= entry_valid_next;
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ move;
      gw_ready <= wake[1] & ~(&entry_valid_next);
      if (accept) begin
        accept_slot <= gw_slot;
      end
    end
  end

  // an entry is in order when it follows the write taken before it, which is also the write that leaves before it
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [11:0]         slot;
    logic [BANKS-1:0]    bank;
    logic                follows;
    logic [PRB_BITS-1:0] data;

    assign entry_load[i] = accept & (write_ptr == 1'(i));
    assign entry_valid_next[i] = (entry_valid[i] & ~(move & (read_ptr == 1'(i)))) | entry_load[i];

    // the entry under the write pointer is free whenever gw_ready is high, so it loads on ready
    // alone and becomes valid only on accept: gw_valid at the gate's enable would lose the gate's
    // early clock from the port's budget
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (gw_ready & (write_ptr == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      slot <= gw_slot;
      bank <= BANKS'(1) << gw_slot[2:0];
      follows <= (gw_slot == accept_next);
      data <= gw_data;
    end

    assign entry_slot[i] = slot;
    assign entry_bank[i] = bank;
    assign entry_follows[i] = follows;
    assign entry_data[i] = data;

    // start of symbol count + 1 or count + 2
    logic [3:1] row_match;

    for (genvar j = 1; j <= 3; j++) begin : g_match
      assign row_match[j] = (slot[11:3] == window_row[j]);
    end

    assign entry_start[i] = row_match[2] | (count_moved ? row_match[3] : row_match[1]);
  end

  // write credits, two per bank
  assign spend = head_bank & {BANKS{move}};

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign bank_nocredit[b] = (credit[b] == 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= 2'd2;
      end else if (spend[b] & ~wr_credit[b]) begin
        credit[b] <= credit[b] - 2'd1;
      end else if (wr_credit[b] & ~spend[b]) begin
        credit[b] <= credit[b] + 2'd1;
      end
    end
  end

  // write broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= spend;
    end
  end

  // the broadcast registers follow the head entry whenever it is valid, which leaves them as
  // a move would, because the partitions take them only under wr_valid
  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    wr_row <= head_row;
    wr_data <= entry_data[read_ptr];
  end

  // occupancy frontier
  assign in_order = known & entry_follows[read_ptr];
  assign out_of_order = known & ~entry_follows[read_ptr];
  assign symbol_full = (write_off == SYMBOL_PRBS[11:0]);
  assign symbol_first = (head_slot[2:0] == 3'd0);
  assign next_symbol_first = (head_slot == next_start);

  // 497 is the inverse of 273 modulo 512, and 497 = -15 there
  assign anchor_sym = head_row - {head_row[4:0], 4'd0};

  // while the frontier is unknown, a bank-0 write is taken as a symbol start only for count + 1 or count + 2.
  // every bank-0 slot is the first slot of some symbol, because 273 is odd, and offsets 1,912 and 272 of
  // symbol k fall on the first slots of k - 1 and k + 2
  always_ff @(posedge clk) begin
    count_parity <= cur_sym[0];
    for (int j = 1; j <= 3; j++) begin
      window_row[j] <= (cur_sym + 9'(j)) * 9'd273;
    end
  end

  // the window rows are a cycle old, to keep the multiply off the frontier decision. while time is valid a
  // strobe moves the count by one, so its low bit shows when the rows of count + 2 and count + 3 apply
  assign count_moved = cur_sym[0] ^ count_parity;
  assign window_start = time_valid & entry_start[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known <= 1'b0;
      write_sym <= '0;
      write_off <= '0;
      next_start <= '0;
      write_order_inc <= 2'd0;
    end else begin
      // A write out of order waits one cycle behind the cleared frontier. Reads decided on the old frontier are then
      // in their partitions' request registers before it reaches a write register.
      if (head_valid & out_of_order) begin
        known <= 1'b0;
      end else if (move) begin
        if (in_order & ~symbol_full) begin
          write_off <= write_off + 12'd1;
        end else if (symbol_first & (in_order | window_start)) begin
          known <= 1'b1;
          write_sym <= anchor_sym;
          write_off <= 12'd1;
          next_start <= head_slot + SYMBOL_PRBS[11:0];
        end
      end
      write_order_inc <= {1'b0, head_valid & out_of_order & ~next_symbol_first};
    end
  end

  assign fr_known = known;
  assign fr_sym = write_sym;
  assign fr_off = write_off;

endmodule

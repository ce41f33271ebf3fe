module section_walker
  import fhtx_pkg::*;
#(
  parameter int RE_PER_CYCLE = fhtx_pkg::BANK_RE_PER_CYCLE
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            ur_valid,
  input  section_t [LANES-1:0]        ur_section,
  output logic [LANES-1:0]            ur_ready,

  input  logic [8:0]                  cur_sym,
  input  logic                        time_valid,

  input  logic                        fr_known,
  input  logic [8:0]                  fr_sym,
  input  logic [11:0]                 fr_off,
  input  logic [BANKS-1:0]            bank_nocredit,
  input  logic [LANES-1:0]            credit_return,

  output logic [BANKS-1:0]            rd_valid,
  output logic [BANKS-1:0][8:0]       rd_row,
  output logic [BANKS-1:0][1:0]       rd_width,
  output logic [BANKS-1:0]            rd_lane,
  output logic [LANES-1:0]            zero_issue,

  output logic [LANES-1:0]            sh_valid,
  output section_t [LANES-1:0]        sh_section,
  input  logic [LANES-1:0]            sh_ready,

  output logic [LANES-1:0]            drop_stale_inc,
  output logic [LANES-1:0]            drop_late_inc,
  output logic [LANES-1:0]            zero_section_inc
);

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_RING,
    SLOT_CHECK,
    SLOT_WAIT,
    SLOT_OFFER,
    SLOT_READY
  } slot_state_t;

  // a bank takes a read every other cycle at six REs per cycle
  localparam logic BANK_REST = (RE_PER_CYCLE == 6);

  // overwritten once the frontier is more than this far past a PRB
  localparam logic [11:0] AGE_LIMIT = 12'd4088;
  localparam logic [11:0] LOW_MARGIN = AGE_LIMIT - SYMBOL_PRBS[11:0];
  localparam logic [11:0] HIGH_MARGIN = 12'(2 * SYMBOL_PRBS) - AGE_LIMIT;

  logic                              front_known;
  logic                              class_known;
  logic [8:0]                        front_sym;
  logic [11:0]                       front_off;
  logic [11:0]                       front_low;
  logic [11:0]                       front_high;

  slot_state_t                       slot_state [LANES];
  slot_state_t                       slot_state_next [LANES];
  logic [LANES-1:0]                  slot_capture;
  logic [LANES-1:0]                  slot_clk;
  section_t [LANES-1:0]              slot_section;
  logic [LANES-1:0][11:0]            slot_first;
  logic [LANES-1:0][8:0]             slot_base;
  logic [LANES-1:0][11:0]            slot_ring;
  logic [LANES-1:0][11:0]            slot_next;
  logic [LANES-1:0][BANKS-1:0]       slot_bank;
  logic [LANES-1:0][1:0]             slot_class;
  logic [LANES-1:0]                  slot_written;
  logic [LANES-1:0]                  slot_overwritten;
  logic [LANES-1:0][8:0]             slot_elapsed;
  logic [LANES-1:0]                  slot_started_now;
  logic [LANES-1:0]                  slot_started;
  logic [LANES-1:0]                  slot_waiting;
  logic [LANES-1:0]                  slot_stale;
  logic [LANES-1:0]                  slot_late;
  logic [LANES-1:0]                  slot_due;
  logic [LANES-1:0]                  slot_offer;
  logic [LANES-1:0]                  slot_go;

  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0][11:0]            head_off;
  logic [LANES-1:0][11:0]            head_off_next;
  logic [LANES-1:0][11:0]            head_ring;
  logic [LANES-1:0][BANKS-1:0]       head_bank;
  logic [LANES-1:0][8:0]             head_sym;
  logic [LANES-1:0][1:0]             head_width;
  logic [LANES-1:0][8:0]             head_left;
  logic [LANES-1:0]                  head_last;
  logic [LANES-1:0][1:0]             head_class;
  logic [LANES-1:0][1:0]             next_class;
  logic [LANES-1:0]                  head_written;
  logic [LANES-1:0]                  head_overwritten;
  logic [LANES-1:0][8:0]             head_elapsed;
  logic [LANES-1:0]                  head_started_now;
  logic [LANES-1:0]                  head_started;
  logic [LANES-1:0]                  zero_rest;
  logic [LANES-1:0]                  zero_counted;

  logic [LANES-1:0][3:0]             credits;
  logic [LANES-1:0]                  credit_ok;

  logic [LANES-1:0]                  want_read;
  logic [LANES-1:0]                  zero_due;
  logic [LANES-1:0]                  issue_zero;
  logic [LANES-1:0]                  bank_free;
  logic [LANES-1:0]                  candidate;
  logic [LANES-1:0]                  issue_read;
  logic [LANES-1:0]                  advance;
  logic [LANES-1:0]                  head_free;
  logic [LANES-1:0]                  head_load;
  logic                              clash;
  logic                              lane_one_first;
  logic [BANKS-1:0]                  bank_full;
  logic [BANKS-1:0]                  bank_blocked;
  logic [BANKS-1:0]                  rd_next;
  logic [BANKS-1:0]                  rd_take_one;
  logic [BANKS-1:0]                  rd_clk;

  // class of one PRB against the frontier, as {overwritten, written}
  function automatic logic [1:0] classify(
    input logic [11:0] offset,
    input logic [8:0]  symbol,
    input logic        known,
    input logic [8:0]  write_sym,
    input logic [11:0] write_off,
    input logic [11:0] low,
    input logic [11:0] high
  );
    logic [8:0] lag;
    logic       written;
    logic       overwritten;
    lag = write_sym - symbol;
    written = ((lag == 9'd0) & (offset < write_off))
            | ((lag == 9'd1) & ~(offset < low))
            | ((lag == 9'd2) & ~(offset < high));
    overwritten = ((lag == 9'd1) & (offset < low))
                | ((lag == 9'd2) & (offset < high))
                | (~lag[8] & (lag > 9'd2));
    return {known & overwritten, known & written};
  endfunction

  // frontier thresholds, one cycle behind the write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_known <= 1'b0;
    end else begin
      front_known <= fr_known;
    end
  end

  // A cleared frontier stops classification at once and for the cycle after, so no class mixes old positions with a
  // new anchor.
  assign class_known = fr_known & front_known;

  always_ff @(posedge clk) begin
    front_sym <= fr_sym;
    front_off <= fr_off;
    front_low <= (fr_off > LOW_MARGIN) ? fr_off - LOW_MARGIN : 12'd0;
    front_high <= fr_off + HIGH_MARGIN;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // section slot
    assign slot_capture[lane] = ur_valid[lane] & ur_ready[lane];

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_capture[lane]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[lane])
    );

    section_t    captured;
    logic [11:0] first;
    logic [8:0]  base;

    // offset of the first PRB, and the first ring row of the symbol
    always_ff @(posedge slot_clk[lane]) begin
      captured <= ur_section[lane];
      first <= 12'(LAYER_PRBS * int'(ur_section[lane].layer) + int'(ur_section[lane].start));
      base <= 9'(LAYER_PRBS * int'(ur_section[lane].ksym));
    end

    assign slot_section[lane] = captured;
    assign slot_first[lane] = first;
    assign slot_base[lane] = base;

    // ring index and class of the first PRB, one cycle after capture
    always_ff @(posedge clk) begin
      slot_ring[lane] <= {slot_base[lane], 3'd0} + slot_first[lane];
      slot_next[lane] <= slot_first[lane] + 12'd1;
      slot_bank[lane] <= BANKS'(1) << slot_first[lane][2:0];
      slot_written[lane] <= slot_class[lane][0];
      slot_overwritten[lane] <= slot_class[lane][1];
      slot_started[lane] <= slot_started_now[lane];
    end

    assign slot_class[lane] = classify(slot_first[lane], slot_section[lane].ksym, class_known,
                                       front_sym, front_off, front_low, front_high);
    assign slot_elapsed[lane] = cur_sym - slot_section[lane].ksym;
    assign slot_started_now[lane] = time_valid & ~slot_elapsed[lane][8];

    // first PRB checks
    assign slot_waiting[lane] = (slot_state[lane] == SLOT_CHECK) | (slot_state[lane] == SLOT_WAIT);
    assign slot_stale[lane] = (slot_state[lane] == SLOT_CHECK) & slot_overwritten[lane];
    assign slot_late[lane] = slot_waiting[lane] & ~slot_stale[lane] & slot_started[lane];

    // The header is offered only when the lane could issue the first PRB, so a section waiting for credits can still
    // be dropped as late. Once offered, the section is bound to finish.
    assign slot_due[lane] = slot_waiting[lane] & ~slot_stale[lane] & ~slot_started[lane]
                          & (slot_written[lane] | slot_overwritten[lane])
                          & credit_ok[lane] & (~head_valid[lane] | head_last[lane]);
    assign slot_offer[lane] = slot_due[lane] | (slot_state[lane] == SLOT_OFFER);
    assign slot_go[lane] = (slot_state[lane] == SLOT_READY) | (slot_offer[lane] & sh_ready[lane]);
    assign sh_valid[lane] = slot_offer[lane];
    assign sh_section[lane] = slot_section[lane];

    always_comb begin
      slot_state_next[lane] = slot_state[lane];
      case (slot_state[lane])
        SLOT_EMPTY: begin
          if (slot_capture[lane]) begin
            slot_state_next[lane] = SLOT_RING;
          end
        end
        SLOT_RING: begin
          slot_state_next[lane] = SLOT_CHECK;
        end
        SLOT_CHECK,
        SLOT_WAIT: begin
          if (slot_stale[lane] | slot_late[lane]) begin
            slot_state_next[lane] = SLOT_EMPTY;
          end else if (slot_go[lane] & head_free[lane]) begin
            slot_state_next[lane] = SLOT_EMPTY;
          end else if (slot_go[lane]) begin
            slot_state_next[lane] = SLOT_READY;
          end else if (slot_offer[lane]) begin
            slot_state_next[lane] = SLOT_OFFER;
          end else begin
            slot_state_next[lane] = SLOT_WAIT;
          end
        end
        SLOT_OFFER: begin
          if (slot_go[lane] & head_free[lane]) begin
            slot_state_next[lane] = SLOT_EMPTY;
          end else if (slot_go[lane]) begin
            slot_state_next[lane] = SLOT_READY;
          end
        end
        SLOT_READY: begin
          if (head_free[lane]) begin
            slot_state_next[lane] = SLOT_EMPTY;
          end
        end
        default: begin
          slot_state_next[lane] = SLOT_EMPTY;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[lane] <= SLOT_EMPTY;
        ur_ready[lane] <= 1'b0;
        drop_stale_inc[lane] <= 1'b0;
        drop_late_inc[lane] <= 1'b0;
      end else begin
        slot_state[lane] <= slot_state_next[lane];
        ur_ready[lane] <= (slot_state_next[lane] == SLOT_EMPTY);
        drop_stale_inc[lane] <= slot_stale[lane];
        drop_late_inc[lane] <= slot_late[lane];
      end
    end

    // head PRB
    assign head_class[lane] = classify(head_off[lane], head_sym[lane], class_known,
                                       front_sym, front_off, front_low, front_high);
    assign next_class[lane] = classify(head_off_next[lane], head_sym[lane], class_known,
                                       front_sym, front_off, front_low, front_high);
    assign head_elapsed[lane] = cur_sym - head_sym[lane];
    assign head_started_now[lane] = time_valid & ~head_elapsed[lane][8];

    assign want_read[lane] = head_valid[lane] & credit_ok[lane] & head_written[lane] & ~zero_rest[lane];
    assign zero_due[lane] = zero_rest[lane] | head_overwritten[lane] | (head_started[lane] & ~head_written[lane]);
    assign issue_zero[lane] = head_valid[lane] & credit_ok[lane] & zero_due[lane];
    assign bank_free[lane] = |(head_bank[lane] & ~bank_blocked);
    assign candidate[lane] = want_read[lane] & bank_free[lane];
    assign advance[lane] = issue_read[lane] | issue_zero[lane];
    assign head_free[lane] = ~head_valid[lane] | (advance[lane] & head_last[lane]);
    assign head_load[lane] = head_free[lane] & slot_go[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[lane] <= 1'b0;
        zero_rest[lane] <= 1'b0;
        zero_counted[lane] <= 1'b0;
        zero_issue[lane] <= 1'b0;
        zero_section_inc[lane] <= 1'b0;
      end else begin
        if (head_load[lane]) begin
          head_valid[lane] <= 1'b1;
        end else if (head_free[lane]) begin
          head_valid[lane] <= 1'b0;
        end
        if (head_load[lane]) begin
          zero_rest[lane] <= 1'b0;
        end else if (issue_zero[lane] & ~head_overwritten[lane]) begin
          zero_rest[lane] <= 1'b1;
        end
        if (head_load[lane]) begin
          zero_counted[lane] <= 1'b0;
        end else if (issue_zero[lane]) begin
          zero_counted[lane] <= 1'b1;
        end
        zero_issue[lane] <= issue_zero[lane];
        zero_section_inc[lane] <= issue_zero[lane] & ~zero_counted[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (head_load[lane]) begin
        head_off[lane] <= slot_first[lane];
        head_off_next[lane] <= slot_next[lane];
        head_ring[lane] <= slot_ring[lane];
        head_bank[lane] <= slot_bank[lane];
        head_sym[lane] <= slot_section[lane].ksym;
        head_width[lane] <= slot_section[lane].width;
        head_left[lane] <= slot_section[lane].count - 9'd1;
        head_last[lane] <= (slot_section[lane].count == 9'd1);
      end else if (advance[lane]) begin
        head_off[lane] <= head_off_next[lane];
        head_off_next[lane] <= head_off_next[lane] + 12'd1;
        head_ring[lane] <= head_ring[lane] + 12'd1;
        head_bank[lane] <= {head_bank[lane][BANKS-2:0], head_bank[lane][BANKS-1]};
        head_left[lane] <= head_left[lane] - 9'd1;
        head_last[lane] <= (head_left[lane] == 9'd1);
      end
    end

    // class of whichever PRB is the head after this edge
    always_ff @(posedge clk) begin
      if (head_load[lane]) begin
        head_written[lane] <= slot_class[lane][0];
        head_overwritten[lane] <= slot_class[lane][1];
        head_started[lane] <= slot_started_now[lane];
      end else if (advance[lane]) begin
        head_written[lane] <= next_class[lane][0];
        head_overwritten[lane] <= next_class[lane][1];
        head_started[lane] <= head_started_now[lane];
      end else begin
        head_written[lane] <= head_class[lane][0];
        head_overwritten[lane] <= head_class[lane][1];
        head_started[lane] <= head_started_now[lane];
      end
    end

    // lane credits, one for each lane buffer entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[lane] <= 4'(LANE_CREDITS);
        credit_ok[lane] <= 1'b1;
      end else begin
        if (advance[lane] & ~credit_return[lane]) begin
          credits[lane] <= credits[lane] - 4'd1;
        end else if (credit_return[lane] & ~advance[lane]) begin
          credits[lane] <= credits[lane] + 4'd1;
        end
        credit_ok[lane] <= credit_return[lane] | (advance[lane] ? (credits[lane] > 4'd1) : credit_ok[lane]);
      end
    end

  end

  // bank arbitration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
    end else begin
      bank_full <= bank_nocredit;
    end
  end

  assign bank_blocked = bank_full | (rd_valid & {BANKS{BANK_REST}});
  assign clash = candidate[0] & candidate[1] & (|(head_bank[0] & head_bank[1]));
  assign issue_read[0] = candidate[0] & ~(clash & lane_one_first);
  assign issue_read[1] = candidate[1] & ~(clash & ~lane_one_first);

  // the lane that lost the last clash wins the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_one_first <= 1'b0;
    end else if (clash) begin
      lane_one_first <= ~lane_one_first;
    end
  end

  // stage-0 request registers
  assign rd_next = (head_bank[0] & {BANKS{issue_read[0]}}) | (head_bank[1] & {BANKS{issue_read[1]}});
  assign rd_take_one = head_bank[1] & {BANKS{issue_read[1]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= rd_next;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (rd_next[b]),
      .test_enable (scan_en),
      .gated_clk   (rd_clk[b])
    );

    logic [8:0] row;
    logic [1:0] width;
    logic       lane_id;

    always_ff @(posedge rd_clk[b]) begin
      row <= rd_take_one[b] ? head_ring[1][11:3] : head_ring[0][11:3];
      width <= rd_take_one[b] ? head_width[1] : head_width[0];
      lane_id <= rd_take_one[b];
    end

    assign rd_row[b] = row;
    assign rd_width[b] = width;
    assign rd_lane[b] = lane_id;
  end

endmodule

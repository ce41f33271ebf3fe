module symbol_clock (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sym_strobe,
  input  logic [31:0]      sym_time,
  input  logic [17:0]      sym_cycles,
  input  logic [3:0][19:0] cp_adv,
  input  logic [3:0][19:0] up_adv,
  output logic [8:0]       count,
  output logic             time_valid,
  output logic             restarted,
  output logic             jump_near,
  output logic             behind_near,
  output logic [8:0]       behind,
  output logic [3:0]       symbol_id,
  output logic [4:0]       slot_index,
  output logic [7:0]       frame_id,
  output logic [3:0][3:0]  cp_reach,
  output logic [3:0][3:0]  up_reach
);

  localparam logic [9:0] FRAME_SYMBOLS = 10'd280;
  localparam logic [9:0] SLOT_SYMBOLS = 10'd14;
  localparam logic [4:0] REACH_ALL = 5'd8;

  // symbol count
  logic [31:0] symbol_count;
  logic        continuous;
  logic        restart;

  // the check compares sym_time with its own copy of the previous count, which has no other
  // load, so that it sits beside the strobe time register and not beside the divider. The copy
  // has no reset, because the check is ignored until time is valid after a reset
  logic [31:0] check_count;

  always_ff @(posedge clk) begin
    if (sym_strobe) begin
      check_count <= sym_time;
    end
  end

  // sym_time == check_count + 1, written without a carry chain: the two differ in a run of
  // low bits, below which the old count has ones, and whose top bit the new count has set
  logic [32:0] differ;
  logic [31:0] follows;

  assign differ = {1'b0, sym_time ^ check_count};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      follows[index] = (!differ[index + 1] || (differ[index] && check_count[index]))
                    && (!differ[index] || differ[index + 1] || sym_time[index]);
    end
  end

  // a second copy of time_valid for the check, so that the output copy can sit near its
  // loads across the top. Each copy feeds back its own state, which keeps synthesis from
  // merging them
  logic time_held;

  assign continuous = time_held && differ[0] && (&follows);
  assign restart = sym_strobe && !continuous;
  assign count = symbol_count[8:0];

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sym_strobe || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    symbol_count <= rst_n ? sym_time : '0;
  end

  // size of a jump, for the sections that a restart keeps
  logic [31:0] jump;
  logic [31:0] jump_back;

  assign jump = sym_time - symbol_count;
  assign jump_back = symbol_count - sym_time;

  always_ff @(posedge count_clk) begin
    jump_near <= (jump[31:3] == '0) || ((jump[31:3] == '1) && (jump[2:0] != '0));
    behind_near <= (jump_back[31:9] == '0);
    behind <= jump_back[8:0];
  end

  // field conversion by long division, first by 280 then the remainder by 14
  logic       converting;
  logic       by_slot;
  logic [4:0] bit_index;
  logic [8:0] remainder;
  logic [8:0] quotient;
  logic [9:0] trial;
  logic [9:0] trial_left;
  logic       quotient_bit;
  logic [8:0] remainder_next;
  logic       last_step;
  logic       converted;
  logic       divided;

  always_comb begin
    if (by_slot) begin
      trial = {5'd0, remainder[3:0], quotient[8]};
      trial_left = trial - SLOT_SYMBOLS;
    end else begin
      trial = {remainder, symbol_count[bit_index]};
      trial_left = trial - FRAME_SYMBOLS;
    end
  end

  assign quotient_bit = !trial_left[9];
  assign remainder_next = quotient_bit ? trial_left[8:0] : trial[8:0];
  assign last_step = (bit_index == 5'd0);

  // the division starts a cycle after the strobe, from a registered restart, and a division
  // that ends in that cycle is discarded, because it was for the count before the strobe
  assign converted = converting && by_slot && last_step && divided && !restarted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarted <= 1'b0;
      time_held <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      restarted <= restart;
      time_held <= !restart && (time_held || converted);
      time_valid <= !restart && (time_valid || converted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converting <= 1'b0;
      by_slot <= 1'b0;
      bit_index <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (restarted) begin
      converting <= 1'b1;
      by_slot <= 1'b0;
      bit_index <= 5'd31;
      remainder <= '0;
      quotient <= '0;
    end else if (converting) begin
      if (!last_step) begin
        remainder <= remainder_next;
        quotient <= {quotient[7:0], quotient_bit};
        bit_index <= bit_index - 5'd1;
      end else if (!by_slot) begin
        by_slot <= 1'b1;
        bit_index <= 5'd8;
        remainder <= '0;
        quotient <= remainder_next;
      end else if (divided) begin
        converting <= 1'b0;
      end
    end
  end

  // time fields one symbol on. Every strobe steps them, because after a strobe that restarts
  // the division they are invalid anyway until the division writes them
  logic [3:0] symbol_id_step;
  logic [4:0] slot_index_step;
  logic [7:0] frame_id_step;

  always_comb begin
    symbol_id_step = symbol_id + 4'd1;
    slot_index_step = slot_index;
    frame_id_step = frame_id;
    if (symbol_id == 4'd13) begin
      symbol_id_step = '0;
      slot_index_step = slot_index + 5'd1;
      if (slot_index == 5'd19) begin
        slot_index_step = '0;
        frame_id_step = frame_id + 8'd1;
      end
    end
  end

  // time fields of the current symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_id <= '0;
      slot_index <= '0;
      frame_id <= '0;
    end else if (converting && last_step && !by_slot) begin
      frame_id <= {quotient[6:0], quotient_bit};
    end else if (converted) begin
      slot_index <= {quotient[3:0], quotient_bit};
      symbol_id <= remainder_next[3:0];
    end else if (sym_strobe) begin
      symbol_id <= symbol_id_step;
      slot_index <= slot_index_step;
      frame_id <= frame_id_step;
    end
  end

  // phase since the strobe, as whole symbols and the cycles left in the current one
  logic [17:0] remaining;
  logic [3:0]  periods;
  logic        wrap;
  logic [3:0]  periods_next;

  always_comb begin
    if (sym_strobe) begin
      periods_next = '0;
    end else if (wrap && periods != REACH_ALL[3:0]) begin
      periods_next = periods + 4'd1;
    end else begin
      periods_next = periods;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      periods <= '0;
      wrap <= 1'b0;
    end else begin
      periods <= periods_next;
      wrap <= !sym_strobe && !wrap && (remaining == 18'd1);
      if (sym_strobe || wrap) begin
        remaining <= sym_cycles - 18'd1;
      end else begin
        remaining <= remaining - 18'd1;
      end
    end
  end

  // advances divided by the symbol length, one quotient bit every two cycles
  logic [2:0]  job;
  logic [3:0]  step;
  logic [19:0] advance;
  logic [21:0] dividend;
  logic [21:0] divisor;
  logic [10:0] low_difference;
  logic        low_borrow;
  logic [10:0] divisor_high;
  logic [10:0] high_difference;
  logic        fits;
  logic [3:0]  quotient_bits;

  assign advance = job[2] ? up_adv[job[1:0]] : cp_adv[job[1:0]];

  always_comb begin
    case (step)
      4'd1, 4'd2: divisor = {1'b0, sym_cycles, 3'd0};
      4'd3, 4'd4: divisor = {2'd0, sym_cycles, 2'd0};
      4'd5, 4'd6: divisor = {3'd0, sym_cycles, 1'b0};
      default: divisor = {4'd0, sym_cycles};
    endcase
  end

  assign {fits, high_difference} = {1'b1, dividend[21:11]} - {1'b0, divisor_high} - {11'd0, low_borrow};

  // steps: 0 load, odd low half, even high half and quotient bit, 9 store
  // time stays invalid after a reset until every advance has been divided once, so
  // that no release is decided with an advance from before the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else if ((step == 4'd9) && (job == 3'd7)) begin
      divided <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job <= '0;
      step <= '0;
    end else if (step == 4'd9) begin
      job <= job + 3'd1;
      step <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd0) begin
      dividend <= {2'd0, advance};
    end else if (step[0]) begin
      {low_borrow, low_difference} <= {1'b0, dividend[10:0]} - {1'b0, divisor[10:0]};
      divisor_high <= divisor[21:11];
    end else if (step != 4'd9) begin
      if (fits) begin
        dividend <= {high_difference, low_difference};
      end
      quotient_bits <= {quotient_bits[2:0], fits};
    end
  end

  // reach: the largest symbol distance whose release is due
  logic [7:0][3:0]  reach_base;
  logic [7:0][17:0] reach_remainder;
  logic [7:0][3:0]  reach;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic        pair_clk;
    logic [3:0]  base_word;
    logic [17:0] remainder_word;

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      ((step == 4'd9) && (job == 3'(pair))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      base_word <= quotient_bits[3] ? REACH_ALL[3:0] : {1'b0, quotient_bits[2:0]};
      remainder_word <= dividend[17:0];
    end

    assign reach_base[pair] = base_word;
    assign reach_remainder[pair] = remainder_word;
  end

  // next-cycle reach, so that it matches the phase of the cycle it is used in; a pair's
  // remainder is passed when the countdown meets it, or at once if a new remainder is larger
  logic [7:0]      crossed;
  logic [7:0]      passed;
  logic            passed_new;

  assign passed_new = !sym_strobe && !wrap && (remaining <= dividend[17:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= '0;
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        passed[pair] <= ((step == 4'd9) && (job == 3'(pair))) ? passed_new : crossed[pair];
      end
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_reach
    logic [4:0] reach_sum;
    logic [3:0] reach_word;

    assign crossed[pair] = !sym_strobe && !wrap && (passed[pair] || (remaining == reach_remainder[pair]));
    assign reach_sum = {1'b0, reach_base[pair]} + {1'b0, periods_next} + {4'd0, crossed[pair]};

    always_ff @(posedge clk) begin
      reach_word <= (reach_sum > REACH_ALL) ? REACH_ALL[3:0] : reach_sum[3:0];
    end

    assign reach[pair] = reach_word;
  end

  assign cp_reach = reach[3:0];
  assign up_reach = reach[7:4];

endmodule

module desc_release
  import fhtx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [63:0]      desc_data,
  input  logic             sym_strobe,
  input  logic [31:0]      sym_time,
  input  logic [17:0]      sym_cycles,
  input  logic [3:0][19:0] cp_adv,
  input  logic [3:0][19:0] up_adv,
  input  logic [1:0]       link_valid,
  input  logic [1:0]       link_ready,
  output logic [1:0]       ur_valid,
  input  logic [1:0]       ur_ready,
  output section_t [1:0]   ur_section,
  output logic [1:0]       cr_valid,
  output logic [1:0]       cr_pending,
  input  logic [1:0]       cr_ready,
  output section_t [1:0]   cr_section,
  output logic [8:0]       cur_sym,
  output logic             time_valid,
  output logic [1:0]       link_down,
  output logic [1:0]       drop_invalid_inc,
  output logic [1:0]       drop_window_inc,
  output logic             drop_late_inc,
  output logic [1:0]       flush_inc
);

  localparam int QUEUES = 8;
  localparam int STREAMS = 4;
  localparam logic [5:0] QUEUE_LIMIT = 6'd32;
  localparam int ENTRY_BITS = 64;

  typedef struct packed {
    logic [1:0]  layer_high;
    logic [15:0] eaxc;
    logic [8:0]  start;
    logic [7:0]  count;
    logic [14:0] beam;
    logic [1:0]  width;
    logic [11:0] section_id;
  } entry_t;

  typedef struct packed {
    logic [7:0] frame_id;
    logic [4:0] slot_index;
    logic [3:0] symbol_id;
  } fields_t;

  // A section's symbol tag travels with every pointer to it. Past marks a symbol that has
  // ended, whose fields were then captured. From then on the symbol field counts the strobes
  // since the end, up to 255, because the low 8 bits of a symbol that has ended cannot place
  // it after a jump. Late marks a section whose symbol had started at a restart, so that its
  // U-plane stays dropped. Dropped marks a section that a restart left outside the window.
  typedef struct packed {
    logic [7:0] symbol;
    logic       past;
    logic       late;
    logic       dropped;
  } mark_t;

  typedef struct packed {
    mark_t   mark;
    fields_t fields;
  } tag_t;

  typedef struct packed {
    logic [5:0] next;
    tag_t       tag;
  } link_t;

  // timing and link inputs are registered first, because they arrive late at the pins
  logic        strobe;
  logic        port_strobe;
  logic [31:0] strobe_time;
  logic [1:0]  link_valid_seen;
  logic [1:0]  link_ready_seen;
  logic        strobe_time_clk;

  clock_gate u_strobe_time_gate (
    .clk         (clk),
    .enable      (sym_strobe),
    .test_enable (scan_en),
    .gated_clk   (strobe_time_clk)
  );

  always_ff @(posedge strobe_time_clk) begin
    strobe_time <= sym_time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      link_valid_seen <= '0;
      link_ready_seen <= '0;
    end else begin
      strobe <= sym_strobe;
      link_valid_seen <= link_valid;
      link_ready_seen <= link_ready;
    end
  end

  // a copy of the strobe for the descriptor port. It has no reset, since no store is made
  // in reset, and that keeps synthesis from merging it with strobe
  always_ff @(posedge clk) begin
    port_strobe <= sym_strobe;
  end

  // symbol time
  logic [8:0]      sym_count;
  logic [3:0]      symbol_id;
  logic [4:0]      slot_index;
  logic [7:0]      frame_id;
  logic [3:0][3:0] cp_reach;
  logic [3:0][3:0] up_reach;
  logic            restart;
  logic            jump_near;
  logic            behind_near;
  logic [8:0]      behind;

  symbol_clock u_clock (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sym_strobe      (strobe),
    .sym_time        (strobe_time),
    .sym_cycles      (sym_cycles),
    .cp_adv          (cp_adv),
    .up_adv          (up_adv),
    .count           (sym_count),
    .time_valid      (time_valid),
    .restarted       (restart),
    .jump_near       (jump_near),
    .behind_near     (behind_near),
    .behind          (behind),
    .symbol_id       (symbol_id),
    .slot_index      (slot_index),
    .frame_id        (frame_id),
    .cp_reach        (cp_reach),
    .up_reach        (up_reach)
  );

  assign cur_sym = sym_count;

  fields_t fields_now;

  assign fields_now = {frame_id, slot_index, symbol_id};

  // a copy of the symbol count for the release logic, loaded the same way, so that the
  // symbol clock's copy serves only the divider and the walker
  logic [8:0] release_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (strobe) begin
      release_count <= strobe_time[8:0];
    end
  end

  // tag update, the same for every copy of a tag; the store applies it to its links. In a
  // strobe cycle the count and fields are still those of the symbol that ends
  function automatic logic ends(logic [2:0] symbol, logic past, logic step, logic [2:0] count);
    return step && !past && (symbol == count);
  endfunction

  // A restart keeps a section whose symbol is 0 to 7 ahead of the new count. A symbol that has
  // not ended is 0 to 7 ahead of the old count, so a jump of more than 7 drops it. One that
  // ended n strobes ago lies behind - n ahead, and one whose count has saturated is dropped.
  function automatic logic kept(logic [7:0] symbol, logic past, logic [7:0] count);
    logic [9:0] ahead;
    ahead = {1'b0, behind} - {2'd0, symbol};
    if (past) begin
      return behind_near && (symbol != 8'hff) && (ahead < 10'd8);
    end
    return jump_near && (8'(symbol - count) < 8'd8);
  endfunction

  function automatic mark_t mark_step(mark_t mark, logic step, logic restarted, logic [7:0] count);
    mark_t result;
    result = mark;
    if (restarted) begin
      result.past = 1'b0;
      result.late = mark.late || mark.past || (mark.symbol == 8'(count + behind[7:0]));
      result.dropped = mark.dropped || !kept(mark.symbol, mark.past, count);
      if (mark.past) begin
        result.symbol = count + behind[7:0] - mark.symbol;
      end
    end else if (step && mark.past) begin
      if (mark.symbol != 8'hff) begin
        result.symbol = mark.symbol + 8'd1;
      end
    end else if (ends(mark.symbol[2:0], mark.past, step, count[2:0])) begin
      result.past = 1'b1;
      result.symbol = '0;
    end
    return result;
  endfunction

  function automatic tag_t tag_step(tag_t tag, logic step, logic restarted, logic [7:0] count,
                                    fields_t fields);
    tag_t result;
    result.mark = mark_step(tag.mark, step, restarted, count);
    result.fields = (!restarted && ends(tag.mark.symbol[2:0], tag.mark.past, step, count[2:0])) ? fields : tag.fields;
    return result;
  endfunction

  // queue state, indexed by {ru, lane}
  logic [QUEUES-1:0][5:0] head;
  logic [QUEUES-1:0][5:0] cplane_next;
  logic [QUEUES-1:0][5:0] tail;
  logic [QUEUES-1:0][5:0] linked;
  logic [QUEUES-1:0][5:0] cplane_pending;
  mark_t [QUEUES-1:0]     head_mark;
  tag_t [QUEUES-1:0]      cplane_tag;
  logic [QUEUES-1:0]      head_due;
  logic [QUEUES-1:0]      cplane_due;

  // release streams, indexed by {lane, plane} with plane 1 for the U-plane
  logic [STREAMS-1:0]      stream_busy;
  logic [STREAMS-1:0]      stream_read;
  logic [STREAMS-1:0]      stream_valid;
  logic [STREAMS-1:0]      stream_more;
  logic [STREAMS-1:0][1:0] stream_age;
  logic [STREAMS-1:0][1:0] stream_ru;
  logic [STREAMS-1:0][5:0] stream_index;
  mark_t [STREAMS-1:0]     stream_mark;
  fields_t [1:0]           stream_fields;
  logic [STREAMS-1:0]      stream_stale;
  logic [STREAMS-1:0]      stream_shown;
  logic [STREAMS-1:0]      stream_drop;
  logic [STREAMS-1:0]      stream_offer;
  logic [STREAMS-1:0]      stream_discard;
  logic [STREAMS-1:0]      stream_ready;
  logic [STREAMS-1:0]      stream_taken;

  logic [STREAMS-1:0]      stream_select;
  logic [STREAMS-1:0][1:0] pick_ru;
  logic [STREAMS-1:0][5:0] pick_index;
  tag_t [STREAMS-1:0]      pick_tag;
  logic [STREAMS-1:0]      pick_more;

  assign stream_ready = {ur_ready[1], cr_ready[1], ur_ready[0], cr_ready[0]};
  assign stream_taken = (stream_offer & stream_ready) | stream_discard;

  // holding register
  logic        hold_valid;
  logic [63:0] hold;
  logic        hold_clk;
  logic        take;

  assign take = desc_valid && desc_ready;

  // the register loads whenever the port is ready, and holds a descriptor only when hold_valid
  // follows: an input that reached the gate's enable would lose the gate's early clock from its budget
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (desc_ready),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= desc_data;
  end

  logic [1:0]  hold_ru;
  logic [7:0]  hold_symbol;
  logic [2:0]  hold_layer;
  logic [15:0] hold_eaxc;
  logic [8:0]  hold_start;
  logic [8:0]  hold_count;
  logic [14:0] hold_beam;
  logic [1:0]  hold_width;
  logic        hold_lane;
  logic [2:0]  hold_queue;

  assign {hold_ru, hold_symbol, hold_layer, hold_eaxc, hold_start, hold_count, hold_beam, hold_width} = hold;
  assign hold_lane = hold_layer[0];
  assign hold_queue = {hold_ru, hold_lane};

  // descriptor checks
  logic [9:0] hold_end;
  logic [7:0] hold_distance;
  logic       fields_ok;
  logic       window_ok;

  assign hold_end = {1'b0, hold_start} + {1'b0, hold_count};
  assign fields_ok = (hold_width != 2'd3)
                  && (hold_count != '0)
                  && ((hold_count <= 9'd255) || ((hold_start == '0) && (hold_count == 9'd273)))
                  && (hold_end <= 10'd273);
  // whenever time is valid, strobe_time already holds the count of the cycle in which the
  // check is used, because the count is loaded from it, so the window needs no strobe select
  assign hold_distance = hold_symbol - strobe_time[7:0];

  // check results are registered, against the symbol count of the cycle they are used in
  logic hold_checked;
  logic fields_checked;
  logic window_checked;

  always_ff @(posedge clk) begin
    fields_checked <= fields_ok;
    window_checked <= (hold_distance < 8'd8);
  end

  assign window_ok = window_checked;

  // link stall
  logic [1:0] stuck;
  logic [1:0] moved;
  logic [1:0] blocked;
  logic [1:0] declare;
  logic [1:0] link_down_next;

  assign stuck = link_valid_seen & ~link_ready_seen;
  assign moved = link_valid_seen & link_ready_seen;
  assign declare = {2{strobe}} & blocked & stuck;
  assign link_down_next = declare | (link_down & ~moved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
      link_down <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (strobe) begin
          blocked[lane] <= 1'b1;
        end else if (!stuck[lane]) begin
          blocked[lane] <= 1'b0;
        end
      end
      link_down <= link_down_next;
    end
  end

  // store
  logic          free_valid;
  logic [5:0]    free_index;
  logic          queue_room;
  logic [5:0]    queue_fill;
  logic          unit_in_flight;
  logic          checking;
  logic          drop_invalid;
  logic          drop_window;
  logic          admitted;
  logic          discard;
  logic          store;
  logic          dispose;
  entry_t        write_entry;
  link_t         write_link;
  entry_t        read_entry;
  link_t         read_link;
  logic [1:0]    read_slot;
  logic [5:0]    read_index_next;
  logic [3:0][11:0] section_count;

  assign unit_in_flight = stream_busy[{hold_lane, 1'b1}] && (stream_ru[{hold_lane, 1'b1}] == hold_ru);
  assign queue_fill = linked[hold_queue] + {5'd0, unit_in_flight};
  assign queue_room = (queue_fill < QUEUE_LIMIT);

  // the queue room and the link state of the held descriptor are registered a cycle ahead,
  // like the checks. A queue's fill only falls between stores, so the registered room may
  // hold a store back one cycle but never admits one too many
  logic room_checked;
  logic lane_down_checked;

  always_ff @(posedge clk) begin
    room_checked <= queue_room;
    lane_down_checked <= link_down_next[hold_lane];
  end

  // no store is made in a strobe cycle, in which its link may be declared down
  assign checking = hold_checked && time_valid;
  assign drop_invalid = checking && !fields_checked;
  assign drop_window = checking && fields_checked && !window_ok;
  assign admitted = checking && fields_checked && window_ok;
  assign discard = admitted && lane_down_checked;
  assign store = admitted && !lane_down_checked && !port_strobe && free_valid && room_checked;
  assign dispose = drop_invalid || drop_window || discard || store;

  assign write_entry.layer_high = hold_layer[2:1];
  assign write_entry.eaxc = hold_eaxc;
  assign write_entry.start = hold_start;
  // a whole carrier (273 PRBs) is kept as count 0
  assign write_entry.count = hold_count[8] ? 8'd0 : hold_count[7:0];
  assign write_entry.beam = hold_beam;
  assign write_entry.width = hold_width;
  assign write_entry.section_id = section_count[hold_ru];
  assign write_link.next = free_index;
  assign write_link.tag = {hold_symbol, 3'd0, 17'd0};

  section_store #(
    .WIDTH           (ENTRY_BITS)
  ) u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_enable    (store),
    .write_lane      (hold_lane),
    .write_data      (write_entry),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .link_enable     (store && (linked[hold_queue] != '0)),
    .link_index      (tail[hold_queue]),
    .link_data       (write_link),
    .tag_strobe      (strobe),
    .tag_restart     (restart),
    .tag_near        (jump_near),
    .tag_behind_near (behind_near),
    .tag_behind      (behind),
    .tag_count       (release_count[7:0]),
    .tag_fields      (fields_now),
    .release_enable  ({stream_taken[3], stream_taken[1]}),
    .release_index   ({stream_index[3], stream_index[1]}),
    .flush           (declare),
    .read_next       (read_index_next),
    .read_data       (read_entry),
    .read_link       (read_link)
  );

  // descriptor port; desc_ready comes from registered state alone, so it falls for a cycle
  // after every cycle in which it was high, in case that cycle took a descriptor, and after
  // every strobe, which may end valid time a cycle later
  logic hold_waits;

  assign hold_waits = hold_valid && !dispose;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_checked <= 1'b0;
      desc_ready <= 1'b0;
      section_count <= '0;
    end else begin
      hold_valid <= take || hold_waits;
      hold_checked <= hold_waits;
      desc_ready <= time_valid && !port_strobe && !desc_ready && !hold_waits;
      if (dispose) begin
        section_count[hold_ru] <= section_count[hold_ru] + 12'd1;
      end
    end
  end

  // release conditions
  // a section whose symbol has not ended lies 0 to 7 symbols ahead, so three bits give its distance
  logic [QUEUES-1:0] head_due_now;
  logic [QUEUES-1:0] cplane_due_now;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_due
    logic [2:0] head_distance;
    logic [2:0] cplane_distance;

    assign head_distance = head_mark[queue].symbol[2:0] - release_count[2:0];
    assign cplane_distance = cplane_tag[queue].mark.symbol[2:0] - release_count[2:0];
    assign head_due_now[queue] = time_valid && (linked[queue] != '0)
                              && (head_mark[queue].past || head_mark[queue].late || head_mark[queue].dropped
                                  || ({1'b0, head_distance} <= up_reach[queue / 2]));
    assign cplane_due_now[queue] = time_valid && (cplane_pending[queue] != '0)
                                && (cplane_tag[queue].mark.past || cplane_tag[queue].mark.dropped
                                    || ({1'b0, cplane_distance} <= cp_reach[queue / 2]));
  end

  always_ff @(posedge clk) begin
    head_due <= head_due_now;
    cplane_due <= cplane_due_now;
  end

  // selection, lowest radio unit first
  logic [1:0][1:0] cplane_pick;
  logic [1:0][1:0] uplane_pick;
  logic [1:0]      cplane_select;
  logic [1:0]      uplane_select;

  for (genvar lane = 0; lane < 2; lane++) begin : g_select
    logic [3:0] cplane_wanted;
    logic [3:0] uplane_wanted;
    logic [1:0] cplane_first;
    logic [1:0] uplane_first;

    for (genvar ru = 0; ru < 4; ru++) begin : g_ru
      assign cplane_wanted[ru] = cplane_due[ru * 2 + lane] && (cplane_pending[ru * 2 + lane] != '0);

      // a U-plane release may go out with its own C-plane release
      assign uplane_wanted[ru] = head_due[ru * 2 + lane] && (linked[ru * 2 + lane] != '0)
                              && ((linked[ru * 2 + lane] != cplane_pending[ru * 2 + lane])
                                  || (cplane_select[lane] && (cplane_first == 2'(ru))));
    end

    always_comb begin
      cplane_first = '0;
      uplane_first = '0;
      for (int ru = 3; ru >= 0; ru--) begin
        if (cplane_wanted[ru]) begin
          cplane_first = 2'(ru);
        end
        if (uplane_wanted[ru]) begin
          uplane_first = 2'(ru);
        end
      end
    end

    assign cplane_pick[lane] = cplane_first;
    assign uplane_pick[lane] = uplane_first;
    assign cplane_select[lane] = time_valid && !stream_busy[lane * 2] && (cplane_wanted != '0);

    // a C-plane release is due or on its way, so the framer holds its next U-plane header
    assign cr_pending[lane] = (cplane_wanted != '0) || stream_busy[lane * 2];
    assign uplane_select[lane] = time_valid && !stream_busy[lane * 2 + 1] && (uplane_wanted != '0);
  end

  // read slots rotate over the four streams
  logic [STREAMS-1:0] reading;
  logic [STREAMS-1:0] entry_shared;

  // the read of the next slot is decided a cycle ahead, to keep the slot mux off the read path.
  // Valid time is applied where the read is used, because a strobe that restarts the time
  // conversion is only known late in its cycle
  logic [1:0] next_slot;
  logic       read_go;
  logic       read_go_next;

  assign next_slot = read_slot + 2'd1;
  assign read_go_next = !declare[next_slot[1]]
                     && (stream_select[next_slot]
                         || (stream_busy[next_slot] && (!stream_read[next_slot] || stream_stale[next_slot])));
  assign read_index_next = stream_select[next_slot] ? pick_index[next_slot] : stream_index[next_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_go <= 1'b0;
    end else begin
      read_slot <= next_slot;
      read_go <= read_go_next;
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      reading[stream] = read_go && time_valid && (read_slot == 2'(stream));
    end
  end

  // a U-plane entry stays until its C-plane read is done, since taking it frees the entry
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream % 2 == 1) begin
        entry_shared[stream] = stream_busy[stream - 1] && !stream_read[stream - 1] && !reading[stream - 1]
                            && (stream_index[stream - 1] == stream_index[stream]);
      end else begin
        entry_shared[stream] = 1'b0;
      end
    end
  end

  // per-queue events
  logic [QUEUES-1:0] append;
  logic [QUEUES-1:0] cplane_taken;
  logic [QUEUES-1:0] uplane_taken;
  logic [QUEUES-1:0] cplane_advance;
  logic [QUEUES-1:0] head_advance;
  logic [QUEUES-1:0] flushed;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      append[queue] = store && (hold_queue == 3'(queue));
      cplane_taken[queue] = cplane_select[queue % 2] && (cplane_pick[queue % 2] == 2'(queue / 2));
      uplane_taken[queue] = uplane_select[queue % 2] && (uplane_pick[queue % 2] == 2'(queue / 2));
      cplane_advance[queue] = reading[(queue % 2) * 2] && !stream_read[(queue % 2) * 2]
                           && stream_more[(queue % 2) * 2] && (stream_ru[(queue % 2) * 2] == 2'(queue / 2));
      head_advance[queue] = reading[(queue % 2) * 2 + 1] && !stream_read[(queue % 2) * 2 + 1]
                         && stream_more[(queue % 2) * 2 + 1] && (stream_ru[(queue % 2) * 2 + 1] == 2'(queue / 2));
      flushed[queue] = declare[queue % 2];
    end
  end

  // queue counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linked <= '0;
      cplane_pending <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (flushed[queue]) begin
          linked[queue] <= '0;
          cplane_pending[queue] <= '0;
        end else begin
          linked[queue] <= linked[queue] + {5'd0, append[queue]} - {5'd0, uplane_taken[queue]};
          cplane_pending[queue] <= cplane_pending[queue] + {5'd0, append[queue]} - {5'd0, cplane_taken[queue]};
        end
      end
    end
  end

  // queue pointers
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic  head_load;
    logic  cplane_load;
    logic  tail_clk;
    logic  head_clk;
    logic  cplane_clk;
    link_t head_link;
    link_t cplane_link;
    mark_t head_next;
    tag_t  cplane_next_tag;

    assign head_load = append[queue] && (linked[queue] == '0);
    assign cplane_load = append[queue] && (cplane_pending[queue] == '0);

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (append[queue]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load || head_advance[queue] || strobe || restart),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    clock_gate u_cplane_gate (
      .clk         (clk),
      .enable      (cplane_load || cplane_advance[queue] || strobe || restart),
      .test_enable (scan_en),
      .gated_clk   (cplane_clk)
    );

    logic [5:0] tail_word;

    always_ff @(posedge tail_clk) begin
      tail_word <= free_index;
    end

    assign tail[queue] = tail_word;

    assign head_link = head_load ? write_link : read_link;
    assign cplane_link = cplane_load ? write_link : read_link;
    assign head_next = (head_load || head_advance[queue]) ? head_link.tag.mark : head_mark[queue];
    assign cplane_next_tag = (cplane_load || cplane_advance[queue]) ? cplane_link.tag : cplane_tag[queue];

    // the U-plane head never uses its fields, so they are not kept
    logic [5:0] head_word;
    mark_t      head_mark_word;
    logic [5:0] cplane_word;
    tag_t       cplane_tag_word;

    always_ff @(posedge head_clk) begin
      if (head_load || head_advance[queue]) begin
        head_word <= head_link.next;
      end
      head_mark_word <= mark_step(head_next, strobe, restart, release_count[7:0]);
    end

    always_ff @(posedge cplane_clk) begin
      if (cplane_load || cplane_advance[queue]) begin
        cplane_word <= cplane_link.next;
      end
      cplane_tag_word <= tag_step(cplane_next_tag, strobe, restart, release_count[7:0], fields_now);
    end

    assign head[queue] = head_word;
    assign head_mark[queue] = head_mark_word;
    assign cplane_next[queue] = cplane_word;
    assign cplane_tag[queue] = cplane_tag_word;
  end

  // stream control
  logic [STREAMS-1:0] stream_flush;
  logic [STREAMS-1:0] stream_due;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_select[stream] = (stream % 2 == 1) ? uplane_select[stream / 2] : cplane_select[stream / 2];
      stream_flush[stream] = declare[stream / 2];
      stream_due[stream] = !stream_valid[stream] && (stream_age[stream] == 2'd3)
                        && ((stream_read[stream] && !stream_stale[stream]) || reading[stream])
                        && !entry_shared[stream];
    end
  end

  // A U-plane release whose symbol has started is dropped as late, and one that a restart left
  // outside the window is dropped and counted with the window drops, unless it was late first. At most one is dropped a
  // cycle, lane 0 first, so that each counter gains one at most from here.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_shown[stream] = stream_valid[stream] && time_valid;
      if (stream % 2 == 1) begin
        stream_drop[stream] = stream_mark[stream].dropped || stream_mark[stream].past || stream_mark[stream].late
                           || (stream_mark[stream].symbol[2:0] == release_count[2:0]);
      end else begin
        stream_drop[stream] = stream_mark[stream].dropped;
      end
      stream_offer[stream] = stream_shown[stream] && !stream_drop[stream];
    end
    stream_discard = stream_shown & stream_drop;
    stream_discard[3] = stream_discard[3] && !stream_discard[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_busy <= '0;
      stream_read <= '0;
      stream_valid <= '0;
      stream_stale <= '0;
      stream_age <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream_flush[stream] || stream_taken[stream]) begin
          stream_busy[stream] <= 1'b0;
          stream_valid[stream] <= 1'b0;
        end else if (stream_select[stream]) begin
          stream_busy[stream] <= 1'b1;
          stream_read[stream] <= 1'b0;
          stream_stale[stream] <= 1'b0;
          stream_age[stream] <= '0;
        end else if (restart) begin
          // the release was made under the old count, so it is withdrawn and read again. A
          // stream that has not read its entry yet reads it whole, so it is not stale
          stream_valid[stream] <= 1'b0;
          stream_stale[stream] <= stream_busy[stream] && stream_read[stream];
        end else if (stream_busy[stream]) begin
          if (reading[stream]) begin
            stream_read[stream] <= 1'b1;
            stream_stale[stream] <= 1'b0;
          end
          if (stream_age[stream] != 2'd3) begin
            stream_age[stream] <= stream_age[stream] + 2'd1;
          end
          if (stream_due[stream]) begin
            stream_valid[stream] <= 1'b1;
          end
        end
      end
    end
  end

  // candidate of the chosen radio unit
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream % 2 == 1) begin
        pick_ru[stream] = uplane_pick[stream / 2];
        pick_index[stream] = head[{uplane_pick[stream / 2], 1'(stream / 2)}];
        pick_tag[stream] = {head_mark[{uplane_pick[stream / 2], 1'(stream / 2)}], 17'd0};
        pick_more[stream] = (linked[{uplane_pick[stream / 2], 1'(stream / 2)}] > 6'd1)
                         || append[{uplane_pick[stream / 2], 1'(stream / 2)}];
      end else begin
        pick_ru[stream] = cplane_pick[stream / 2];
        pick_index[stream] = cplane_next[{cplane_pick[stream / 2], 1'(stream / 2)}];
        pick_tag[stream] = cplane_tag[{cplane_pick[stream / 2], 1'(stream / 2)}];
        pick_more[stream] = (cplane_pending[{cplane_pick[stream / 2], 1'(stream / 2)}] > 6'd1)
                         || append[{cplane_pick[stream / 2], 1'(stream / 2)}];
      end
    end
  end

  // time fields of the section's own symbol: captured once it has ended, otherwise the
  // current ones moved on by the distance
  logic [2:0] read_symbol;
  logic       read_past;
  fields_t    read_fields;
  logic [2:0] read_distance;
  logic [4:0] symbol_sum;
  logic [3:0] section_symbol;
  logic [4:0] section_slot;
  logic [7:0] section_frame;
  fields_t    section_fields;

  assign read_symbol = stream_mark[read_slot].symbol[2:0];
  assign read_past = stream_mark[read_slot].past;
  assign read_fields = stream_fields[read_slot[1]];
  assign read_distance = read_symbol - release_count[2:0];
  assign symbol_sum = {1'b0, symbol_id} + {2'd0, read_distance};

  always_comb begin
    section_slot = slot_index;
    section_frame = frame_id;
    if (symbol_sum >= 5'd14) begin
      section_symbol = 4'(symbol_sum - 5'd14);
      if (slot_index == 5'd19) begin
        section_slot = '0;
        section_frame = frame_id + 8'd1;
      end else begin
        section_slot = slot_index + 5'd1;
      end
    end else begin
      section_symbol = symbol_sum[3:0];
    end
  end

  // a U-plane release never reads with its symbol ended, since it is dropped first
  assign section_fields = (read_past && !read_slot[0]) ? read_fields
                                        : {section_frame, section_slot, section_symbol};

  // released sections
  typedef struct packed {
    logic [1:0]  ru;
    logic [1:0]  layer_high;
    logic [15:0] eaxc;
    logic [8:0]  start;
    logic [7:0]  count;
    logic [1:0]  width;
    logic [8:0]  ksym;
    logic [7:0]  frame_id;
    logic [3:0]  subframe_id;
    logic        slot_id;
    logic [3:0]  symbol_id;
    logic [11:0] section_id;
  } release_t;

  release_t fresh;

  always_comb begin
    fresh.ru = stream_ru[read_slot];
    fresh.layer_high = read_entry.layer_high;
    fresh.eaxc = read_entry.eaxc;
    fresh.start = read_entry.start;
    fresh.count = read_entry.count;
    fresh.width = read_entry.width;
    fresh.ksym = release_count + {6'd0, read_distance};
    fresh.frame_id = section_fields.frame_id;
    fresh.subframe_id = section_fields.slot_index[4:1];
    fresh.slot_id = section_fields.slot_index[0];
    fresh.symbol_id = section_fields.symbol_id;
    fresh.section_id = read_entry.section_id;
  end

  release_t [STREAMS-1:0]  released;
  logic [1:0][14:0]        released_beam;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic       select_clk;
    logic       release_clk;
    logic [1:0] ru_word;
    logic [5:0] index_word;
    logic       more_word;
    logic       tag_clk;
    release_t   release_word;

    clock_gate u_select_gate (
      .clk         (clk),
      .enable      (stream_select[stream]),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    clock_gate u_release_gate (
      .clk         (clk),
      .enable      (reading[stream]),
      .test_enable (scan_en),
      .gated_clk   (release_clk)
    );

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (stream_select[stream] || strobe || restart),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge select_clk) begin
      ru_word <= pick_ru[stream];
      index_word <= pick_index[stream];
      more_word <= pick_more[stream];
    end

    mark_t mark_word;

    always_ff @(posedge tag_clk) begin
      mark_word <= mark_step(stream_select[stream] ? pick_tag[stream].mark : stream_mark[stream],
                             strobe, restart, release_count[7:0]);
    end

    assign stream_mark[stream] = mark_word;

    // a U-plane release whose symbol has ended is dropped, so it keeps no fields
    if (stream % 2 == 0) begin : g_fields
      fields_t fields_word;
      tag_t    tag_held;

      assign tag_held = stream_select[stream] ? pick_tag[stream] : {stream_mark[stream], fields_word};

      always_ff @(posedge tag_clk) begin
        if (!restart && ends(tag_held.mark.symbol[2:0], tag_held.mark.past, strobe, release_count[2:0])) begin
          fields_word <= fields_now;
        end else begin
          fields_word <= tag_held.fields;
        end
      end

      assign stream_fields[stream / 2] = fields_word;
    end

    // a read after a restart renews only the time, because a C-plane release may outlive its entry
    always_ff @(posedge release_clk) begin
      if (stream_stale[stream]) begin
        release_word.ksym <= fresh.ksym;
        release_word.frame_id <= fresh.frame_id;
        release_word.subframe_id <= fresh.subframe_id;
        release_word.slot_id <= fresh.slot_id;
        release_word.symbol_id <= fresh.symbol_id;
      end else begin
        release_word <= fresh;
      end
    end

    assign stream_ru[stream] = ru_word;
    assign stream_index[stream] = index_word;
    assign stream_more[stream] = more_word;
    assign released[stream] = release_word;

    // only the C-plane message carries the beam
    if (stream % 2 == 0) begin : g_beam
      logic [14:0] beam_word;

      always_ff @(posedge release_clk) begin
        if (!stream_stale[stream]) begin
          beam_word <= read_entry.beam;
        end
      end

      assign released_beam[stream / 2] = beam_word;
    end
  end

  function automatic section_t section_of(release_t word, logic [14:0] beam, logic lane);
    section_t section;
    section.ru = word.ru;
    section.layer = {word.layer_high, lane};
    section.eaxc = word.eaxc;
    section.start = word.start;
    section.count = (word.count == '0) ? 9'd273 : {1'b0, word.count};
    section.beam = beam;
    section.width = word.width;
    section.ksym = word.ksym;
    section.frame_id = word.frame_id;
    section.subframe_id = word.subframe_id;
    section.slot_id = word.slot_id;
    section.symbol_id = word.symbol_id;
    section.section_id = word.section_id;
    return section;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      cr_section[lane] = section_of(released[lane * 2], released_beam[lane], 1'(lane));
      ur_section[lane] = section_of(released[lane * 2 + 1], '0, 1'(lane));
    end
  end

  assign cr_valid = {stream_offer[2], stream_offer[0]};
  assign ur_valid = {stream_offer[3], stream_offer[1]};

  // counters; a flush counts the sections of the lane still in the store
  logic [1:0][6:0] lane_fill;
  logic [1:0][6:0] flush_amount;
  logic [6:0]      flush_debt;
  logic [1:0]      flush_now;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      flush_amount[lane] = lane_fill[lane] - {6'd0, stream_taken[lane * 2 + 1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_fill <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (declare[lane]) begin
          lane_fill[lane] <= '0;
        end else begin
          lane_fill[lane] <= lane_fill[lane] + {6'd0, store && (hold_lane == 1'(lane))} - {6'd0, stream_taken[lane * 2 + 1]};
        end
      end
    end
  end

  assign flush_now = (flush_debt > 7'd3) ? 2'd3 : flush_debt[1:0];

  logic late_discard;
  logic window_discard;

  logic [STREAMS-1:0] window_only;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      window_only[stream] = stream_mark[stream].dropped && !stream_mark[stream].late;
    end
  end

  assign late_discard = (stream_discard[1] && !window_only[1]) || (stream_discard[3] && !window_only[3]);
  assign window_discard = (stream_discard[1] && window_only[1]) || (stream_discard[3] && window_only[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_debt <= '0;
      flush_inc <= '0;
      drop_invalid_inc <= '0;
      drop_window_inc <= '0;
      drop_late_inc <= 1'b0;
    end else begin
      flush_debt <= flush_debt - {5'd0, flush_now}
                  + (declare[0] ? flush_amount[0] : 7'd0)
                  + (declare[1] ? flush_amount[1] : 7'd0)
                  + {6'd0, discard};
      flush_inc <= flush_now;
      drop_invalid_inc <= {1'b0, drop_invalid};
      drop_window_inc <= {1'b0, drop_window} + {1'b0, window_discard};
      drop_late_inc <= late_discard;
    end
  end

endmodule

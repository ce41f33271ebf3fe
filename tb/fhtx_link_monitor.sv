`timescale 1ns/1ps

module fhtx_link_monitor #(
  parameter int LINK = 0
) (
  input logic clk,
  input logic rst_n,
  input longint cycle,
  input logic checking,
  input logic [255:0] tdata,
  input logic [31:0] tkeep,
  input logic tlast,
  input logic tvalid,
  input logic tready
);

  localparam int BYTES_MAX = 1 << 22;
  localparam int PACKET_MAX = 16384;
  localparam int PLANE_U = 0;
  localparam int PLANE_C = 1;
  localparam int FLAG_OPTIONAL = 1;
  localparam int FLAG_ZERO_PRB = 2;
  localparam int FLAG_LATENCY = 4;
  localparam int FLAG_SYMBOL = 8;
  localparam int FLAG_CPLANE_BOUND = 16;
  localparam int CPLANE_WAIT = 256;
  localparam int RESYNC_WINDOW = 8;

  typedef struct {
    int plane;
    int flags;
    longint release_cycle;
    logic [31:0] symbol;
    int offset;
    int length;
    int prbs;
    int width;
    bit seen;
    longint first_beat;
    longint data_beat;
    longint last_beat;
  } message_t;

  message_t messages[$];
  int plane_list[2][$];
  int plane_next[2] = '{0, 0};
  logic [7:0] expected [BYTES_MAX];
  logic [63:0] descriptors[$];

  logic [7:0] packet [PACKET_MAX];
  int packet_length = 0;
  longint packet_first = 0;
  longint packet_data = 0;
  int packet_bubbles = 0;

  bit closed = 0;
  bit verbose = 0;
  int errors = 0;
  int packets = 0;
  int gaps = 0;
  int cplane_bound_count = 0;
  longint cplane_wait_max = 0;

  // latency records of flag-4 messages
  int latency_values[$];
  int latency_banks[$];

  logic stalled = 1'b0;
  logic [255:0] held_data = '0;
  logic [31:0] held_keep = '0;
  logic held_last = 1'b0;
  logic rst_n_previous = 1'b0;

  initial verbose = $test$plusargs("verbose");

  function automatic int prb_bytes(input int width);
    case (width)
      8: return 25;
      9: return 28;
      12: return 37;
      default: return 0;
    endcase
  endfunction

  function automatic string plane_name(input int plane);
    return plane == PLANE_C ? "C" : "U";
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR link %0d cycle %0d: %s", LINK, cycle, text);
  endtask

  task automatic add_descriptor(input logic [63:0] descriptor);
    descriptors.push_back(descriptor);
  endtask

  // expected messages and their bytes
  task automatic load(input string folder);
    string path;
    string line;
    string plane;
    int fd;
    int count;
    int last_byte;
    message_t message;

    path = $sformatf("%s/msgs%0d.txt", folder, LINK);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    last_byte = 0;
    while ($fgets(line, fd) > 0) begin
      message = '{default: 0};
      count = $sscanf(line, "%s %d %d %h %d %d %d %d", plane, message.flags, message.release_cycle, message.symbol,
                      message.offset, message.length, message.prbs, message.width);
      if (count <= 0) continue;
      if (count != 8 || (plane != "U" && plane != "C")) begin
        fail($sformatf("%s: cannot read line '%s'", path, line));
        continue;
      end
      message.plane = plane == "C" ? PLANE_C : PLANE_U;
      if (message.plane == PLANE_U && message.length != 32 + message.prbs * prb_bytes(message.width)) begin
        fail($sformatf("%s: U-plane length %0d does not fit %0d PRBs of width %0d", path, message.length, message.prbs,
                       message.width));
      end
      if (message.offset + message.length > last_byte) last_byte = message.offset + message.length;
      plane_list[message.plane].push_back(messages.size());
      messages.push_back(message);
    end
    $fclose(fd);

    if (last_byte > BYTES_MAX) begin
      fail($sformatf("%s holds %0d bytes, more than the bench's %0d", path, last_byte, BYTES_MAX));
    end else if (last_byte > 0) begin
      $readmemh($sformatf("%s/bytes%0d.hex", folder, LINK), expected, 0, last_byte - 1);
    end
    $display("link %0d: %0d U-plane and %0d C-plane messages expected", LINK, plane_list[PLANE_U].size(),
             plane_list[PLANE_C].size());
  endtask

  // packet against one message
  function automatic bit fits(input int index, input bit prefix);
    int base;
    int size;
    int start;
    int i;
    int j;
    bit zero;

    if (prefix ? packet_length > messages[index].length : packet_length != messages[index].length) return 0;
    base = messages[index].offset;
    size = prb_bytes(messages[index].width);
    i = 0;
    while (i < packet_length) begin
      if (packet[i] != expected[base + i]) begin
        if (!(messages[index].flags & FLAG_ZERO_PRB) || messages[index].plane != PLANE_U || i < 32 || size == 0) return 0;
        start = 32 + (i - 32) / size * size;
        zero = 1;
        for (j = start; j < start + size && j < packet_length; j++) begin
          if (packet[j] != 8'h00) zero = 0;
        end
        if (!zero) return 0;
        i = start + size;
      end else begin
        i++;
      end
    end
    return 1;
  endfunction

  // matching message, skipping only optional ones
  function automatic int find(input int plane, input bit prefix);
    int j;
    int index;

    for (j = plane_next[plane]; j < plane_list[plane].size(); j++) begin
      index = plane_list[plane][j];
      if (fits(index, prefix) && (!prefix || (messages[index].flags & FLAG_OPTIONAL))) return j;
      if (!(messages[index].flags & FLAG_OPTIONAL)) return -1;
    end
    return -1;
  endfunction

  // A packet that fits a later message shows that the messages before it were lost. Each of them is an error, and the
  // packets after it are matched from there, so one fault does not hide the next.
  function automatic int find_later(input int plane);
    int index;

    for (int j = plane_next[plane] + 1; j < plane_list[plane].size() && j <= plane_next[plane] + RESYNC_WINDOW; j++) begin
      index = plane_list[plane][j];
      if (fits(index, 0)) return j;
    end
    return -1;
  endfunction

  // eAxC and sectionId of the packet against those of a message
  function automatic bit same_section(input int index);
    int base;
    int at;

    base = messages[index].offset;
    at = messages[index].plane == PLANE_C ? 30 : 26;
    if (packet_length < at + 2) return 0;
    return packet[18] == expected[base + 18] && packet[19] == expected[base + 19] && packet[at] == expected[base + at]
           && packet[at + 1][7:4] == expected[base + at + 1][7:4];
  endfunction

  function automatic int first_difference(input int index);
    int i;

    for (i = 0; i < packet_length && i < messages[index].length; i++) begin
      if (packet[i] != expected[messages[index].offset + i]) return i;
    end
    return i;
  endfunction

  // bank of a one-PRB section
  function automatic int section_bank(input int index);
    int base;
    int start;
    int layer;
    logic [15:0] eaxc;
    logic [63:0] descriptor;

    base = messages[index].offset;
    eaxc = {expected[base + 18], expected[base + 19]};
    start = {expected[base + 27][1:0], expected[base + 28]};
    layer = -1;
    foreach (descriptors[i]) begin
      descriptor = descriptors[i];
      if (descriptor[50:35] == eaxc && descriptor[61:54] == messages[index].symbol[7:0] && descriptor[34:26] == start
          && descriptor[25:17] == 1 && descriptor[51] == LINK[0]) begin
        if (layer >= 0 && layer != descriptor[53:51]) return -1;
        layer = descriptor[53:51];
      end
    end
    if (layer < 0) return -1;
    return (layer + start) % 8;
  endfunction

  // header fields for messages
  function automatic string header_text(input logic [7:0] header [38], input int length);
    string text;

    text = $sformatf("%s dst ..%02h eAxC %02h%02h seq %0d frame %0d subframe %0d slot %0d symbol %0d", header[15] == 8'h02 ? "C" : "U",
                     header[5], header[18], header[19], header[20], header[23], header[24][7:4], {header[24][3:0], header[25][7:6]},
                     header[25][5:0]);
    if (header[15] == 8'h02) begin
      text = {text, $sformatf(" section %0d start %0d count %0d beam %0d", {header[30], header[31][7:4]},
                              {header[31][1:0], header[32]}, header[33], {header[36][6:0], header[37]})};
    end else begin
      text = {text, $sformatf(" section %0d start %0d count %0d width %0d", {header[26], header[27][7:4]},
                              {header[27][1:0], header[28]}, header[29], header[30][7:4])};
    end
    return {text, $sformatf(", %0d bytes", length)};
  endfunction

  function automatic string received_text();
    logic [7:0] header [38];

    for (int i = 0; i < 38; i++) header[i] = i < packet_length ? packet[i] : 8'h00;
    return header_text(header, packet_length);
  endfunction

  function automatic string expected_text(input int index);
    logic [7:0] header [38];

    for (int i = 0; i < 38; i++) header[i] = i < messages[index].length ? expected[messages[index].offset + i] : 8'h00;
    return header_text(header, messages[index].length);
  endfunction

  task automatic report_mismatch(input int plane);
    int index;
    int at;

    if (plane_next[plane] >= plane_list[plane].size()) begin
      fail($sformatf("unexpected %s-plane packet beyond the %0d expected: %s", plane_name(plane), plane_list[plane].size(),
                     received_text()));
      return;
    end
    index = plane_list[plane][plane_next[plane]];
    at = first_difference(index);
    fail($sformatf("%s-plane packet %0d (symbol %h, release %0d) mismatch: %0d bytes received, %0d expected, first difference at byte %0d (got %02h, expected %02h)",
                   plane_name(plane), plane_next[plane], messages[index].symbol, messages[index].release_cycle,
                   packet_length, messages[index].length, at, at < packet_length ? packet[at] : 8'h00,
                   at < messages[index].length ? expected[messages[index].offset + at] : 8'h00));
    $display("  received %s", received_text());
    $display("  expected %s", expected_text(index));

    // a packet of another section is taken as an extra one, and the expected message is still awaited
    if (same_section(index)) plane_next[plane]++;
    else $display("  taken as an extra packet");
  endtask

  task automatic skip_lost(input int plane, input int position);
    int index;

    for (int j = plane_next[plane]; j < position; j++) begin
      index = plane_list[plane][j];
      if (!(messages[index].flags & FLAG_OPTIONAL)) begin
        fail($sformatf("%s-plane message %0d (symbol %h, release %0d) never received, message %0d came instead",
                       plane_name(plane), j, messages[index].symbol, messages[index].release_cycle, position));
        $display("  missing  %s", expected_text(index));
      end
    end
  endtask

  task automatic accept(input int plane, input int position);
    int index;
    int latency;
    int bank;

    index = plane_list[plane][position];
    plane_next[plane] = position + 1;
    messages[index].seen = 1;
    messages[index].first_beat = packet_first;
    messages[index].data_beat = packet_data;
    messages[index].last_beat = cycle;
    if (packet_first < messages[index].release_cycle) begin
      fail($sformatf("%s-plane packet %0d (symbol %h) began at cycle %0d, before its release at %0d", plane_name(plane),
                     position, messages[index].symbol, packet_first, messages[index].release_cycle));
    end

    // a C-plane message that waited longer was held back before its release, for example at the descriptor port
    if (plane == PLANE_C && (messages[index].flags & FLAG_CPLANE_BOUND)) begin
      cplane_bound_count++;
      if (packet_first - messages[index].release_cycle > cplane_wait_max) begin
        cplane_wait_max = packet_first - messages[index].release_cycle;
      end
      if (packet_first > messages[index].release_cycle + CPLANE_WAIT) begin
        fail($sformatf("C-plane packet %0d (symbol %h) began at cycle %0d, more than %0d cycles after its release at %0d",
                       position, messages[index].symbol, packet_first, CPLANE_WAIT, messages[index].release_cycle));
      end
    end

    // Only the workload's packets are held to this, because a PRB that is not yet written stalls a packet in other runs.
    if (plane == PLANE_U && (messages[index].flags & FLAG_SYMBOL) && messages[index].width == 12 && packet_bubbles > 0) begin
      fail($sformatf("U-plane packet %0d (symbol %h) at 12 bits had %0d cycles with tvalid low while tready was high",
                     position, messages[index].symbol, packet_bubbles));
    end

    if (plane == PLANE_U && (messages[index].flags & FLAG_LATENCY)) begin
      // idle path outside the read latency, from the plan (Read latency): 11 cycles from
      // release to the request register and 3 from the lane register to the beat
      latency = int'(packet_data - messages[index].release_cycle - 14);
      bank = messages[index].prbs == 1 ? section_bank(index) : -1;
      latency_values.push_back(latency);
      latency_banks.push_back(bank);
      if (bank >= 0) begin
        $display("link %0d symbol %h: release %0d, first beat %0d, first data beat %0d, read latency %0d, bank %0d", LINK,
                 messages[index].symbol, messages[index].release_cycle, packet_first, packet_data, latency, bank);
      end else begin
        $display("link %0d symbol %h: release %0d, first beat %0d, first data beat %0d, read latency %0d", LINK,
                 messages[index].symbol, messages[index].release_cycle, packet_first, packet_data, latency);
      end
    end
  endtask

  task automatic complete;
    int plane;
    int position;

    packets++;
    if (verbose) $display("link %0d cycle %0d: first beat %0d, %s", LINK, cycle, packet_first, received_text());
    if (packet_length < 16 || (packet[15] != 8'h00 && packet[15] != 8'h02)) begin
      fail($sformatf("packet of %0d bytes is neither U-plane nor C-plane", packet_length));
    end else begin
      plane = packet[15] == 8'h02 ? PLANE_C : PLANE_U;
      position = find(plane, 0);
      if (position < 0) begin
        position = find_later(plane);
        if (position >= 0) skip_lost(plane, position);
      end
      if (position >= 0) accept(plane, position);
      else report_mismatch(plane);
    end
    packet_length = 0;
  endtask

  // A packet cut off by a core reset, or still open at the end, must be the start of a message that may be missing.
  task automatic cut_off(input string reason);
    int plane;
    int position;

    if (packet_length >= 16 && (packet[15] == 8'h00 || packet[15] == 8'h02)) begin
      plane = packet[15] == 8'h02 ? PLANE_C : PLANE_U;
      position = find(plane, 1);
      if (position >= 0) begin
        $display("link %0d cycle %0d: %s-plane packet %0d cut off after %0d bytes (%s)", LINK, cycle, plane_name(plane),
                 position, packet_length, reason);
        plane_next[plane] = position + 1;
        packet_length = 0;
        return;
      end
    end
    fail($sformatf("packet cut off after %0d bytes (%s) is not the start of a message that may be missing", packet_length,
                   reason));
    packet_length = 0;
  endtask

  task automatic take_beat;
    int count;

    if ($isunknown(tkeep) || $isunknown(tlast)) fail("tkeep or tlast unknown in a valid beat");
    if (tlast) begin
      if (tkeep == 32'h0 || (tkeep & (tkeep + 32'h1)) != 32'h0) fail($sformatf("last beat with tkeep %h", tkeep));
    end else if (tkeep != 32'hffff_ffff) begin
      fail($sformatf("tkeep %h in a beat that is not the last", tkeep));
    end
    count = tlast ? $countones(tkeep) : 32;
    if (packet_length + count > PACKET_MAX) begin
      fail("packet longer than any message");
      packet_length = 0;
      return;
    end
    if (packet_length == 0) begin
      packet_first = cycle;
      packet_bubbles = 0;
    end
    if (packet_length == 32) packet_data = cycle;
    for (int i = 0; i < count; i++) begin
      packet[packet_length + i] = tdata[8 * i +: 8];
    end
    packet_length += count;
    if (tlast) complete();
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(tvalid) || $isunknown(tlast)) fail("tvalid or tlast unknown");

      // held beat
      if (stalled && rst_n && rst_n_previous) begin
        if (tvalid !== 1'b1 || tdata !== held_data || tkeep !== held_keep || tlast !== held_last) begin
          fail("beat changed or withdrawn while tready was low");
        end
      end
      stalled = tvalid && !tready;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;

      if (!closed) begin
        if (tvalid && tready) take_beat();
        else if (packet_length > 0 && !tvalid) begin
          gaps++;
          if (tready) packet_bubbles++;
        end
        if (!rst_n && packet_length > 0) cut_off("core reset");
      end
    end
    rst_n_previous = rst_n;
  end

  // end of run
  task automatic finish;
    int shown;
    int index;

    if (packet_length > 0) cut_off("end of the run");
    closed = 1;
    shown = 0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int j = plane_next[plane]; j < plane_list[plane].size(); j++) begin
        index = plane_list[plane][j];
        if (!(messages[index].flags & FLAG_OPTIONAL)) begin
          if (shown < 8) begin
            fail($sformatf("%s-plane message %0d (symbol %h, release %0d, %0d bytes) never received", plane_name(plane), j,
                           messages[index].symbol, messages[index].release_cycle, messages[index].length));
          end else begin
            errors++;
          end
          shown++;
        end
      end
    end
  endtask

  // span of the flag-8 messages
  task automatic symbol_span(inout longint first_release, inout longint last_beat, inout bit complete_span,
                             inout int count);
    foreach (messages[i]) begin
      if (messages[i].flags & FLAG_SYMBOL) begin
        count++;
        if (messages[i].release_cycle < first_release) first_release = messages[i].release_cycle;
        if (!messages[i].seen) complete_span = 0;
        else if (messages[i].last_beat > last_beat) last_beat = messages[i].last_beat;
      end
    end
  endtask

endmodule

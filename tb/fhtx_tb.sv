`timescale 1ns/1ps

module fhtx_tb;

  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 10000;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int AHB_WRITE = 0;
  localparam int AHB_READ = 1;
  localparam int AHB_READ_ERROR = 2;
  localparam int AHB_WRITE_ERROR = 3;
  localparam int CLOSING_STROBE = 10;
  localparam int READY_AFTER_RESET = 80;
  localparam int READY_SLACK = 10;
  localparam int CORE_RESET_MIN = 6;
  localparam int FABRIC_RESET_MIN = 2;
  localparam int GW_READY_AFTER_RESET = 5;
  localparam int CHECK_AFTER_RESET = 40;
  localparam logic [11:0] SYM_CYCLES_ADDRESS = 12'h004;
  localparam logic [31:0] SYM_CYCLES_DEFAULT = 32'd39456;

  typedef enum int {
    STROBE,
    TREADY,
    CORE_RESET,
    FABRIC_RESET,
    MARK,
    END
  } operation_t;

  typedef struct {
    longint cycle;
    operation_t operation;
    logic [31:0] value;
    int first;
    int second;
    string name;
  } event_t;

  typedef struct {
    longint cycle;
    logic [63:0] data;
  } descriptor_t;

  typedef struct {
    longint cycle;
    bit fixed_slot;
    int slot;
    logic [31:0] symbol;
    int offset;
    int count;
  } write_job_t;

  // clocks
  real period_ns = 0.9042;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // phase of the clk grid, for placing the minimum-width core reset
  realtime clk_rise = 0.0;
  realtime clk_step = 0.9042;

  always @(posedge clk) begin
    if (clk_rise > 0.0) clk_step = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  function automatic bit late_in_cycle(input realtime at);
    realtime phase;

    phase = at - clk_rise;
    while (phase >= clk_step) phase -= clk_step;
    return phase >= 0.6 * clk_step && phase <= 0.9 * clk_step;
  endfunction

  // hclk starts off the clk grid
  initial begin
    #0.3;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic gw_valid = 1'b0;
  logic gw_ready;
  logic [11:0] gw_slot = '0;
  logic [383:0] gw_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic sym_strobe = 1'b0;
  logic [31:0] sym_time = '0;
  logic [255:0] tx0_tdata;
  logic [31:0] tx0_tkeep;
  logic tx0_tlast;
  logic tx0_tvalid;
  logic tx0_tready = 1'b1;
  logic [255:0] tx1_tdata;
  logic [31:0] tx1_tkeep;
  logic tx1_tlast;
  logic tx1_tvalid;
  logic tx1_tready = 1'b1;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // single slave on the bus
  assign hready = hreadyout;

  fhtx dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .gw_valid(gw_valid),
    .gw_ready(gw_ready),
    .gw_slot(gw_slot),
    .gw_data(gw_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sym_strobe(sym_strobe),
    .sym_time(sym_time),
    .tx0_tdata(tx0_tdata),
    .tx0_tkeep(tx0_tkeep),
    .tx0_tlast(tx0_tlast),
    .tx0_tvalid(tx0_tvalid),
    .tx0_tready(tx0_tready),
    .tx1_tdata(tx1_tdata),
    .tx1_tkeep(tx1_tkeep),
    .tx1_tlast(tx1_tlast),
    .tx1_tvalid(tx1_tvalid),
    .tx1_tready(tx1_tready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // cycle count
  // The count changes on the falling edge, so every process that runs on a rising edge sees the number of that edge.
  longint cycle = -INITIAL_RESET_CYCLES;
  longint clk_edge;
  logic core_checking = 1'b0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  assign clk_edge = clk ? cycle : cycle - 1;

  // settled core
  // A write is held to OKAY only while the core has been out of reset for six hclk cycles, because core registers may
  // answer ERROR for up to four cycles after a core reset and the case format gives no response for writes.
  logic core_settled = 1'b0;
  int core_high_hclk = 0;

  always @(posedge hclk) begin
    if (!rst_n) core_high_hclk = 0;
    else if (core_high_hclk < 8) core_high_hclk++;
    core_settled = rst_n && core_high_hclk >= 6;
  end

  fhtx_link_monitor #(.LINK(0)) u_link0 (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .checking(core_checking),
    .tdata(tx0_tdata),
    .tkeep(tx0_tkeep),
    .tlast(tx0_tlast),
    .tvalid(tx0_tvalid),
    .tready(tx0_tready)
  );

  fhtx_link_monitor #(.LINK(1)) u_link1 (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .checking(core_checking),
    .tdata(tx1_tdata),
    .tkeep(tx1_tkeep),
    .tlast(tx1_tlast),
    .tvalid(tx1_tvalid),
    .tready(tx1_tready)
  );

  fhtx_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk_edge(clk_edge),
    .core_settled(core_settled),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // grid data
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;

    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [383:0] grid_prb(input logic [31:0] symbol, input int offset);
    logic [383:0] prb;
    logic [31:0] k;
    logic [31:0] layer;
    logic [31:0] index;
    logic [31:0] hash;
    logic [31:0] word;
    logic [15:0] value;
    int shift;
    bit saturated;

    k = symbol & 32'hfff;
    layer = offset / 273;
    index = offset % 273;
    hash = mix((k << 20) | (layer << 17) | (index << 8) | 32'hff);
    shift = int'(hash % 9);
    saturated = ((hash >> 8) & 32'hf) == 32'hf;
    prb = '0;
    for (int n = 0; n < 12; n++) begin
      for (int q = 0; q < 2; q++) begin
        word = mix((k << 20) | (layer << 17) | (index << 8) | (n << 1) | q);
        if (saturated) value = word[0] ? 16'h7fff : 16'h8000;
        else value = $signed(word[15:0]) >>> shift;
        prb[32 * n + 16 * q +: 16] = value;
      end
    end
    return prb;
  endfunction

  // bench state
  string test_name = "";
  string folder = "";
  int seed = 1;
  logic [31:0] random_state = 32'h1;
  event_t inputs[$];
  event_t points[$];
  int next_input = 0;
  int next_point = 0;
  descriptor_t descriptors[$];
  write_job_t jobs[$];
  int job = 0;
  int job_position = 0;
  int tready_mode[2] = '{1, 1};
  longint end_cycle = NEVER;
  int errors = 0;
  bit loaded = 0;
  bit ending = 0;
  bit counters_queued = 0;
  bit finished = 0;

  // core reset tracking
  int core_low_edges = 0;
  longint core_end = 0;
  bit strobe_since_reset = 0;
  bit desc_taken = 0;
  int core_hold = 0;
  int fabric_hold = 0;
  bit ready_since_reset = 0;
  bit minimum_pending = 0;
  bit minimum_reset = 0;
  realtime minimum_start = 0.0;

  // closing reset
  bit closing = 0;
  longint closing_start = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic int total_errors();
    return errors + u_link0.errors + u_link1.errors + u_ahb.errors;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int register_address(input string name);
    case (name)
      "ID": return 'h000;
      "SYM_CYCLES": return 'h004;
      "SRC_MAC_LO": return 'h008;
      "SRC_MAC_HI": return 'h00c;
      "STATUS": return 'h010;
      "DROP_INVALID": return 'h020;
      "DROP_WINDOW": return 'h024;
      "DROP_STALE": return 'h028;
      "DROP_LATE": return 'h02c;
      "ZERO_SECTIONS": return 'h030;
      "FLUSH": return 'h034;
      "WRITE_ORDER": return 'h038;
      default: begin
        for (int u = 0; u < 4; u++) begin
          if (name == $sformatf("RU%0d_DST_LO", u)) return 'h100 + 'h10 * u;
          if (name == $sformatf("RU%0d_DST_HI", u)) return 'h104 + 'h10 * u;
          if (name == $sformatf("RU%0d_CP_ADV", u)) return 'h108 + 'h10 * u;
          if (name == $sformatf("RU%0d_UP_ADV", u)) return 'h10c + 'h10 * u;
        end
        return -1;
      end
    endcase
  endfunction

  // case files
  task automatic load_events(input string path);
    string line;
    string operation;
    string name;
    int fd;
    int count;
    longint at;
    longint previous;
    logic [63:0] wide;
    logic [31:0] value;
    logic [31:0] mask;
    int first;
    int second;
    event_t item;
    descriptor_t descriptor;
    write_job_t write_job;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    previous = 0;
    while ($fgets(line, fd) > 0) begin
      count = $sscanf(line, "%d %s", at, operation);
      if (count <= 0) continue;
      if (count != 2) begin
        fail($sformatf("%s: cannot read line '%s'", path, line));
        continue;
      end
      if (at < previous) fail($sformatf("%s: cycle %0d out of order", path, at));
      previous = at;
      item = '{cycle: at, operation: END, value: 0, first: 0, second: 0, name: ""};
      case (operation)
        "STROBE": begin
          count = $sscanf(line, "%d %s %h", at, operation, value);
          item.operation = STROBE;
          item.value = value;
          inputs.push_back(item);
        end
        "DESC": begin
          count = $sscanf(line, "%d %s %h", at, operation, wide);
          descriptor.cycle = at;
          descriptor.data = wide;
          descriptors.push_back(descriptor);
          u_link0.add_descriptor(wide);
          u_link1.add_descriptor(wide);
        end
        "WRITE": begin
          count = $sscanf(line, "%d %s %h %d %d", at, operation, value, first, second);
          write_job = '{cycle: at, fixed_slot: 0, slot: 0, symbol: value, offset: first, count: second};
          jobs.push_back(write_job);
          count = count == 5 ? 3 : 0;
        end
        "SLOT": begin
          count = $sscanf(line, "%d %s %d %h %d", at, operation, first, value, second);
          write_job = '{cycle: at, fixed_slot: 1, slot: first, symbol: value, offset: second, count: 1};
          jobs.push_back(write_job);
          count = count == 5 ? 3 : 0;
        end
        "AHBW": begin
          count = $sscanf(line, "%d %s %h %h", at, operation, first, value);
          u_ahb.push(at, AHB_WRITE, 12'(first), value, 32'hffff_ffff, "");
          count = count == 4 ? 3 : 0;
        end
        "AHBR": begin
          count = $sscanf(line, "%d %s %h %h %h", at, operation, first, value, mask);
          u_ahb.push(at, AHB_READ, 12'(first), value, mask, "");
          count = count == 5 ? 3 : 0;
        end
        "AHBE": begin
          count = $sscanf(line, "%d %s %h", at, operation, first);
          u_ahb.push(at, AHB_READ_ERROR, 12'(first), 32'h0, 32'h0, "");
        end
        "TREADY": begin
          count = $sscanf(line, "%d %s %d %d", at, operation, first, second);
          item.operation = TREADY;
          item.first = first;
          item.second = second;
          inputs.push_back(item);
          count = count == 4 && first >= 0 && first <= 1 && second >= 0 && second <= 3 ? 3 : 0;
        end
        "CORE_RESET", "FABRIC_RESET": begin
          count = $sscanf(line, "%d %s %d", at, operation, first);
          item.operation = operation == "CORE_RESET" ? CORE_RESET : FABRIC_RESET;
          item.first = first;
          points.push_back(item);
          count = count == 3 && first > 0 ? 3 : 0;
        end
        "MARK": begin
          count = $sscanf(line, "%d %s %s", at, operation, name);
          item.operation = MARK;
          item.name = name;
          points.push_back(item);
        end
        "END": begin
          item.operation = END;
          points.push_back(item);
          if (end_cycle == NEVER) end_cycle = at;
          count = 3;
        end
        default: begin
          count = 0;
        end
      endcase
      if (count != 3) fail($sformatf("%s: cannot read line '%s'", path, line));
    end
    $fclose(fd);
    if (end_cycle == NEVER) fail($sformatf("%s has no END", path));
    $display("%s: %0d descriptors, %0d write jobs, END at cycle %0d", path, descriptors.size(), jobs.size(), end_cycle);
  endtask

  task automatic load_counters(input string path);
    string line;
    string word;
    string name;
    string text;
    int fd;
    int count;
    int address;
    logic [31:0] value;

    fd = $fopen(path, "r");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      count = $sscanf(line, "%s %s %s", word, name, text);
      if (count <= 0) continue;
      address = register_address(name);
      if (count != 3 || word != "COUNTER" || address < 0) begin
        fail($sformatf("%s: cannot read line '%s'", path, line));
        continue;
      end
      if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
        value = text.substr(2, text.len() - 1).atohex();
      end else begin
        value = text.atoi();
      end
      u_ahb.push(0, AHB_READ, 12'(address), value, 32'hffff_ffff, name);
    end
    $fclose(fd);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h2545_f491);
    if (random_state == 32'h0) random_state = 32'h1;
    if (test_name == "") begin
      fail("no +test=NAME given");
    end else begin
      folder = {"tests/cases/", test_name};
      $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
      load_events({folder, "/events.txt"});
      u_link0.load(folder);
      u_link1.load(folder);
    end
    loaded = 1;
  end

  // initial resets
  // The fabric leaves reset first, and the AHB master holds its first access until the core has settled, so the
  // configuration written at cycle 0 cannot meet an ERROR window.
  initial begin
    repeat (INITIAL_RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    #(hclk_period_ns / 4.0);
    hresetn = 1'b1;
  end

  // resets from the case
  event core_reset_start;
  event fabric_reset_start;

  always @(core_reset_start) begin
    if (core_hold == CORE_RESET_MIN && !closing) begin
      // The minimum-width reset starts 10 ps after an hclk edge late in a clk cycle, at which the bench offers a
      // SYM_CYCLES write. The fabric side then learns of the reset as late as it can, and the write raises its
      // request two hclk edges later, which the core must still see within its reset.
      minimum_pending = 1;
      do @(negedge hclk);
      while (!u_ahb.quiet(clk_edge + 16) || !late_in_cycle($realtime + hclk_period_ns / 2.0));
      u_ahb.insert(clk_edge, AHB_WRITE_ERROR, SYM_CYCLES_ADDRESS, 32'd3000, 32'hffff_ffff, "minimum core reset");
      @(posedge hclk);
      #0.01;
      rst_n = 1'b0;
      minimum_pending = 0;
      minimum_reset = 1;
      minimum_start = $realtime;
      #(CORE_RESET_MIN * clk_step);
      rst_n = 1'b1;
      $display("minimum core reset: rst_n low from %0.3f to %0.3f ns, %0d clk periods of %0.3f ns", minimum_start,
               $realtime, CORE_RESET_MIN, clk_step);
    end else begin
      #(period_ns / 4.0);
      rst_n = 1'b0;
      repeat (core_hold) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
    end
  end

  always @(fabric_reset_start) begin
    realtime start;

    #(period_ns / 4.0);
    hresetn = 1'b0;
    start = $realtime;
    #(fabric_hold * hclk_period_ns);
    hresetn = 1'b1;
    if (fabric_hold == FABRIC_RESET_MIN) begin
      $display("minimum fabric reset: hresetn low from %0.3f to %0.3f ns", start, $realtime);
    end
  end

  // ports closed in a reset
  // The ready outputs are checked from the fall of each reset on, because the next edge already clears the logic
  // behind them. tvalid is registered and is checked from that edge.
  bit core_watch = 0;
  bit fabric_watch = 0;

  always @(posedge rst_n) core_watch = 1;
  always @(posedge hresetn) fabric_watch = 1;

  always @(negedge rst_n) begin
    if (core_watch) begin
      #0.05;
      if (!rst_n && (gw_ready !== 1'b0 || desc_ready !== 1'b0)) begin
        fail($sformatf("gw_ready %b, desc_ready %b after rst_n fell", gw_ready, desc_ready));
      end
    end
  end

  always @(posedge clk) begin
    if (core_watch && !rst_n) begin
      if (gw_ready !== 1'b0 || desc_ready !== 1'b0) begin
        fail($sformatf("gw_ready %b, desc_ready %b at a clk edge with rst_n low", gw_ready, desc_ready));
      end
      #0.05;
      if (!rst_n && (tx0_tvalid !== 1'b0 || tx1_tvalid !== 1'b0)) begin
        fail($sformatf("tvalid %b %b after a clk edge with rst_n low", tx0_tvalid, tx1_tvalid));
      end
    end
  end

  always @(negedge hresetn) begin
    if (fabric_watch) begin
      #0.05;
      if (!hresetn && hreadyout !== 1'b0) fail($sformatf("hreadyout %b after hresetn fell", hreadyout));
    end
  end

  always @(posedge hclk) begin
    if (fabric_watch && !hresetn && hreadyout !== 1'b0) begin
      fail($sformatf("hreadyout %b at an hclk edge with hresetn low", hreadyout));
    end
  end

  task automatic write_target(output int slot, output logic [31:0] symbol, output int offset);
    write_job_t current;

    current = jobs[job];
    if (current.fixed_slot) begin
      slot = current.slot;
      symbol = current.symbol;
      offset = current.offset;
    end else begin
      symbol = current.symbol;
      offset = current.offset + job_position;
      while (offset >= 2184) begin
        offset -= 2184;
        symbol++;
      end
      slot = int'((64'd2184 * (symbol % 4096) + 64'(offset)) % 4096);
    end
  endtask

  task automatic finish_run;
    int latency_count;
    int latency_min;
    int latency_max;
    int bank_min[8];
    int bank_max[8];
    int bank_count[8];
    int value;
    int bank;
    longint first_release;
    longint last_beat;
    bit complete_span;
    int symbol_count;

    $display("link 0: %0d packets, %0d cycles with tvalid low inside a packet", u_link0.packets, u_link0.gaps);
    $display("link 1: %0d packets, %0d cycles with tvalid low inside a packet", u_link1.packets, u_link1.gaps);
    if (u_link0.cplane_bound_count + u_link1.cplane_bound_count > 0) begin
      $display("C-plane messages with a bound: %0d and %0d, first beat up to %0d and %0d cycles after the release",
               u_link0.cplane_bound_count, u_link1.cplane_bound_count, u_link0.cplane_wait_max, u_link1.cplane_wait_max);
    end

    // read latency
    latency_count = 0;
    latency_min = 0;
    latency_max = 0;
    for (int b = 0; b < 8; b++) begin
      bank_count[b] = 0;
      bank_min[b] = 0;
      bank_max[b] = 0;
    end
    for (int link = 0; link < 2; link++) begin
      for (int i = 0; i < (link == 0 ? u_link0.latency_values.size() : u_link1.latency_values.size()); i++) begin
        value = link == 0 ? u_link0.latency_values[i] : u_link1.latency_values[i];
        bank = link == 0 ? u_link0.latency_banks[i] : u_link1.latency_banks[i];
        if (latency_count == 0 || value < latency_min) latency_min = value;
        if (latency_count == 0 || value > latency_max) latency_max = value;
        latency_count++;
        if (bank >= 0) begin
          if (bank_count[bank] == 0 || value < bank_min[bank]) bank_min[bank] = value;
          if (bank_count[bank] == 0 || value > bank_max[bank]) bank_max[bank] = value;
          bank_count[bank]++;
        end
      end
    end
    if (latency_count > 0) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_count[b] > 0) begin
          $display("bank %0d: read latency %0d to %0d over %0d sections", b, bank_min[b], bank_max[b], bank_count[b]);
        end
      end
      $display("FIGURE read_latency_max %0d", latency_max);
      $display("FIGURE read_latency_min %0d", latency_min);

      // One L must hold for every flag-4 message, 7 cycles at 12 REs per cycle and 8 at 6.
      if (latency_min != latency_max) fail($sformatf("read latency varies from %0d to %0d", latency_min, latency_max));
      if (latency_min < 7 || latency_max > 8) fail($sformatf("read latency %0d to %0d, not 7 or 8", latency_min, latency_max));
    end

    // symbol figure
    // The count runs to the last beat on the link, later than the last PRB at the lane register, so it bounds the
    // symbol time from above.
    first_release = NEVER;
    last_beat = 0;
    complete_span = 1;
    symbol_count = 0;
    u_link0.symbol_span(first_release, last_beat, complete_span, symbol_count);
    u_link1.symbol_span(first_release, last_beat, complete_span, symbol_count);
    if (symbol_count > 0) begin
      if (complete_span) $display("FIGURE symbol_cycles %0d", last_beat - first_release);
      else fail("the symbol figure is incomplete");
    end

    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endtask

  task automatic abort;
    $display("stopped after %0d errors", total_errors());
    $display("BENCH FAIL");
    finished = 1;
    $finish;
  endtask

  // main loop: sample at the edge, then drive the inputs for the next edge
  always @(posedge clk) begin
    int slot;
    int offset;
    logic [31:0] symbol;
    logic [31:0] draw;
    bit strobe;
    event_t item;

    if (!finished) begin

      // reset state at this edge
      if (rst_n) begin
        if (core_low_edges > 0) begin
          core_end = cycle;
          strobe_since_reset = 0;
          ready_since_reset = 0;
          if (minimum_reset) begin
            u_ahb.insert(cycle + CHECK_AFTER_RESET, AHB_READ, SYM_CYCLES_ADDRESS, SYM_CYCLES_DEFAULT, 32'hffff_ffff,
                         "after the minimum core reset");
            minimum_reset = 0;
          end
        end
      end
      if (core_low_edges >= 3) core_checking = 1'b1;

      // control outputs, from the second edge after rst_n falls
      if (core_checking && ($isunknown(gw_ready) || $isunknown(desc_ready))) fail("gw_ready or desc_ready unknown");
      if (core_checking && (core_low_edges >= 1 || cycle == core_end + 1)) begin
        if (gw_ready !== 1'b0 || desc_ready !== 1'b0 || tx0_tvalid !== 1'b0 || tx1_tvalid !== 1'b0) begin
          fail($sformatf("gw_ready %b, desc_ready %b, tvalid %b %b in or just after a core reset", gw_ready, desc_ready,
                         tx0_tvalid, tx1_tvalid));
        end
      end
      if (core_checking && rst_n && desc_ready === 1'b1 && !strobe_since_reset) begin
        fail("desc_ready high before the first strobe after a core reset");
      end
      if (core_checking && rst_n && desc_ready === 1'b1 && cycle - core_end < READY_AFTER_RESET) begin
        fail($sformatf("desc_ready high %0d cycles after a core reset", cycle - core_end));
      end
      // gw_ready rises in the fourth cycle after the synchronizer releases the core, which is the fifth edge after
      // the first edge that samples rst_n high
      if (core_checking && rst_n && cycle - core_end < GW_READY_AFTER_RESET && gw_ready !== 1'b0) begin
        fail($sformatf("gw_ready %b %0d cycles after a core reset", gw_ready, cycle - core_end));
      end
      if (core_checking && rst_n && cycle - core_end == GW_READY_AFTER_RESET && gw_ready !== 1'b1) begin
        fail($sformatf("gw_ready %b %0d cycles after a core reset, not yet high", gw_ready, cycle - core_end));
      end

      // nothing is sent before the port has been ready for a descriptor
      if (core_checking && rst_n && !ready_since_reset && (tx0_tvalid !== 1'b0 || tx1_tvalid !== 1'b0)) begin
        fail($sformatf("tvalid %b %b after a core reset, before desc_ready was high", tx0_tvalid, tx1_tvalid));
      end
      if (rst_n && desc_ready === 1'b1) ready_since_reset = 1;
      if (core_checking && desc_taken && desc_ready !== 1'b0) fail("desc_ready high in the cycle after a descriptor was taken");
      if (rst_n && sym_strobe) strobe_since_reset = 1;
      if (rst_n) core_low_edges = 0;
      else core_low_edges++;

      // handshakes at this edge
      desc_taken = desc_valid && desc_ready;
      if (desc_taken) void'(descriptors.pop_front());
      if (gw_valid && gw_ready) begin
        job_position++;
        if (job_position == jobs[job].count) begin
          job++;
          job_position = 0;
        end
      end

      // time points at this edge
      while (loaded && next_point < points.size() && points[next_point].cycle <= cycle) begin
        item = points[next_point];
        next_point++;
        case (item.operation)
          CORE_RESET: begin
            core_hold = item.first;
            ->core_reset_start;
          end
          FABRIC_RESET: begin
            fabric_hold = item.first;
            ->fabric_reset_start;
          end
          MARK: begin
            $display("MARK %s cycle %0d", item.name, cycle);
            $display("FIGURE %s %0.3f", item.name, $realtime);
          end
          default: begin
            if (!ending) begin
              ending = 1;
              if (descriptors.size() != 0) $display("%0d descriptors not taken by END", descriptors.size());
              if (job < jobs.size()) $display("%0d write jobs not finished by END", jobs.size() - job);
              u_link0.finish();
              u_link1.finish();
            end
          end
        endcase
      end

      // inputs for the next edge
      strobe = 0;
      while (loaded && next_input < inputs.size() && inputs[next_input].cycle <= cycle + 1) begin
        item = inputs[next_input];
        next_input++;
        if (item.operation == STROBE) begin
          strobe = 1;
          sym_time <= item.value;
        end else begin
          tready_mode[item.first] = item.second;
        end
      end
      sym_strobe <= strobe;

      draw = next_random();
      tx0_tready <= tready_mode[0] == 1 || (tready_mode[0] == 2 && draw[0]) || (tready_mode[0] == 3 && draw[3:1] != 3'd0);
      tx1_tready <= tready_mode[1] == 1 || (tready_mode[1] == 2 && draw[4]) || (tready_mode[1] == 3 && draw[7:5] != 3'd0);

      // none is offered while the minimum-width reset waits for its place, so none is taken just before it
      if (descriptors.size() != 0 && descriptors[0].cycle <= cycle + 1
          && ((desc_valid && !desc_taken) || !minimum_pending)) begin
        desc_valid <= 1'b1;
        desc_data <= descriptors[0].data;
      end else begin
        desc_valid <= 1'b0;
      end

      while (job < jobs.size() && jobs[job].count <= 0) job++;
      if (job < jobs.size() && jobs[job].cycle <= cycle + 1) begin
        write_target(slot, symbol, offset);
        gw_valid <= 1'b1;
        gw_slot <= 12'(slot);
        gw_data <= grid_prb(symbol, offset);
      end else begin
        gw_valid <= 1'b0;
      end

      // end of run: case accesses first, then the counters, then a core reset
      if (ending && !counters_queued && !u_ahb.busy()) begin
        counters_queued = 1;
        load_counters({folder, "/expect.txt"});
      end
      if (ending && counters_queued && !u_ahb.busy() && !closing) begin
        closing = 1;
        closing_start = cycle;
        core_hold = CORE_RESET_MIN;
        ->core_reset_start;
      end

      // closing reset
      // A strobe 10 cycles after the reset is converted well within the 80 cycles in which the default advances are
      // divided, so desc_ready first rises between 80 and 90 cycles after the reset. The 10 cover the reset
      // synchronizer and the registered ready.
      if (closing && !finished) begin
        desc_valid <= 1'b0;
        gw_valid <= 1'b0;
        if (core_end > closing_start && cycle == core_end + CLOSING_STROBE - 1) begin
          sym_strobe <= 1'b1;
          sym_time <= 32'h0000_1000;
        end
        if (core_end > closing_start && rst_n && desc_ready === 1'b1) begin
          $display("closing reset: desc_ready first high %0d cycles after the reset", cycle - core_end);
          if (cycle - core_end < READY_AFTER_RESET || cycle - core_end > READY_AFTER_RESET + READY_SLACK) begin
            fail($sformatf("desc_ready first high %0d cycles after a core reset, not %0d to %0d", cycle - core_end,
                           READY_AFTER_RESET, READY_AFTER_RESET + READY_SLACK));
          end
          finish_run();
        end else if (cycle > closing_start + 4 * READY_AFTER_RESET) begin
          fail("desc_ready never high after the closing core reset");
          finish_run();
        end
      end

      if (!finished && (total_errors() >= ERROR_LIMIT || (loaded && end_cycle == NEVER))) abort();
      if (!finished && end_cycle != NEVER && cycle > end_cycle + WATCHDOG_CYCLES) begin
        fail("watchdog: the run did not finish after END");
        abort();
      end
    end
  end

endmodule

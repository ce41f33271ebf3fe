`timescale 1ns/1fs

module ahb_reset_tb;

  localparam real CLK_PERIOD = 0.9042;
  localparam int WAIT_LIMIT = 64;
  localparam int SETTLE_EDGES = 8;
  localparam int REPORT_LIMIT = 4;
  localparam int SLICES = 12;
  localparam real GOLDEN = 0.618034;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] SYM_CYCLES_ADDRESS = 12'h004;
  localparam logic [11:0] SRC_MAC_LO_ADDRESS = 12'h008;
  localparam logic [31:0] ENGINE_ID = 32'h4648_5458;
  localparam logic [31:0] SYM_CYCLES_DEFAULT = 32'd39456;
  localparam logic [31:0] SYM_CYCLES_WRITTEN = 32'd3000;
  localparam logic [31:0] SRC_MAC_LO_VALUE = 32'h1234_5678;

  // clocks
  // hclk can stretch one low phase before a trial, which sets its phase against clk.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real hclk_period = 2.5;
  real hclk_stretch = 0.0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever begin
      #(hclk_period / 2.0);
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  function automatic real clk_phase(input real at);
    real phase;

    phase = at - CLK_PERIOD / 2.0;
    return phase - $floor(phase / CLK_PERIOD) * CLK_PERIOD;
  endfunction

  // ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire gw_ready;
  wire desc_ready;
  wire [255:0] tx0_tdata;
  wire [31:0] tx0_tkeep;
  wire tx0_tlast;
  wire tx0_tvalid;
  wire [255:0] tx1_tdata;
  wire [31:0] tx1_tkeep;
  wire tx1_tlast;
  wire tx1_tvalid;
  wire [39:0] scan_out;

  // core idle, so only the register handshake moves
  fhtx dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out),
    .gw_valid(1'b0),
    .gw_ready(gw_ready),
    .gw_slot(12'b0),
    .gw_data(384'b0),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(64'b0),
    .sym_strobe(1'b0),
    .sym_time(32'b0),
    .tx0_tdata(tx0_tdata),
    .tx0_tkeep(tx0_tkeep),
    .tx0_tlast(tx0_tlast),
    .tx0_tvalid(tx0_tvalid),
    .tx0_tready(1'b1),
    .tx1_tdata(tx1_tdata),
    .tx1_tkeep(tx1_tkeep),
    .tx1_tlast(tx1_tlast),
    .tx1_tvalid(tx1_tvalid),
    .tx1_tready(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // delayed crossings
  // iverilog merges an input port with the net that drives it, so forcing a synchronizer's d would delay the flag for
  // its own side too. Each first stage is forced instead, from a bench flop that samples a transport-delayed copy of d
  // on the synchronizer's clock.
  real request_delay = 0.0;
  real acknowledge_delay = 0.0;
  real state_delay = 0.0;
  logic request_late;
  logic acknowledge_late;
  logic state_late;
  logic request_stage;
  logic acknowledge_stage;
  logic state_stage;

  always @(dut.u_regs.u_request_sync.d) request_late <= #(request_delay) dut.u_regs.u_request_sync.d;
  always @(dut.u_regs.u_acknowledge_sync.d) acknowledge_late <= #(acknowledge_delay) dut.u_regs.u_acknowledge_sync.d;
  always @(dut.u_regs.u_core_state_sync.d) state_late <= #(state_delay) dut.u_regs.u_core_state_sync.d;

  always @(posedge dut.u_regs.u_request_sync.clk) begin
    request_stage <= dut.u_regs.u_request_sync.rst_n ? request_late : 1'b0;
  end

  always @(posedge dut.u_regs.u_acknowledge_sync.clk) begin
    acknowledge_stage <= dut.u_regs.u_acknowledge_sync.rst_n ? acknowledge_late : 1'b0;
  end

  always @(posedge dut.u_regs.u_core_state_sync.clk) begin
    state_stage <= dut.u_regs.u_core_state_sync.rst_n ? state_late : 1'b0;
  end

  initial begin
    force dut.u_regs.u_request_sync.meta = request_stage;
    force dut.u_regs.u_acknowledge_sync.meta = acknowledge_stage;
    force dut.u_regs.u_core_state_sync.meta = state_stage;
  end

  // delayed core reset into u_regs
  // The port merges with dut.core_rst_n as well, so the delayed copy is built from a mirror of u_core_reset, which is
  // checked against it while no delay is forced. The other core blocks then see the same delay, which the handshake
  // cannot observe with the core idle.
  real reset_delay = 0.0;
  logic [1:0] reset_mirror;
  logic reset_late;
  bit reset_forced = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_mirror <= 2'b00;
    else reset_mirror <= {reset_mirror[0], 1'b1};
  end

  always @(reset_mirror[1]) reset_late <= #(reset_delay) reset_mirror[1];

  always @(negedge clk) begin
    if (!reset_forced && reset_mirror[1] !== dut.core_rst_n) begin
      fail($sformatf("reset mirror %b against core_rst_n %b", reset_mirror[1], dut.core_rst_n));
    end
  end

  task automatic apply_delays(input real reset_value, input real request_value, input real acknowledge_value,
                              input real state_value);
    reset_delay = reset_value;
    request_delay = request_value;
    acknowledge_delay = acknowledge_value;
    state_delay = state_value;
    if (reset_value > 0.0 && !reset_forced) begin
      force dut.u_regs.rst_n = reset_late;
      reset_forced = 1;
    end
    if (reset_value == 0.0 && reset_forced) begin
      release dut.u_regs.rst_n;
      reset_forced = 0;
    end
  endtask

  // source edges stay on their own clock
  real hclk_rise = 0.0;
  real clk_rise = 0.0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  always @(posedge hclk) hclk_rise = $realtime;
  always @(posedge clk) clk_rise = $realtime;

  always @(dut.u_regs.request) begin
    if ($realtime != hclk_rise && $realtime > 1.0) fail("request moved off its hclk edge");
  end

  always @(dut.u_regs.acknowledge) begin
    if ($realtime != clk_rise && $realtime > 1.0) fail("acknowledge moved off its clk edge");
  end

  // edge trace
  bit trace = 0;

  always @(rst_n) if (trace) $display("  %9.3f rst_n %b", $realtime, rst_n);
  always @(dut.u_regs.rst_n) if (trace) $display("  %9.3f u_regs rst_n %b", $realtime, dut.u_regs.rst_n);
  always @(dut.u_regs.request) if (trace) $display("  %9.3f request %b", $realtime, dut.u_regs.request);
  always @(request_late) if (trace) $display("  %9.3f request at u_request_sync %b", $realtime, request_late);
  always @(dut.u_regs.u_request_sync.meta) begin
    if (trace) $display("  %9.3f u_request_sync first stage %b", $realtime, dut.u_regs.u_request_sync.meta);
  end
  always @(dut.u_regs.acknowledge) if (trace) $display("  %9.3f acknowledge %b", $realtime, dut.u_regs.acknowledge);
  always @(acknowledge_late) begin
    if (trace) $display("  %9.3f acknowledge at u_acknowledge_sync %b", $realtime, acknowledge_late);
  end
  always @(dut.u_regs.u_acknowledge_sync.meta) begin
    if (trace) $display("  %9.3f u_acknowledge_sync first stage %b", $realtime, dut.u_regs.u_acknowledge_sync.meta);
  end
  always @(dut.u_regs.u_core_state_sync.d) begin
    if (trace) $display("  %9.3f u_core_state_sync d %b", $realtime, dut.u_regs.u_core_state_sync.d);
  end
  always @(state_late) if (trace) $display("  %9.3f core state at u_core_state_sync %b", $realtime, state_late);
  always @(dut.u_regs.u_core_state_sync.meta) begin
    if (trace) $display("  %9.3f u_core_state_sync first stage %b", $realtime, dut.u_regs.u_core_state_sync.meta);
  end

  // writes seen by the core
  bit trial_active = 0;
  bit reset_seen = 0;
  bit written_before = 0;
  bit written_after = 0;

  always @(negedge dut.u_regs.rst_n) if (trial_active) reset_seen = 1;

  always @(dut.sym_cycles) begin
    if (trial_active && dut.sym_cycles == SYM_CYCLES_WRITTEN[17:0]) begin
      if (reset_seen) written_after = 1;
      else written_before = 1;
    end
  end

  // master
  // One transfer at a time, presented after an hclk edge. The address phase time is returned for the placement check.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output bit error,
                          output logic [31:0] value, output real address_time, output real end_time);
    int waited;

    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= 3'd2;
    do @(posedge hclk);
    while (hreadyout !== 1'b1);
    address_time = $realtime;
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? data : 32'h0;

    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    end_time = $realtime;
    error = hresp;
    value = hrdata;
    if (waited == WAIT_LIMIT) begin
      fail($sformatf("access to 0x%03h: no response within %0d hclk cycles", address, WAIT_LIMIT));
    end
  endtask

  task automatic setup_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] expected);
    bit error;
    logic [31:0] value;
    real address_time;
    real end_time;

    transfer(write, address, data, error, value, address_time, end_time);
    if (error !== 1'b0) begin
      fail($sformatf("%s 0x%03h with the core settled: response %b", write ? "write" : "read", address, error));
    end else if (!write && value !== expected) begin
      fail($sformatf("read 0x%03h with the core settled: %08h, not %08h", address, value, expected));
    end
  endtask

  // sweep state
  string setting = "";
  real reset_width = 0.0;
  int trials = 0;
  int planned = 0;
  int okay_count = 0;
  int error_count = 0;
  int met_count = 0;
  int faults = 0;
  int write_after_count = 0;
  int okay_lost_count = 0;
  int stale_count = 0;
  int default_count = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= REPORT_LIMIT) fail(text);
    else errors++;
  endtask

  // One access meets one core reset. The reset starts at a given offset from the address phase, which sits at a given
  // clk phase, and then the register is read back once the core has settled.
  task automatic trial(input bit write, input real offset, input real phase);
    logic [11:0] address;
    logic [31:0] default_value;
    bit error;
    bit after_error;
    logic [31:0] value;
    logic [31:0] after_value;
    real planned_time;
    real address_time;
    real end_time;
    real reset_time;
    real unused_time;
    real stretch;

    address = write ? SYM_CYCLES_ADDRESS : SRC_MAC_LO_ADDRESS;
    default_value = write ? SYM_CYCLES_DEFAULT : 32'h0;
    if (!write) begin
      setup_access(1'b1, SRC_MAC_LO_ADDRESS, SRC_MAC_LO_VALUE, 32'h0);
      setup_access(1'b0, ID_ADDRESS, 32'h0, ENGINE_ID);
    end

    // address phase at the fourth edge from here, at the chosen clk phase
    @(posedge hclk);
    stretch = phase - clk_phase($realtime + 4.0 * hclk_period);
    if (stretch < 0.0) stretch += CLK_PERIOD;
    hclk_stretch = stretch;
    planned_time = $realtime + 4.0 * hclk_period + stretch;

    reset_seen = 0;
    written_before = 0;
    written_after = 0;
    trial_active = 1;
    fork
      begin
        #(planned_time + offset - $realtime);
        rst_n = 1'b0;
        reset_time = $realtime;
        #(reset_width);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge hclk);
        transfer(write, address, SYM_CYCLES_WRITTEN, error, value, address_time, end_time);
      end
    join

    repeat (SETTLE_EDGES) @(posedge hclk);
    transfer(1'b0, address, 32'h0, after_error, after_value, unused_time, unused_time);
    trial_active = 0;
    trial_check(write, offset, phase, planned_time, address_time, end_time, reset_time, error, value, after_error,
                after_value, default_value);
  endtask

  task automatic trial_check(input bit write, input real offset, input real phase, input real planned_time,
                             input real address_time, input real end_time, input real reset_time, input bit error,
                             input logic [31:0] value, input bit after_error, input logic [31:0] after_value,
                             input logic [31:0] default_value);
    string place;

    trials++;
    place = $sformatf("%s, reset %0.3f ns from the address phase at clk phase %0.3f ns", setting, offset, phase);
    if (address_time < planned_time - 0.001 || address_time > planned_time + 0.001) begin
      fail($sformatf("%s: address phase at %0.3f ns, planned at %0.3f ns", place, address_time, planned_time));
    end
    if (reset_time < end_time) met_count++;
    if (error === 1'b0) okay_count++;
    if (error === 1'b1) error_count++;

    if (write) begin
      if (written_after) begin
        write_after_count++;
        fault($sformatf("%s: write carried out after the reset, response %s", place, error ? "ERROR" : "OKAY"));
      end
      if (error === 1'b0 && !written_before) begin
        okay_lost_count++;
        fault($sformatf("%s: OKAY, but the core did not carry the write out before the reset", place));
      end
    end else if (error === 1'b0 && value !== SRC_MAC_LO_VALUE) begin
      stale_count++;
      fault($sformatf("%s: read ended with OKAY and %08h, not %08h", place, value, SRC_MAC_LO_VALUE));
    end

    if (after_error !== 1'b0 || after_value !== default_value) begin
      default_count++;
      fault($sformatf("%s: read after the reset gave %08h with response %b, not its default %08h", place, after_value,
                      after_error, default_value));
    end
  endtask

  // One job runs one slice of one setting, selected by +sweep and +slice. Offsets run from three hclk periods before
  // the address phase, where the access meets a reset that the fabric side already knows of, to the end of the
  // handshake and beyond. The synchronizers decide at hclk edges, so offsets are 11 ps apart within 0.5 ns of an
  // edge, 47 ps apart within 2.5 ns and 1.25 ns apart elsewhere. The clk phase of the address phase follows a
  // golden-ratio sequence.
  int selected = -1;
  int selected_slice = -1;
  int sweeps = 0;
  int placed = 0;

  task automatic sweep(input string name, input bit write, input real hclk_value, input real width, input int span,
                       input int repeats, input real reset_value, input real request_value,
                       input real acknowledge_value, input real state_value);
    real offset;
    real position;
    real phase;
    real last_traced;
    int count;

    sweeps++;
    if (sweeps - 1 != selected) return;
    hclk_period = hclk_value;
    reset_width = width;
    apply_delays(reset_value, request_value, acknowledge_value, state_value);
    setting = name;
    repeat (SETTLE_EDGES) @(posedge hclk);

    count = 0;
    last_traced = -1.0e9;
    for (int m = -3; m < span; m++) begin
      position = -hclk_period / 2.0;
      while (position < hclk_period / 2.0) begin
        offset = m * hclk_period + position;
        for (int r = 0; r < repeats; r++) begin
          if (count % SLICES == selected_slice) begin
            phase = CLK_PERIOD * (placed * GOLDEN - $floor(placed * GOLDEN));
            trace = m == 0 && offset >= 0.0 && last_traced < 0.0 && selected_slice == 0;
            if (trace) begin
              $display("%s: edges with the reset at %0.3f ns from the address phase", name, offset);
              last_traced = offset;
            end
            trial(write, offset, phase);
            trace = 0;
            planned++;
          end
          placed++;
          count++;
        end
        if (position > -0.5 && position < 0.5) position += 0.011;
        else if (position > -2.5 && position < 2.5) position += 0.047;
        else position += 1.25;
      end
    end

    $display("COUNT %s | %0d %0d %0d %0d %0d %0d %0d %0d", name, trials, met_count, okay_count, error_count,
             write_after_count, okay_lost_count, stale_count, default_count);
  endtask

  // run
  initial begin
    if (!$value$plusargs("sweep=%d", selected)) selected = -1;
    if (!$value$plusargs("slice=%d", selected_slice)) selected_slice = -1;
    if (selected >= 0 && (selected_slice < 0 || selected_slice >= SLICES)) begin
      fail($sformatf("slice %0d out of 0 to %0d", selected_slice, SLICES - 1));
      selected = -1;
    end

    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge hclk);

    // 400 MHz, six clk periods
    sweep("write 400 MHz, no delay", 1, 2.5, 6 * CLK_PERIOD, 9, 2, 0.0, 0.0, 0.0, 0.0);
    sweep("write 400 MHz, reset 300 ps, request 200 ps", 1, 2.5, 6 * CLK_PERIOD, 9, 2, 0.3, 0.2, 0.0, 0.0);
    sweep("write 400 MHz, every path 900 ps", 1, 2.5, 6 * CLK_PERIOD, 9, 2, 0.9, 0.9, 0.9, 0.9);
    sweep("read 400 MHz, core state 300 ps", 0, 2.5, 6 * CLK_PERIOD, 9, 2, 0.0, 0.0, 0.0, 0.3);
    sweep("read 400 MHz, every path 900 ps", 0, 2.5, 6 * CLK_PERIOD, 9, 2, 0.9, 0.9, 0.9, 0.9);

    // 50 MHz, just over two hclk periods
    sweep("write 50 MHz, reset 100 ps, request 50 ps", 1, 20.0, 40.001, 5, 1, 0.1, 0.05, 0.0, 0.0);
    sweep("write 50 MHz, reset 300 ps, request 200 ps", 1, 20.0, 40.001, 5, 1, 0.3, 0.2, 0.0, 0.0);
    sweep("read 50 MHz, core state 300 ps", 0, 20.0, 40.001, 5, 1, 0.0, 0.0, 0.0, 0.3);

    if (selected < 0 && errors == 0) begin
      $display("AHB_RESET JOBS %0d %0d", sweeps, SLICES);
    end else if (errors == 0 && planned > 0 && trials == planned) begin
      $display("AHB_RESET PASS %s, slice %0d", setting, selected_slice);
    end else begin
      $display("AHB_RESET FAIL %s, slice %0d: %0d errors, %0d of %0d accesses", setting, selected_slice, errors,
               trials, planned);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1_000_000;
    fail("watchdog: the sweep did not finish");
    $display("AHB_RESET FAIL %0d errors", errors);
    $finish;
  end

endmodule

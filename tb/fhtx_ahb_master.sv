`timescale 1ns/1ps

module fhtx_ahb_master (
  input logic hclk,
  input logic hresetn,
  input longint clk_edge,
  input logic core_settled,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  input logic hreadyout,
  input logic hresp,
  input logic [31:0] hrdata
);

  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int READ_ERROR = 2;
  localparam int WRITE_ERROR = 3;
  localparam int IDLE = 0;
  localparam int ADDRESS = 1;
  localparam int DATA = 2;
  localparam int WAIT_LIMIT = 256;

  typedef struct {
    longint cycle;
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    string name;
  } access_t;

  access_t accesses[$];
  access_t current;
  int state = IDLE;
  int waited = 0;
  logic error_first = 1'b0;
  logic settled_throughout = 1'b0;
  logic powered = 1'b0;
  int low_edges = 0;
  int since_reset = 0;
  logic checking = 1'b0;
  int errors = 0;
  int completed = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR ahb at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic push(input longint cycle, input int kind, input logic [11:0] address, input logic [31:0] data,
                      input logic [31:0] mask, input string name);
    access_t access;

    access.cycle = cycle;
    access.kind = kind;
    access.address = address;
    access.data = data;
    access.mask = mask;
    access.name = name;
    accesses.push_back(access);
  endtask

  task automatic insert(input longint cycle, input int kind, input logic [11:0] address, input logic [31:0] data,
                        input logic [31:0] mask, input string name);
    access_t access;
    int position;

    access.cycle = cycle;
    access.kind = kind;
    access.address = address;
    access.data = data;
    access.mask = mask;
    access.name = name;
    position = 0;
    while (position < accesses.size() && accesses[position].cycle <= cycle) position++;
    accesses.insert(position, access);
  endtask

  function automatic bit quiet(input longint horizon);
    return state == IDLE && (accesses.size() == 0 || accesses[0].cycle > horizon);
  endfunction

  function automatic bit busy();
    return accesses.size() != 0 || state != IDLE;
  endfunction

  function automatic string describe(input access_t access);
    string text;

    case (access.kind)
      WRITE: text = $sformatf("write 0x%03h <- %08h", access.address, access.data);
      WRITE_ERROR: text = $sformatf("write 0x%03h <- %08h, expecting ERROR", access.address, access.data);
      READ: text = $sformatf("read 0x%03h, expecting %08h under %08h", access.address, access.data, access.mask);
      default: text = $sformatf("read 0x%03h, expecting ERROR", access.address);
    endcase
    if (access.name != "") text = {access.name, " ", text};
    return text;
  endfunction

  task automatic finish_access(input logic response);
    completed++;
    if (response && !error_first) fail($sformatf("%s: ERROR response without its first cycle", describe(current)));
    case (current.kind)
      WRITE: begin
        if (response && settled_throughout) fail($sformatf("%s: ERROR response", describe(current)));
      end
      WRITE_ERROR: begin
        if (!response) fail($sformatf("%s: OKAY response", describe(current)));
      end
      READ: begin
        if (response) fail($sformatf("%s: ERROR response", describe(current)));
        else if ((hrdata & current.mask) !== (current.data & current.mask)) begin
          fail($sformatf("%s: read %08h", describe(current), hrdata));
        end
      end
      default: begin
        if (!response) fail($sformatf("%s: OKAY response with %08h", describe(current), hrdata));
      end
    endcase
    state = IDLE;
  endtask

  task automatic check_reset_outputs(input string when);
    if (hreadyout !== 1'b0 || hresp !== 1'b0 || hrdata !== 32'h0) begin
      fail($sformatf("hreadyout %b, hresp %b, hrdata %08h %s", hreadyout, hresp, hrdata, when));
    end
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (state != IDLE) $display("ahb at %0.3f ns: %s abandoned by the fabric reset", $realtime, describe(current));
      state = IDLE;
      low_edges++;
      since_reset = 0;

      // slave outputs in reset, from the second edge after hresetn falls
      if (checking && low_edges >= 2) check_reset_outputs("during the fabric reset");

      if (low_edges >= 3) checking = 1'b1;
      hsel <= 1'b0;
      htrans <= 2'b00;
    end else begin
      low_edges = 0;
      since_reset++;
      if (checking && ($isunknown(hreadyout) || $isunknown(hresp))) fail("hreadyout or hresp unknown");

      // The slave's reset synchronizer releases it at the third edge after hresetn rises, so the edges before that
      // still see the reset values.
      if (checking && since_reset <= 3) check_reset_outputs("after the fabric reset");

      case (state)
        IDLE, ADDRESS: begin
          if (checking && since_reset > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
            fail($sformatf("hreadyout %b, hresp %b with no transfer in progress", hreadyout, hresp));
          end
        end
        default: begin
        end
      endcase

      if (!core_settled) settled_throughout = 1'b0;

      // hold off until the core has settled once
      if (core_settled) powered = 1'b1;

      case (state)
        IDLE: begin
          if (powered && accesses.size() != 0 && accesses[0].cycle <= clk_edge) begin
            current = accesses.pop_front();
            settled_throughout = core_settled;
            hsel <= 1'b1;
            htrans <= 2'b10;
            haddr <= current.address;
            hwrite <= current.kind == WRITE || current.kind == WRITE_ERROR;
            hsize <= 3'd2;
            state = ADDRESS;
          end
        end
        ADDRESS: begin
          if (hreadyout) begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            if (current.kind == WRITE || current.kind == WRITE_ERROR) hwdata <= current.data;
            waited = 0;
            error_first = 1'b0;
            state = DATA;
          end
        end
        default: begin
          if (hreadyout) begin
            finish_access(hresp);
          end else begin
            error_first = hresp;
            waited++;
            if (waited == WAIT_LIMIT) begin
              fail($sformatf("%s: no response within %0d hclk cycles", describe(current), WAIT_LIMIT));
              state = IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule

module section_store #(
  parameter int WIDTH = 64,
  parameter int LINK_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic                  write_lane,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  free_valid,
  output logic [5:0]            free_index,
  input  logic                  link_enable,
  input  logic [5:0]            link_index,
  input  logic [LINK_WIDTH-1:0] link_data,
  input  logic [1:0]            release_enable,
  input  logic [1:0][5:0]       release_index,
  input  logic [1:0]            flush,
  input  logic [5:0]            read_next,
  output logic [WIDTH-1:0]      read_data,
  output logic [LINK_WIDTH-1:0] read_link
);

  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0]                 occupied;
  logic [ENTRIES-1:0]                 lane;
  logic [ENTRIES-1:0][WIDTH-1:0]      entry;
  logic [ENTRIES-1:0][LINK_WIDTH-1:0] link;
  logic [ENTRIES-1:0]                 written;
  logic [ENTRIES-1:0]                 linked;
  logic [ENTRIES-1:0]                 released;
  logic [ENTRIES-1:0]                 selected;
  logic [ENTRIES-1:0]                 entry_clk;
  logic [ENTRIES-1:0]                 link_clk;

  // entry decode
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      written[index] = write_enable && (free_index == 6'(index));
      linked[index] = link_enable && (link_index == 6'(index));
      released[index] = (release_enable[0] && (release_index[0] == 6'(index)))
                     || (release_enable[1] && (release_index[1] == 6'(index)));
    end
  end

  // entries and links, each written through its own clock gate
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (linked[index]),
      .test_enable (scan_en),
      .gated_clk   (link_clk[index])
    );

    logic [WIDTH-1:0]      entry_data;
    logic                  entry_lane;
    logic [LINK_WIDTH-1:0] link_word;

    always_ff @(posedge entry_clk[index]) begin
      entry_data <= write_data;
      entry_lane <= write_lane;
    end

    always_ff @(posedge link_clk[index]) begin
      link_word <= link_data;
    end

    assign entry[index] = entry_data;
    assign lane[index] = entry_lane;
    assign link[index] = link_word;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        occupied[index] <= written[index]
                        || (occupied[index] && !released[index] && !flush[lane[index]]);
      end
    end
  end

  // lowest free entry, registered; stores come at most every second cycle
  logic [5:0] first_free;

  always_comb begin
    first_free = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!occupied[index]) begin
        first_free = 6'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free_valid <= !(&occupied);
      free_index <= first_free;
    end
  end

  // shared read port; the entry is named a cycle ahead and its select registered one-hot,
  // so that the wide read mux starts from flops instead of from a decoder
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      selected[index] <= (read_next == 6'(index));
    end
  end

  always_comb begin
    read_data = '0;
    read_link = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_data = read_data | (entry[index] & {WIDTH{selected[index]}});
      read_link = read_link | (link[index] & {LINK_WIDTH{selected[index]}});
    end
  end

endmodule

module section_store #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic             write_lane,
  input  logic [WIDTH-1:0] write_data,
  output logic             free_valid,
  output logic [5:0]       free_index,
  input  logic             link_enable,
  input  logic [5:0]       link_index,
  input  logic [33:0]      link_data,
  input  logic             tag_strobe,
  input  logic             tag_restart,
  input  logic             tag_near,
  input  logic             tag_behind_near,
  input  logic [8:0]       tag_behind,
  input  logic [7:0]       tag_count,
  input  logic [16:0]      tag_fields,
  input  logic [1:0]       release_enable,
  input  logic [1:0][5:0]  release_index,
  input  logic [1:0]       flush,
  input  logic [5:0]       read_next,
  output logic [WIDTH-1:0] read_data,
  output logic [33:0]      read_link
);

  localparam int ENTRIES = 64;

  // a link names the next entry of its queue and carries that section's symbol tag; once the
  // symbol has ended, the symbol field counts the strobes since, up to 255
  typedef struct packed {
    logic [5:0]  next;
    logic [7:0]  symbol;
    logic        past;
    logic        late;
    logic        dropped;
    logic [16:0] fields;
  } link_t;

  link_t                         link_in;
  logic [ENTRIES-1:0]            occupied;
  logic [ENTRIES-1:0]            lane;
  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  link_t [ENTRIES-1:0]           link;
  logic [ENTRIES-1:0]            written;
  logic [ENTRIES-1:0]            linked;
  logic [ENTRIES-1:0]            released;
  logic [ENTRIES-1:0]            selected;
  logic [ENTRIES-1:0]            entry_clk;
  logic [ENTRIES-1:0]            link_clk;

  assign link_in = link_data;

  // entry decode
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      written[index] = write_enable && (free_index == 6'(index));
      linked[index] = link_enable && (link_index == 6'(index));
      released[index] = (release_enable[0] && (release_index[0] == 6'(index)))
                     || (release_enable[1] && (release_index[1] == 6'(index)));
    end
  end

  // links are never written in a strobe cycle or a restart cycle, so the captured fields
  // and the written link can share one data bus
  logic [16:0] fields_bus;

  assign fields_bus = tag_strobe ? tag_fields : link_in.fields;

  // low bits of the count before a restart, from which a kept section's symbol is counted back
  logic [7:0] count_before;

  assign count_before = tag_count + tag_behind[7:0];

  // entries and links, each written through its own clock gate
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic capture;
    logic fields_clk;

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

    // the fields of a section's symbol are captured at the strobe that ends it
    assign capture = tag_strobe && !link[index].past && (link[index].symbol[2:0] == tag_count[2:0]);

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (linked[index] || capture),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    logic [WIDTH-1:0] entry_data;
    logic             entry_lane;
    logic [5:0]       next_word;
    logic [7:0]       symbol_word;
    logic [16:0]      fields_word;
    logic             past_word;
    logic             late_word;
    logic             dropped_word;

    always_ff @(posedge entry_clk[index]) begin
      entry_data <= write_data;
      entry_lane <= write_lane;
    end

    always_ff @(posedge link_clk[index]) begin
      next_word <= link_in.next;
    end

    // symbol, or strobes since it ended
    logic symbol_clk;
    logic [7:0] symbol_next;

    clock_gate u_symbol_gate (
      .clk         (clk),
      .enable      (linked[index] || capture || ((tag_strobe || tag_restart) && past_word)),
      .test_enable (scan_en),
      .gated_clk   (symbol_clk)
    );

    always_comb begin
      symbol_next = link_in.symbol;
      if (!linked[index]) begin
        if (tag_restart) begin
          symbol_next = count_before - symbol_word;
        end else if (past_word) begin
          symbol_next = (symbol_word == 8'hff) ? symbol_word : symbol_word + 8'd1;
        end else begin
          symbol_next = '0;
        end
      end
    end

    always_ff @(posedge symbol_clk) begin
      symbol_word <= symbol_next;
    end

    always_ff @(posedge fields_clk) begin
      fields_word <= fields_bus;
    end

    // a restart keeps a section only if its symbol is 0 to 7 ahead of the new count
    logic       kept;
    logic [9:0] ahead;

    assign ahead = {1'b0, tag_behind} - {2'd0, symbol_word};
    assign kept = past_word ? (tag_behind_near && (symbol_word != 8'hff) && (ahead < 10'd8))
                            : (tag_near && (8'(symbol_word - tag_count) < 8'd8));

    // a section whose symbol had started at a restart stays late for its U-plane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        past_word <= 1'b0;
        late_word <= 1'b0;
        dropped_word <= 1'b0;
      end else if (linked[index]) begin
        past_word <= link_in.past;
        late_word <= link_in.late;
        dropped_word <= link_in.dropped;
      end else if (tag_restart) begin
        past_word <= 1'b0;
        late_word <= late_word || past_word || (symbol_word == count_before);
        dropped_word <= dropped_word || !kept;
      end else if (capture) begin
        past_word <= 1'b1;
      end
    end

    assign entry[index] = entry_data;
    assign lane[index] = entry_lane;
    assign link[index] = {next_word, symbol_word, past_word, late_word, dropped_word, fields_word};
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
      read_link = read_link | (link[index] & {34{selected[index]}});
    end
  end

endmodule

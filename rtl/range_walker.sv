// ============================================================================
// range_walker.sv
// Extent to page address walk, one page per cycle
// ============================================================================

module range_walker (
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_valid,
  input  logic [7:0]  desc_tag,
  input  logic [7:0]  desc_extents_m1,
  input  logic [1:0]  desc_kind,
  input  logic [10:0] desc_flags,
  output logic        desc_take,

  input  logic        extent_valid,
  input  logic [63:0] extent_data,
  output logic        extent_take,

  output logic        page_valid,
  input  logic        page_ready,
  output logic [39:0] page_addr,
  output logic [15:0] page_offset,
  output logic [7:0]  page_tag,
  output logic [1:0]  page_kind,
  output logic [10:0] page_flags,
  output logic        page_last,
  output logic        page_lenerr,

  output logic        ext_tag_error,
  output logic        length_error,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------
  logic        active;
  logic        in_command;
  logic        dropping;
  logic [39:0] addr;
  logic [15:0] pages_left;
  logic        final_page;
  logic [7:0]  extents_left;
  logic        final_extent;
  logic [15:0] offset;
  logic        offset_full;
  logic [7:0]  tag;
  logic [1:0]  kind;
  logic [10:0] flags;

  logic [39:0] extent_start;
  logic [15:0] extent_pages_m1;
  logic [7:0]  extent_tag_echo;

  assign extent_start    = extent_data[39:0];
  assign extent_pages_m1 = extent_data[55:40];
  assign extent_tag_echo = extent_data[63:56];

  // ---------------------------------------------------------------------------
  // Page out
  // ---------------------------------------------------------------------------
  logic command_end;
  logic emit;

  assign command_end = (final_page & final_extent) | offset_full;
  assign emit        = active & page_ready;

  assign page_valid  = active;
  assign page_addr   = addr;
  assign page_offset = offset;
  assign page_tag    = tag;
  assign page_kind   = kind;
  assign page_flags  = flags;
  assign page_last   = command_end;
  assign page_lenerr = offset_full & ~(final_page & final_extent);

  // ---------------------------------------------------------------------------
  // Next step
  // ---------------------------------------------------------------------------
  // A command that ends at offset 65,535 with extents still to come switches
  // to dropping them, one extent a cycle.
  logic next_page;
  logic next_extent;
  logic start_command;
  logic drop_extent;
  logic drop_done;
  logic enter_drop;

  assign enter_drop  = emit & page_lenerr & ~final_extent;
  assign next_page   = emit & ~final_page & ~offset_full;
  assign next_extent = extent_valid & in_command & ~dropping
                     & ((emit & final_page & ~command_end) | ~active);
  assign start_command = desc_valid & extent_valid
                       & (~in_command | (emit & command_end & ~enter_drop));
  assign drop_extent = extent_valid & dropping;
  assign drop_done   = drop_extent & (extents_left == 8'd1);

  assign desc_take   = start_command;
  assign extent_take = start_command | next_extent | drop_extent;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      in_command <= 1'b0;
      dropping   <= 1'b0;
    end else if (start_command) begin
      active     <= 1'b1;
      in_command <= 1'b1;
      dropping   <= 1'b0;
    end else if (next_extent) begin
      active <= 1'b1;
    end else if (enter_drop) begin
      active   <= 1'b0;
      dropping <= 1'b1;
    end else if (drop_done) begin
      in_command <= 1'b0;
      dropping   <= 1'b0;
    end else if (emit && command_end) begin
      active     <= 1'b0;
      in_command <= 1'b0;
    end else if (emit && final_page) begin
      active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Address and counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start_command || next_extent) begin
      addr       <= extent_start;
      pages_left <= extent_pages_m1;
      final_page <= extent_pages_m1 == 16'd0;
    end else if (next_page) begin
      addr       <= addr + 40'd1;
      pages_left <= pages_left - 16'd1;
      final_page <= pages_left == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_command) begin
      extents_left <= desc_extents_m1;
      final_extent <= desc_extents_m1 == 8'd0;
    end else if (next_extent || drop_extent) begin
      extents_left <= extents_left - 8'd1;
      final_extent <= extents_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_command) begin
      offset      <= 16'd0;
      offset_full <= 1'b0;
    end else if (emit) begin
      offset      <= offset + 16'd1;
      offset_full <= offset == 16'hFFFE;
    end
  end

  always_ff @(posedge clk) begin
    if (start_command) begin
      tag   <= desc_tag;
      kind  <= desc_kind;
      flags <= desc_flags;
    end
  end

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------
  logic [7:0] expected_tag;

  assign expected_tag = start_command ? desc_tag : tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_tag_error <= 1'b0;
      length_error  <= 1'b0;
      busy          <= 1'b0;
    end else begin
      ext_tag_error <= extent_take & (extent_tag_echo != expected_tag);
      length_error  <= emit & page_lenerr;
      busy          <= in_command | start_command;
    end
  end

endmodule

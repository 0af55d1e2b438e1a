// ============================================================================
// subop_bank.sv
// Sub-operation table bank with allocation and lookup
// ============================================================================

module subop_bank #(
  parameter int BANK       = 0,
  parameter int LANE_DEPTH = 6
) (
  input  logic            clk,
  input  logic            core_rst,

  output logic            alloc_valid,
  output logic [7:0]      alloc_id,
  output logic [3:0]      alloc_gen,
  output logic            alloc_hold,
  input  logic            issue_we,
  input  logic [7:0]      issue_tag,
  input  logic [15:0]     issue_offset,
  input  logic            issue_last,
  input  logic            issue_lenerr,

  input  logic [1:0]      lookup_valid,
  input  logic [1:0][7:0] lookup_id,
  input  logic [1:0][3:0] lookup_gen,
  input  logic [1:0][7:0] lookup_status,
  output logic [1:0]      lookup_grant,

  output logic            lane_push,
  output logic [7:0]      lane_tag,
  output logic [15:0]     lane_offset,
  output logic [7:0]      lane_status,
  output logic            lane_last,
  output logic            lane_lenerr,
  input  logic [3:0][1:0] lane_release,

  output logic            retired,
  output logic            spurious,
  output logic [9:0]      spurious_id,
  output logic [3:0]      spurious_gen,
  output logic [2:0]      spurious_channel,
  output logic            busy_any
);

  localparam int CreditBits = $clog2(LANE_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Table word layout
  // ---------------------------------------------------------------------------
  localparam int TagLsb    = 0;
  localparam int OffsetLsb = 8;
  localparam int GenLsb    = 24;
  localparam int LastBit   = 28;
  localparam int LenerrBit = 29;

  // ---------------------------------------------------------------------------
  // Busy bitmap
  // ---------------------------------------------------------------------------
  logic [255:0] busy_q;
  logic         pending_q;
  logic [7:0]   pending_id_q;
  logic         retire;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q <= '0;
    end else begin
      if (retire) begin
        busy_q[pending_id_q] <= 1'b0;
      end
      if (issue_we) begin
        busy_q[alloc_id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_any <= 1'b0;
    end else begin
      busy_any <= |busy_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Next free identifier
  // ---------------------------------------------------------------------------
  // alloc_id holds a free identifier while alloc_valid is high, and the last
  // allocated one otherwise. The search starts after it in two levels (groups
  // of 16) and wraps from identifier 255 to 0. The held free identifier is
  // masked, because its busy bit is set only when it is taken.
  logic [255:0]      free;
  logic [15:0][15:0] group_free;
  logic [15:0]       group_any;
  logic [15:0][3:0]  group_first;
  logic [3:0]        base_group;
  logic [3:0]        base_slot;
  logic [15:0]       base_row;
  logic [15:0]       base_above;
  logic              base_hit;
  logic [3:0]        base_first;
  logic [15:0]       upper_groups;
  logic              upper_hit;
  logic [3:0]        upper_group;
  logic              wrap_hit;
  logic [3:0]        wrap_group;
  logic              found;
  logic [7:0]        found_id;
  logic              reload;

  function automatic logic [4:0] first_set(input logic [15:0] bits);
    first_set = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = {1'b1, 4'(i)};
      end
    end
  endfunction

  assign base_group = alloc_id[7:4];
  assign base_slot  = alloc_id[3:0];

  always_comb begin
    free = ~busy_q;
    if (alloc_valid) begin
      free[alloc_id] = 1'b0;
    end
  end

  // level one, inside each group of 16
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [4:0] first;
      group_free[g]  = free[16*g +: 16];
      first          = first_set(group_free[g]);
      group_any[g]   = first[4];
      group_first[g] = first[3:0];
    end
  end

  // level two, across groups from the base group on
  always_comb begin
    logic [4:0] first;

    base_row = group_free[base_group];
    for (int i = 0; i < 16; i++) begin
      base_above[i]   = base_row[i] & (4'(i) > base_slot);
      upper_groups[i] = group_any[i] & (4'(i) > base_group);
    end

    first      = first_set(base_above);
    base_hit   = first[4];
    base_first = first[3:0];

    first       = first_set(upper_groups);
    upper_hit   = first[4];
    upper_group = first[3:0];

    first      = first_set(group_any);
    wrap_hit   = first[4];
    wrap_group = first[3:0];

    found = base_hit | upper_hit | wrap_hit;
    if (base_hit) begin
      found_id = {base_group, base_first};
    end else if (upper_hit) begin
      found_id = {upper_group, group_first[upper_group]};
    end else begin
      found_id = {wrap_group, group_first[wrap_group]};
    end
  end

  assign reload = issue_we | ~alloc_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      alloc_valid <= 1'b1;
      alloc_id    <= '0;
    end else if (reload) begin
      alloc_valid <= found;
      if (found) begin
        alloc_id <= found_id;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Generation per identifier
  // ---------------------------------------------------------------------------
  // Each identifier counts its own allocations. One count for the bank can
  // repeat on an identifier within a few reuses when identifiers are freed
  // out of order, and a late return of the old use would then retire the new.
  logic [255:0][3:0] generation_q;
  logic              count_q;
  logic [7:0]        count_id_q;
  logic [3:0]        count_generation_q;

  assign alloc_gen = generation_q[alloc_id];

  // The count is written one cycle after the allocation to keep the late
  // issue_we off 1,024 enables. The identifier stays busy far longer than
  // that cycle, so no allocation reads the count before it is written.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_q <= 1'b0;
    end else begin
      count_q <= issue_we;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_we) begin
      count_id_q         <= alloc_id;
      count_generation_q <= alloc_gen + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      generation_q <= '0;
    end else if (count_q) begin
      generation_q[count_id_q] <= count_generation_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup grant
  // ---------------------------------------------------------------------------
  // The issue write owns the table port unless alloc_hold is high, which the
  // issue stage obeys, so a lookup is granted whenever issue_we is low.
  logic [CreditBits-1:0] credit_q;
  logic                  last_port_q;
  logic                  credit_ok;
  logic [1:0]            request;
  logic                  port;
  logic                  grant;
  logic                  blocked;
  logic [1:0]            wait_q;

  // credit_q counts lane places that no entry holds and no granted lookup
  // awaits. Places released by the lane or by a dropped lookup at the last
  // edge are granted at once, before they reach credit_q.
  assign credit_ok = (credit_q != '0) | (|lane_release) | spurious;
  assign request   = lookup_valid & {2{credit_ok}};
  assign port      = request[1] & (~request[0] | ~last_port_q);
  assign grant     = (|request) & ~issue_we;
  assign blocked   = (|request) & issue_we;

  assign lookup_grant[0] = grant & ~port;
  assign lookup_grant[1] = grant & port;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit_q    <= CreditBits'(LANE_DEPTH);
      last_port_q <= 1'b0;
      wait_q      <= '0;
      alloc_hold  <= 1'b0;
    end else begin
      credit_q <= credit_q - CreditBits'(grant) + CreditBits'(spurious)
                + CreditBits'(lane_release[0]) + CreditBits'(lane_release[1])
                + CreditBits'(lane_release[2]) + CreditBits'(lane_release[3]);
      if (grant) begin
        last_port_q <= port;
        wait_q      <= '0;
      end else if (blocked && wait_q != 2'd3) begin
        wait_q <= wait_q + 2'd1;
      end
      // the fourth blocked cycle holds off the issue in the next one
      alloc_hold <= blocked & (wait_q == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------
  logic [31:0] write_word;
  logic [31:0] read_word;

  assign write_word = {2'b00, issue_lenerr, issue_last, alloc_gen, issue_offset, issue_tag};

  sram_1rw_256x32 u_table (
    .clk   (clk),
    .ce    (issue_we | grant),
    .we    (issue_we),
    .addr  (issue_we ? alloc_id : lookup_id[port]),
    .wdata (write_word),
    .rdata (read_word)
  );

  // ---------------------------------------------------------------------------
  // Lookup check
  // ---------------------------------------------------------------------------
  // A lookup granted right after one for the same identifier finds its busy
  // bit already cleared and is dropped as a duplicate.
  logic [3:0] pending_gen_q;
  logic [7:0] pending_status_q;
  logic       pending_port_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pending_id_q     <= lookup_id[port];
      pending_gen_q    <= lookup_gen[port];
      pending_status_q <= lookup_status[port];
      pending_port_q   <= port;
    end
  end

  assign retire = pending_q & busy_q[pending_id_q]
                & (read_word[GenLsb +: 4] == pending_gen_q);

  assign lane_push   = retire;
  assign lane_tag    = read_word[TagLsb +: 8];
  assign lane_offset = read_word[OffsetLsb +: 16];
  assign lane_status = pending_status_q;
  assign lane_last   = read_word[LastBit];
  assign lane_lenerr = read_word[LenerrBit];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      retired  <= 1'b0;
      spurious <= 1'b0;
    end else begin
      retired  <= retire;
      spurious <= pending_q & ~retire;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_q && !retire) begin
      spurious_id      <= {2'(BANK), pending_id_q};
      spurious_gen     <= pending_gen_q;
      spurious_channel <= {2'(BANK), pending_port_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!issue_we || (alloc_valid && !alloc_hold));
      assert (!issue_we || !busy_q[alloc_id]);
      assert (credit_q <= CreditBits'(LANE_DEPTH));
    end
  end

endmodule

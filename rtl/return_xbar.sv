// ============================================================================
// return_xbar.sv
// Return lookup lanes and counter bank merge
// ============================================================================

module return_xbar #(
  parameter int LANE_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  core_rst,

  input  logic [3:0]            lane_push,
  input  logic [3:0][7:0]       lane_tag,
  input  logic [3:0][15:0]      lane_offset,
  input  logic [3:0][7:0]       lane_status,
  input  logic [3:0]            lane_last,
  input  logic [3:0]            lane_lenerr,
  output logic [3:0][3:0][1:0]  lane_release,

  input  logic [3:0]            bank_take,
  output logic [3:0]            upd_valid,
  output logic [3:0][5:0]       upd_index,
  output logic [3:0][3:0]       upd_decrement,
  output logic [3:0][15:0]      upd_last_offset,
  output logic [3:0]            upd_done,
  output logic [3:0][7:0]       upd_code,
  output logic [3:0][15:0]      upd_fail_offset,
  output logic [3:0]            upd_wide,
  output logic [7:0]            wide_code,
  output logic [15:0]           wide_fail_offset
);

  localparam int Lanes = 4;
  localparam int Banks = 4;
  localparam int Half  = LANE_DEPTH / 2;

  // ---------------------------------------------------------------------------
  // Lane entries
  // ---------------------------------------------------------------------------
  // route is the one-hot counter bank of a held entry and zero for an empty
  // slot. older[j][i] is set when slot j was written before slot i.
  logic [Lanes-1:0][LANE_DEPTH-1:0][Banks-1:0]  route_q;
  logic [Lanes-1:0][LANE_DEPTH-1:0][5:0]        index_q;
  logic [Lanes-1:0][LANE_DEPTH-1:0][15:0]       offset_q;
  logic [Lanes-1:0][LANE_DEPTH-1:0][7:0]        code_q;
  logic [Lanes-1:0][LANE_DEPTH-1:0]             last_q;
  logic [Lanes-1:0][LANE_DEPTH-1:0]             failing_q;
  logic [Lanes-1:0][LANE_DEPTH-1:0][LANE_DEPTH-1:0] older_q;

  logic [Lanes-1:0][LANE_DEPTH-1:0]             write_slot;
  logic [Banks-1:0][Lanes-1:0][LANE_DEPTH-1:0]  take;

  // ---------------------------------------------------------------------------
  // Free slot per lane
  // ---------------------------------------------------------------------------
  // The sub-operation bank pushes only against a credit, so the lane has an
  // empty slot whenever lane_push is high. A lane is two halves of three
  // slots, each of which gives a bank one entry a cycle, and a new entry goes
  // to the half with more free slots.
  always_comb begin
    for (int l = 0; l < Lanes; l++) begin
      logic [1:0] free_low;
      logic [1:0] free_high;
      logic       high;
      logic       found;
      free_low  = '0;
      free_high = '0;
      for (int s = 0; s < Half; s++) begin
        free_low  = free_low + 2'(route_q[l][s] == '0);
        free_high = free_high + 2'(route_q[l][s + Half] == '0);
      end
      high          = free_high > free_low;
      found         = 1'b0;
      write_slot[l] = '0;
      for (int s = 0; s < LANE_DEPTH; s++) begin
        if (route_q[l][s] == '0 && ((s >= Half) == high) && !found) begin
          write_slot[l][s] = 1'b1;
          found            = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry registers
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < Lanes; l++) begin : g_lane
    logic [Banks-1:0] route_in;
    logic [7:0]       code_in;

    assign route_in = Banks'(1) << lane_tag[l][1:0];
    assign code_in  = lane_lenerr[l] ? 8'hFF : lane_status[l];

    for (genvar s = 0; s < LANE_DEPTH; s++) begin : g_slot
      logic write_en;

      assign write_en = lane_push[l] & write_slot[l][s];

      always_ff @(posedge clk) begin
        if (core_rst) begin
          route_q[l][s] <= '0;
        end else if (write_en) begin
          route_q[l][s] <= route_in;
        end else begin
          for (int b = 0; b < Banks; b++) begin
            route_q[l][s][b] <= route_q[l][s][b] & ~take[b][l][s];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (write_en) begin
          index_q[l][s]   <= lane_tag[l][7:2];
          offset_q[l][s]  <= lane_offset[l];
          code_q[l][s]    <= code_in;
          last_q[l][s]    <= lane_last[l];
          failing_q[l][s] <= |lane_status[l];
        end
      end

      // age order
      always_ff @(posedge clk) begin
        for (int j = 0; j < LANE_DEPTH; j++) begin
          if (j != s) begin
            if (write_en) begin
              older_q[l][s][j] <= 1'b0;
            end else if (lane_push[l] && write_slot[l][j]) begin
              older_q[l][s][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag choice and take per counter bank
  // ---------------------------------------------------------------------------
  // Each bank takes the tag of the oldest entry of one lane in round-robin
  // lane order, and the oldest entry of that tag from each half of every
  // lane. The wide bank takes entries of any status. Every other bank takes
  // a failing entry only where it is the chosen lane's oldest, so its merge
  // holds at most one failing entry, whose code and offset pass through an
  // OR and an AND. The wide bank's code and offset are merged in the update
  // cycle instead.
  //
  // A command has one last page and the table check drops a repeated one, so
  // at most one taken entry is last and its offset passes through an OR.
  logic [Banks-1:0][1:0] rr_q;
  logic [Banks-1:0]      wide_q;
  logic [Banks-1:0]      wants_wide;

  for (genvar b = 0; b < Banks; b++) begin : g_bank
    logic [Lanes-1:0][LANE_DEPTH-1:0] candidate;
    logic [Lanes-1:0][LANE_DEPTH-1:0] oldest;
    logic [Lanes-1:0][LANE_DEPTH-1:0] match;
    logic [Lanes-1:0][LANE_DEPTH-1:0] pick;
    logic [Lanes-1:0][LANE_DEPTH-1:0] held_back;
    logic [Lanes-1:0][5:0]            oldest_index;
    logic [Lanes-1:0]                 lane_offered;
    logic [Lanes-1:0]                 lane_chosen;
    logic [1:0]                       chosen_number;
    logic [5:0]                       chosen_index;
    logic [Lanes-1:0][1:0]            lane_decrements;

    // candidates
    always_comb begin
      for (int l = 0; l < Lanes; l++) begin
        for (int s = 0; s < LANE_DEPTH; s++) begin
          candidate[l][s] = route_q[l][s][b];
        end
        lane_offered[l] = |candidate[l];
      end
    end

    // oldest candidate of each lane
    always_comb begin
      for (int l = 0; l < Lanes; l++) begin
        oldest_index[l] = '0;
        for (int s = 0; s < LANE_DEPTH; s++) begin
          logic younger;
          younger = 1'b0;
          for (int j = 0; j < LANE_DEPTH; j++) begin
            if (j != s) begin
              younger = younger | (candidate[l][j] & older_q[l][j][s]);
            end
          end
          oldest[l][s]    = candidate[l][s] & ~younger;
          oldest_index[l] = oldest_index[l] | ({6{oldest[l][s]}} & index_q[l][s]);
        end
      end
    end

    // lane in round-robin order
    always_comb begin
      logic found;
      found         = 1'b0;
      lane_chosen   = '0;
      chosen_number = '0;
      for (int k = 0; k < Lanes; k++) begin
        logic [1:0] number;
        number = rr_q[b] + 2'(k);
        if (lane_offered[number] && !found) begin
          lane_chosen[number] = 1'b1;
          chosen_number       = number;
          found               = 1'b1;
        end
      end
    end

    always_comb begin
      chosen_index = '0;
      for (int l = 0; l < Lanes; l++) begin
        chosen_index = chosen_index | ({6{lane_chosen[l]}} & oldest_index[l]);
      end
    end

    // oldest entry of the chosen tag in each half
    always_comb begin
      for (int l = 0; l < Lanes; l++) begin
        for (int s = 0; s < LANE_DEPTH; s++) begin
          match[l][s] = candidate[l][s] & (index_q[l][s] == chosen_index);
        end
        for (int s = 0; s < LANE_DEPTH; s++) begin
          logic younger;
          younger = 1'b0;
          for (int j = (s / Half) * Half; j < (s / Half) * Half + Half; j++) begin
            if (j != s) begin
              younger = younger | (match[l][j] & older_q[l][j][s]);
            end
          end
          pick[l][s]      = match[l][s] & ~younger;
          held_back[l][s] = pick[l][s] & failing_q[l][s] & ~(lane_chosen[l] & oldest[l][s]);
          take[b][l][s]   = pick[l][s] & ~(held_back[l][s] & ~wide_q[b]) & bank_take[b];
        end
      end
    end

    assign wants_wide[b] = bank_take[b] & (|held_back);

    // merge
    always_comb begin
      upd_done[b]        = 1'b0;
      upd_last_offset[b] = '0;
      upd_code[b]        = '0;
      upd_fail_offset[b] = '1;
      for (int l = 0; l < Lanes; l++) begin
        lane_decrements[l] = 2'($countones(take[b][l] & ~last_q[l]));
        for (int s = 0; s < LANE_DEPTH; s++) begin
          upd_done[b]        = upd_done[b] | (take[b][l][s] & last_q[l][s]);
          upd_last_offset[b] = upd_last_offset[b]
                             | ({16{take[b][l][s] & last_q[l][s]}} & offset_q[l][s]);
          upd_code[b]        = upd_code[b] | ({8{take[b][l][s]}} & code_q[l][s]);
          upd_fail_offset[b] = upd_fail_offset[b]
                             & (offset_q[l][s] | {16{~(take[b][l][s] & failing_q[l][s])}});
        end
      end
    end

    assign upd_valid[b]     = bank_take[b] & (|lane_offered);
    assign upd_index[b]     = chosen_index;
    assign upd_wide[b]      = wide_q[b];
    assign upd_decrement[b] = 4'(lane_decrements[0]) + 4'(lane_decrements[1])
                            + 4'(lane_decrements[2]) + 4'(lane_decrements[3]);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        rr_q[b] <= '0;
      end else if (upd_valid[b]) begin
        rr_q[b] <= chosen_number + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wide bank
  // ---------------------------------------------------------------------------
  // One bank at a time is wide. It stays so while it holds back failing
  // entries, or while no other bank does, and otherwise passes to the next
  // bank in round-robin order that does.
  logic [Banks-1:0] wide_next;

  always_comb begin
    logic found;
    found     = 1'b0;
    wide_next = wide_q;
    if ((wants_wide & wide_q) == '0) begin
      for (int k = 1; k < Banks; k++) begin
        for (int b = 0; b < Banks; b++) begin
          if (wide_q[b] && wants_wide[(b + k) % Banks] && !found) begin
            wide_next = Banks'(1) << ((b + k) % Banks);
            found     = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      wide_q <= Banks'(1);
    end else begin
      wide_q <= wide_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Wide merge
  // ---------------------------------------------------------------------------
  // The wide bank's take is registered, and its code and offset are merged
  // in the update cycle, while the counter macro is read. A taken place is
  // written again at the earliest at the end of that cycle, so its fields
  // still hold the taken entry. Each half gives at most one entry, so eight
  // values meet in a tree of maximum codes and minimum failing offsets.
  logic [Lanes-1:0][LANE_DEPTH-1:0] wide_take;
  logic [Lanes-1:0][LANE_DEPTH-1:0] wide_take_q;

  always_comb begin
    wide_take = '0;
    for (int b = 0; b < Banks; b++) begin
      wide_take = wide_take | ({(Lanes * LANE_DEPTH){wide_q[b]}} & take[b]);
    end
  end

  always_ff @(posedge clk) begin
    wide_take_q <= wide_take;
  end

  always_comb begin
    logic [2*Lanes-1:0][7:0]  half_code;
    logic [2*Lanes-1:0][15:0] half_fail;
    logic [Lanes-1:0][7:0]    pair_code;
    logic [Lanes-1:0][15:0]   pair_fail;
    logic [1:0][7:0]          quad_code;
    logic [1:0][15:0]         quad_fail;

    // one value a half
    for (int h = 0; h < 2 * Lanes; h++) begin
      half_code[h] = '0;
      half_fail[h] = '1;
      for (int s = (h % 2) * Half; s < (h % 2) * Half + Half; s++) begin
        half_code[h] = half_code[h] | ({8{wide_take_q[h / 2][s]}} & code_q[h / 2][s]);
        half_fail[h] = half_fail[h]
                     & (offset_q[h / 2][s] | {16{~(wide_take_q[h / 2][s] & failing_q[h / 2][s])}});
      end
    end

    // tree
    for (int p = 0; p < Lanes; p++) begin
      pair_code[p] = (half_code[2*p] > half_code[2*p+1]) ? half_code[2*p] : half_code[2*p+1];
      pair_fail[p] = (half_fail[2*p] < half_fail[2*p+1]) ? half_fail[2*p] : half_fail[2*p+1];
    end
    for (int q = 0; q < 2; q++) begin
      quad_code[q] = (pair_code[2*q] > pair_code[2*q+1]) ? pair_code[2*q] : pair_code[2*q+1];
      quad_fail[q] = (pair_fail[2*q] < pair_fail[2*q+1]) ? pair_fail[2*q] : pair_fail[2*q+1];
    end
    wide_code        = (quad_code[0] > quad_code[1]) ? quad_code[0] : quad_code[1];
    wide_fail_offset = (quad_fail[0] < quad_fail[1]) ? quad_fail[0] : quad_fail[1];
  end

  // ---------------------------------------------------------------------------
  // Released places per lane
  // ---------------------------------------------------------------------------
  // The places that each counter bank took, counted by the sub-operation bank
  // in the next cycle to keep the adder out of this one.
  always_ff @(posedge clk) begin
    for (int l = 0; l < Lanes; l++) begin
      for (int b = 0; b < Banks; b++) begin
        if (core_rst) begin
          lane_release[l][b] <= '0;
        end else begin
          lane_release[l][b] <= 2'($countones(take[b][l]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      for (int l = 0; l < Lanes; l++) begin
        assert (!lane_push[l] || write_slot[l] != '0);
      end
      for (int b = 0; b < Banks; b++) begin
        assert (wide_q[b] || $countones(take[b] & failing_q) <= 1);
      end
    end
  end

endmodule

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
  output logic [3:0][3:0]       lane_release,

  input  logic [3:0]            bank_take,
  output logic [3:0]            upd_valid,
  output logic [3:0][5:0]       upd_index,
  output logic [3:0][2:0]       upd_decrement,
  output logic [3:0][15:0]      upd_last_offset,
  output logic [3:0]            upd_done,
  output logic [3:0][7:0]       upd_code,
  output logic [3:0][15:0]      upd_fail_offset
);

  localparam int Lanes = 4;
  localparam int Banks = 4;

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
  // empty slot whenever lane_push is high.
  always_comb begin
    for (int l = 0; l < Lanes; l++) begin
      logic found;
      found         = 1'b0;
      write_slot[l] = '0;
      for (int s = 0; s < LANE_DEPTH; s++) begin
        if (route_q[l][s] == '0 && !found) begin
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
  // Tag choice and merge per counter bank
  // ---------------------------------------------------------------------------
  // Each bank takes the oldest entry of one lane in round-robin lane order and
  // merges the oldest entry of the same tag from every other lane, so a lane
  // gives at most one entry to each bank per cycle.
  //
  // Only the chosen lane may give an entry with a non-zero status. With at
  // most one failing entry in a merge, every other entry carries code 0 or
  // 0xFF and offset 0xFFFF, so the maximum code is an OR and the minimum
  // failing offset an AND, which keeps comparators out of this cycle.
  //
  // A command has one last page and the table check drops a repeated one, so
  // at most one merged entry is last and its offset passes through an OR.
  logic [Banks-1:0][1:0] rr_q;

  for (genvar b = 0; b < Banks; b++) begin : g_bank
    logic [Lanes-1:0][LANE_DEPTH-1:0] candidate;
    logic [Lanes-1:0][LANE_DEPTH-1:0] oldest;
    logic [Lanes-1:0][LANE_DEPTH-1:0] match;
    logic [Lanes-1:0][5:0]            oldest_index;
    logic [Lanes-1:0]                 lane_offered;
    logic [Lanes-1:0]                 lane_chosen;
    logic [1:0]                       chosen_number;
    logic [5:0]                       chosen_index;
    logic [Lanes-1:0]                 lane_decrements;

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

    // entries of the chosen tag
    always_comb begin
      for (int l = 0; l < Lanes; l++) begin
        for (int s = 0; s < LANE_DEPTH; s++) begin
          match[l][s] = candidate[l][s]
                      & (index_q[l][s] == chosen_index)
                      & (~failing_q[l][s] | lane_chosen[l]);
        end
      end
    end

    always_comb begin
      for (int l = 0; l < Lanes; l++) begin
        for (int s = 0; s < LANE_DEPTH; s++) begin
          logic younger;
          younger = 1'b0;
          for (int j = 0; j < LANE_DEPTH; j++) begin
            if (j != s) begin
              younger = younger | (match[l][j] & older_q[l][j][s]);
            end
          end
          take[b][l][s] = match[l][s] & ~younger & bank_take[b];
        end
      end
    end

    // merge
    always_comb begin
      upd_done[b]        = 1'b0;
      upd_last_offset[b] = '0;
      upd_code[b]        = '0;
      upd_fail_offset[b] = '1;
      for (int l = 0; l < Lanes; l++) begin
        lane_decrements[l] = |(take[b][l] & ~last_q[l]);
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
    assign upd_decrement[b] = 3'(lane_decrements[0]) + 3'(lane_decrements[1])
                            + 3'(lane_decrements[2]) + 3'(lane_decrements[3]);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        rr_q[b] <= '0;
      end else if (upd_valid[b]) begin
        rr_q[b] <= chosen_number + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Released places per lane
  // ---------------------------------------------------------------------------
  // One bit per counter bank that took an entry, counted by the sub-operation
  // bank in the next cycle to keep the adder out of this one.
  always_ff @(posedge clk) begin
    for (int l = 0; l < Lanes; l++) begin
      for (int b = 0; b < Banks; b++) begin
        if (core_rst) begin
          lane_release[l][b] <= 1'b0;
        end else begin
          lane_release[l][b] <= |take[b][l];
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
    end
  end

endmodule

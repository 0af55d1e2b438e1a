// ============================================================================
// counter_bank.sv
// Command counter read-modify-write with one-cycle forward
// ============================================================================

module counter_bank #(
  parameter int CPL_DEPTH = 4
) (
  input  logic        clk,
  input  logic        core_rst,
  output logic        sweep_busy,

  output logic        bank_take,
  input  logic        upd_valid,
  input  logic [5:0]  upd_index,
  input  logic [3:0]  upd_decrement,
  input  logic [15:0] upd_last_offset,
  input  logic        upd_done,
  input  logic [7:0]  upd_code,
  input  logic [15:0] upd_fail_offset,
  input  logic        upd_wide,
  input  logic [7:0]  wide_code,
  input  logic [15:0] wide_fail_offset,

  output logic        cpl_push,
  output logic [5:0]  cpl_index,
  output logic [7:0]  cpl_code,
  output logic [15:0] cpl_fail_offset,
  input  logic        cpl_pop
);

  localparam int PlaceBits = $clog2(CPL_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Entry layout
  // ---------------------------------------------------------------------------
  localparam int CountLsb = 0;
  localparam int DoneBit  = 17;
  localparam int CodeLsb  = 18;
  localparam int FailLsb  = 26;
  localparam int EntryBits = 42;

  localparam logic [EntryBits-1:0] Clear = {16'hFFFF, 8'h00, 1'b0, 17'd0};

  // ---------------------------------------------------------------------------
  // Reset sweep
  // ---------------------------------------------------------------------------
  logic       sweep_q;
  logic [5:0] sweep_index_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_q       <= 1'b1;
      sweep_index_q <= '0;
    end else if (sweep_q) begin
      sweep_index_q <= sweep_index_q + 6'd1;
      if (sweep_index_q == 6'd63) begin
        sweep_q <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_q;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  logic        request_q;
  logic [5:0]  index_q;
  logic [3:0]  decrement_q;
  logic [15:0] last_offset_q;
  logic        done_q;
  logic [7:0]  code_q;
  logic [15:0] fail_q;
  logic        wide_q;
  logic        forward_q;
  logic [EntryBits-1:0] forward_entry_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_q <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      request_q <= upd_valid;
      forward_q <= upd_valid & request_q & (upd_index == index_q);
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      index_q       <= upd_index;
      decrement_q   <= upd_decrement;
      last_offset_q <= upd_last_offset;
      done_q        <= upd_done;
      code_q        <= upd_code;
      fail_q        <= upd_fail_offset;
      wide_q        <= upd_wide;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter macro
  // ---------------------------------------------------------------------------
  logic [63:0]          read_word;
  logic [EntryBits-1:0] write_entry;
  logic                 write_en;
  logic [5:0]           write_index;

  // A read at the edge of a write to the same word returns the old word, so
  // an update right after one for the same tag takes the forward register.
  sram_1r1w_64x64 u_counter (
    .clk   (clk),
    .ren   (upd_valid),
    .raddr (upd_index),
    .rdata (read_word),
    .wen   (write_en),
    .waddr (write_index),
    .wdata ({{(64 - EntryBits){1'b0}}, write_entry})
  );

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------
  logic [EntryBits-1:0] base;
  logic [16:0]          base_count;
  logic                 base_done;
  logic [7:0]           base_code;
  logic [15:0]          base_fail;
  logic [16:0]          addend;
  logic [16:0]          subtrahend;
  logic [16:0]          partial_sum;
  logic [16:0]          partial_carry;
  logic [16:0]          new_count;
  logic                 count_zero;
  logic                 new_done;
  logic [7:0]           merged_code;
  logic [15:0]          merged_fail;
  logic [7:0]           new_code;
  logic [15:0]          new_fail;
  logic                 complete;
  logic [EntryBits-1:0] new_entry;

  assign base       = forward_q ? forward_entry_q : read_word[EntryBits-1:0];
  assign base_count = base[CountLsb +: 17];
  assign base_done  = base[DoneBit];
  assign base_code  = base[CodeLsb +: 8];
  assign base_fail  = base[FailLsb +: 16];

  // count + last_offset - decrement in carry-save form, with the +1 of the
  // negation in the free low bit of the carry word
  assign addend        = {1'b0, last_offset_q};
  assign subtrahend    = ~{13'd0, decrement_q};
  assign partial_sum   = base_count ^ addend ^ subtrahend;
  assign partial_carry = {(base_count[15:0] & addend[15:0])
                        | (base_count[15:0] & subtrahend[15:0])
                        | (addend[15:0] & subtrahend[15:0]), 1'b1};
  assign new_count     = partial_sum + partial_carry;

  // zero test without the carry chain: the sum is zero exactly when every bit
  // of sum XOR carry equals the carry that the bit below would produce
  assign count_zero = &(~(partial_sum ^ partial_carry
                        ^ {partial_sum[15:0] | partial_carry[15:0], 1'b0}));

  assign new_done = base_done | done_q;
  // the wide bank's merge arrives in this cycle
  assign merged_code = wide_q ? wide_code : code_q;
  assign merged_fail = wide_q ? wide_fail_offset : fail_q;

  assign new_code = (merged_code > base_code) ? merged_code : base_code;
  assign new_fail = (merged_fail < base_fail) ? merged_fail : base_fail;
  assign complete = count_zero & new_done;

  // a completing update leaves the entry clear for the next use of the tag
  assign new_entry = complete ? Clear : {new_fail, new_code, new_done, new_count};

  assign write_en    = sweep_q | request_q;
  assign write_index = sweep_q ? sweep_index_q : index_q;
  assign write_entry = sweep_q ? Clear : new_entry;

  always_ff @(posedge clk) begin
    if (request_q) begin
      forward_entry_q <= new_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  assign cpl_push        = request_q & complete;
  assign cpl_index       = index_q;
  assign cpl_code        = new_code;
  assign cpl_fail_offset = new_fail;

  // ---------------------------------------------------------------------------
  // Completion queue places
  // ---------------------------------------------------------------------------
  // An update taken now pushes two edges later, after the one still in the
  // request register, so a take needs a place beyond the one that the request
  // may use.
  logic [PlaceBits-1:0] places_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      places_q <= PlaceBits'(CPL_DEPTH);
    end else begin
      places_q <= places_q - PlaceBits'(cpl_push) + PlaceBits'(cpl_pop);
    end
  end

  assign bank_take = ~sweep_q & (places_q > PlaceBits'(request_q));

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // upd_valid must come only against bank_take
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!upd_valid || bank_take);
      assert (!(cpl_pop && places_q == PlaceBits'(CPL_DEPTH)));
    end
  end

endmodule

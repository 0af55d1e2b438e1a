// ============================================================================
// cmd_intake.sv
// Descriptor and extent intake with tag-busy bitmap
// ============================================================================

module cmd_intake (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        port_rst,
  input  logic        accept_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  // bits 63:29 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        ext_valid,
  output logic        ext_ready,
  input  logic [63:0] ext_data,

  input  logic        tag_free_valid,
  input  logic [7:0]  tag_free_tag,

  output logic        desc_valid,
  output logic [7:0]  desc_tag,
  output logic [7:0]  desc_extents_m1,
  output logic [1:0]  desc_kind,
  output logic [10:0] desc_flags,
  input  logic        desc_take,

  output logic        extent_valid,
  output logic [63:0] extent_data,
  input  logic        extent_take,

  output logic        tags_busy_any,
  output logic        held
);

  // ---------------------------------------------------------------------------
  // Port skid buffers
  // ---------------------------------------------------------------------------
  logic        head_valid;
  logic [28:0] head_data;
  logic        head_take;

  skid_buffer #(.WIDTH(29)) u_cmd_skid (
    .clk       (clk),
    .rst       (core_rst),
    .ready_rst (port_rst),
    .accept_en (accept_en),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   (cmd_data[28:0]),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_take  (head_take)
  );

  skid_buffer #(.WIDTH(64)) u_ext_skid (
    .clk       (clk),
    .rst       (core_rst),
    .ready_rst (port_rst),
    .accept_en (accept_en),
    .in_valid  (ext_valid),
    .in_ready  (ext_ready),
    .in_data   (ext_data),
    .out_valid (extent_valid),
    .out_data  (extent_data),
    .out_take  (extent_take)
  );

  // ---------------------------------------------------------------------------
  // Candidate descriptor
  // ---------------------------------------------------------------------------
  // The candidate stage holds the next descriptor with its tag already looked
  // up in the busy bitmap, so the walker starts a command from registers only.
  logic        cand_valid;
  logic [28:0] cand_data;
  logic        cand_free;
  logic [7:0]  cand_tag;
  logic [7:0]  head_tag;
  logic [255:0] busy;
  logic        head_busy;
  logic        head_freed;
  logic        head_taken;
  logic        cand_freed;

  assign cand_tag  = cand_data[7:0];
  assign head_tag  = head_data[7:0];
  assign head_take = head_valid & (~cand_valid | desc_take);

  assign head_busy  = busy[head_tag];
  assign head_freed = tag_free_valid & (tag_free_tag == head_tag);
  assign head_taken = desc_take & (cand_tag == head_tag);
  assign cand_freed = tag_free_valid & (tag_free_tag == cand_tag);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cand_valid <= 1'b0;
      cand_free  <= 1'b0;
    end else if (head_take) begin
      cand_valid <= 1'b1;
      cand_free  <= (~head_busy | head_freed) & ~head_taken;
    end else begin
      if (desc_take) begin
        cand_valid <= 1'b0;
      end
      cand_free <= cand_free | cand_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      cand_data <= head_data;
    end
  end

  assign desc_valid      = cand_valid & cand_free;
  assign desc_tag        = cand_data[7:0];
  assign desc_extents_m1 = cand_data[15:8];
  assign desc_kind       = cand_data[17:16];
  assign desc_flags      = cand_data[28:18];

  // ---------------------------------------------------------------------------
  // Tag-busy bitmap
  // ---------------------------------------------------------------------------
  // A tag is set when its command starts in the walker and cleared when its
  // completion is accepted. The two never meet on one tag in one cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (desc_take && cand_tag == t[7:0]) begin
          busy[t] <= 1'b1;
        end else if (tag_free_valid && tag_free_tag == t[7:0]) begin
          busy[t] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tags_busy_any <= 1'b0;
      held          <= 1'b0;
    end else begin
      tags_busy_any <= |busy;
      held          <= head_valid | cand_valid | extent_valid;
    end
  end

endmodule

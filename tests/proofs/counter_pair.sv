// ============================================================================
// counter_pair.sv
// Counter bank and its changed copy on shared inputs
// ============================================================================

// The completion queue stores cpl_index, cpl_code and cpl_fail_offset only
// with cpl_push, so they are compared only then. The inputs keep the two
// rules that the counter bank asserts: an update only against bank_take and
// a pop only of a held completion.
module counter_pair (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        upd_valid,
  input  logic [5:0]  upd_index,
  input  logic [2:0]  upd_decrement,
  input  logic [15:0] upd_last_offset,
  input  logic        upd_done,
  input  logic [7:0]  upd_code,
  input  logic [15:0] upd_fail_offset,
  input  logic        cpl_pop
);

  wire       sweep_busy [2];
  wire       bank_take  [2];
  wire       cpl_push   [2];
  wire [5:0] cpl_index  [2];
  wire [7:0] cpl_code   [2];
  wire [15:0] cpl_fail_offset [2];

`define COUNTER_PORTS(n) \
    .clk             (clk), \
    .core_rst        (core_rst), \
    .sweep_busy      (sweep_busy[n]), \
    .bank_take       (bank_take[n]), \
    .upd_valid       (upd_valid), \
    .upd_index       (upd_index), \
    .upd_decrement   (upd_decrement), \
    .upd_last_offset (upd_last_offset), \
    .upd_done        (upd_done), \
    .upd_code        (upd_code), \
    .upd_fail_offset (upd_fail_offset), \
    .cpl_push        (cpl_push[n]), \
    .cpl_index       (cpl_index[n]), \
    .cpl_code        (cpl_code[n]), \
    .cpl_fail_offset (cpl_fail_offset[n]), \
    .cpl_pop         (cpl_pop)

  counter_bank u_original (
    `COUNTER_PORTS(0)
  );

  counter_bank_mutant u_changed (
    `COUNTER_PORTS(1)
  );

  // Completions held, as the completion queue counts them
  reg [2:0] held = 3'd0;

  always @(posedge clk)
    if (core_rst)
      held <= 3'd0;
    else
      held <= held + {2'd0, cpl_push[0]} - {2'd0, cpl_pop};

  // Rules of the inputs
  always @* begin
    assume (!upd_valid || bank_take[0]);
    assume (!(cpl_pop && held == 3'd0));
  end

  // Outputs agree at every edge
  always @* begin
    assert (sweep_busy[0] == sweep_busy[1]);
    assert (bank_take[0] == bank_take[1]);
    assert (cpl_push[0] == cpl_push[1]);
    if (cpl_push[0]) begin
      assert (cpl_index[0] == cpl_index[1]);
      assert (cpl_code[0] == cpl_code[1]);
      assert (cpl_fail_offset[0] == cpl_fail_offset[1]);
    end
  end

endmodule

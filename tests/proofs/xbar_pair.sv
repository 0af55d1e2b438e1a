// ============================================================================
// xbar_pair.sv
// Return crossbar and its changed copy on shared inputs
// ============================================================================

// A counter bank loads an update's fields only with upd_valid, so they are
// compared only then. The lanes are pushed only with a free slot, which the
// crossbar asserts and the sub-operation banks' credits ensure.
module xbar_pair (
  input  logic            clk,
  input  logic            core_rst,
  input  logic [3:0]      lane_push,
  input  logic [3:0][7:0] lane_tag,
  input  logic [3:0][15:0] lane_offset,
  input  logic [3:0][7:0] lane_status,
  input  logic [3:0]      lane_last,
  input  logic [3:0]      lane_lenerr,
  input  logic [3:0]      bank_take
);

  wire [3:0][3:0]  lane_release    [2];
  wire [3:0]       upd_valid       [2];
  wire [3:0][5:0]  upd_index       [2];
  wire [3:0][2:0]  upd_decrement   [2];
  wire [3:0][15:0] upd_last_offset [2];
  wire [3:0]       upd_done        [2];
  wire [3:0][7:0]  upd_code        [2];
  wire [3:0][15:0] upd_fail_offset [2];

`define XBAR_PORTS(n) \
    .clk             (clk), \
    .core_rst        (core_rst), \
    .lane_push       (lane_push), \
    .lane_tag        (lane_tag), \
    .lane_offset     (lane_offset), \
    .lane_status     (lane_status), \
    .lane_last       (lane_last), \
    .lane_lenerr     (lane_lenerr), \
    .lane_release    (lane_release[n]), \
    .bank_take       (bank_take), \
    .upd_valid       (upd_valid[n]), \
    .upd_index       (upd_index[n]), \
    .upd_decrement   (upd_decrement[n]), \
    .upd_last_offset (upd_last_offset[n]), \
    .upd_done        (upd_done[n]), \
    .upd_code        (upd_code[n]), \
    .upd_fail_offset (upd_fail_offset[n])

  return_xbar u_original (
    `XBAR_PORTS(0)
  );

  // The drawn change sits on one slot pair of lane 0; any set of pairs is
  // proved at once
  (* anyconst *) reg [5:0][5:0] changed_pair;

  return_xbar_mutant u_changed (
    .changed_pair    (changed_pair),
    `XBAR_PORTS(1)
  );

  // Slots held per lane, as the credits count them
  reg [3:0][2:0] held = '0;

  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (core_rst)
        held[l] <= 3'd0;
      else
        held[l] <= held[l] + {2'd0, lane_push[l]} - 3'($countones(lane_release[0][l]));

  // Rules of the inputs
  always @*
    for (int l = 0; l < 4; l++)
      assume (!lane_push[l] || held[l] < 3'd6);

  // Outputs agree at every edge
  always @* begin
    assert (lane_release[0] == lane_release[1]);
    assert (upd_valid[0] == upd_valid[1]);
    for (int b = 0; b < 4; b++)
      if (upd_valid[0][b]) begin
        assert (upd_index[0][b] == upd_index[1][b]);
        assert (upd_decrement[0][b] == upd_decrement[1][b]);
        assert (upd_last_offset[0][b] == upd_last_offset[1][b]);
        assert (upd_done[0][b] == upd_done[1][b]);
        assert (upd_code[0][b] == upd_code[1][b]);
        assert (upd_fail_offset[0][b] == upd_fail_offset[1][b]);
      end
  end

endmodule

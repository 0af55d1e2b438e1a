// ============================================================================
// issue_stage.sv
// Page issue into sub-operation table and channel queue
// ============================================================================

module issue_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        pause,

  input  logic        page_valid,
  output logic        page_ready,
  input  logic [39:0] page_addr,
  input  logic [15:0] page_offset,
  input  logic [7:0]  page_tag,
  input  logic [1:0]  page_kind,
  input  logic [10:0] page_flags,
  input  logic        page_last,
  input  logic        page_lenerr,

  input  logic [3:0]  alloc_valid,
  input  logic [3:0]  alloc_hold,
  input  logic [31:0] alloc_id,
  input  logic [15:0] alloc_gen,

  output logic [3:0]  issue_we,
  output logic [7:0]  issue_tag,
  output logic [15:0] issue_offset,
  output logic        issue_last,
  output logic        issue_lenerr,

  input  logic [7:0]  chan_space,
  output logic        queue_write,
  output logic [2:0]  queue_channel,
  output logic [63:0] queue_data,

  output logic        issued,
  output logic        busy
);

  localparam int PageWidth = 79;

  // ---------------------------------------------------------------------------
  // Page register
  // ---------------------------------------------------------------------------
  logic                 head_valid;
  logic [PageWidth-1:0] head;
  logic                 fire;

  skid_buffer #(.WIDTH(PageWidth)) u_page_skid (
    .clk       (clk),
    .rst       (rst),
    .ready_rst (rst),
    .accept_en (1'b1),
    .in_valid  (page_valid),
    .in_ready  (page_ready),
    .in_data   ({page_lenerr, page_last, page_flags, page_kind, page_tag,
                 page_offset, page_addr}),
    .out_valid (head_valid),
    .out_data  (head),
    .out_take  (fire)
  );

  logic [39:0] addr;
  logic [15:0] offset;
  logic [7:0]  tag;
  logic [1:0]  kind;
  logic [10:0] flags;
  logic        last;
  logic        lenerr;

  assign addr   = head[39:0];
  assign offset = head[55:40];
  assign tag    = head[63:56];
  assign kind   = head[65:64];
  assign flags  = head[76:66];
  assign last   = head[77];
  assign lenerr = head[78];

  // ---------------------------------------------------------------------------
  // Channel and bank of the page
  // ---------------------------------------------------------------------------
  logic [1:0] bank;
  logic [2:0] channel;

  assign bank    = addr[1:0];
  assign channel = {addr[1:0], addr[2]};

  // ---------------------------------------------------------------------------
  // Fire
  // ---------------------------------------------------------------------------
  logic bank_ready;
  logic [7:0] id;
  logic [3:0] generation;

  assign bank_ready = alloc_valid[bank] & ~alloc_hold[bank];
  assign fire       = head_valid & bank_ready & chan_space[channel] & ~pause;
  assign id         = alloc_id[8*bank +: 8];
  assign generation = alloc_gen[4*bank +: 4];

  // ---------------------------------------------------------------------------
  // Table write
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_table_write
    assign issue_we[b] = fire & (bank == 2'(b));
  end

  assign issue_tag    = tag;
  assign issue_offset = offset;
  assign issue_last   = last;
  assign issue_lenerr = lenerr;

  // ---------------------------------------------------------------------------
  // Queue write
  // ---------------------------------------------------------------------------
  assign queue_write   = fire;
  assign queue_channel = channel;
  assign queue_data    = {flags, kind, addr[39:6], addr[5:4], addr[3],
                          generation, bank, id};

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
      busy   <= 1'b0;
    end else begin
      issued <= fire;
      busy   <= head_valid;
    end
  end

endmodule

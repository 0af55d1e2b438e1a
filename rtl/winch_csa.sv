// ============================================================================
// winch_csa.sv
// Command splitter and completion aggregator top
// ============================================================================

module winch_csa #(
  parameter int RTN_SKID_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         ext_valid,
  output logic         ext_ready,
  input  logic [63:0]  ext_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  output logic [7:0]   chan_valid,
  input  logic [7:0]   chan_ready,
  output logic [511:0] chan_data,

  input  logic [7:0]   rtn_valid,
  output logic [7:0]   rtn_ready,
  input  logic [255:0] rtn_data,

  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  // chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LaneDepth = 6;
  localparam int CplDepth  = 4;

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;
  logic port_rst;
  logic accept_en;
  logic axil_port_rst;
  logic axil_rst;
  logic sweep_busy;

  reset_stage u_reset_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_mode      (scan_mode),
    .sweep_busy     (sweep_busy),
    .core_rst       (core_rst),
    .port_rst       (port_rst),
    .accept_en      (accept_en),
    .axil_port_rst  (axil_port_rst),
    .axil_rst       (axil_rst)
  );

  // ==========================================================================
  // Issue path
  // ==========================================================================
  logic        tag_free_valid;
  logic [7:0]  tag_free_tag;
  logic        desc_valid;
  logic [7:0]  desc_tag;
  logic [7:0]  desc_extents_m1;
  logic [1:0]  desc_kind;
  logic [10:0] desc_flags;
  logic        desc_take;
  logic        extent_valid;
  logic [63:0] extent_data;
  logic        extent_take;
  logic        tags_busy_any;
  logic        intake_held;

  cmd_intake u_cmd_intake (
    .clk             (clk),
    .core_rst        (core_rst),
    .port_rst        (port_rst),
    .accept_en       (accept_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .ext_valid       (ext_valid),
    .ext_ready       (ext_ready),
    .ext_data        (ext_data),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_extents_m1 (desc_extents_m1),
    .desc_kind       (desc_kind),
    .desc_flags      (desc_flags),
    .desc_take       (desc_take),
    .extent_valid    (extent_valid),
    .extent_data     (extent_data),
    .extent_take     (extent_take),
    .tags_busy_any   (tags_busy_any),
    .held            (intake_held)
  );

  logic        page_valid;
  logic        page_ready;
  logic [39:0] page_addr;
  logic [15:0] page_offset;
  logic [7:0]  page_tag;
  logic [1:0]  page_kind;
  logic [10:0] page_flags;
  logic        page_last;
  logic        page_lenerr;
  logic        ext_tag_error;
  logic        length_error;
  logic        walker_busy;

  range_walker u_range_walker (
    .clk             (clk),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_extents_m1 (desc_extents_m1),
    .desc_kind       (desc_kind),
    .desc_flags      (desc_flags),
    .desc_take       (desc_take),
    .extent_valid    (extent_valid),
    .extent_data     (extent_data),
    .extent_take     (extent_take),
    .page_valid      (page_valid),
    .page_ready      (page_ready),
    .page_addr       (page_addr),
    .page_offset     (page_offset),
    .page_tag        (page_tag),
    .page_kind       (page_kind),
    .page_flags      (page_flags),
    .page_last       (page_last),
    .page_lenerr     (page_lenerr),
    .ext_tag_error   (ext_tag_error),
    .length_error    (length_error),
    .busy            (walker_busy)
  );

  logic        pause;
  logic [7:0]  channel_pause;
  logic [3:0]  alloc_valid;
  logic [3:0]  alloc_hold;
  logic [31:0] alloc_id;
  logic [15:0] alloc_gen;
  logic [3:0]  issue_we;
  logic [7:0]  issue_tag;
  logic [15:0] issue_offset;
  logic        issue_last;
  logic        issue_lenerr;
  logic [7:0]  chan_space;
  logic        queue_write;
  logic [2:0]  queue_channel;
  logic [63:0] queue_data;
  logic        issued;
  logic        issue_busy;

  issue_stage u_issue_stage (
    .clk           (clk),
    .rst           (core_rst),
    .pause         (pause),
    .page_valid    (page_valid),
    .page_ready    (page_ready),
    .page_addr     (page_addr),
    .page_offset   (page_offset),
    .page_tag      (page_tag),
    .page_kind     (page_kind),
    .page_flags    (page_flags),
    .page_last     (page_last),
    .page_lenerr   (page_lenerr),
    .alloc_valid   (alloc_valid),
    .alloc_hold    (alloc_hold),
    .alloc_id      (alloc_id),
    .alloc_gen     (alloc_gen),
    .issue_we      (issue_we),
    .issue_tag     (issue_tag),
    .issue_offset  (issue_offset),
    .issue_last    (issue_last),
    .issue_lenerr  (issue_lenerr),
    .chan_space    (chan_space),
    .queue_write   (queue_write),
    .queue_channel (queue_channel),
    .queue_data    (queue_data),
    .issued        (issued),
    .busy          (issue_busy)
  );

  channel_queues u_channel_queues (
    .clk           (clk),
    .rst           (core_rst),
    .port_rst      (port_rst),
    .channel_pause (channel_pause),
    .queue_write   (queue_write),
    .queue_channel (queue_channel),
    .queue_data    (queue_data),
    .chan_space    (chan_space),
    .chan_valid    (chan_valid),
    .chan_ready    (chan_ready),
    .chan_data     (chan_data)
  );

  // ==========================================================================
  // Return ports
  // ==========================================================================
  logic [7:0]      head_valid;
  logic [7:0][7:0] head_id;
  logic [7:0][3:0] head_gen;
  logic [7:0][7:0] head_status;
  logic [7:0]      head_pop;
  logic [7:0]      port_spurious;
  logic [7:0][9:0] port_spurious_id;
  logic [7:0][3:0] port_spurious_gen;
  logic [7:0][2:0] port_spurious_channel;

  for (genvar c = 0; c < 8; c++) begin : g_return_port
    return_port #(
      .CHANNEL (c),
      .DEPTH   (RTN_SKID_DEPTH)
    ) u_return_port (
      .clk              (clk),
      .core_rst         (core_rst),
      .port_rst         (port_rst),
      .accept_en        (accept_en),
      .scan_en          (scan_en),
      .rtn_valid        (rtn_valid[c]),
      .rtn_ready        (rtn_ready[c]),
      .rtn_data         (rtn_data[32*c +: 32]),
      .head_valid       (head_valid[c]),
      .head_id          (head_id[c]),
      .head_gen         (head_gen[c]),
      .head_status      (head_status[c]),
      .head_pop         (head_pop[c]),
      .spurious         (port_spurious[c]),
      .spurious_id      (port_spurious_id[c]),
      .spurious_gen     (port_spurious_gen[c]),
      .spurious_channel (port_spurious_channel[c])
    );
  end

  // ==========================================================================
  // Sub-operation banks
  // ==========================================================================
  logic [3:0]       lane_push;
  logic [3:0][7:0]  lane_tag;
  logic [3:0][15:0] lane_offset;
  logic [3:0][7:0]  lane_status;
  logic [3:0]       lane_last;
  logic [3:0]       lane_lenerr;
  logic [3:0][3:0][1:0] lane_release;
  logic [3:0]       bank_retired;
  logic [3:0]       bank_spurious;
  logic [3:0][9:0]  bank_spurious_id;
  logic [3:0][3:0]  bank_spurious_gen;
  logic [3:0][2:0]  bank_spurious_channel;
  logic [3:0]       bank_busy;

  for (genvar b = 0; b < 4; b++) begin : g_subop_bank
    subop_bank #(
      .BANK       (b),
      .LANE_DEPTH (LaneDepth)
    ) u_subop_bank (
      .clk                (clk),
      .core_rst           (core_rst),
      .alloc_valid        (alloc_valid[b]),
      .alloc_id           (alloc_id[8*b +: 8]),
      .alloc_gen          (alloc_gen[4*b +: 4]),
      .alloc_hold         (alloc_hold[b]),
      .issue_we           (issue_we[b]),
      .issue_tag          (issue_tag),
      .issue_offset       (issue_offset),
      .issue_last         (issue_last),
      .issue_lenerr       (issue_lenerr),
      .lookup_valid       (head_valid[2*b +: 2]),
      .lookup_id          (head_id[2*b +: 2]),
      .lookup_gen         (head_gen[2*b +: 2]),
      .lookup_status      (head_status[2*b +: 2]),
      .lookup_grant       (head_pop[2*b +: 2]),
      .lane_push          (lane_push[b]),
      .lane_tag           (lane_tag[b]),
      .lane_offset        (lane_offset[b]),
      .lane_status        (lane_status[b]),
      .lane_last          (lane_last[b]),
      .lane_lenerr        (lane_lenerr[b]),
      .lane_release       (lane_release[b]),
      .retired            (bank_retired[b]),
      .spurious           (bank_spurious[b]),
      .spurious_id        (bank_spurious_id[b]),
      .spurious_gen       (bank_spurious_gen[b]),
      .spurious_channel   (bank_spurious_channel[b]),
      .busy_any           (bank_busy[b])
    );
  end

  // ==========================================================================
  // Return crossbar and counter banks
  // ==========================================================================
  logic [3:0]       bank_take;
  logic [3:0]       upd_valid;
  logic [3:0][5:0]  upd_index;
  logic [3:0][3:0]  upd_decrement;
  logic [3:0][15:0] upd_last_offset;
  logic [3:0]       upd_done;
  logic [3:0][7:0]  upd_code;
  logic [3:0][15:0] upd_fail_offset;
  logic [3:0]       upd_wide;
  logic [7:0]       wide_code;
  logic [15:0]      wide_fail_offset;

  return_xbar #(
    .LANE_DEPTH (LaneDepth)
  ) u_return_xbar (
    .clk                (clk),
    .core_rst           (core_rst),
    .lane_push          (lane_push),
    .lane_tag           (lane_tag),
    .lane_offset        (lane_offset),
    .lane_status        (lane_status),
    .lane_last          (lane_last),
    .lane_lenerr        (lane_lenerr),
    .lane_release       (lane_release),
    .bank_take          (bank_take),
    .upd_valid          (upd_valid),
    .upd_index          (upd_index),
    .upd_decrement      (upd_decrement),
    .upd_last_offset    (upd_last_offset),
    .upd_done           (upd_done),
    .upd_code           (upd_code),
    .upd_fail_offset    (upd_fail_offset),
    .upd_wide           (upd_wide),
    .wide_code          (wide_code),
    .wide_fail_offset   (wide_fail_offset)
  );

  logic [3:0]       bank_sweep;
  logic [3:0]       cpl_push;
  logic [3:0][5:0]  cpl_index;
  logic [3:0][7:0]  cpl_code;
  logic [3:0][15:0] cpl_fail_offset;
  logic [3:0]       cpl_pop;

  for (genvar b = 0; b < 4; b++) begin : g_counter_bank
    counter_bank #(
      .CPL_DEPTH (CplDepth)
    ) u_counter_bank (
      .clk              (clk),
      .core_rst         (core_rst),
      .sweep_busy       (bank_sweep[b]),
      .bank_take        (bank_take[b]),
      .upd_valid        (upd_valid[b]),
      .upd_index        (upd_index[b]),
      .upd_decrement    (upd_decrement[b]),
      .upd_last_offset  (upd_last_offset[b]),
      .upd_done         (upd_done[b]),
      .upd_code         (upd_code[b]),
      .upd_fail_offset  (upd_fail_offset[b]),
      .upd_wide         (upd_wide[b]),
      .wide_code        (wide_code),
      .wide_fail_offset (wide_fail_offset),
      .cpl_push         (cpl_push[b]),
      .cpl_index        (cpl_index[b]),
      .cpl_code         (cpl_code[b]),
      .cpl_fail_offset  (cpl_fail_offset[b]),
      .cpl_pop          (cpl_pop[b])
    );
  end

  assign sweep_busy = |bank_sweep;

  completion_queue #(
    .DEPTH (CplDepth)
  ) u_completion_queue (
    .clk              (clk),
    .core_rst         (core_rst),
    .port_rst         (port_rst),
    .bank_push        (cpl_push),
    .bank_index       (cpl_index),
    .bank_code        (cpl_code),
    .bank_fail_offset (cpl_fail_offset),
    .bank_pop         (cpl_pop),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .tag_free_valid   (tag_free_valid),
    .tag_free_tag     (tag_free_tag)
  );

  // ==========================================================================
  // Event summary
  // ==========================================================================
  // The twelve spurious sources and four retire pulses are summed in a
  // register stage of their own, so the counter adders start from registers.
  // The first spurious source in port order gives SPURIOUS_INFO.
  logic [11:0]      spurious_all;
  logic [11:0][9:0] spurious_all_id;
  logic [11:0][3:0] spurious_all_gen;
  logic [11:0][2:0] spurious_all_channel;
  logic [3:0]       spurious_sum;
  logic [2:0]       retired_sum;
  logic [9:0]       spurious_pick_id;
  logic [3:0]       spurious_pick_gen;
  logic [2:0]       spurious_pick_channel;

  assign spurious_all         = {bank_spurious, port_spurious};
  assign spurious_all_id      = {bank_spurious_id, port_spurious_id};
  assign spurious_all_gen     = {bank_spurious_gen, port_spurious_gen};
  assign spurious_all_channel = {bank_spurious_channel, port_spurious_channel};

  always_comb begin
    spurious_sum          = '0;
    spurious_pick_id      = '0;
    spurious_pick_gen     = '0;
    spurious_pick_channel = '0;
    for (int i = 11; i >= 0; i--) begin
      spurious_sum = spurious_sum + {3'd0, spurious_all[i]};
      if (spurious_all[i]) begin
        spurious_pick_id      = spurious_all_id[i];
        spurious_pick_gen     = spurious_all_gen[i];
        spurious_pick_channel = spurious_all_channel[i];
      end
    end
  end

  always_comb begin
    retired_sum = '0;
    for (int b = 0; b < 4; b++) begin
      retired_sum = retired_sum + {2'd0, bank_retired[b]};
    end
  end

  logic [2:0] retired_count;
  logic [3:0] spurious_count;
  logic [9:0] spurious_id;
  logic [3:0] spurious_gen;
  logic [2:0] spurious_channel;
  logic       idle;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      retired_count  <= '0;
      spurious_count <= '0;
      idle           <= 1'b0;
    end else begin
      retired_count  <= retired_sum;
      spurious_count <= spurious_sum;
      idle           <= ~(intake_held | walker_busy | issue_busy
                        | tags_busy_any | (|bank_busy));
    end
  end

  always_ff @(posedge clk) begin
    spurious_id      <= spurious_pick_id;
    spurious_gen     <= spurious_pick_gen;
    spurious_channel <= spurious_pick_channel;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic completion_error;

  assign completion_error = cpl_valid && cpl_ready && (cpl_data[15:8] != 8'd0);

  csr_axil u_csr_axil (
    .clk                 (clk),
    .core_rst            (core_rst),
    .port_rst            (port_rst),
    .s_axil_aclk         (s_axil_aclk),
    .axil_port_rst       (axil_port_rst),
    .axil_rst            (axil_rst),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .issued              (issued),
    .retired_count       (retired_count),
    .spurious_count      (spurious_count),
    .spurious_id         (spurious_id),
    .spurious_generation (spurious_gen),
    .spurious_channel    (spurious_channel),
    .completed           (tag_free_valid),
    .completion_error    (completion_error),
    .ext_tag_error       (ext_tag_error),
    .length_error        (length_error),
    .sweep_busy          (sweep_busy),
    .idle                (idle),
    .pause               (pause),
    .channel_pause       (channel_pause)
  );

endmodule

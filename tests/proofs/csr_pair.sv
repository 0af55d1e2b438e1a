// ============================================================================
// csr_pair.sv
// Register file and its changed copy on shared inputs
// ============================================================================

// Every input is free. The core clock toggles at every step of the global
// clock and the AXI clock rises at every second core edge, as the interface
// datasheet gives for s_axil_aclk.
module csr_pair (
  input  logic        rst_n,
  input  logic        s_axil_aresetn,
  input  logic        scan_mode,
  input  logic        sweep_busy,
  input  logic        s_axil_awvalid,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_rready,
  input  logic        issued,
  input  logic [2:0]  retired_count,
  input  logic [3:0]  spurious_count,
  input  logic [9:0]  spurious_id,
  input  logic [3:0]  spurious_generation,
  input  logic [2:0]  spurious_channel,
  input  logic        completed,
  input  logic        ext_tag_error,
  input  logic        length_error,
  input  logic        idle
);

  // Clocks
  reg  [1:0] phase = 2'd0;
  wire       clk;
  wire       s_axil_aclk;

  always @($global_clock)
    phase <= phase + 2'd1;

  assign clk         = phase[0];
  assign s_axil_aclk = phase[0] ^ phase[1];

  // Resets
  wire core_rst;
  wire port_rst;
  wire accept_en;
  wire axil_port_rst;
  wire axil_rst;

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

  // Original and changed copy
  wire [9:0]  flags [2];
  wire [31:0] rdata [2];
  wire [7:0]  channel_pause [2];

`define CSR_INPUTS \
    .clk                 (clk), \
    .core_rst            (core_rst), \
    .port_rst            (port_rst), \
    .s_axil_aclk         (s_axil_aclk), \
    .axil_port_rst       (axil_port_rst), \
    .axil_rst            (axil_rst), \
    .s_axil_awvalid      (s_axil_awvalid), \
    .s_axil_awaddr       (s_axil_awaddr), \
    .s_axil_wvalid       (s_axil_wvalid), \
    .s_axil_wdata        (s_axil_wdata), \
    .s_axil_wstrb        (s_axil_wstrb), \
    .s_axil_bready       (s_axil_bready), \
    .s_axil_arvalid      (s_axil_arvalid), \
    .s_axil_araddr       (s_axil_araddr), \
    .s_axil_rready       (s_axil_rready), \
    .issued              (issued), \
    .retired_count       (retired_count), \
    .spurious_count      (spurious_count), \
    .spurious_id         (spurious_id), \
    .spurious_generation (spurious_generation), \
    .spurious_channel    (spurious_channel), \
    .completed           (completed), \
    .ext_tag_error       (ext_tag_error), \
    .length_error        (length_error), \
    .sweep_busy          (sweep_busy), \
    .idle                (idle)

`define CSR_OUTPUTS(n) \
    .s_axil_awready      (flags[n][0]), \
    .s_axil_wready       (flags[n][1]), \
    .s_axil_bvalid       (flags[n][2]), \
    .s_axil_bresp        (flags[n][4:3]), \
    .s_axil_arready      (flags[n][5]), \
    .s_axil_rvalid       (flags[n][6]), \
    .s_axil_rresp        (flags[n][8:7]), \
    .s_axil_rdata        (rdata[n]), \
    .pause               (flags[n][9]), \
    .channel_pause       (channel_pause[n])

  csr_axil u_original (
    `CSR_INPUTS,
    `CSR_OUTPUTS(0)
  );

  csr_axil_mutant u_changed (
    `CSR_INPUTS,
    `CSR_OUTPUTS(1)
  );

  // Outputs agree at every step
  always @* begin
    assert (flags[0] == flags[1]);
    assert (rdata[0] == rdata[1]);
    assert (channel_pause[0] == channel_pause[1]);
  end

endmodule

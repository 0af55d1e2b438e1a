// ============================================================================
// reset_stage.sv
// Staged core reset and AXI4-Lite reset
// ============================================================================

module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axil_aclk,
  input  logic s_axil_aresetn,
  input  logic scan_mode,
  input  logic sweep_busy,
  output logic core_rst,
  output logic port_rst,
  output logic accept_en,
  output logic axil_port_rst,
  output logic axil_rst
);

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic       core_sync;
  logic [4:0] core_stage;

  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_sync)
  );

  // Two plain flops, then two more for core_rst and one to hold port_rst
  always_ff @(posedge clk) begin
    core_stage <= {core_stage[3:0], core_sync};
  end

  assign core_rst = core_stage[3];

  // Port registers enter reset two cycles before core_rst and leave two cycles after it
  always_ff @(posedge clk) begin
    port_rst <= |core_stage;
  end

  // Ports may accept once the counter sweep has ended
  always_ff @(posedge clk) begin
    accept_en <= !port_rst && !sweep_busy;
  end

  // ==========================================================================
  // AXI4-Lite domain
  // ==========================================================================

  logic       axil_sync;
  logic [2:0] axil_stage;

  reset_sync u_axil_sync (
    .clk       (s_axil_aclk),
    .rst_n     (s_axil_aresetn),
    .scan_mode (scan_mode),
    .rst       (axil_sync)
  );

  // Two plain flops, then one more for axil_rst
  always_ff @(posedge s_axil_aclk) begin
    axil_stage <= {axil_stage[1:0], axil_sync};
  end

  assign axil_rst = axil_stage[2];

  // AXI readies enter reset one cycle before the rest and leave one cycle after it
  always_ff @(posedge s_axil_aclk) begin
    axil_port_rst <= |axil_stage;
  end

endmodule

// ============================================================================
// reset_sync.sv
// Reset synchroniser, asynchronous assertion and synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage;

  // Only these two registers have an asynchronous set, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};
  end

  // Tester drives reset directly in scan mode
  assign rst = scan_mode ? !rst_n : stage[1];

endmodule

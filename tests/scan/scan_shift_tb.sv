// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  EXTRA     = 16;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         cmd_ready;
  logic         ext_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic [7:0]   chan_valid;
  logic [511:0] chan_data;
  logic [7:0]   rtn_ready;
  logic         s_axil_aclk;
  logic         s_axil_aresetn;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Every functional input is held low
  winch_csa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'd0),
    .ext_valid      (1'b0),
    .ext_ready      (ext_ready),
    .ext_data       (64'd0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b0),
    .cpl_data       (cpl_data),
    .chan_valid     (chan_valid),
    .chan_ready     (8'd0),
    .chan_data      (chan_data),
    .rtn_valid      (8'd0),
    .rtn_ready      (rtn_ready),
    .rtn_data       (256'd0),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // In shift both clocks run at 100 MHz and in phase
  initial begin
    clk         = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk         = 1'b1;
      s_axil_aclk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk         = 1'b0;
      s_axil_aclk = 1'b0;
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Thue-Morse bits (0110 1001 ...) have no overlapping repeat, so a chain
  // that is k flops longer or shorter than listed fails within 2k+1 bits.
  // Each chain starts at its own offset, so swapped chains fail too.
  function automatic logic pattern(int chain, int position);
    return ^(32'(position + 131 * chain));
  endfunction

  // ==========================================================================
  // Shift enable
  // ==========================================================================

  // The shift SDC takes out the path from scan_en to scan_out on the ground
  // that scan_en stays high while the chains shift, so every rising clock
  // edge of the shift must see it high.
  bit shifting;
  int shift_edges;
  int scan_en_low;
  int first_low;

  initial begin
    shifting    = 1'b0;
    shift_edges = 0;
    scan_en_low = 0;
    first_low   = -1;
  end

  always @(posedge clk)
    if (shifting) begin
      assert (scan_en === 1'b1)
      else begin
        $error("scan_en low at rising edge %0d of the shift", shift_edges);
        if (scan_en_low == 0)
          first_low = shift_edges;
        scan_en_low++;
      end
      shift_edges++;
    end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is read at falling edges. The bit read at
  // falling edge t left the chain at the rising edge before it, so with a
  // chain of n flops it is the bit driven at falling edge t - n.
  int  passed;
  int  failed;
  int  longest;
  int  early_known   [CHAINS];
  int  late_unknown  [CHAINS];
  int  mismatches    [CHAINS];
  int  first_mismatch[CHAINS];

  initial begin
    passed  = 0;
    failed  = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      early_known[chain]    = 0;
      late_unknown[chain]   = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end

    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    scan_en        = 1'b1;
    scan_mode      = 1'b1;
    scan_in        = '0;

    // The first bit goes in before the first rising edge
    shifting = 1'b1;
    for (int step = 0; step < 2 * longest + EXTRA; step++) begin
      if (step > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (step < LENGTH[chain]) begin
          // The chain still shows its unknown start state
          if (!$isunknown(scan_out[chain]))
            early_known[chain]++;
        end else begin
          expected = pattern(chain, step - LENGTH[chain]) ^ INVERTING[chain];
          if ($isunknown(scan_out[chain])) begin
            late_unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if ((scan_out[chain] !== expected) && first_mismatch[chain] < 0)
            first_mismatch[chain] = step;
        end
        scan_in[chain] = pattern(chain, step);
      end
    end
    shifting = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      checked = 2 * longest + EXTRA - LENGTH[chain];
      if (early_known[chain] == 0 && late_unknown[chain] == 0 && mismatches[chain] == 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0sinverting, %0d bits out as shifted in",
                 chain, LENGTH[chain], INVERTING[chain] ? "" : "not ", checked);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops listed, %0d bits known too early, %0d unknown and %0d wrong of %0d, first wrong at shift %0d",
                 chain, LENGTH[chain], early_known[chain], late_unknown[chain], mismatches[chain],
                 checked, first_mismatch[chain]);
      end
    end

    if (scan_en_low == 0) begin
      passed++;
      $display("PASS scan_en high at all %0d rising clock edges of the shift", shift_edges);
    end else begin
      failed++;
      $display("FAIL scan_en low at %0d of %0d rising clock edges of the shift, first at edge %0d",
               scan_en_low, shift_edges, first_low);
    end

    $display("%0d clock gates held with their functional enable low", GATES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift check failed");
    $finish;
  end

endmodule

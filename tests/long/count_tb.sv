// ============================================================================
// count_tb.sv
// Long run of the activity counters past bit 26
// ============================================================================

`timescale 1ns/1ps

module count_tb;

  // 1,025 commands of 65,536 pages set bit 26 of ISSUED and RETIRED once
  // (0x04010000). A short run (+commands=N) checks the bench itself.
  localparam int  PAGES       = 65536;
  localparam real PERIOD_NS   = 1.111;
  localparam logic [11:0] REG_ISSUED    = 12'h020;
  localparam logic [11:0] REG_RETIRED   = 12'h024;
  localparam logic [11:0] REG_COMPLETED = 12'h02C;

  logic         clk;
  logic         rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         ext_valid;
  logic         ext_ready;
  logic [63:0]  ext_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic [7:0]   chan_valid;
  logic [7:0]   chan_ready;
  logic [511:0] chan_data;
  logic [7:0]   rtn_valid;
  logic [7:0]   rtn_ready;
  logic [255:0] rtn_data;
  logic         s_axil_aclk;
  logic         s_axil_aresetn;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  winch_csa dut (.*);

  // Both clocks change in one process, so every second core edge and the
  // AXI edge fall into the same time step.
  initial begin
    clk         = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk         = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #(PERIOD_NS / 2.0);
      clk         = 1'b0;
    end
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Ports, driven and counted at falling edges
  // ==========================================================================

  int          commands;
  logic        running;
  int          commands_sent;
  int          extents_sent;
  int          completions;
  longint      issued;
  longint      returned;
  int          failures;
  logic [13:0] pending [8];
  logic [7:0]  pending_valid;

  // At a falling edge the outputs and the inputs just driven are what the
  // next rising edge takes, so each transfer is counted at the falling edge
  // after it, from the values kept at the one before.
  logic        cmd_valid_seen, cmd_ready_seen, ext_valid_seen, ext_ready_seen;
  logic        cpl_valid_seen;
  logic [31:0] cpl_data_seen;
  logic [7:0]  chan_valid_seen, chan_ready_seen, rtn_valid_seen, rtn_ready_seen;
  logic [13:0] chan_id_seen [8];

  always @(negedge clk) begin
    if (running) begin
      if (cmd_valid_seen && cmd_ready_seen)
        commands_sent++;
      if (ext_valid_seen && ext_ready_seen)
        extents_sent++;
      if (cpl_valid_seen && cpl_ready) begin
        // success: code 0, fail_offset 0xFFFF (interface datasheet, section 3.6)
        if ((cpl_data_seen[31:8] != 24'hFFFF00 || cpl_data_seen[7:0] != 8'(completions % 4 + 1))
            && failures < 10) begin
          failures++;
          $display("ERROR cycle %0d: completion 0x%08h, expected 0xffff00%02h", cycle, cpl_data_seen,
                   8'(completions % 4 + 1));
        end
        completions++;
      end
      for (int c = 0; c < 8; c++) begin
        if (rtn_valid_seen[c] && rtn_ready_seen[c]) begin
          pending_valid[c] = 1'b0;
          returned++;
        end
        if (chan_valid_seen[c] && chan_ready_seen[c]) begin
          issued++;
          pending[c]       = chan_id_seen[c];
          pending_valid[c] = 1'b1;
        end
        // A channel takes an operation only when the one before has returned
        chan_ready[c]        = !pending_valid[c];
        rtn_valid[c]         = pending_valid[c];
        rtn_data[32*c +: 32] = {7'd0, 3'(c), 8'd0, pending[c]};
      end
      // Two commands at most in flight, tags 1 to 4 in turn, each command's
      // extent offered with or after its descriptor
      cmd_valid = commands_sent < commands && commands_sent - completions < 2;
      cmd_data  = {35'd0, 11'h015, 2'd1, 8'd0, 8'(commands_sent % 4 + 1)};
      ext_valid = extents_sent < commands && extents_sent <= commands_sent;
      ext_data  = {8'(extents_sent % 4 + 1), 16'(PAGES - 1), 40'(longint'(extents_sent) * PAGES)};
    end
    cmd_valid_seen  = cmd_valid;
    cmd_ready_seen  = cmd_ready;
    ext_valid_seen  = ext_valid;
    ext_ready_seen  = ext_ready;
    cpl_valid_seen  = cpl_valid;
    cpl_data_seen   = cpl_data;
    chan_valid_seen = chan_valid;
    chan_ready_seen = chan_ready;
    rtn_valid_seen  = rtn_valid;
    rtn_ready_seen  = rtn_ready;
    for (int c = 0; c < 8; c++)
      chan_id_seen[c] = chan_data[64*c +: 14];
  end

  // ==========================================================================
  // Register reads on the AXI port
  // ==========================================================================

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    do @(posedge s_axil_aclk); while (!s_axil_arready);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(negedge s_axil_aclk);
    data = s_axil_rdata;
    @(posedge s_axil_aclk);
    @(negedge s_axil_aclk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The counters count modulo 2^32 and are cleared only by a core reset
  // (interface datasheet, section 5.2)
  initial begin
    logic [31:0] value;
    longint      limit;
    int          errors;

    if (!$value$plusargs("commands=%d", commands))
      commands = 1025;
    running        = 1'b0;
    commands_sent  = 0;
    extents_sent   = 0;
    completions    = 0;
    issued         = 0;
    returned       = 0;
    failures       = 0;
    pending_valid  = '0;
    pending        = '{default: '0};
    errors         = 0;
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    cmd_valid      = 1'b0;
    cmd_data       = '0;
    ext_valid      = 1'b0;
    ext_data       = '0;
    cpl_ready      = 1'b1;
    chan_ready     = '0;
    cmd_valid_seen = 1'b0;
    ext_valid_seen = 1'b0;
    cpl_valid_seen = 1'b0;
    chan_valid_seen = '0;
    rtn_valid_seen = '0;
    rtn_valid      = '0;
    rtn_data       = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;

    repeat (16) @(negedge clk);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (100) @(negedge clk);
    running = 1'b1;

    // About 1.02 cycles a page; the limit stops a run that hangs
    limit = longint'(commands) * PAGES * 2 + 100000;
    while (completions < commands && cycle < limit) begin
      repeat (65536) @(negedge clk);
      if (completions % 64 == 0 && completions > 0)
        $display("cycle %0d: %0d commands completed, %0d pages issued", cycle, completions, issued);
    end
    repeat (200) @(negedge clk);

    if (completions != commands) begin
      errors++;
      $display("ERROR: %0d of %0d commands completed by cycle %0d", completions, commands, cycle);
    end
    if (issued != longint'(commands) * PAGES || returned != issued) begin
      errors++;
      $display("ERROR: %0d page operations issued and %0d returned, %0d expected",
               issued, returned, longint'(commands) * PAGES);
    end
    errors += failures;
    axi_read(REG_ISSUED, value);
    $display("ISSUED 0x%08h, %0d page operations seen", value, issued);
    if (value !== 32'(issued)) begin
      errors++;
      $display("ERROR: ISSUED reads 0x%08h, 0x%08h operations were issued", value, 32'(issued));
    end
    axi_read(REG_RETIRED, value);
    $display("RETIRED 0x%08h", value);
    if (value !== 32'(returned)) begin
      errors++;
      $display("ERROR: RETIRED reads 0x%08h, 0x%08h operations were returned", value, 32'(returned));
    end
    axi_read(REG_COMPLETED, value);
    $display("COMPLETED 0x%08h", value);
    if (value !== 32'(completions)) begin
      errors++;
      $display("ERROR: COMPLETED reads 0x%08h, %0d commands completed", value, completions);
    end
    if (errors == 0) begin
      $display("LONG PASS: %0d commands, %0d page operations, %0d cycles", commands, issued, cycle);
      $finish;
    end else begin
      $display("LONG FAIL: %0d errors", errors);
      $fatal(1, "long counter run failed");
    end
  end

endmodule

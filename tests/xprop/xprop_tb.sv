// ============================================================================
// xprop_tb.sv
// Unknown-value check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam int  RESET_CYCLES    = 16;
  localparam int  IDLE_CYCLES     = 300;
  localparam int  TRAFFIC_CYCLES  = 600;
  localparam int  COMMANDS        = 4;
  localparam int  PAGES           = 3;
  localparam int  RETURN_DELAY    = 5;
  localparam int  STEPS           = 9;
  localparam int  SIGNALS         = 13;
  localparam real PERIOD_NS       = 1.111;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_ERROR   = 12'h00C;

  localparam logic [7:0]  ERROR_STATUS = 8'h03;

  // ==========================================================================
  // Design
  // ==========================================================================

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

  winch_csa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .ext_valid      (ext_valid),
    .ext_ready      (ext_ready),
    .ext_data       (ext_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .chan_valid     (chan_valid),
    .chan_ready     (chan_ready),
    .chan_data      (chan_data),
    .rtn_valid      (rtn_valid),
    .rtn_ready      (rtn_ready),
    .rtn_data       (rtn_data),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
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

  // Both clocks change in one process, so the AXI edge and every second core
  // edge fall into the same time step, as they do at the divider.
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

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  string names [SIGNALS] = '{
    "cmd_ready", "ext_ready", "cpl_valid", "chan_valid", "rtn_ready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "scan_out"
  };

  // One bit for each output bit that is X or Z
  function automatic logic [15:0] unknown(int index);
    logic [15:0] value;
    case (index)
      0:       value = 16'(cmd_ready);
      1:       value = 16'(ext_ready);
      2:       value = 16'(cpl_valid);
      3:       value = 16'(chan_valid);
      4:       value = 16'(rtn_ready);
      5:       value = 16'(s_axil_awready);
      6:       value = 16'(s_axil_wready);
      7:       value = 16'(s_axil_bvalid);
      8:       value = 16'(s_axil_bresp);
      9:       value = 16'(s_axil_arready);
      10:      value = 16'(s_axil_rvalid);
      11:      value = 16'(s_axil_rresp);
      default: value = scan_out;
    endcase
    for (int bit_index = 0; bit_index < 16; bit_index++)
      unknown[bit_index] = $isunknown(value[bit_index]);
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed;
  int failed;

  task automatic result(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Everything below acts at falling edges of clk. A value seen there is the
  // one that the next rising edge takes, so the bench never races the cells.
  typedef enum int {RESET, IDLE, TRAFFIC, DONE} phase_t;
  phase_t phase;
  longint cycle;
  longint first_unknown [2][SIGNALS];
  int     unknown_count [2][SIGNALS];
  logic [15:0] unknown_bits [2][SIGNALS];

  initial begin
    for (int window = 0; window < 2; window++) begin
      for (int index = 0; index < SIGNALS; index++) begin
        first_unknown[window][index] = -1;
        unknown_count[window][index] = 0;
        unknown_bits[window][index]  = '0;
      end
    end
  end

  always @(negedge clk) begin
    if (phase == IDLE || phase == TRAFFIC) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if (|unknown(index)) begin
          if (first_unknown[phase - IDLE][index] < 0)
            first_unknown[phase - IDLE][index] = cycle;
          unknown_count[phase - IDLE][index]++;
          unknown_bits[phase - IDLE][index] |= unknown(index);
        end
      end
    end
  end

  // ==========================================================================
  // Sequencers
  // ==========================================================================

  // Each channel returns its page operations in order, RETURN_DELAY cycles
  // after it took them. The first operation issued, page 0 of tag 1, returns
  // ERROR_STATUS so that its command completes with that code; every other
  // returns status zero.
  logic [13:0]  operation [8][$];
  longint       taken_at  [8][$];
  logic [7:0]   status    [8][$];
  logic [7:0]   rtn_valid_seen;
  logic [7:0]   rtn_ready_seen;
  int           issued;
  int           returned;

  always @(negedge clk) begin
    if (phase == TRAFFIC) begin
      for (int channel = 0; channel < 8; channel++) begin
        if (rtn_valid_seen[channel] && rtn_ready_seen[channel]) begin
          void'(operation[channel].pop_front());
          void'(taken_at[channel].pop_front());
          void'(status[channel].pop_front());
          returned++;
        end
        if (chan_valid[channel] === 1'b1 && chan_ready[channel]) begin
          operation[channel].push_back(chan_data[64 * channel +: 14]);
          taken_at[channel].push_back(cycle);
          status[channel].push_back(issued == 0 ? ERROR_STATUS : 8'd0);
          issued++;
        end
        if (operation[channel].size() > 0 && cycle - taken_at[channel][0] >= RETURN_DELAY) begin
          rtn_valid[channel]              = 1'b1;
          rtn_data[32 * channel +: 32]    = {7'd0, 3'(channel), status[channel][0], operation[channel][0]};
        end else begin
          rtn_valid[channel]              = 1'b0;
          rtn_data[32 * channel +: 32]    = '0;
        end
      end
    end
    rtn_valid_seen  = rtn_valid;
    rtn_ready_seen  = rtn_ready;
  end

  // ==========================================================================
  // Commands and completions
  // ==========================================================================

  logic        cmd_ready_seen;
  logic        ext_ready_seen;
  logic        cmd_valid_seen;
  logic        ext_valid_seen;
  logic        cpl_valid_seen;
  logic [31:0] cpl_data_seen;
  logic        commands_open;
  int          commands_sent;
  int          extents_sent;
  int          completions;
  int          cpl_errors;
  logic [31:0] cpl_error_word;

  always @(negedge clk) begin
    if (phase == TRAFFIC) begin
      if (cmd_valid_seen && cmd_ready_seen)
        commands_sent++;
      if (ext_valid_seen && ext_ready_seen)
        extents_sent++;
      if (cpl_valid_seen && cpl_ready) begin
        completions++;
        if (cpl_data_seen[15:8] != 8'd0) begin
          cpl_errors++;
          cpl_error_word = cpl_data_seen;
        end
      end

      // One extent of PAGES pages a command, on tags 1, 2, 3 and so on
      cmd_valid = commands_open && commands_sent < COMMANDS;
      cmd_data  = {35'd0, 11'h015, 2'd1, 8'd0, 8'(commands_sent + 1)};
      ext_valid = commands_open && extents_sent < COMMANDS;
      ext_data  = {8'(extents_sent + 1), 16'(PAGES - 1), 40'(64 * extents_sent)};
    end
    cmd_valid_seen = cmd_valid;
    ext_valid_seen = ext_valid;
    cmd_ready_seen = cmd_ready;
    ext_ready_seen = ext_ready;
    cpl_valid_seen = cpl_valid;
    cpl_data_seen  = cpl_data;
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  // One access at a time, in the order of the table. A read with a non-zero
  // mask expects its data under the mask and the whole word known. The first
  // ERROR read comes before any command is sent, so that it sees the flag as
  // the reset left it.
  typedef enum int {READ, WRITE, START, WAIT} access_t;

  typedef struct {
    access_t     kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    string       name;
  } step_t;

  step_t steps [STEPS] = '{
    '{READ,  REG_ERROR,   32'h0000_0000, 32'h0000_000F, "ERROR after reset"},
    '{START, 12'h000,     32'h0000_0000, 32'h0000_0000, "commands start"},
    '{WRITE, REG_CONTROL, 32'h0000_0000, 32'h0000_0000, "CONTROL with PAUSE clear"},
    '{READ,  REG_ID,      32'h0000_0000, 32'h0000_0000, "ID"},
    '{READ,  REG_STATUS,  32'h0000_0000, 32'h0000_0000, "STATUS"},
    '{WAIT,  12'h000,     32'h0000_0000, 32'h0000_0000, "all completions accepted"},
    '{READ,  REG_ERROR,   32'h0000_0008, 32'h0000_000F, "ERROR after a completion with a non-zero code"},
    '{WRITE, REG_ERROR,   32'h0000_0008, 32'h0000_0000, "ERROR clear of CPL_ERROR"},
    '{READ,  REG_ERROR,   32'h0000_0000, 32'h0000_000F, "ERROR after the clear"}
  };

  // A clk edge was also an s_axil_aclk edge when the AXI clock is high at the
  // falling edge that follows it.
  logic        axi_edge;
  logic        arvalid_seen;
  logic        arready_seen;
  logic        awvalid_seen;
  logic        awready_seen;
  logic        wvalid_seen;
  logic        wready_seen;
  logic        rvalid_seen;
  logic        bvalid_seen;
  logic [31:0] rdata_seen;
  int          step;
  logic        step_started;
  logic [31:0] step_data [STEPS];
  int          reads_done;
  int          writes_done;
  logic [31:0] id_read;

  always @(negedge clk) begin
    axi_edge = s_axil_aclk;
    if (phase == TRAFFIC && axi_edge) begin
      if (arvalid_seen && arready_seen)
        s_axil_arvalid = 1'b0;
      if (awvalid_seen && awready_seen)
        s_axil_awvalid = 1'b0;
      if (wvalid_seen && wready_seen)
        s_axil_wvalid = 1'b0;

      // Responses end the step
      if (rvalid_seen && s_axil_rready) begin
        step_data[step] = rdata_seen;
        if (steps[step].address == REG_ID)
          id_read = rdata_seen;
        reads_done++;
        step++;
        step_started = 1'b0;
      end
      if (bvalid_seen && s_axil_bready) begin
        writes_done++;
        step++;
        step_started = 1'b0;
      end

      // Next step
      if (step < STEPS && !step_started) begin
        case (steps[step].kind)
          READ: begin
            s_axil_arvalid = 1'b1;
            s_axil_araddr  = steps[step].address;
            step_started   = 1'b1;
          end
          WRITE: begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr  = steps[step].address;
            s_axil_wvalid  = 1'b1;
            s_axil_wdata   = steps[step].data;
            s_axil_wstrb   = 4'hF;
            step_started   = 1'b1;
          end
          START: begin
            commands_open = 1'b1;
            step++;
          end
          WAIT: begin
            if (completions == COMMANDS)
              step++;
          end
        endcase
      end
    end
    if (axi_edge) begin
      arvalid_seen = s_axil_arvalid;
      arready_seen = s_axil_arready;
      awvalid_seen = s_axil_awvalid;
      awready_seen = s_axil_awready;
      wvalid_seen  = s_axil_wvalid;
      wready_seen  = s_axil_wready;
      rvalid_seen  = s_axil_rvalid;
      bvalid_seen  = s_axil_bvalid;
      rdata_seen   = s_axil_rdata;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    phase          = RESET;
    cycle          = 0;
    issued         = 0;
    returned       = 0;
    commands_sent  = 0;
    extents_sent   = 0;
    completions    = 0;
    cpl_errors     = 0;
    cpl_error_word = 'x;
    commands_open  = 1'b0;
    reads_done     = 0;
    writes_done    = 0;
    step           = 0;
    step_started   = 1'b0;
    passed         = 0;
    failed         = 0;

    // Idle inputs, both resets asserted
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    cmd_valid      = 1'b0;
    cmd_data       = '0;
    ext_valid      = 1'b0;
    ext_data       = '0;
    cpl_ready      = 1'b1;
    chan_ready     = '1;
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

    // The run must really start from unknown registers
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    result($isunknown({cmd_ready, chan_valid, rtn_ready, s_axil_arready}),
           "outputs at start: unknown before reset takes effect");

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    $display("resets released at cycle %0d", cycle);

    phase = IDLE;
    repeat (IDLE_CYCLES) @(negedge clk);

    phase = TRAFFIC;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    phase = DONE;

    for (int window = 0; window < 2; window++) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown_count[window][index] == 0)
          result(1'b1, $sformatf("%s known %s", names[index], window ? "during traffic" : "after reset"));
        else
          result(1'b0, $sformatf("%s unknown %s in %0d cycles, first at cycle %0d, bits 0x%04h",
                                 names[index], window ? "during traffic" : "after reset",
                                 unknown_count[window][index], first_unknown[window][index],
                                 unknown_bits[window][index]));
      end
    end

    // The traffic must have run, or the second window proves nothing
    result(completions == COMMANDS && returned == COMMANDS * PAGES && issued == COMMANDS * PAGES,
           $sformatf("traffic: %0d of %0d commands completed, %0d pages issued, %0d returned",
                     completions, COMMANDS, issued, returned));
    result(reads_done == 5 && writes_done == 2 && id_read == 32'h5743_5341,
           $sformatf("traffic: %0d reads and %0d writes answered, ID read 0x%08h",
                     reads_done, writes_done, id_read));

    // Completion error flag
    result(cpl_errors == 1 && cpl_error_word == {16'h0000, ERROR_STATUS, 8'h01},
           $sformatf("traffic: %0d completions with a non-zero code, last 0x%08h, expected 1 of 0x%08h",
                     cpl_errors, cpl_error_word, {16'h0000, ERROR_STATUS, 8'h01}));
    for (int index = 0; index < STEPS; index++) begin
      if (steps[index].mask != 32'd0)
        result(!$isunknown(step_data[index]) && (step_data[index] & steps[index].mask) == steps[index].data,
               $sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h",
                         steps[index].name, step_data[index], steps[index].data, steps[index].mask));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("unknown-value check failed");
    $finish;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

endmodule

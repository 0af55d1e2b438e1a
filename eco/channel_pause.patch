Release 1.2 channel pause: RTL, reference model and testbench changes against release 1.1.
make eco-source applies this patch to a copy of the sources and writes the copy's case files.

diff --git a/model/winch_csa_model.py b/model/winch_csa_model.py
index 26fada4..ad871e7 100644
--- a/model/winch_csa_model.py
+++ b/model/winch_csa_model.py
@@ -10,6 +10,7 @@ from dataclasses import dataclass, field
 # ----------------------------------------------------------------------------
 
 CHANNELS         = 8
+QUEUE_DEPTH      = 32
 PAGE_LIMIT       = 65536
 ADDRESS_MASK     = (1 << 40) - 1
 NO_FAILURE       = 0xFFFF
@@ -19,6 +20,9 @@ ERROR_SPURIOUS   = 0x1
 ERROR_EXT_TAG    = 0x2
 ERROR_LENGTH     = 0x4
 
+CONTROL_PAUSE    = 0x1
+CHANNEL_PAUSE    = 0xFF00
+
 IDENTIFIER_FIELD = (1 << 14) - 1
 
 
@@ -135,7 +139,49 @@ class WinchCsaModel:
         self.spurious_count = 0
         self.completed = 0
         self.error = 0
+        self.control = 0
         self.operations = [[] for _ in range(CHANNELS)]
+        self.issue_order = []
+
+    def axi_reset(self):
+        # CONTROL and the counters sit in the core domain
+        pass
+
+    def write_control(self, data, strobe):
+        if strobe & 0x1:
+            self.control = (self.control & ~CONTROL_PAUSE) | (data & CONTROL_PAUSE)
+        if strobe & 0x2:
+            self.control = (self.control & ~CHANNEL_PAUSE) | (data & CHANNEL_PAUSE)
+        return self.control
+
+    def read_control(self):
+        return self.control
+
+    def paused_channels(self):
+        return (self.control & CHANNEL_PAUSE) >> 8
+
+    def stall_point(self, first, taken):
+        """Operations each channel has taken when issue stalls on a paused channel.
+
+        Issue runs through the operations from `first` in walk order, with
+        `taken` operations already taken on each channel. The paused
+        channels take nothing and each fills its queue, and issue stops at
+        the first operation for a paused channel whose queue is full.
+        Returns the count taken by each channel and the issue index of the
+        operation that waits.
+        """
+        paused = self.paused_channels()
+        counts = list(taken)
+        queued = [0] * CHANNELS
+        for index in range(first, len(self.issue_order)):
+            channel = self.issue_order[index]
+            if paused >> channel & 1:
+                if queued[channel] == QUEUE_DEPTH:
+                    return counts, index
+                queued[channel] += 1
+            else:
+                counts[channel] += 1
+        raise ModelError("issue does not stall on a paused channel")
 
     def command(self, command):
         """Walk one command and return its completion word."""
@@ -162,6 +208,7 @@ class WinchCsaModel:
                     tag=command.tag,
                     offset=offset)
                 self.operations[operation.channel].append(operation)
+                self.issue_order.append(operation.channel)
                 self.issued += 1
                 self.retired += 1
                 code = max(code, status)
diff --git a/rtl/channel_queues.sv b/rtl/channel_queues.sv
index 8a82636..92bdf77 100644
--- a/rtl/channel_queues.sv
+++ b/rtl/channel_queues.sv
@@ -7,6 +7,7 @@ module channel_queues (
   input  logic         clk,
   input  logic         rst,
   input  logic         port_rst,
+  input  logic [7:0]   channel_pause,
 
   input  logic         queue_write,
   input  logic [2:0]   queue_channel,
@@ -59,31 +60,43 @@ module channel_queues (
   // A read is started only while the two registers, less the entries held
   // and the read in flight, leave one free. This cycle's pop is not counted
   // because chan_ready arrives too late for the read address.
+  //
+  // A paused channel starts no read, and one cycle later its head stops
+  // loading. The read in flight when the pause bit rises therefore lands
+  // before the hold starts, and no read lands while it lasts.
+  logic [7:0]  pause_hold;
   logic [7:0]  fill;
   logic [63:0] fill_data [8];
   logic [7:0]  spare_valid;
   logic [63:0] spare [8];
   logic [7:0]  want_read;
 
+  always_ff @(posedge clk) begin
+    pause_hold <= channel_pause;
+  end
+
   for (genvar c = 0; c < 8; c++) begin : g_prefetch
     logic pop;
     logic load_head;
+    logic take;
 
     assign pop       = chan_valid[c] & chan_ready[c];
     assign load_head = ~chan_valid[c] | pop;
+    assign take      = load_head & ~pause_hold[c];
 
+    // A presented operation stays until accepted, and no new one follows it under the hold
     always_ff @(posedge clk) begin
       if (port_rst) begin
         chan_valid[c] <= 1'b0;
       end else if (load_head) begin
-        chan_valid[c] <= spare_valid[c] | fill[c];
+        chan_valid[c] <= take & (spare_valid[c] | fill[c]);
       end
     end
 
     always_ff @(posedge clk) begin
       if (rst) begin
         spare_valid[c] <= 1'b0;
-      end else if (load_head) begin
+      end else if (take) begin
         spare_valid[c] <= spare_valid[c] & fill[c];
       end else if (fill[c]) begin
         spare_valid[c] <= 1'b1;
@@ -91,20 +104,20 @@ module channel_queues (
     end
 
     always_ff @(posedge clk) begin
-      if (load_head && spare_valid[c]) begin
+      if (take && spare_valid[c]) begin
         chan_data[64*c +: 64] <= spare[c];
-      end else if (load_head && fill[c]) begin
+      end else if (take && fill[c]) begin
         chan_data[64*c +: 64] <= fill_data[c];
       end
     end
 
     always_ff @(posedge clk) begin
-      if (fill[c] && (spare_valid[c] || !load_head)) begin
+      if (fill[c] && (spare_valid[c] || !take)) begin
         spare[c] <= fill_data[c];
       end
     end
 
-    assign want_read[c] = (count[c] != 6'd0)
+    assign want_read[c] = (count[c] != 6'd0) & ~channel_pause[c]
                         & (fill[c] ? ~chan_valid[c] : ~spare_valid[c]);
   end
 
diff --git a/rtl/csr_axil.sv b/rtl/csr_axil.sv
index 3c363e9..e6b2a48 100644
--- a/rtl/csr_axil.sv
+++ b/rtl/csr_axil.sv
@@ -17,7 +17,7 @@ module csr_axil (
   input  logic [11:0] s_axil_awaddr,
   input  logic        s_axil_wvalid,
   output logic        s_axil_wready,
-  // Only byte 0 holds writable fields.
+  // Only bytes 0 and 1 hold writable fields.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] s_axil_wdata,
   input  logic [3:0]  s_axil_wstrb,
@@ -45,7 +45,8 @@ module csr_axil (
   input  logic        length_error,
   input  logic        sweep_busy,
   input  logic        idle,
-  output logic        pause
+  output logic        pause,
+  output logic [7:0]  channel_pause
 );
 
   // Register map
@@ -80,6 +81,8 @@ module csr_axil (
   logic [11:0] write_address;
   logic [2:0]  write_data;
   logic        write_strobe;
+  logic [7:0]  write_data_high;
+  logic        write_strobe_high;
   logic        write_caught;
   logic        write_slverr;
   logic [11:0] read_address;
@@ -123,8 +126,10 @@ module csr_axil (
     if (aw_fire)
       write_address <= s_axil_awaddr;
     if (w_fire) begin
-      write_data   <= s_axil_wdata[2:0];
-      write_strobe <= s_axil_wstrb[0];
+      write_data        <= s_axil_wdata[2:0];
+      write_strobe      <= s_axil_wstrb[0];
+      write_data_high   <= s_axil_wdata[15:8];
+      write_strobe_high <= s_axil_wstrb[1];
     end
     if (ar_fire)
       read_address <= s_axil_araddr;
@@ -258,6 +263,13 @@ module csr_axil (
       pause <= write_data[0];
   end
 
+  always_ff @(posedge clk) begin
+    if (core_rst)
+      channel_pause <= '0;
+    else if (write_start && write_address == ADDR_CONTROL && write_strobe_high)
+      channel_pause <= write_data_high;
+  end
+
   // ERROR and SPURIOUS_INFO
   // A hardware set wins over a clear in the same cycle, and SPURIOUS_INFO then keeps the
   // return that set the bit again.
@@ -302,7 +314,7 @@ module csr_axil (
     read_mapped = 1'b1;
     case (read_address)
       ADDR_ID:             read_value = ID_VALUE;
-      ADDR_CONTROL:        read_value = {31'd0, pause};
+      ADDR_CONTROL:        read_value = {16'd0, channel_pause, 7'd0, pause};
       ADDR_STATUS:         read_value = {30'd0, idle, sweep_busy};
       ADDR_ERROR:          read_value = {29'd0, error};
       ADDR_SPURIOUS_INFO:  read_value = {error[0], 14'd0, spurious_info};
diff --git a/rtl/winch_csa.sv b/rtl/winch_csa.sv
index 8011dcb..4de0a26 100644
--- a/rtl/winch_csa.sv
+++ b/rtl/winch_csa.sv
@@ -170,6 +170,7 @@ module winch_csa #(
   );
 
   logic        pause;
+  logic [7:0]  channel_pause;
   logic [3:0]  alloc_valid;
   logic [3:0]  alloc_hold;
   logic [31:0] alloc_id;
@@ -220,6 +221,7 @@ module winch_csa #(
     .clk           (clk),
     .rst           (core_rst),
     .port_rst      (port_rst),
+    .channel_pause (channel_pause),
     .queue_write   (queue_write),
     .queue_channel (queue_channel),
     .queue_data    (queue_data),
@@ -512,7 +514,8 @@ module winch_csa #(
     .length_error        (length_error),
     .sweep_busy          (sweep_busy),
     .idle                (idle),
-    .pause               (pause)
+    .pause               (pause),
+    .channel_pause       (channel_pause)
   );
 
 endmodule
diff --git a/tb/winch_csa_tb.sv b/tb/winch_csa_tb.sv
index b0d769b..c029b0e 100644
--- a/tb/winch_csa_tb.sv
+++ b/tb/winch_csa_tb.sv
@@ -13,6 +13,7 @@ module winch_csa_tb;
   localparam int MAX_RUNS     = 1024;
   localparam int MAX_STATUSES = 512;
   localparam int MAX_PHASES   = 12;
+  localparam int MAX_CONTROLS = 256;
   localparam int MAX_ERRORS   = 10;
   localparam int TAG_DEPTH    = 4;
 
@@ -237,6 +238,17 @@ module winch_csa_tb;
   int          phase_inject        [MAX_PHASES][KINDS];
   logic        phase_has_counters  [MAX_PHASES];
   logic [31:0] phase_counter       [MAX_PHASES][5];
+  int          phase_control_end   [MAX_PHASES];
+  logic        phase_has_stall     [MAX_PHASES];
+  logic [31:0] phase_stall_issued  [MAX_PHASES];
+  int          phase_stall_taken   [MAX_PHASES][CHANNELS];
+
+  // CONTROL writes and read-backs, in the order the test program makes them
+  logic        control_is_write [MAX_CONTROLS];
+  logic [31:0] control_value    [MAX_CONTROLS];
+  logic [3:0]  control_strobe   [MAX_CONTROLS];
+  int          controls;
+  int          control_next;
 
   function automatic logic [63:0] next_page_word(input logic [63:0] word, input int steps);
     logic [36:0] row;
@@ -247,6 +259,7 @@ module winch_csa_tb;
   task automatic close_phase();
     if (phases > 0) begin
       phase_command_end[phases-1] = commands;
+      phase_control_end[phases-1] = controls;
       for (int c = 0; c < CHANNELS; c++)
         phase_op_end[phases-1][c] = operations[c];
     end
@@ -264,9 +277,11 @@ module winch_csa_tb;
     logic [31:0] value [5];
     string       line;
 
-    commands = 0;
-    extents  = 0;
-    phases   = 0;
+    commands     = 0;
+    extents      = 0;
+    phases       = 0;
+    controls     = 0;
+    control_next = 0;
     for (int c = 0; c < CHANNELS; c++) begin
       runs[c]       = 0;
       operations[c] = 0;
@@ -291,6 +306,7 @@ module winch_csa_tb;
         phase_command_start[phases] = commands;
         phase_extent_start[phases]  = extents;
         phase_has_counters[phases]  = 1'b0;
+        phase_has_stall[phases]     = 1'b0;
         for (int k = 0; k < KINDS; k++)
           phase_inject[phases][k] = 0;
         for (int c = 0; c < CHANNELS; c++) begin
@@ -325,6 +341,29 @@ module winch_csa_tb;
       end else if (keyword == "J") begin
         n = $fscanf(fd, "%d %d", kind, count);
         phase_inject[phases-1][kind] += count;
+      end else if (keyword == "W" || keyword == "R") begin
+        if (keyword == "W")
+          n = $fscanf(fd, "%h %h", a, b);
+        else begin
+          n = $fscanf(fd, "%h", a);
+          b = '0;
+        end
+        if (controls >= MAX_CONTROLS) begin
+          report_error("case file: too many CONTROL records");
+          finish_run();
+        end
+        control_is_write[controls] = (keyword == "W");
+        control_value[controls]    = a[31:0];
+        control_strobe[controls]   = b[3:0];
+        controls++;
+      end else if (keyword == "T") begin
+        n = $fscanf(fd, "%h", a);
+        phase_has_stall[phases-1]    = 1'b1;
+        phase_stall_issued[phases-1] = a[31:0];
+        for (int c = 0; c < CHANNELS; c++) begin
+          n = $fscanf(fd, "%d", count);
+          phase_stall_taken[phases-1][c] = count;
+        end
       end else if (keyword == "Z") begin
         n = $fscanf(fd, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]);
         phase_has_counters[phases-1] = 1'b1;
@@ -1235,6 +1274,113 @@ module winch_csa_tb;
     if (!s_axil_aresetn && cpl_valid && cpl_ready)
       completions_in_axi_reset <= completions_in_axi_reset + 1;
 
+  // --------------------------------------------------------------------------
+  // Channel pause
+  // --------------------------------------------------------------------------
+
+  // The monitor follows the CONTROL writes on the AXI port. A write that sets
+  // bit 8+n takes hold at the edge E at which its bvalid rises. From E+1 on,
+  // while the bit stays set, channel n presents no new operation, neither by
+  // a rise of chan_valid[n] nor by a transfer after which chan_valid[n] stays
+  // high. Checks run one edge late, so edge cycle-1 is the one judged.
+  logic [7:0]  pause_mask;
+  longint      pause_edge [CHANNELS];
+  logic [11:0] pause_address;
+  logic [31:0] pause_data;
+  logic [3:0]  pause_strobe;
+  logic        pause_bvalid;
+  logic [7:0]  pause_valid;
+  logic [7:0]  pause_ready;
+  logic        pause_reset;
+  int          pause_edges;
+  int          pause_met_transfer;
+  int          pause_met_refill;
+  int          pause_met_waiting;
+  int          pause_next_transfer;
+  int          paused_returns [CHANNELS];
+
+  initial begin
+    pause_mask          = '0;
+    pause_address       = '0;
+    pause_data          = '0;
+    pause_strobe        = '0;
+    pause_bvalid        = 1'b0;
+    pause_valid         = '0;
+    pause_ready         = '0;
+    pause_reset         = 1'b0;
+    pause_edges         = 0;
+    pause_met_transfer  = 0;
+    pause_met_refill    = 0;
+    pause_met_waiting   = 0;
+    pause_next_transfer = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      pause_edge[c]     = 0;
+      paused_returns[c] = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    automatic logic [7:0] taken = pause_valid & pause_ready;
+    automatic logic [7:0] mask  = pause_mask;
+
+    // edges after E
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (mask[c] && rst_n) begin
+        if (chan_valid[c] && !pause_valid[c])
+          report_error($sformatf("chan_valid[%0d] rose at cycle %0d under the pause that took hold at cycle %0d",
+                                 c, cycle - 1, pause_edge[c]));
+        if (taken[c] && chan_valid[c])
+          report_error($sformatf("channel %0d presented operation %h after a transfer at cycle %0d, under the pause that took hold at cycle %0d",
+                                 c, chan_data[64*c +: 64], cycle - 1, pause_edge[c]));
+        if (taken[c] && cycle - 1 == pause_edge[c] + 1)
+          pause_next_transfer++;
+        if (rtn_valid[c] && rtn_ready[c] && !rtn_injected[c])
+          paused_returns[c]++;
+      end
+    end
+
+    // a CONTROL write answered OKAY at edge E = cycle-1
+    if (s_axil_bvalid && !pause_bvalid && s_axil_bresp == OKAY && pause_address == REG_CONTROL && pause_strobe[1]) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (pause_data[8 + c] && !mask[c]) begin
+          pause_edge[c] = cycle - 1;
+          pause_edges++;
+          if (taken[c]) begin
+            pause_met_transfer++;
+            if (chan_valid[c])
+              pause_met_refill++;
+          end else if (pause_valid[c])
+            pause_met_waiting++;
+          if (trace)
+            $display("cycle %0d: channel %0d paused, chan_valid %b chan_ready %b at that edge",
+                     cycle - 1, c, pause_valid[c], pause_ready[c]);
+        end
+        if (!pause_data[8 + c] && mask[c] && trace)
+          $display("cycle %0d: channel %0d resumed", cycle - 1, c);
+      end
+      mask = pause_data[15:8];
+    end
+
+    // a core reset clears CONTROL
+    if (!rst_n)
+      pause_reset <= 1'b1;
+    else if (pause_reset) begin
+      pause_reset <= 1'b0;
+      mask = '0;
+    end
+
+    if (s_axil_awvalid && s_axil_awready)
+      pause_address <= s_axil_awaddr;
+    if (s_axil_wvalid && s_axil_wready) begin
+      pause_data   <= s_axil_wdata;
+      pause_strobe <= s_axil_wstrb;
+    end
+    pause_mask   <= mask;
+    pause_valid  <= chan_valid;
+    pause_ready  <= chan_ready;
+    pause_bvalid <= s_axil_bvalid;
+  end
+
   // ==========================================================================
   // Measurements
   // ==========================================================================
@@ -1565,6 +1711,45 @@ module winch_csa_tb;
     expect_write(REG_ERROR, mask, 4'b0001);
   endtask
 
+  // --------------------------------------------------------------------------
+  // CONTROL records of the case file
+  // --------------------------------------------------------------------------
+
+  task automatic take_control(input logic write, output logic [31:0] value, output logic [3:0] strobe);
+    if (control_next >= controls || control_is_write[control_next] !== write) begin
+      report_error($sformatf("case file: CONTROL record %0d is not a %s", control_next, write ? "write" : "read"));
+      finish_run();
+    end
+    value  = control_value[control_next];
+    strobe = control_strobe[control_next];
+    control_next++;
+  endtask
+
+  task automatic control_read();
+    logic [31:0] value;
+    logic [3:0]  strobe;
+    take_control(1'b0, value, strobe);
+    expect_read(REG_CONTROL, value);
+  endtask
+
+  // a write and the read-back that follows it
+  task automatic control_step();
+    logic [31:0] data;
+    logic [3:0]  strobe;
+    take_control(1'b1, data, strobe);
+    expect_write(REG_CONTROL, data, strobe);
+    control_read();
+  endtask
+
+  task automatic control_rest(input int phase);
+    while (control_next < phase_control_end[phase]) begin
+      if (control_is_write[control_next])
+        control_step();
+      else
+        control_read();
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
@@ -1725,7 +1910,7 @@ module winch_csa_tb;
     read_response_delay  = 0;
     read_serial++;
     write_address        = REG_CONTROL;
-    write_data           = 32'h0;
+    write_data           = 32'h0000_FF01;
     write_strobe         = 4'hF;
     write_order          = 1;
     write_lag            = 6;
@@ -1811,6 +1996,74 @@ module winch_csa_tb;
     check_counters(1);
     check_info();
     expect_read(REG_CONTROL, 32'h0);
+
+    pause_across_core_reset(2);
+  endtask
+
+  // Channels 1 and 6 paused in traffic, channel 6 with a beat waiting, when
+  // the core reset comes. CONTROL is read in the first cycle after the
+  // release, and channel 4 is paused during the sweep and resumed once
+  // issue has stalled on it.
+  task automatic pause_across_core_reset(input int phase);
+    longint start;
+    logic [31:0] value;
+    logic [3:0]  strobe;
+
+    configure(100, 20, 80, 1'b1, 100);
+    start_phase(phase);
+    wait_cycles(60);
+    ready_percent[6] = 0;
+    control_step();
+    wait_cycles(150);
+    if (chan_valid[6] !== 1'b1)
+      report_error("channel 6 holds no waiting beat under its pause");
+    $display("cycle %0d: rst_n falls with channels 1 and 6 paused, %0d page operations held, chan_valid %b",
+             cycle, held_total(), chan_valid);
+    rst_n = 1'b0;
+    wait_cycles(24);
+
+    current_phase = phase + 1;
+    command_limit = phase_command_end[phase + 1];
+    extent_limit  = command_extent_end[phase_command_end[phase + 1] - 1];
+    load_command  = phase_command_start[phase + 1];
+    load_extent   = phase_extent_start[phase + 1];
+    load_serial++;
+    for (int k = 0; k < KINDS; k++) begin
+      inject_budget[k] = phase_inject[phase + 1][k];
+      inject_fired[k]  = 0;
+    end
+    duplicates_before = sent_duplicates();
+    scoreboard_serial++;
+    ready_percent[6] = 100;
+    rst_n = 1'b1;
+    read_address        = REG_CONTROL;
+    read_response_delay = 0;
+    read_serial++;
+    start = cycle;
+    while (read_done != read_serial) begin
+      @(negedge clk);
+      if (cycle - start > 400) begin
+        report_error("CONTROL read offered after the core reset not answered");
+        finish_run();
+      end
+    end
+    take_control(1'b0, value, strobe);
+    $display("cycle %0d: CONTROL %h after the core reset, read accepted at cycle %0d", cycle, read_data,
+             read_address_cycle);
+    if (read_response !== OKAY || read_data !== value)
+      report_error($sformatf("CONTROL read after the core reset: data %h response %b, expected %h",
+                             read_data, read_response, value));
+
+    control_step();
+    wait_for_ready();
+    wait_stall(100);
+    if (op_next[4] != phase_op_start[phase + 1][4])
+      report_error($sformatf("channel 4 took %0d page operations while paused from the sweep",
+                             op_next[4] - phase_op_start[phase + 1][4]));
+    control_step();
+    finish_phase(phase + 1);
+    check_first_pass();
+    check_counters(phase + 1);
   endtask
 
   task automatic run_reset_axi();
@@ -1884,6 +2137,8 @@ module winch_csa_tb;
     if (unexpected_responses != 0)
       report_error($sformatf("%0d AXI responses arrived for abandoned accesses", unexpected_responses));
 
+    pause_across_axi_reset(1);
+
     // With scan_mode high and scan_en low the synchronisers pass both reset
     // pins straight through, and the block otherwise works as in func.
     scan_mode = 1'b1;
@@ -1905,6 +2160,54 @@ module winch_csa_tb;
     scan_mode = 1'b0;
   endtask
 
+  // Channels 0 and 7 paused in traffic across an AXI reset alone. They stay
+  // paused through it, the other channels keep draining, and CONTROL read in
+  // the first cycle after the release still holds the pause.
+  task automatic pause_across_axi_reset(input int phase);
+    longint      start;
+    longint      operations;
+    logic [31:0] value;
+    logic [3:0]  strobe;
+
+    configure(100, 10, 60, 1'b1, 100);
+    cpl_ready_percent = 100;
+    start_phase(phase);
+    wait_cycles(100);
+    control_step();
+    wait_cycles(20);
+    operations = seen_operations;
+    $display("cycle %0d: s_axil_aresetn falls with channels 0 and 7 paused, chan_valid %b", cycle, chan_valid);
+    s_axil_aresetn = 1'b0;
+    wait_cycles(40);
+    if (seen_operations == operations)
+      report_error("no page operation taken on the other channels during the AXI reset");
+
+    read_address        = REG_CONTROL;
+    read_response_delay = 0;
+    read_serial++;
+    s_axil_aresetn = 1'b1;
+    start = cycle;
+    while (read_done != read_serial) begin
+      @(negedge clk);
+      if (cycle - start > 200) begin
+        report_error("CONTROL read after the AXI reset not answered");
+        finish_run();
+      end
+    end
+    take_control(1'b0, value, strobe);
+    $display("cycle %0d: CONTROL %h after the AXI reset, read accepted %0d core cycles after the release edge",
+             cycle, read_data, read_address_cycle - 2 * axi_reset_high_edge);
+    if (read_response !== OKAY || read_data !== value)
+      report_error($sformatf("CONTROL read after the AXI reset: data %h response %b, expected %h",
+                             read_data, read_response, value));
+    if (pause_mask !== 8'h81)
+      report_error($sformatf("channels %b paused after the AXI reset, 10000001 expected", pause_mask));
+    wait_cycles(100);
+    control_step();
+    finish_phase(phase);
+    check_counters(phase);
+  endtask
+
   // AXI readies after an AXI reset are sampled high from the eighth AXI edge
   // that sees s_axil_aresetn high, counting that first edge as one
   logic axi_ready_checked;
@@ -2132,6 +2435,175 @@ module winch_csa_tb;
     hold_all = 1'b0;
     finish_phase(5);
     check_counters(5);
+
+    pause_until_stall(6, 3);
+    pause_each_channel(7);
+    pause_meets_beat(8);
+  endtask
+
+  // The first command leaves two pages with the paused channel's sequencer,
+  // which returns them only after issue has stalled on the channel's full
+  // queue. PAUSE is then set as well, and the channel resumed alone.
+  task automatic pause_until_stall(input int phase, input int channel);
+    longint start;
+    longint operations;
+    int     returns;
+    logic   ready;
+
+    configure(100, 5, 20, 1'b1, 100);
+    hold_min[channel] = 600;
+    hold_max[channel] = 600;
+    start_phase(phase);
+    command_limit = phase_command_start[phase] + 1;
+    extent_limit  = command_extent_end[command_limit - 1];
+    start = cycle;
+    do begin
+      @(negedge clk);
+      ready = 1'b1;
+      for (int c = 0; c < CHANNELS; c++)
+        ready = ready && op_next[c] == phase_op_start[phase][c] + 2 && held[c] == (c == channel ? 2 : 0);
+      if (cycle - start > 500) begin
+        report_error($sformatf("phase %0d: first command not taken and returned", phase));
+        finish_run();
+      end
+    end while (!ready);
+
+    control_step();
+    returns = paused_returns[channel];
+    command_limit = phase_command_end[phase];
+    extent_limit  = command_extent_end[command_limit - 1];
+    wait_stall(100);
+    if (!phase_has_stall[phase])
+      report_error($sformatf("case file: phase %0d gives no stall point", phase));
+    for (int c = 0; c < CHANNELS; c++)
+      if (op_next[c] - phase_op_start[phase][c] != phase_stall_taken[phase][c])
+        report_error($sformatf("channel %0d took %0d page operations before issue stalled on paused channel %0d, %0d expected",
+                               c, op_next[c] - phase_op_start[phase][c], channel, phase_stall_taken[phase][c]));
+    expect_read(REG_ISSUED, phase_stall_issued[phase]);
+    if (chan_valid[channel] !== 1'b0)
+      report_error($sformatf("chan_valid[%0d] high with the channel paused from an empty queue", channel));
+
+    // returns of the paused channel retire and complete the first command
+    start = cycle;
+    while (held[channel] != 0) begin
+      @(negedge clk);
+      if (cycle - start > 1000) begin
+        report_error($sformatf("sequencer %0d still holds %0d page operations", channel, held[channel]));
+        finish_run();
+      end
+    end
+    wait_cycles(30);
+    if (paused_returns[channel] - returns != 2)
+      report_error($sformatf("%0d returns taken on paused channel %0d, 2 expected", paused_returns[channel] - returns, channel));
+    expect_read(REG_RETIRED, 32'(normal_returns));
+    if (completed_commands != accepted_commands - 1 || pause_mask[channel] !== 1'b1)
+      report_error($sformatf("%0d of %0d commands completed with channel %0d paused, all but one expected",
+                             completed_commands, accepted_commands, channel));
+
+    // PAUSE and the channel pause together, then the channel alone resumed
+    control_step();
+    operations = seen_operations;
+    control_step();
+    wait_stall(60);
+    if (seen_operations - operations != 32 || op_next[channel] - phase_op_start[phase][channel] != 34)
+      report_error($sformatf("%0d page operations taken after channel %0d resumed under PAUSE, 32 expected",
+                             seen_operations - operations, channel));
+    expect_read(REG_ISSUED, phase_stall_issued[phase]);
+    control_step();
+    configure(100, 5, 20, 1'b1, 100);
+    finish_phase(phase);
+    check_counters(phase);
+  endtask
+
+  // One channel paused at a time under full load, then pairs, each for long
+  // enough that its queue almost fills and its sequencer returns all it holds
+  task automatic pause_each_channel(input int phase);
+    logic [7:0] paused;
+    int         returns [CHANNELS];
+
+    configure(100, 10, 40, 1'b1, 100);
+    start_phase(phase);
+    wait_cycles(100);
+    while (control_next < phase_control_end[phase]) begin
+      for (int c = 0; c < CHANNELS; c++)
+        returns[c] = paused_returns[c];
+      control_step();
+      paused = pause_mask;
+      wait_cycles(200);
+      for (int c = 0; c < CHANNELS; c++)
+        if (paused[c] && paused_returns[c] == returns[c])
+          report_error($sformatf("no return taken on channel %0d in 200 cycles of its pause", c));
+      control_step();
+      wait_cycles(60);
+    end
+    finish_phase(phase);
+    check_counters(phase);
+  endtask
+
+  // A beat waits with chan_ready low when the pause is written, and the
+  // ready rises half a cycle of s_axil_aclk later each time, so that the
+  // transfer meets the pause before, at and after the edge at which it
+  // takes hold
+  task automatic pause_meets_beat(input int phase);
+    int          met_transfer;
+    int          met_refill;
+    int          met_waiting;
+    int          next_transfer;
+    int          channel;
+    int          waited;
+    longint      start;
+    logic [31:0] data;
+    logic [3:0]  strobe;
+
+    met_transfer  = pause_met_transfer;
+    met_refill    = pause_met_refill;
+    met_waiting   = pause_met_waiting;
+    next_transfer = pause_next_transfer;
+    configure(100, 4, 16, 1'b1, 100);
+    start_phase(phase);
+    wait_cycles(50);
+    for (int step = 0; control_next < phase_control_end[phase]; step++) begin
+      channel = step % CHANNELS;
+      ready_percent[channel] = 0;
+      waited = 0;
+      start  = cycle;
+      while (waited < 6) begin
+        @(negedge clk);
+        waited = (chan_valid[channel] === 1'b1 && chan_ready[channel] === 1'b0) ? waited + 1 : 0;
+        if (cycle - start > 300) begin
+          report_error($sformatf("channel %0d presents no operation with chan_ready low", channel));
+          finish_run();
+        end
+      end
+
+      while (s_axil_aclk !== 1'(step % 2))
+        @(negedge clk);
+      take_control(1'b1, data, strobe);
+      write_address        = REG_CONTROL;
+      write_data           = data;
+      write_strobe         = strobe;
+      write_order          = 0;
+      write_response_delay = 0;
+      write_serial++;
+      wait_cycles(2 + step / 2);
+      ready_percent[channel] = 100;
+      while (write_done != write_serial)
+        @(negedge clk);
+      if (write_response !== OKAY)
+        report_error($sformatf("pause write to CONTROL answered %b", write_response));
+      control_read();
+      wait_cycles(30);
+      if (chan_valid[channel] !== 1'b0)
+        report_error($sformatf("chan_valid[%0d] high 30 cycles into its pause with chan_ready high", channel));
+      control_step();
+    end
+    finish_phase(phase);
+    check_counters(phase);
+    $display("phase %0d: pause met a transfer %0d times at its edge (%0d with the next operation presented there), %0d times one edge later, a waiting beat %0d times",
+             phase, pause_met_transfer - met_transfer, pause_met_refill - met_refill,
+             pause_next_transfer - next_transfer, pause_met_waiting - met_waiting);
+    if (pause_met_refill == met_refill || pause_next_transfer == next_transfer || pause_met_waiting == met_waiting)
+      report_error("the pause did not meet a transfer at its edge with the next operation behind it, a transfer one edge later and a waiting beat");
   endtask
 
   task automatic run_one_bank();
@@ -2268,16 +2740,7 @@ module winch_csa_tb;
     expect_read(REG_ISSUED, 32'h0);
 
     // CONTROL fields and strobes
-    expect_write(REG_CONTROL, 32'hFFFF_FFFF, 4'hF);
-    expect_read(REG_CONTROL, 32'h1);
-    expect_write(REG_CONTROL, 32'h0, 4'h0);
-    expect_read(REG_CONTROL, 32'h1);
-    expect_write(REG_CONTROL, 32'h0, 4'hE);
-    expect_read(REG_CONTROL, 32'h1);
-    expect_write(REG_CONTROL, 32'h0, 4'h1);
-    expect_read(REG_CONTROL, 32'h0);
-    expect_write(REG_CONTROL, 32'h1, 4'h2);
-    expect_read(REG_CONTROL, 32'h0);
+    control_rest(0);
 
     // address before data, data before address, and slow response takers
     expect_write(REG_CONTROL, 32'h1, 4'h1, OKAY, 1);
@@ -2325,9 +2788,12 @@ module winch_csa_tb;
     last_issued = 0;
     for (int i = 0; i < 6; i++) begin
       logic [31:0] value;
-      value = 32'(i & 1);
+      logic [31:0] written;
+      logic [3:0]  strobe;
+      take_control(1'b1, written, strobe);
+      take_control(1'b0, value, strobe);
       write_address        = REG_CONTROL;
-      write_data           = value;
+      write_data           = written;
       write_strobe         = 4'hF;
       write_order          = 0;
       write_response_delay = 0;
@@ -2351,9 +2817,25 @@ module winch_csa_tb;
       last_issued = data;
       wait_cycles(20);
     end
-    expect_write(REG_CONTROL, 32'h0, 4'hF);
+    control_step();
     finish_phase(2);
     check_counters(2);
+
+    // channels 2 and 5 paused beside traffic, then writes with strobe 1 low
+    configure(100, 5, 20, 1'b1, 100);
+    start_phase(3);
+    wait_cycles(40);
+    control_step();
+    for (int i = 0; i < 3; i++) begin
+      wait_cycles(50);
+      control_step();
+    end
+    if (pause_mask !== 8'h24)
+      report_error($sformatf("channels %b paused after the writes with strobe 1 low, 00100100 expected", pause_mask));
+    wait_cycles(50);
+    control_step();
+    finish_phase(3);
+    check_counters(3);
   endtask
 
   // A return for an earlier use of an identifier that is busy again. Its
@@ -2522,12 +3004,19 @@ module winch_csa_tb;
     randomize_descriptor = 1'b1;
     random_reserved      = 1'b1;
     start_phase(0);
+
+    // channel pauses from the case file, then PAUSE over byte 0 alone
     for (int i = 0; i < 3; i++) begin
-      wait_cycles(300);
-      expect_write(REG_CONTROL, 32'h1, 4'h1);
+      for (int k = 0; k < 3; k++) begin
+        wait_cycles(80);
+        control_step();
+      end
+      wait_cycles(60);
+      control_step();
       wait_cycles(60);
-      expect_write(REG_CONTROL, 32'h0, 4'h1);
+      control_step();
     end
+    control_step();
     finish_phase(0, 60000);
     check_counters(0);
   endtask
@@ -2575,6 +3064,11 @@ module winch_csa_tb;
       check_first_pass();
     if (unexpected_responses != 0)
       report_error($sformatf("%0d AXI responses without an access", unexpected_responses));
+    if (control_next != controls)
+      report_error($sformatf("%0d of %0d CONTROL records of the case file used", control_next, controls));
+    if (pause_edges > 0)
+      $display("channel pause: %0d pauses checked, %0d met a transfer at their edge (%0d with the next operation behind it), %0d a waiting beat, %0d a transfer one edge later",
+               pause_edges, pause_met_transfer, pause_met_refill, pause_met_waiting, pause_next_transfer);
     $display("test %s: %0d commands completed, %0d page operations, %0d returns, %0d spurious returns sent, %0d cycles",
              test_name, completed_commands, seen_operations, normal_returns, spurious_sent, cycle);
     finish_run();
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index f4c5922..b6e997f 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -13,7 +13,11 @@ by one in bits 50:14 and subop_id and generation are left zero. S gives a non-ze
 that a sequencer returns (channel, index of the operation on that channel),
 J the spurious returns that the testbench injects (kind, count) and Z the
 counters after the phase (ISSUED, RETIRED, SPURIOUS_COUNT, COMPLETED,
-ERROR). Channel, count and index are decimal, all other numbers hexadecimal.
+ERROR). W is a write to CONTROL (data, strobes) and R the value that a read
+of CONTROL returns, both in the order in which the testbench makes them. T
+gives the point at which issue stalls on a paused channel: ISSUED, then the
+page operations that each channel has taken in the phase. Channel, count and
+index are decimal, all other numbers hexadecimal.
 """
 
 import argparse
@@ -68,6 +72,7 @@ class CaseFile:
     def begin_phase(self):
         self.phase += 1
         self.lines.append(f"P {self.phase}\n")
+        self.phase_start = [len(operations) for operations in self.model.operations]
 
     def core_reset(self):
         # operation indices go on counting across a reset, as the testbench's do
@@ -102,6 +107,28 @@ class CaseFile:
                     self.lines.append(
                         f"S {channel} {self.base[channel] + first + index} {operation.status:x}\n")
 
+    def write_control(self, data, strobe):
+        self.model.write_control(data, strobe)
+        self.lines.append(f"W {data:x} {strobe:x}\n")
+
+    def read_control(self):
+        self.lines.append(f"R {self.model.read_control():x}\n")
+
+    def control(self, data, strobe):
+        self.write_control(data, strobe)
+        self.read_control()
+
+    def axi_reset(self):
+        self.model.axi_reset()
+
+    def taken(self):
+        return [len(operations) - start
+                for operations, start in zip(self.model.operations, self.phase_start)]
+
+    def stall(self, first, taken):
+        counts, issued = self.model.stall_point(first, taken)
+        self.lines.append(f"T {issued:x} " + " ".join(str(count) for count in counts) + "\n")
+
     def inject(self, kind, count):
         self.model.spurious(count)
         self.lines.append(f"J {kind} {count}\n")
@@ -266,6 +293,21 @@ def reset_core():
     case.commands([first] + sweep + mixed_commands(rng, 40, tags, 0.05))
     case.inject(AFTER_RESET, 1)
     case.counters()
+
+    # channels 1 and 6 paused in traffic that a second core reset cuts
+    case.begin_phase()
+    case.control(0x4200, 0x2)
+    case.commands(mixed_commands(rng, 120, TagPicker(rng, 150), 0.05))
+    case.core_reset()
+
+    # CONTROL read in the first cycle after the release, then channel 4
+    # paused during the sweep and resumed under traffic
+    case.begin_phase()
+    case.read_control()
+    case.control(0x1000, 0x2)
+    case.commands(mixed_commands(rng, 120, TagPicker(rng, 150), 0.05, single_share=0.3))
+    case.control(0x0, 0x2)
+    case.counters()
     return case
 
 
@@ -277,6 +319,16 @@ def reset_axi():
     mismatch = make_command(rng, 0x44, [3, 5], echo=[None, 0x45])
     case.commands(commands[:5] + [mismatch] + commands[5:])
     case.counters()
+
+    # channels 0 and 7 paused across an AXI reset in traffic, CONTROL read
+    # in the first cycle after the release
+    case.begin_phase()
+    case.control(0x8100, 0x2)
+    case.commands(mixed_commands(rng, 150, TagPicker(rng, 150), 0.05, longest=48))
+    case.axi_reset()
+    case.read_control()
+    case.control(0x0, 0xF)
+    case.counters()
     return case
 
 
@@ -386,6 +438,45 @@ def full():
     start = rng.getrandbits(37) << 3
     case.commands([make_command(rng, 11, [2048], 0.01, starts=[start])])
     case.counters()
+
+    # channel 3 paused with two pages out, until issue stalls on its queue;
+    # then PAUSE set as well, channel 3 resumed alone, and PAUSE cleared
+    case.begin_phase()
+    start = rng.getrandbits(37) << 3
+    case.commands([make_command(rng, 12, [16], starts=[start])])
+    first = len(case.model.issue_order)
+    taken = case.taken()
+    case.control(0x0800, 0x2)
+    case.commands([make_command(rng, 13, [400], 0.01)])
+    case.stall(first, taken)
+    case.control(0x0801, 0x1)
+    case.control(0x0001, 0x2)
+    case.control(0x0000, 0x1)
+    case.counters()
+
+    # each channel paused and resumed under full load, then pairs
+    case.begin_phase()
+    tags = TagPicker(rng, 100, range(16, 256))
+    case.commands(long_commands(rng, 4400, tags, 3, 16, 64, 0.01))
+    for channel in range(CHANNELS):
+        if channel % 2:
+            case.control(0x100 << channel, 0xF)
+        else:
+            case.control(0x100 << channel, 0x2)
+        case.control(0x0, 0x2)
+    for channel in range(4):
+        case.control((0x100 | 0x1000) << channel, 0x2)
+        case.control(0x0, 0x2)
+    case.counters()
+
+    # a pause written while a beat waits with chan_ready low, the ready
+    # raised at a later cycle each time
+    case.begin_phase()
+    case.commands(long_commands(rng, 2400, tags, 2, 64, 128, 0.01))
+    for step in range(24):
+        case.control(0x100 << (step % CHANNELS), 0x2)
+        case.control(0x0, 0x2)
+    case.counters()
     return case
 
 
@@ -464,8 +555,15 @@ def axi_regs():
     rng = random.Random(909)
     case = CaseFile("axi_regs")
 
-    # held by CONTROL.PAUSE
+    # CONTROL fields and strobes on an idle block, then held by CONTROL.PAUSE
     case.begin_phase()
+    for data, strobe in ((0xFFFFFFFF, 0xF), (0x0, 0x0), (0x0, 0xE), (0x0, 0x1), (0x1, 0x2),
+                         (0x0000A5FF, 0x2), (0x000000FF, 0x1), (0xFFFF0000, 0xD),
+                         (0xFFFF5AFF, 0xC), (0xFFFF5AFE, 0xE)):
+        case.control(data, strobe)
+    for channel in range(CHANNELS):
+        case.control(0x1 | (0x100 << channel), 0x3)
+    case.control(0x0, 0xF)
     case.commands([make_command(rng, 7, [40], 0.05)])
     case.counters()
 
@@ -476,10 +574,25 @@ def axi_regs():
     case.counters()
     case.clear_error(ERROR_SPURIOUS | ERROR_EXT_TAG)
 
-    # traffic beside register accesses
+    # traffic beside register accesses, CONTROL written and read together
     case.begin_phase()
+    masks = random.Random(919)
+    for index in range(6):
+        case.control((index & 1) | (masks.getrandbits(8) << 8), 0xF)
+    case.control(0x0, 0xF)
     case.commands(mixed_commands(rng, 60, TagPicker(rng, 50), 0.05))
     case.counters()
+
+    # two channels paused beside traffic while writes with strobe 1 low
+    # carry other values in byte 1
+    case.begin_phase()
+    case.control(0x2400, 0x2)
+    case.control(0xDB01, 0x1)
+    case.control(0xFFFFFF00, 0xD)
+    case.control(0xFF00, 0x0)
+    case.control(0x0, 0x2)
+    case.commands(mixed_commands(rng, 50, TagPicker(rng, 50), 0.05, single_share=0.3))
+    case.counters()
     return case
 
 
@@ -575,6 +688,18 @@ def random_run(seed):
     for kind, count in ((DUPLICATE_NEXT, 3), (DUPLICATE_LATE, 3), (STALE, 2),
                         (WRONG_CHANNEL, 3), (WRONG_BANK, 3)):
         case.inject(kind, count)
+
+    # three rounds of three channel pause writes, each round ending with
+    # CONTROL.PAUSE set and cleared over byte 0 alone
+    pauses = random.Random(2000 + seed)
+    for _ in range(3):
+        for _ in range(3):
+            mask = sum(1 << channel for channel in range(CHANNELS) if pauses.random() < 0.3)
+            strobe = pauses.choice((0x2, 0x2, 0x3, 0xF, 0x1, 0xD))
+            case.control((pauses.getrandbits(16) << 16) | (mask << 8), strobe)
+        case.control(0x1, 0x1)
+        case.control(0x0, 0x1)
+    case.control(0x0, 0x2)
     case.counters()
     return case
 

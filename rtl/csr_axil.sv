// ============================================================================
// csr_axil.sv
// AXI4-Lite control, status and event counter registers
// ============================================================================

module csr_axil (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        port_rst,
  input  logic        s_axil_aclk,
  input  logic        axil_port_rst,
  input  logic        axil_rst,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  // Only bytes 0 and 1 hold writable fields.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Core events
  input  logic        issued,
  input  logic [2:0]  retired_count,
  input  logic [3:0]  spurious_count,
  input  logic [9:0]  spurious_id,
  input  logic [3:0]  spurious_generation,
  input  logic [2:0]  spurious_channel,
  input  logic        completed,
  input  logic        completion_error,
  input  logic        ext_tag_error,
  input  logic        length_error,
  input  logic        sweep_busy,
  input  logic        idle,
  output logic        pause,
  output logic [7:0]  channel_pause
);

  // Register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_ERROR          = 12'h00C;
  localparam logic [11:0] ADDR_SPURIOUS_INFO  = 12'h010;
  localparam logic [11:0] ADDR_ISSUED         = 12'h020;
  localparam logic [11:0] ADDR_RETIRED        = 12'h024;
  localparam logic [11:0] ADDR_SPURIOUS_COUNT = 12'h028;
  localparam logic [11:0] ADDR_COMPLETED      = 12'h02C;

  localparam logic [31:0] ID_VALUE            = 32'h5743_5341;

  // Request and acknowledge levels between the two domains
  logic        write_request;
  logic        write_ack;
  logic        write_error;
  logic        read_request;
  logic        read_ack;
  logic        read_error;
  logic [31:0] read_data;

  // ==========================================================================
  // AXI4-Lite domain
  // ==========================================================================

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] write_address;
  logic [3:0]  write_data;
  logic        write_strobe;
  logic [7:0]  write_data_high;
  logic        write_strobe_high;
  logic        write_caught;
  logic        write_slverr;
  logic [11:0] read_address;
  logic        read_slverr;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_fire = s_axil_awvalid && s_axil_awready;
  assign w_fire  = s_axil_wvalid && s_axil_wready;
  assign b_fire  = s_axil_bvalid && s_axil_bready;
  assign ar_fire = s_axil_arvalid && s_axil_arready;
  assign r_fire  = s_axil_rvalid && s_axil_rready;

  // An access occupies its channel from acceptance to the response handshake
  assign aw_held_next = aw_fire || (aw_held && !b_fire);
  assign w_held_next  = w_fire || (w_held && !b_fire);
  assign ar_held_next = ar_fire || (ar_held && !r_fire);

  // Readies
  always_ff @(posedge s_axil_aclk) begin
    if (axil_port_rst || port_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= !aw_held_next;
      s_axil_wready  <= !w_held_next;
      s_axil_arready <= !ar_held_next;
    end
  end

  // Address and data capture
  always_ff @(posedge s_axil_aclk) begin
    if (aw_fire)
      write_address <= s_axil_awaddr;
    if (w_fire) begin
      write_data        <= s_axil_wdata[3:0];
      write_strobe      <= s_axil_wstrb[0];
      write_data_high   <= s_axil_wdata[15:8];
      write_strobe_high <= s_axil_wstrb[1];
    end
    if (ar_fire)
      read_address <= s_axil_araddr;
  end

  // Write sequence
  // A request is raised only while the acknowledge is low, so an acknowledge left over
  // from an access abandoned by an AXI reset is never taken for the new one.
  always_ff @(posedge s_axil_aclk) begin
    if (axil_rst) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      write_request <= 1'b0;
      write_caught  <= 1'b0;
      write_slverr  <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      if (b_fire)
        s_axil_bvalid <= 1'b0;

      if (aw_held && w_held && !s_axil_bvalid) begin
        if (write_caught || port_rst) begin
          s_axil_bvalid <= 1'b1;
          write_slverr  <= 1'b1;
          write_request <= 1'b0;
          write_caught  <= 1'b0;
        end else if (write_request && write_ack) begin
          s_axil_bvalid <= 1'b1;
          write_slverr  <= write_error;
          write_request <= 1'b0;
        end else if (!write_request && !write_ack) begin
          write_request <= 1'b1;
        end
      end else if (port_rst && (aw_held || w_held) && !s_axil_bvalid) begin
        // Half an access caught by a core reset is answered with SLVERR once complete
        write_caught <= 1'b1;
      end
    end
  end

  assign s_axil_bresp = {write_slverr, 1'b0};

  // Read sequence
  always_ff @(posedge s_axil_aclk) begin
    if (axil_rst) begin
      ar_held       <= 1'b0;
      read_request  <= 1'b0;
      read_slverr   <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= '0;
    end else begin
      ar_held <= ar_held_next;
      if (r_fire)
        s_axil_rvalid <= 1'b0;

      if (ar_held && !s_axil_rvalid) begin
        if (port_rst) begin
          s_axil_rvalid <= 1'b1;
          read_slverr   <= 1'b1;
          s_axil_rdata  <= '0;
          read_request  <= 1'b0;
        end else if (read_request && read_ack) begin
          s_axil_rvalid <= 1'b1;
          read_slverr   <= read_error;
          s_axil_rdata  <= read_data;
          read_request  <= 1'b0;
        end else if (!read_request && !read_ack) begin
          read_request <= 1'b1;
        end
      end
    end
  end

  assign s_axil_rresp = {read_slverr, 1'b0};

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic        write_start;
  logic        write_writable;
  logic        read_pending;
  logic [31:0] read_value;
  logic        read_mapped;

  logic [3:0]  error;
  logic [3:0]  error_clear;
  logic [3:0]  error_set;
  logic [16:0] spurious_info;
  logic        spurious_any;

  logic [31:0] count_issued;
  logic [31:0] count_retired;
  logic [31:0] count_spurious;
  logic [31:0] count_completed;

  assign write_start    = write_request && !write_ack;
  assign write_writable = (write_address == ADDR_CONTROL) || (write_address == ADDR_ERROR);

  // Acknowledge side of the handshake
  // The read is taken one cycle after the request is seen, so a write seen in the same
  // cycle has already taken effect.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      write_ack    <= 1'b0;
      write_error  <= 1'b0;
      read_pending <= 1'b0;
      read_ack     <= 1'b0;
      read_error   <= 1'b0;
      read_data    <= '0;
    end else begin
      write_ack    <= write_request;
      read_pending <= read_request && !read_ack && !read_pending;
      read_ack     <= read_request && (read_ack || read_pending);
      if (write_start)
        write_error <= !write_writable;
      if (read_pending) begin
        read_error <= !read_mapped;
        read_data  <= read_value;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_rst)
      pause <= 1'b0;
    else if (write_start && write_address == ADDR_CONTROL && write_strobe)
      pause <= write_data[0];
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      channel_pause <= '0;
    else if (write_start && write_address == ADDR_CONTROL && write_strobe_high)
      channel_pause <= write_data_high;
  end

  // ERROR and SPURIOUS_INFO
  // A hardware set wins over a clear in the same cycle, and SPURIOUS_INFO then keeps the
  // return that set the bit again.
  assign spurious_any = spurious_count != 4'd0;
  assign error_set    = {completion_error, length_error, ext_tag_error, spurious_any};
  assign error_clear  = (write_start && write_address == ADDR_ERROR && write_strobe) ? write_data : 4'b0000;

  always_ff @(posedge clk) begin
    if (core_rst)
      error <= 4'b0000;
    else
      error <= (error & ~error_clear) | error_set;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      spurious_info <= '0;
    else if (spurious_any && (!error[0] || error_clear[0]))
      spurious_info <= {spurious_channel, spurious_generation, spurious_id};
    else if (error_clear[0])
      spurious_info <= '0;
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_issued    <= '0;
      count_retired   <= '0;
      count_spurious  <= '0;
      count_completed <= '0;
    end else begin
      count_issued    <= count_issued + {31'd0, issued};
      count_retired   <= count_retired + {29'd0, retired_count};
      count_spurious  <= count_spurious + {28'd0, spurious_count};
      count_completed <= count_completed + {31'd0, completed};
    end
  end

  // Read multiplexer
  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_address)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value = {16'd0, channel_pause, 7'd0, pause};
      ADDR_STATUS:         read_value = {30'd0, idle, sweep_busy};
      ADDR_ERROR:          read_value = {28'd0, error};
      ADDR_SPURIOUS_INFO:  read_value = {error[0], 14'd0, spurious_info};
      ADDR_ISSUED:         read_value = count_issued;
      ADDR_RETIRED:        read_value = count_retired;
      ADDR_SPURIOUS_COUNT: read_value = count_spurious;
      ADDR_COMPLETED:      read_value = count_completed;
      default:             read_mapped = 1'b0;
    endcase
  end

endmodule

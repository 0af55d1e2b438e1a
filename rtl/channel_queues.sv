// ============================================================================
// channel_queues.sv
// Per-channel page queues with prefetch to chan ports
// ============================================================================

module channel_queues (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic [7:0]   channel_pause,

  input  logic         queue_write,
  input  logic [2:0]   queue_channel,
  input  logic [63:0]  queue_data,
  output logic [7:0]   chan_space,

  output logic [7:0]   chan_valid,
  input  logic [7:0]   chan_ready,
  output logic [511:0] chan_data
);

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------
  logic [4:0] write_ptr [8];
  logic [4:0] read_ptr  [8];
  logic [5:0] count     [8];
  logic [7:0] write_hit;
  logic [7:0] read_hit;

  for (genvar c = 0; c < 8; c++) begin : g_pointer
    logic [5:0] count_next;

    assign write_hit[c] = queue_write & (queue_channel == 3'(c));

    assign count_next = count[c] + {5'd0, write_hit[c]} - {5'd0, read_hit[c]};

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr[c]  <= '0;
        read_ptr[c]   <= '0;
        count[c]      <= '0;
        chan_space[c] <= 1'b0;
      end else begin
        if (write_hit[c]) begin
          write_ptr[c] <= write_ptr[c] + 5'd1;
        end
        if (read_hit[c]) begin
          read_ptr[c] <= read_ptr[c] + 5'd1;
        end
        count[c]      <= count_next;
        chan_space[c] <= ~count_next[5];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch registers
  // ---------------------------------------------------------------------------
  // A read is started only while the two registers, less the entries held
  // and the read in flight, leave one free. This cycle's pop is not counted
  // because chan_ready arrives too late for the read address.
  //
  // A paused channel starts no read, and one cycle later its head stops
  // loading. The read in flight when the pause bit rises therefore lands
  // before the hold starts, and no read lands while it lasts.
  logic [7:0]  pause_hold;
  logic [7:0]  fill;
  logic [63:0] fill_data [8];
  logic [7:0]  spare_valid;
  logic [63:0] spare [8];
  logic [7:0]  want_read;

  always_ff @(posedge clk) begin
    pause_hold <= channel_pause;
  end

  for (genvar c = 0; c < 8; c++) begin : g_prefetch
    logic pop;
    logic load_head;
    logic take;

    assign pop       = chan_valid[c] & chan_ready[c];
    assign load_head = ~chan_valid[c] | pop;
    assign take      = load_head & ~pause_hold[c];

    // A presented operation stays until accepted, and no new one follows it under the hold
    always_ff @(posedge clk) begin
      if (port_rst) begin
        chan_valid[c] <= 1'b0;
      end else if (load_head) begin
        chan_valid[c] <= take & (spare_valid[c] | fill[c]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        spare_valid[c] <= 1'b0;
      end else if (take) begin
        spare_valid[c] <= spare_valid[c] & fill[c];
      end else if (fill[c]) begin
        spare_valid[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (take && spare_valid[c]) begin
        chan_data[64*c +: 64] <= spare[c];
      end else if (take && fill[c]) begin
        chan_data[64*c +: 64] <= fill_data[c];
      end
    end

    always_ff @(posedge clk) begin
      if (fill[c] && (spare_valid[c] || !take)) begin
        spare[c] <= fill_data[c];
      end
    end

    assign want_read[c] = (count[c] != 6'd0) & ~channel_pause[c]
                        & (fill[c] ? ~chan_valid[c] : ~spare_valid[c]);
  end

  // ---------------------------------------------------------------------------
  // Macros and read arbiters
  // ---------------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [3:0]  request;
    logic [3:0]  grant;
    logic [1:0]  grant_index;
    logic [1:0]  last_grant;
    logic        read_valid;
    logic [1:0]  read_channel;
    logic        ren;
    logic [6:0]  raddr;
    logic [63:0] rdata;
    logic        wen;
    logic [6:0]  waddr;

    assign request = want_read[4*m +: 4];

    // round-robin from the channel after the last grant
    always_comb begin
      grant       = '0;
      grant_index = '0;
      for (int k = 1; k <= 4; k++) begin
        if (grant == 4'd0 && request[2'(last_grant + 2'(k))]) begin
          grant[2'(last_grant + 2'(k))] = 1'b1;
          grant_index                   = 2'(last_grant + 2'(k));
        end
      end
    end

    assign ren   = |grant;
    assign raddr = {grant_index, read_ptr[4*m + int'(grant_index)]};
    assign read_hit[4*m +: 4] = grant;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_grant   <= '0;
        read_valid   <= 1'b0;
        read_channel <= '0;
      end else begin
        if (ren) begin
          last_grant <= grant_index;
        end
        read_valid   <= ren;
        read_channel <= grant_index;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_channel
      assign fill[4*m + k]      = read_valid & (read_channel == 2'(k));
      assign fill_data[4*m + k] = rdata;
    end

    assign wen   = queue_write & (queue_channel[2] == 1'(m));
    assign waddr = {queue_channel[1:0], write_ptr[{1'(m), queue_channel[1:0]}]};

    sram_1r1w_128x64 u_queue_ram (
      .clk   (clk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata),
      .wen   (wen),
      .waddr (waddr),
      .wdata (queue_data)
    );
  end

endmodule

// ============================================================================
// queue_apart.sv
// Queue macros never read the word written at that edge
// ============================================================================

// Stand-in for the macro wrapper: the read data is free, and the ports are
// checked for a read and a write of one word in one cycle.
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // left undriven, so the proof script makes it free at every step
  logic [63:0] free_data;

  assign rdata = free_data;

  always @*
    assert (!(ren && wen && raddr == waddr));

endmodule

// The issue stage writes a channel only while its chan_space bit is high
// (issue_stage.sv, fire and queue_channel); every other input is free.
module queue_apart (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic [7:0]   channel_pause,
  input  logic         queue_write,
  input  logic [2:0]   queue_channel,
  input  logic [63:0]  queue_data,
  input  logic [7:0]   chan_ready
);

  logic [7:0]   chan_space;
  logic [7:0]   chan_valid;
  logic [511:0] chan_data;

  channel_queues u_queues (
    .clk           (clk),
    .rst           (rst),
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

  always @*
    assume (!queue_write || chan_space[queue_channel]);

endmodule

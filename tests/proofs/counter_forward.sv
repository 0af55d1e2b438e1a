// ============================================================================
// counter_forward.sv
// Counter bank with a free macro read word
// ============================================================================

// Stand-in for the macro wrapper: the read word is free at every step.
module sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // left undriven, so the proof script makes it free at every step
  logic [63:0] free_data;

  assign rdata = free_data;

endmodule

// The crossbar raises upd_valid only with bank_take (return_xbar.sv,
// upd_valid) and the completion queue pops only a held completion; every
// other input is free.
module counter_forward (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        upd_valid,
  input  logic [5:0]  upd_index,
  input  logic [2:0]  upd_decrement,
  input  logic [15:0] upd_last_offset,
  input  logic        upd_done,
  input  logic [7:0]  upd_code,
  input  logic [15:0] upd_fail_offset,
  input  logic        cpl_pop
);

  logic        sweep_busy;
  logic        bank_take;
  logic        cpl_push;
  logic [5:0]  cpl_index;
  logic [7:0]  cpl_code;
  logic [15:0] cpl_fail_offset;

  counter_bank u_bank (
    .clk             (clk),
    .core_rst        (core_rst),
    .sweep_busy      (sweep_busy),
    .bank_take       (bank_take),
    .upd_valid       (upd_valid),
    .upd_index       (upd_index),
    .upd_decrement   (upd_decrement),
    .upd_last_offset (upd_last_offset),
    .upd_done        (upd_done),
    .upd_code        (upd_code),
    .upd_fail_offset (upd_fail_offset),
    .cpl_push        (cpl_push),
    .cpl_index       (cpl_index),
    .cpl_code        (cpl_code),
    .cpl_fail_offset (cpl_fail_offset),
    .cpl_pop         (cpl_pop)
  );

  // Completions held, as the completion queue counts them
  logic [2:0] held = 3'd0;

  always @(posedge clk)
    if (core_rst)
      held <= 3'd0;
    else
      held <= held + {2'd0, cpl_push} - {2'd0, cpl_pop};

  always @* begin
    assume (!upd_valid || bank_take);
    assume (!(cpl_pop && held == 3'd0));
  end

endmodule

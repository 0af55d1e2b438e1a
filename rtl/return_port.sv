// ============================================================================
// return_port.sv
// Return port skid buffer and field check
// ============================================================================

module return_port #(
  parameter int CHANNEL = 0,
  parameter int DEPTH   = 4
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        port_rst,
  input  logic        accept_en,
  input  logic        scan_en,

  input  logic        rtn_valid,
  output logic        rtn_ready,
  input  logic [31:0] rtn_data,

  output logic        head_valid,
  output logic [7:0]  head_id,
  output logic [3:0]  head_gen,
  output logic [7:0]  head_status,
  input  logic        head_pop,

  output logic        spurious,
  output logic [9:0]  spurious_id,
  output logic [3:0]  spurious_gen,
  output logic [2:0]  spurious_channel
);

  localparam int PointerBits = $clog2(DEPTH);
  localparam int CountBits   = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Field check
  // ---------------------------------------------------------------------------
  logic accept;
  logic fields_ok;
  logic store;

  assign accept  = rtn_valid & rtn_ready;
  assign fields_ok = (rtn_data[24:22] == 3'(CHANNEL)) & (rtn_data[9:8] == 2'(CHANNEL / 2));
  assign store   = accept & fields_ok;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      spurious <= 1'b0;
    end else begin
      spurious <= accept & ~fields_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !fields_ok) begin
      spurious_id  <= rtn_data[9:0];
      spurious_gen <= rtn_data[13:10];
    end
  end

  assign spurious_channel = 3'(CHANNEL);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  logic [PointerBits-1:0] write_pointer_q;
  logic [PointerBits-1:0] read_pointer_q;
  logic [CountBits-1:0]   count_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (store) begin
        write_pointer_q <= (write_pointer_q == PointerBits'(DEPTH - 1)) ? '0
                         : write_pointer_q + 1'b1;
      end
      if (head_pop) begin
        read_pointer_q <= (read_pointer_q == PointerBits'(DEPTH - 1)) ? '0
                        : read_pointer_q + 1'b1;
      end
      count_q <= count_q + CountBits'(store) - CountBits'(head_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Each entry has its own clock gate, opened only in the cycle it is written.
  logic [DEPTH-1:0][19:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [19:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer_q == PointerBits'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {rtn_data[21:14], rtn_data[13:10], rtn_data[7:0]};
    end

    assign entries[i] = entry_q;
  end

  assign head_valid  = count_q != '0;
  assign head_id     = entries[read_pointer_q][7:0];
  assign head_gen    = entries[read_pointer_q][11:8];
  assign head_status = entries[read_pointer_q][19:12];

  // ---------------------------------------------------------------------------
  // Registered ready
  // ---------------------------------------------------------------------------
  logic full_next;

  assign full_next = ~head_pop & ((count_q == CountBits'(DEPTH))
                   | (store & (count_q == CountBits'(DEPTH - 1))));

  always_ff @(posedge clk) begin
    if (port_rst) begin
      rtn_ready <= 1'b0;
    end else begin
      rtn_ready <= accept_en & ~full_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!head_pop || head_valid);
    end
  end

endmodule

// ============================================================================
// completion_queue.sv
// Per-bank completion queues and completion port
// ============================================================================

module completion_queue #(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             port_rst,

  input  logic [3:0]       bank_push,
  input  logic [3:0][5:0]  bank_index,
  input  logic [3:0][7:0]  bank_code,
  input  logic [3:0][15:0] bank_fail_offset,
  output logic [3:0]       bank_pop,

  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [31:0]      cpl_data,

  output logic             tag_free_valid,
  output logic [7:0]       tag_free_tag
);

  localparam int PointerBits = $clog2(DEPTH);
  localparam int CountBits   = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Bank queues
  // ---------------------------------------------------------------------------
  // An entry holds the completion without the two tag bits of its bank.
  logic [3:0]                  queued;
  logic [3:0][29:0]            head;
  logic [3:0]                  take;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [DEPTH-1:0][29:0]  entry_q;
    logic [PointerBits-1:0]  write_pointer_q;
    logic [PointerBits-1:0]  read_pointer_q;
    logic [CountBits-1:0]    count_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        write_pointer_q <= '0;
        read_pointer_q  <= '0;
        count_q         <= '0;
      end else begin
        if (bank_push[b]) begin
          write_pointer_q <= (write_pointer_q == PointerBits'(DEPTH - 1)) ? '0
                           : write_pointer_q + 1'b1;
        end
        if (take[b]) begin
          read_pointer_q <= (read_pointer_q == PointerBits'(DEPTH - 1)) ? '0
                          : read_pointer_q + 1'b1;
        end
        count_q <= count_q + CountBits'(bank_push[b]) - CountBits'(take[b]);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (bank_push[b] && write_pointer_q == PointerBits'(i)) begin
          entry_q[i] <= {bank_fail_offset[b], bank_code[b], bank_index[b]};
        end
      end
    end

    assign queued[b] = count_q != '0;
    assign head[b]   = entry_q[read_pointer_q];

    // the counter bank pushes only against its credit
    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!bank_push[b] || count_q != CountBits'(DEPTH) || take[b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin to the port
  // ---------------------------------------------------------------------------
  logic [1:0] rr_q;
  logic       load;
  logic [1:0] chosen;

  assign load = (~cpl_valid | cpl_ready) & ~port_rst;

  always_comb begin
    logic found;
    found  = 1'b0;
    chosen = rr_q;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] number;
      number = rr_q + 2'(k);
      if (queued[number] && !found) begin
        chosen = number;
        found  = 1'b1;
      end
    end
  end

  always_comb begin
    take = '0;
    take[chosen] = load & queued[chosen];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rr_q <= '0;
    end else if (|take) begin
      rr_q <= chosen + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (port_rst) begin
      cpl_valid <= 1'b0;
    end else if (load) begin
      cpl_valid <= |queued;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cpl_data <= '0;
    end else if (|take) begin
      cpl_data <= {head[chosen][29:6], head[chosen][5:0], chosen};
    end
  end

  // ---------------------------------------------------------------------------
  // Released places and tags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_pop       <= '0;
      tag_free_valid <= 1'b0;
      tag_free_tag   <= '0;
    end else begin
      bank_pop       <= take;
      tag_free_valid <= cpl_valid & cpl_ready;
      tag_free_tag   <= cpl_data[7:0];
    end
  end

endmodule

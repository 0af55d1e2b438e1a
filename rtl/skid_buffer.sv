// ============================================================================
// skid_buffer.sv
// Two-entry valid/ready buffer with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ready_rst,
  input  logic             accept_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             load_head;
  logic             spare_valid_next;

  assign push      = in_valid & in_ready;
  assign load_head = ~out_valid | out_take;

  // in_ready is high only while the spare entry is empty, so a push never
  // meets a full spare entry
  assign spare_valid_next = ~load_head & (spare_valid | push);

  // ---------------------------------------------------------------------------
  // Head and spare entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (load_head) begin
        out_valid <= spare_valid | push;
      end
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head && spare_valid) begin
      out_data <= spare_data;
    end else if (load_head && push) begin
      out_data <= in_data;
    end
    if (!load_head && push) begin
      spare_data <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Registered ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_en & ~spare_valid_next;
    end
  end

endmodule

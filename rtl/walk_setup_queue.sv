// =============================================================================
// walk_setup_queue.sv: completed keys in completion order
// =============================================================================

module walk_setup_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [INDEX_BITS:0]         count;

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_index == INDEX_BITS'(entry)) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;

  end

  // Pointers and count; DEPTH is a power of two, so the indices wrap alone
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign full      = count == (INDEX_BITS + 1)'(DEPTH);
  assign empty     = count == '0;
  assign head_data = entries[read_index];

endmodule

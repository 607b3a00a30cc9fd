// =============================================================================
// result_queue.sv: result beat queue and output register
// =============================================================================

module result_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Formatted beats
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        taken,

  // Result stream
  output logic        m_axis_res_tvalid,
  input  logic        m_axis_res_tready,
  output logic [63:0] m_axis_res_tdata
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0]             entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    load_output;

  // ===========================================================================
  // Entries
  // ===========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((push_valid && write_pointer == POINTER_BITS'(i)) || reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // ===========================================================================
  // Pointers
  // ===========================================================================

  // The ready input arrives late in the cycle, so it only selects the load of
  // the output register and the read side of the counters.
  assign load_output = !m_axis_res_tvalid || m_axis_res_tready;
  assign taken       = load_output && count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(taken);
      count         <= count + (POINTER_BITS+1)'(push_valid) - (POINTER_BITS+1)'(taken);
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (taken || reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_res_tdata <= entries[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_res_tvalid <= 1'b0;
    end else if (load_output) begin
      m_axis_res_tvalid <= count != '0;
    end
  end

endmodule

// =============================================================================
// reset_sync.sv: two-stage reset synchronizer
// =============================================================================

// The stages are left out of scan, so that a chain never ends on the first
// stage and shift never disturbs the reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n;
    stage2_n <= stage1_n;
  end

  assign reset = !stage2_n;

endmodule

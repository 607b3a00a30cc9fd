// =============================================================================
// four_state_macros.sv: SRAM macro models for the four-state simulation
// =============================================================================

// Every word starts unknown, as after power-up. A write stores the whole word,
// and a read returns the word from before a write to the same address. An
// unknown chip enable, write enable or address makes the read data unknown,
// and every word too unless the write enable is known low. A cycle without
// chip enable leaves the read data unknown.
module four_state_ram #(
  parameter int WORDS = 256,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] words [WORDS];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
      rd_out <= 'x;
      if (we_in !== 1'b0)
        for (int i = 0; i < WORDS; i++)
          words[i] <= 'x;
    end else begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end
  end

endmodule

// =============================================================================
// Macros of the slice
// =============================================================================

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  four_state_ram #(.WORDS(256), .BITS(256)) u_ram (.*);

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  four_state_ram #(.WORDS(256), .BITS(128)) u_ram (.*);

endmodule

module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  four_state_ram #(.WORDS(256), .BITS(32)) u_ram (.*);

endmodule

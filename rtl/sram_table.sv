// =============================================================================
// sram_table.sv: fakeram7_256x32 table macro
// =============================================================================

// Read data is valid in the cycle after a read with chip_enable high, and is
// undefined after a cycle without it.
module sram_table (
  input  logic             clk,
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

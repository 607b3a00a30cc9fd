// =============================================================================
// sram_key_store.sv: fakeram_256x128 key store macro
// =============================================================================

// Read data is valid in the cycle after a read with chip_enable high, and is
// undefined after a cycle without it.
module sram_key_store (
  input  logic             clk,
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [127:0]     write_data,
  output logic [127:0]     read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

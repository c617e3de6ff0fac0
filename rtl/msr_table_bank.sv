// One 256-entry bank of the connectivity table
// The bank's clock runs only in cycles that read or write it, since the macro takes its clock
// energy on every edge, enabled or not.

module msr_table_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic bank_clk;

  msr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

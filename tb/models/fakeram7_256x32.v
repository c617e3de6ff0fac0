// Simulation model of the 256x32 single-port SRAM macro, with a plain overwrite on write

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];
  integer word;

  // An unknown write enable or address with the macro enabled corrupts the whole array, as the
  // kit's own model does, so that such a fault shows in four-state simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1) memory[word] <= 32'bx;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule

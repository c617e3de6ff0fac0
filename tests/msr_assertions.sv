// Probes beside the parent buffer assertions in the RTL
// Each counts the cycles in which its assertion is enabled (reset a clean 0), so that a run in
// which an assertion never ran cannot pass, and reports what the assertion saw.
module msr_parent_rx_probe (
  input logic       clk,
  input logic       reset,
  input logic [6:0] fifo_count
);

  longint unsigned checked;
  int largest;

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      checked <= checked + 1;
      if (fifo_count > largest) largest <= fifo_count;
    end
  end

  final $display("ASSERTIONS rx_count: %0d cycles checked, largest count %0d", checked, largest);

endmodule

module msr_parent_tx_probe (
  input logic clk,
  input logic reset,
  input logic read_enable,
  input logic write_enable
);

  longint unsigned checked;
  longint unsigned reads_with_write;

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      checked <= checked + 1;
      if (read_enable && write_enable) reads_with_write <= reads_with_write + 1;
    end
  end

  final $display("ASSERTIONS tx_same_address: %0d cycles checked, %0d reads beside a write", checked,
           reads_with_write);

endmodule

// Bound into the parent paths
bind msr_parent_rx msr_parent_rx_probe u_probe (
  .clk        (clk),
  .reset      (reset),
  .fifo_count (fifo_count)
);

bind msr_parent_tx msr_parent_tx_probe u_probe (
  .clk          (clk),
  .reset        (reset),
  .read_enable  (read_if_ready),
  .write_enable (fifo_write)
);

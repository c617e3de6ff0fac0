// Receive buffer occupancy
// Checks start one edge after the first reset, since the state is unknown before it.
module msr_parent_rx_assertions (
  input logic       clk,
  input logic       reset,
  input logic [6:0] fifo_count
);

  bit armed;
  longint unsigned checked;
  int largest;

  always @(posedge clk) begin
    if (armed) begin
      checked <= checked + 1;
      if (fifo_count > largest) largest <= fifo_count;
    end
    if (reset === 1'b1) armed <= 1'b1;
  end

  rx_count_bound: assert property (@(posedge clk) armed |-> fifo_count <= 7'd63)
    else $error("ASSERTION FAILED rx_count: receive buffer holds %0d words in checked cycle %0d",
                $sampled(fifo_count), checked);

  final $display("ASSERTIONS rx_count: %0d cycles checked, largest count %0d", checked, largest);

endmodule

// Transmit buffer read and write addresses
module msr_parent_tx_assertions (
  input logic       clk,
  input logic       reset,
  input logic       read_enable,
  input logic [5:0] read_address,
  input logic       write_enable,
  input logic [5:0] write_address
);

  bit armed;
  longint unsigned checked;
  longint unsigned reads_with_write;

  always @(posedge clk) begin
    if (armed) begin
      checked <= checked + 1;
      if (read_enable && write_enable) reads_with_write <= reads_with_write + 1;
    end
    if (reset === 1'b1) armed <= 1'b1;
  end

  tx_same_address: assert property (@(posedge clk)
      armed |-> !(read_enable && write_enable && read_address == write_address))
    else $error("ASSERTION FAILED tx_same_address: read and write at address %0d in checked cycle %0d",
                $sampled(write_address), checked);

  final $display("ASSERTIONS tx_same_address: %0d cycles checked, %0d reads beside a write", checked,
           reads_with_write);

endmodule

// Bound into the parent paths
bind msr_parent_rx msr_parent_rx_assertions u_assertions (
  .clk        (clk),
  .reset      (reset),
  .fifo_count (fifo_count)
);

bind msr_parent_tx msr_parent_tx_assertions u_assertions (
  .clk           (clk),
  .reset         (reset),
  .read_enable   (read_if_ready),
  .read_address  (read_pointer[5:0]),
  .write_enable  (fifo_write),
  .write_address (write_pointer[5:0])
);

// Reset synchronizer with asynchronously cleared port enables and a synchronous reset behind them

module msr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic early_port_enable,
  output logic port_enable,
  output logic reset
);

  logic reset_stage;

  // Asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      early_port_enable <= 1'b0;
      port_enable <= 1'b0;
    end
    else begin
      early_port_enable <= 1'b1;
      port_enable <= early_port_enable;
    end
  end

  // The synchronous reset follows port_enable by two edges, so its assertion is timed like any
  // other register path and every register of the domain sees it in the same cycle.
  always_ff @(posedge clk) begin
    reset_stage <= !port_enable;
    reset <= reset_stage;
  end

endmodule

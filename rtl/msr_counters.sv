// Event counters of one slice with a registered read port
//
// Each counter is a 32-bit wrapping register that adds a 0..4 increment every cycle. The increment
// goes into the low byte, and its carry is held in a flop and added to the upper bits one cycle
// later, so that no path from the increment runs through the full width. A step of at most four
// cannot carry out of the low byte in two cycles in a row, so one pending carry is enough, and the
// read port adds it back. A counter's clock is gated off in cycles without work, and the gate opens
// during reset so that the synchronous clear reaches it.

module msr_counters #(
  parameter int COUNT = 13,
  parameter int SELECT_WIDTH = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [3*COUNT-1:0]      increment,
  input  logic [SELECT_WIDTH-1:0] read_select,
  output logic [31:0]             read_data
);

  logic [32*COUNT-1:0] count;
  logic [COUNT-1:0] carry;
  logic [COUNT-1:0] count_clk;
  logic [SELECT_WIDTH-1:0] select_held;
  logic [31:0] selected;
  logic selected_carry;

  // Counters
  for (genvar n = 0; n < COUNT; n++) begin : g_counter
    logic [2:0] step;
    logic count_enable;
    logic [31:0] value;
    logic pending;
    logic [8:0] low_sum;

    assign step = increment[3*n +: 3];
    assign count_enable = reset | pending | (step != 3'd0);

    msr_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk[n])
    );

    assign low_sum = {1'b0, value[7:0]} + {6'd0, step};

    always_ff @(posedge count_clk[n]) begin
      if (reset) begin
        value <= '0;
        pending <= 1'b0;
      end
      else begin
        value[7:0] <= low_sum[7:0];
        value[31:8] <= value[31:8] + {23'd0, pending};
        pending <= low_sum[8];
      end
    end

    assign count[32*n +: 32] = value;
    assign carry[n] = pending;
  end

  // Read select
  // The select is registered in the slice, because the wire from the west column and the read
  // multiplexer with its carry add do not fit in one cycle together.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_held <= '0;
    end
    else begin
      select_held <= read_select;
    end
  end

  always_comb begin
    selected = '0;
    selected_carry = 1'b0;
    for (int n = 0; n < COUNT; n++) begin
      if (select_held == SELECT_WIDTH'(n)) begin
        selected = count[32*n +: 32];
        selected_carry = carry[n];
      end
    end
  end

  // Read register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end
    else begin
      read_data <= {selected[31:8] + {23'd0, selected_carry}, selected[7:0]};
    end
  end

endmodule

// Lane arbiter: table write, then parent slot, then children round robin

module msr_lane_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       write_request,
  input  logic       slot_request,
  input  logic [3:0] child_request,
  output logic       write_grant,
  output logic       slot_grant,
  output logic [3:0] child_grant,
  output logic [3:0] child_choice
);

  logic [3:1] after_last;
  logic [3:0] upper_request;
  logic [3:0] upper_first;
  logic [3:0] lower_first;

  // Fixed priority
  assign write_grant = write_request;
  assign slot_grant = slot_request & !write_request;

  // Round robin
  // Children above the last granted one are tried first, lowest index first, then all of them.
  assign upper_request = child_request & {after_last, 1'b0};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      upper_first[k] = upper_request[k];
      lower_first[k] = child_request[k];
      for (int m = 0; m < k; m++) begin
        upper_first[k] = upper_first[k] & !upper_request[m];
        lower_first[k] = lower_first[k] & !child_request[m];
      end
    end
  end

  // The choice ignores the write and the slot, so the lane can use it to select data early.
  assign child_choice = (|upper_request) ? upper_first : lower_first;
  assign child_grant = (write_request | slot_request) ? 4'b0000 : child_choice;

  // Children after the last granted one
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= 3'b000;
    end
    else if (|child_grant) begin
      after_last[1] <= child_grant[0];
      after_last[2] <= |child_grant[1:0];
      after_last[3] <= |child_grant[2:0];
    end
  end

endmodule

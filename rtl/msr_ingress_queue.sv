// Four-entry ingress queue of one child link

module msr_ingress_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_enable,
  input  logic        scan_en,

  // Child link in
  input  logic        child_in_valid,
  input  logic [31:0] child_in_data,
  output logic        child_in_ready,

  // Head to the lane arbiter
  output logic        request,
  output logic [31:0] head_event,
  input  logic        grant,

  // Counter increments
  output logic        accepted,
  output logic        parity_error
);

  logic        ready;
  logic        accept;
  logic        payload_odd;
  logic        store;
  logic [3:0]  filled;
  logic [3:0]  filled_next;
  logic [3:0]  filled_if_stored;
  logic [3:0]  filled_if_not;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [31:0] entry [4];

  // Input handshake
  assign child_in_ready = ready & port_enable;
  assign accept = child_in_valid & ready & port_enable;

  // Events with bad payload parity are taken and counted, but never stored
  assign payload_odd = ^child_in_data[11:0];
  assign store = accept & !payload_odd;

  // Entry registers
  // Every event taken is loaded into the free entry at the write pointer, so the parity tree
  // stays off the clock gate enables. A bad event's entry is not counted as filled, so the next
  // event overwrites it.
  for (genvar j = 0; j < 4; j++) begin : g_entry
    logic        entry_clock;
    logic [31:0] stored;

    msr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & write_pointer[j]) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= child_in_data;
    end

    assign entry[j] = stored;
  end

  // Head
  always_comb begin
    head_event = '0;
    for (int j = 0; j < 4; j++) begin
      head_event = head_event | ({32{read_pointer[j]}} & entry[j]);
    end
  end

  // Occupancy
  // filled is a thermometer code, so the request is its bit 0 and ready is registered from the
  // next value of bit 3 without a count decode. The event at the port is known last: the next
  // state is built from registers for an event stored and for none, and its valid bit and
  // parity only select at the end.
  assign filled_if_stored = grant ? filled : {filled[2:0], 1'b1};
  assign filled_if_not = grant ? {1'b0, filled[3:1]} : filled;
  assign filled_next = store ? filled_if_stored : filled_if_not;

  assign request = filled[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
      ready <= 1'b0;
      write_pointer <= 4'b0001;
      read_pointer <= 4'b0001;
      accepted <= 1'b0;
      parity_error <= 1'b0;
    end
    else begin
      filled <= filled_next;
      ready <= !filled_next[3];
      if (store) begin
        write_pointer <= {write_pointer[2:0], write_pointer[3]};
      end
      if (grant) begin
        read_pointer <= {read_pointer[2:0], read_pointer[3]};
      end
      accepted <= accept;
      parity_error <= accept & payload_odd;
    end
  end

  // Grant only a waiting event
  assert property (@(posedge clk) disable iff (reset !== 1'b0) grant |-> request);

endmodule

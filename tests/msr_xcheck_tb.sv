// Control outputs of msr known from reset on, from an all-X start in four states

module msr_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int QUIET_CYCLES = 100;
  localparam int TOTAL_CYCLES = 400;
  localparam logic [9:0] TAG = 10'd5;
  localparam logic [9:0] PARENT_TAG = 10'h2a;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [15:0]  child_in_valid = '0;
  logic [511:0] child_in_data = 'x;
  logic [15:0]  child_in_ready;
  logic [15:0]  child_out_valid;
  logic [511:0] child_out_data;
  logic [15:0]  child_out_ready = '1;

  logic [1:0]   parent_in_valid = '0;
  logic [63:0]  parent_in_data = 'x;
  logic         parent_in_ready;
  logic [1:0]   parent_out_valid;
  logic [63:0]  parent_out_data;
  logic         parent_out_ready = 1'b1;

  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'bx;
  logic [15:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  int errors = 0;
  int checks = 0;
  int unknown_samples [string];
  int child_copies = 0;
  int parent_events = 0;
  bit checking = 1'b0;

  // Clocks
  // The bus clock starts 0.3 ns late, so the two domains never share an edge.
  always #0.5 clk = !clk;
  initial begin
    #0.3;
    forever #1.0 hclk = !hclk;
  end

  // Device
  // A single slave, so the bus ready is the slave's own ready.
  msr dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .child_in_valid   (child_in_valid),
    .child_in_data    (child_in_data),
    .child_in_ready   (child_in_ready),
    .child_out_valid  (child_out_valid),
    .child_out_data   (child_out_data),
    .child_out_ready  (child_out_ready),
    .parent_in_valid  (parent_in_valid),
    .parent_in_data   (parent_in_data),
    .parent_in_ready  (parent_in_ready),
    .parent_out_valid (parent_out_valid),
    .parent_out_data  (parent_out_data),
    .parent_out_ready (parent_out_ready),
    .ahb_hsel         (ahb_hsel),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hready       (ahb_hreadyout),
    .ahb_haddr        (ahb_haddr),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_htrans       (ahb_htrans),
    .ahb_hburst       (3'b000),
    .ahb_hprot        (4'b0011),
    .ahb_hmastlock    (1'b0),
    .scan_in          (16'h0000),
    .scan_en          (scan_en),
    .scan_out         (scan_out)
  );

  // Checks
  // Outputs are sampled at the falling edge of their own clock, where they have settled.
  function automatic void expect_known(string name, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        $display("%t: %s first unknown, %b", $realtime, name, value);
      end
      unknown_samples[name]++;
    end
  endfunction

  // Release 1.1 is checked on its routed netlist, where scan_out is the last flop of a chain.
  // That flop has no reset and scan_out has no function outside shift, so it is not checked.
  always @(negedge clk) begin
    if (checking) begin
      expect_known("child_in_ready", child_in_ready);
      expect_known("child_out_valid", child_out_valid);
      expect_known("parent_in_ready", parent_in_ready);
      expect_known("parent_out_valid", parent_out_valid);
    end
  end

  always @(posedge clk) begin
    child_copies += $countones(child_out_valid & child_out_ready);
    parent_events += parent_out_ready ? $countones(parent_out_valid) : 0;
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // Stimulus tasks
  function automatic logic [31:0] make_event(logic up, logic [3:0] source, logic [9:0] tag, logic [10:0] payload);
    logic [31:0] value = {5'b00000, up, source, tag, payload, 1'b0};
    value[0] = ^value[11:1];
    return value;
  endfunction

  function automatic logic [31:0] make_entry(logic [15:0] mask, logic up, logic [9:0] parent_tag, logic mirror);
    logic [31:0] value = {4'b0000, mirror, parent_tag, up, mask};
    for (int k = 0; k < 4; k++) begin
      value[28 + k] = ^value[7 * k +: 7];
    end
    return value;
  endfunction

  // Transfers from the bus master, at most 64 cycles each
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic response);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1 && waited < 64) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_haddr = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = write ? write_data : 'x;
    while (ahb_hreadyout !== 1'b1 && waited < 64) begin
      @(negedge hclk);
      waited++;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(negedge hclk);
    ahb_hwdata = 'x;
    if (waited >= 64) begin
      $display("bus access to %h did not end", address);
      errors++;
    end
  endtask

  task automatic send_child(int child, logic [31:0] value);
    int waited = 0;
    @(negedge clk);
    child_in_valid[child] = 1'b1;
    child_in_data[32 * child +: 32] = value;
    while (child_in_ready[child] !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    child_in_valid[child] = 1'b0;
    child_in_data[32 * child +: 32] = 'x;
  endtask

  task automatic send_parent(logic [1:0] valid, logic [63:0] value);
    int waited = 0;
    @(negedge clk);
    parent_in_valid = valid;
    parent_in_data = value;
    while (parent_in_ready !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    parent_in_valid = '0;
    parent_in_data = 'x;
  endtask

  // Sequence
  initial begin
    logic [31:0] read_data;
    logic response;

    $timeformat(-9, 1, " ns", 0);

    // Both resets low with the clocks running, checked from the fourth cycle
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Quiet links
    repeat (QUIET_CYCLES) @(posedge clk);

    // One table entry, then a read of CHILD_IN[0]
    ahb_access(1'b1, {4'h0, TAG, 2'b00}, make_entry(16'h8421, 1'b1, PARENT_TAG, 1'b0), read_data, response);
    ahb_access(1'b0, 16'h1000, 'x, read_data, response);

    // Simple traffic on every link
    fork
      for (int child = 0; child < 16; child++) begin
        fork
          automatic int c = child;
          send_child(c, make_event(c == 3, 4'(c), TAG, 11'(c)));
        join_none
      end
      send_parent(2'b11, {make_event(1'b0, 4'd0, TAG, 11'd2), make_event(1'b0, 4'd0, TAG, 11'd1)});
    join
    wait fork;

    ahb_access(1'b0, 16'h1000, 'x, read_data, response);
    $display("CHILD_IN[0] = %0d, response %b", read_data, response);

    while ($time < TOTAL_CYCLES * 1.0) @(posedge clk);
    checking = 1'b0;

    $display("%0d copies to children, %0d events to the parent", child_copies, parent_events);
    foreach (unknown_samples[name]) begin
      $display("%s unknown in %0d samples", name, unknown_samples[name]);
    end
    $display("%0d samples of the control outputs, %0d unknown", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule

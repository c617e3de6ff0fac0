// Gated clocks of the counters and the macros: edges only for counts and accesses, none when idle

`timescale 1ns/1ps

// Edge count of every clock gate cell, filed under the cell's instance path without escapes, so
// that the RTL and a flat netlist give the same names.
package msr_gate_edges;
  int edges [string];

  function automatic string plain_path(string path);
    string plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    return plain;
  endfunction

  function automatic void clear();
    foreach (edges[name]) edges[name] = 0;
  endfunction
endpackage

module msr_gate_edge_counter (
  input logic GCLK
);

  string name = "";

  initial begin
    name = msr_gate_edges::plain_path($sformatf("%m"));
    msr_gate_edges::edges[name] = 0;
  end

  always @(posedge GCLK) if (name != "") msr_gate_edges::edges[name]++;

endmodule

bind ICGx1_ASAP7_75t_R msr_gate_edge_counter u_edge_counter (.GCLK(GCLK));

module msr_clock_gate_tb;

  localparam int EVENTS = 20;
  localparam int IDLE_CYCLES = 200;
  localparam string PREFIX = "msr_clock_gate_tb.dut.";
  localparam string SUFFIX = ".u_gate.u_icg.u_edge_counter";

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [15:0]  child_in_valid = '0;
  logic [511:0] child_in_data = '0;
  logic [15:0]  child_in_ready;
  logic [15:0]  child_out_valid;
  logic [511:0] child_out_data;
  logic [1:0]   parent_out_valid;
  logic [63:0]  parent_out_data;
  logic         parent_in_ready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  int errors = 0;
  int accepted [16];
  int parent_words = 0;
  longint last_transfer = 0;
  longint cycle = 0;

  // Clocks
  always #0.5 clk = !clk;
  initial begin
    #0.3;
    forever #1.003 hclk = !hclk;
  end

  // Device, with the bus idle and every output taken at once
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
    .child_out_ready  (16'hFFFF),
    .parent_in_valid  (2'b00),
    .parent_in_data   (64'h0),
    .parent_in_ready  (parent_in_ready),
    .parent_out_valid (parent_out_valid),
    .parent_out_data  (parent_out_data),
    .parent_out_ready (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_hwrite       (1'b0),
    .ahb_hready       (ahb_hreadyout),
    .ahb_haddr        (16'h0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'h0),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_htrans       (2'b00),
    .ahb_hburst       (3'b000),
    .ahb_hprot        (4'b0011),
    .ahb_hmastlock    (1'b0),
    .scan_in          (16'h0000),
    .scan_en          (1'b0),
    .scan_out         (scan_out)
  );

  // Transfers
  always @(posedge clk) begin
    cycle++;
    for (int c = 0; c < 16; c++) begin
      if (child_in_valid[c] && child_in_ready[c] === 1'b1) begin
        accepted[c]++;
        last_transfer = cycle;
      end
    end
    if (parent_out_valid[0] === 1'b1) begin
      parent_words++;
      last_transfer = cycle;
    end
    if (child_out_valid !== '0) last_transfer = cycle;
  end

  // Counter gate names
  // Slices 0 to 3 hold 13 counters: CHILD_IN, CHILD_DROP and CHILD_PARITY of local ports 0 to 3,
  // then CHECK_FAIL. Slice 4 holds PARENT_IN, PARENT_PARITY, UP_DROP and PARENT_OUT.
  function automatic string gate_name(int slice, int counter);
    return $sformatf("%su_counters[%0d].u_core.g_counter[%0d]%s", PREFIX, slice, counter, SUFFIX);
  endfunction

  function automatic int gate_edges(int slice, int counter);
    string name = gate_name(slice, counter);
    if (!msr_gate_edges::edges.exists(name)) begin
      $display("CLOCK GATE missing: %s", name);
      errors++;
      return -1;
    end
    return msr_gate_edges::edges[name];
  endfunction

  function automatic void expect_edges(int slice, int counter, int expected, string when);
    int seen = gate_edges(slice, counter);
    if (seen >= 0 && seen != expected) begin
      $display("CLOCK GATE %s: counter %0d of slice %0d had %0d edges, expected %0d", when, counter,
               slice, seen, expected);
      errors++;
    end
  endfunction

  function automatic void expect_gate(string gate, int expected, string when);
    string name = {PREFIX, gate, ".u_icg.u_edge_counter"};
    if (!msr_gate_edges::edges.exists(name)) begin
      $display("CLOCK GATE missing: %s", name);
      errors++;
    end
    else if (msr_gate_edges::edges[name] != expected) begin
      $display("CLOCK GATE %s: %s had %0d edges, expected %0d", when, gate, msr_gate_edges::edges[name],
               expected);
      errors++;
    end
  endfunction

  // Hop events go straight to the parent link without a lookup, so the table is not needed.
  function automatic logic [31:0] hop_event(int child, int serial);
    logic [31:0] value = {5'b00000, 1'b1, 4'(child), 10'(serial), 11'(serial), 1'b0};
    value[0] = ^value[11:1];
    return value;
  endfunction

  task automatic wait_quiet();
    int waited = 0;
    while (cycle - last_transfer < 40 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      $display("CLOCK GATE links did not go quiet");
      errors++;
    end
  endtask

  initial begin : main
    automatic int lane_children [4] = '{0, 1, 8, 9};
    automatic int bound = 0;
    automatic bit done;

    foreach (accepted[c]) accepted[c] = 0;

    // both resets
    repeat (8) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    foreach (msr_gate_edges::edges[name])
      if (name.substr(0, PREFIX.len() - 1) == PREFIX) bound++;
    $display("CLOCK GATE %0d clock gate cells found", bound);
    for (int slice = 0; slice < 5; slice++)
      for (int counter = 0; counter < ((slice < 4) ? 13 : 4); counter++)
        void'(gate_edges(slice, counter));

    // idle block: no gated clock runs
    msr_gate_edges::clear();
    repeat (IDLE_CYCLES) @(negedge clk);
    foreach (msr_gate_edges::edges[name]) begin
      if (name.substr(0, PREFIX.len() - 1) == PREFIX && msr_gate_edges::edges[name] != 0) begin
        $display("CLOCK GATE idle: %s had %0d edges in %0d cycles", name, msr_gate_edges::edges[name],
                 IDLE_CYCLES);
        errors++;
      end
    end

    // lane 0 children only: each count clocks its own counter once, other banks stay idle
    msr_gate_edges::clear();
    foreach (accepted[c]) accepted[c] = 0;
    parent_words = 0;
    for (int waited = 0; waited < 1000; waited++) begin
      @(negedge clk);
      done = 1;
      for (int k = 0; k < 4; k++) begin
        automatic int child = lane_children[k];
        child_in_valid[child] = accepted[child] < EVENTS && ((cycle + k) % 3 != 0);
        child_in_data[32 * child +: 32] = hop_event(child, 100 * k + accepted[child]);
        if (accepted[child] < EVENTS) done = 0;
      end
      if (done) break;
    end
    child_in_valid = '0;
    wait_quiet();

    for (int k = 0; k < 4; k++) begin
      if (accepted[lane_children[k]] != EVENTS) begin
        $display("CLOCK GATE child %0d made %0d transfers, expected %0d", lane_children[k],
                 accepted[lane_children[k]], EVENTS);
        errors++;
      end
      expect_edges(0, k, accepted[lane_children[k]], "lane 0 traffic");
    end
    for (int counter = 4; counter < 13; counter++) expect_edges(0, counter, 0, "lane 0 traffic");
    for (int slice = 1; slice < 4; slice++)
      for (int counter = 0; counter < 13; counter++) expect_edges(slice, counter, 0, "lane 0 traffic");
    for (int counter = 0; counter < 3; counter++) expect_edges(4, counter, 0, "lane 0 traffic");
    expect_edges(4, 3, parent_words, "lane 0 traffic");

    // hop events look nothing up, and the parent link's receive side stays idle
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 4; bank++)
        expect_gate($sformatf("u_lane[%0d].u_bank[%0d].u_gate", lane, bank), 0, "lane 0 traffic");
    expect_gate("u_parent_rx.u_buffer.u_write_gate", 0, "lane 0 traffic");
    expect_gate("u_parent_rx.u_buffer.u_read_gate", 0, "lane 0 traffic");
    expect_gate("u_parent_tx.u_buffer.u_write_gate", parent_words, "lane 0 traffic");
    if (parent_words == 0) begin
      $display("CLOCK GATE no word left on the parent link");
      errors++;
    end

    if (errors == 0) $display("CLOCK GATES PASS");
    else $error("CLOCK GATES FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("CLOCK GATES FAIL: watchdog");
    $finish;
  end

endmodule

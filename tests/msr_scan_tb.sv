// Scan shift through every chain of a stitched msr netlist

module msr_scan_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [15:0]  child_in_valid = '0;
  logic [511:0] child_in_data = '0;
  logic [15:0]  child_in_ready;
  logic [15:0]  child_out_valid;
  logic [511:0] child_out_data;
  logic [15:0]  child_out_ready = '0;

  logic [1:0]   parent_in_valid = '0;
  logic [63:0]  parent_in_data = '0;
  logic         parent_in_ready;
  logic [1:0]   parent_out_valid;
  logic [63:0]  parent_out_data;
  logic         parent_out_ready = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [15:0]  ahb_haddr = '0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [1:0]   ahb_htrans = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;

  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_out;

  // Clocks
  // Both clocks run at the shift rate of 100 MHz from one source, edge on edge.
  always #5 begin
    clk = !clk;
    hclk = !hclk;
  end

  msr dut (.*);

  // Chain list
  int length [CHAINS];
  int lockups [CHAINS];
  int longest = 0;
  int flops = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_lockups;
    int found = 0;
    if (!$value$plusargs("scan_chains=%s", path)) begin
      $fatal(1, "no chain list given (+scan_chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_lockups) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length <= 0) begin
        $fatal(1, "bad line in %s: chain %0d, length %0d", path, chain, chain_length);
      end
      length[chain] = chain_length;
      lockups[chain] = chain_lockups;
      longest = chain_length > longest ? chain_length : longest;
      flops += chain_length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
    end
  endtask

  // Counts of the netlist against the list
  task automatic check_counts();
    int netlist_flops;
    int netlist_lockups;
    int listed_lockups = 0;
    foreach (lockups[chain]) begin
      listed_lockups += lockups[chain];
    end
    if (!$value$plusargs("scan_flops=%d", netlist_flops) || !$value$plusargs("scan_lockups=%d", netlist_lockups)) begin
      $fatal(1, "no cell counts of the netlist given (+scan_flops=N +scan_lockups=N)");
    end
    if (netlist_flops != flops || netlist_lockups != listed_lockups) begin
      $fatal(1, "the netlist has %0d scan flops and %0d latches, the chains %0d and %0d",
             netlist_flops, netlist_lockups, flops, listed_lockups);
    end
  endtask

  // Shift
  // A random bit enters each chain on every falling edge and must leave it exactly its length
  // of rising edges later. Every flop of the kit's scan cell has only an inverted output, so a
  // chain of odd length hands the bit out inverted. Lockup latches add no cycle.
  int errors = 0;
  int checks = 0;

  initial begin
    bit sent [CHAINS][$];
    int cycles;
    logic expected;

    read_chains();
    check_counts();
    $display("scan: %0d chains, %0d flops, longest %0d", CHAINS, flops, longest);
    cycles = 2 * longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          checks++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    $display("scan: %0d cycles, %0d checks, %0d errors", cycles, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d scan outputs wrong", errors, checks);
    end
    $finish;
  end

endmodule

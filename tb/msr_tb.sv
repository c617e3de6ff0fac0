// Self-checking top-level testbench of the router, one run per +test=NAME

`timescale 1ns/1ps

module msr_tb;

  import msr_model::*;

  // Design under test
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic [15:0] child_in_valid;
  logic [511:0] child_in_data;
  logic [15:0] child_in_ready;
  logic [15:0] child_out_valid;
  logic [511:0] child_out_data;
  logic [15:0] child_out_ready;
  logic [1:0] parent_in_valid;
  logic [63:0] parent_in_data;
  logic parent_in_ready;
  logic [1:0] parent_out_valid;
  logic [63:0] parent_out_data;
  logic parent_out_ready;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  msr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .child_in_valid(child_in_valid),
    .child_in_data(child_in_data),
    .child_in_ready(child_in_ready),
    .child_out_valid(child_out_valid),
    .child_out_data(child_out_data),
    .child_out_ready(child_out_ready),
    .parent_in_valid(parent_in_valid),
    .parent_in_data(parent_in_data),
    .parent_in_ready(parent_in_ready),
    .parent_out_valid(parent_out_valid),
    .parent_out_data(parent_out_data),
    .parent_out_ready(parent_out_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  scoreboard board;
  number_source numbers;
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint last_activity;
  bit monitoring;
  bit ending;

  // Clocks
  // hclk runs 0.3% slower than twice the clk period, so the phase between the two clocks sweeps
  // through every offset during a run instead of repeating one. The fabric reset run has hclk 0.3%
  // fast instead, because a reply of a fixed number of clk cycles can then end just after an hclk
  // edge and cost one more hclk cycle. Its hresetn pulses of the shortest length need that case.
  initial begin
    string run;
    real hclk_half;
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    hclk_half = 1.003;
    if ($value$plusargs("test=%s", run) && run == "fabric_reset") hclk_half = 0.997;
    clk = 1'b0;
    hclk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 0.37);
        forever #(period_ns * hclk_half) hclk = ~hclk;
      end
    join_none
  end

  // Watchdog
  initial begin
    #(300000.0 * period_ns);
    mismatch("watchdog: the run did not end in time");
    end_run();
  end

  // Background traffic settings
  bit traffic_on;
  int child_load [CHILDREN];
  int child_offer [CHILDREN];
  int child_tags [CHILDREN][$];
  int parent_load;
  int parent_pair;
  int parent_tags [$];
  int parent_slot_tags [2][$];
  int hop_percent;
  int bad_parity_percent;
  // A child's own share of bad events, or -1 to follow bad_parity_percent
  int child_parity_percent [CHILDREN];
  int child_ready_percent [CHILDREN];
  int parent_ready_percent;
  bit expect_parent_ready;

  typedef struct {
    logic [1:0] valid;
    logic [63:0] data;
  } parent_word_t;

  logic [31:0] child_pending [CHILDREN][$];
  parent_word_t parent_pending [$];

  // Transfer tallies and output log
  longint unsigned accepted [PORTS];
  longint unsigned sent [PORTS];
  longint unsigned ready_low_cycles [PORTS];
  longint unsigned count_history [128][COUNTERS];

  typedef struct {
    longint cycle;
    int port;
    logic [1:0] valid;
    logic [31:0] spike;
  } output_entry_t;

  bit logging;
  output_entry_t output_log [$];

  // Offers that the block must hold until they are taken
  bit held_child [CHILDREN];
  logic [31:0] held_child_data [CHILDREN];
  bit held_parent;
  logic [1:0] held_parent_valid;
  logic [63:0] held_parent_data;
  bit main_reset_seen;

  function automatic void clear_settings();
    traffic_on = 0;
    for (int c = 0; c < CHILDREN; c++) begin
      child_load[c] = 0;
      child_offer[c] = 100;
      child_tags[c].delete();
      child_ready_percent[c] = 100;
      child_parity_percent[c] = -1;
    end
    parent_load = 0;
    parent_pair = 50;
    parent_tags.delete();
    parent_slot_tags[0].delete();
    parent_slot_tags[1].delete();
    hop_percent = 0;
    bad_parity_percent = 0;
    parent_ready_percent = 100;
    expect_parent_ready = 0;
  endfunction

  function automatic void clear_pending();
    for (int c = 0; c < CHILDREN; c++) child_pending[c].delete();
    parent_pending.delete();
  endfunction

  // Event makers
  // The block passes the source field through unread, so it carries the child number mixed with
  // the serial, and each of its bits takes both values from every child.
  function automatic logic [31:0] child_spike(int child, int tag, bit hop, bit bad_parity);
    logic [15:0] serial = board.take_serial();
    logic [3:0] core = child[3:0] ^ serial[3:0];
    return make_spike(serial, {hop, core}, tag[9:0], bad_parity);
  endfunction

  function automatic logic [31:0] parent_spike(int tag, bit bad_parity);
    logic [4:0] header = numbers.next() % 32;
    return make_spike(board.take_serial(), header, tag[9:0], bad_parity);
  endfunction

  function automatic void send_child(int child, int tag, bit hop = 0, bit bad_parity = 0);
    child_pending[child].push_back(child_spike(child, tag, hop, bad_parity));
  endfunction

  function automatic void send_parent(int tag0, int tag1 = -1, bit bad0 = 0, bit bad1 = 0);
    parent_word_t word;
    word.valid = 2'b01;
    word.data = '0;
    word.data[31:0] = parent_spike(tag0, bad0);
    if (tag1 >= 0) begin
      word.valid = 2'b11;
      word.data[63:32] = parent_spike(tag1, bad1);
    end
    parent_pending.push_back(word);
  endfunction

  function automatic int pick(int choices [$]);
    return choices[numbers.below(choices.size())];
  endfunction

  // Background traffic
  function automatic void generate_traffic();
    for (int c = 0; c < CHILDREN; c++) begin
      if (child_load[c] > 0 && child_tags[c].size() > 0 && child_pending[c].size() < 2 &&
          numbers.chance(child_load[c]))
        send_child(c, pick(child_tags[c]), numbers.chance(hop_percent),
                   numbers.chance((child_parity_percent[c] >= 0) ? child_parity_percent[c] :
                                                                   bad_parity_percent));
    end
    if (parent_load > 0 && parent_pending.size() < 2 && numbers.chance(parent_load)) begin
      int tag0;
      int tag1 = -1;
      bit pair = numbers.chance(parent_pair);
      if (parent_slot_tags[0].size() > 0) begin
        tag0 = pick(parent_slot_tags[0]);
        if (pair) tag1 = pick(parent_slot_tags[1]);
      end else if (parent_tags.size() > 0) begin
        tag0 = pick(parent_tags);
        if (pair) tag1 = pick(parent_tags);
      end else begin
        return;
      end
      send_parent(tag0, tag1, numbers.chance(bad_parity_percent),
                  numbers.chance(bad_parity_percent));
    end
  endfunction

  // Link monitor
  function automatic void sample_links();
    logic [31:0] spike;

    if (monitoring) begin
      if ($isunknown({child_in_ready, child_out_valid, parent_in_ready, parent_out_valid}))
        mismatch("a link ready or valid output is unknown");
      if (rst_n !== 1'b1 && (child_in_ready !== '0 || parent_in_ready !== 1'b0 ||
                             child_out_valid !== '0 || parent_out_valid !== '0))
        mismatch("a link ready or valid output is high while rst_n is low");
      if (parent_out_valid === 2'b10) mismatch("parent_out_valid is 2");
      if (expect_parent_ready && rst_n && !parent_in_ready)
        mismatch("parent_in_ready fell while the parent streamed without table writes");

      // offers held until taken
      for (int c = 0; c < CHILDREN; c++) begin
        if (held_child[c] && !main_reset_seen &&
            (child_out_valid[c] !== 1'b1 || child_out_data[32*c +: 32] !== held_child_data[c]))
          mismatch($sformatf("child %0d output offer changed before it was taken", c));
        held_child[c] = child_out_valid[c] === 1'b1 && child_out_ready[c] === 1'b0;
        held_child_data[c] = child_out_data[32*c +: 32];
      end
      if (held_parent && !main_reset_seen &&
          (parent_out_valid !== held_parent_valid || parent_out_data[31:0] !== held_parent_data[31:0] ||
           (held_parent_valid[1] && parent_out_data[63:32] !== held_parent_data[63:32])))
        mismatch("parent output offer changed before it was taken");
      held_parent = parent_out_valid[0] === 1'b1 && parent_out_ready === 1'b0;
      held_parent_valid = parent_out_valid;
      held_parent_data = parent_out_data;
      main_reset_seen = 0;
    end

    // Bits 11:0 decide whether an event is stored, so they must be known while valid is high.
    for (int c = 0; c < CHILDREN; c++)
      if (child_in_valid[c] !== 1'b0 && $isunknown(child_in_data[32*c +: 12]))
        mismatch($sformatf("child_in_data[%0d] bits 11:0 are unknown with child_in_valid high", c));
    if (parent_in_valid[0] !== 1'b0 && $isunknown(parent_in_data[11:0]))
      mismatch("parent_in_data bits 11:0 are unknown with parent_in_valid high");
    if (parent_in_valid[1] !== 1'b0 && $isunknown(parent_in_data[43:32]))
      mismatch("parent_in_data bits 43:32 are unknown with parent_in_valid 3");

    // inputs taken
    for (int c = 0; c < CHILDREN; c++) begin
      if (child_in_ready[c] !== 1'b1) ready_low_cycles[c]++;
      if (child_in_valid[c] && child_in_ready[c] === 1'b1) begin
        spike = child_in_data[32*c +: 32];
        if (child_pending[c].size() > 0) void'(child_pending[c].pop_front());
        accepted[c]++;
        last_activity = cycle;
        if (monitoring) board.accept(c, spike, cycle);
      end
    end
    if (parent_in_ready !== 1'b1) ready_low_cycles[PARENT]++;
    if (parent_in_valid[0] && parent_in_ready === 1'b1) begin
      if (parent_pending.size() > 0) void'(parent_pending.pop_front());
      accepted[PARENT] += parent_in_valid[1] ? 2 : 1;
      last_activity = cycle;
      if (monitoring) begin
        board.accept(PARENT, parent_in_data[31:0], cycle);
        if (parent_in_valid[1]) board.accept(PARENT, parent_in_data[63:32], cycle);
      end
    end

    // outputs given
    for (int d = 0; d < CHILDREN; d++) begin
      if (child_out_valid[d] === 1'b1 && child_out_ready[d]) begin
        spike = child_out_data[32*d +: 32];
        sent[d]++;
        last_activity = cycle;
        if (monitoring) board.deliver(d, spike, cycle);
        if (logging) output_log.push_back('{cycle, d, 2'b01, spike});
      end
    end
    if (parent_out_valid[0] === 1'b1 && parent_out_ready) begin
      sent[PARENT] += parent_out_valid[1] ? 2 : 1;
      last_activity = cycle;
      if (monitoring) begin
        board.deliver(PARENT, parent_out_data[31:0], cycle);
        if (parent_out_valid[1]) board.deliver(PARENT, parent_out_data[63:32], cycle);
      end
      if (logging) begin
        output_log.push_back('{cycle, PARENT, parent_out_valid, parent_out_data[31:0]});
        if (parent_out_valid[1])
          output_log.push_back('{cycle, PARENT, parent_out_valid, parent_out_data[63:32]});
      end
    end

    // counts seen by the model, for reads made during traffic
    for (int i = 0; i < COUNTERS; i++) count_history[cycle % 128][i] = board.counts.value[i];
  endfunction

  // Link drivers
  function automatic void drive_links();
    logic [15:0] valid = '0;
    logic [511:0] data = child_in_data;
    logic [15:0] ready = '0;
    for (int c = 0; c < CHILDREN; c++) begin
      if (child_pending[c].size() > 0) begin
        data[32*c +: 32] = child_pending[c][0];
        valid[c] = child_offer[c] >= 100 || numbers.chance(child_offer[c]);
      end
      ready[c] = child_ready_percent[c] >= 100 || numbers.chance(child_ready_percent[c]);
    end
    child_in_valid <= valid;
    child_in_data <= data;
    child_out_ready <= ready;
    if (parent_pending.size() > 0) begin
      parent_in_valid <= parent_pending[0].valid;
      parent_in_data <= parent_pending[0].data;
    end else begin
      parent_in_valid <= 2'b00;
    end
    parent_out_ready <= parent_ready_percent >= 100 || numbers.chance(parent_ready_percent);
  endfunction

  always @(posedge clk) begin
    if (board != null) begin
      sample_links();
      if (traffic_on && rst_n) generate_traffic();
      drive_links();
      if (mismatches >= 200) end_run();
    end
    cycle = cycle + 1;
  end

  always @(negedge rst_n) main_reset_seen = 1;

  // Link ports as the main reset ends
  // The reset synchronizer raises port_enable at the second clk edge after rst_n rises and ends
  // the synchronous reset at the fourth, so every ready output rises at the fifth edge and the
  // first transfer comes at the sixth. Such an event reaches a child output after the tenth edge
  // and the parent link after the fourteenth, no earlier. A run may name outputs that must be
  // valid at exactly those edges.
  logic [15:0] release_children;
  logic [15:0] release_late_children;
  bit release_parent;

  always @(posedge rst_n) begin : release_watch
    bit open;
    for (int step = 1; step <= 14; step++) begin
      @(posedge clk);
      @(negedge clk);
      if (rst_n !== 1'b1) disable release_watch;
      open = step == 5;
      if (step <= 5 && (child_in_ready !== {16{open}} || parent_in_ready !== open))
        mismatch($sformatf("%0d clk edges after rst_n rose, child_in_ready is %04h and parent_in_ready %b, expected all %b",
                           step, child_in_ready, parent_in_ready, open));
      if (step < 10 && child_out_valid !== '0)
        mismatch($sformatf("child_out_valid is %04h %0d clk edges after rst_n rose", child_out_valid,
                           step));
      if (step < 14 && parent_out_valid !== '0)
        mismatch($sformatf("parent_out_valid is %b %0d clk edges after rst_n rose", parent_out_valid,
                           step));
      if (step == 10 && (child_out_valid & release_children) !== release_children)
        mismatch($sformatf("child_out_valid is %04h 10 clk edges after rst_n rose, expected %04h set",
                           child_out_valid, release_children));
      if (step == 14 && (child_out_valid & release_late_children) !== release_late_children)
        mismatch($sformatf("child_out_valid is %04h 14 clk edges after rst_n rose, expected %04h set",
                           child_out_valid, release_late_children));
      if (step == 14 && release_parent && parent_out_valid[0] !== 1'b1)
        mismatch("parent_out_valid is low 14 clk edges after rst_n rose");
    end
  end

  // Waits
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit inputs_empty();
    for (int c = 0; c < CHILDREN; c++) if (child_pending[c].size() > 0) return 0;
    return parent_pending.size() == 0;
  endfunction

  // Until no link has moved for `quiet` cycles
  task automatic wait_quiet(int quiet);
    int waited = 0;
    longint start = cycle;
    @(negedge clk);
    while (!(inputs_empty() && cycle - last_activity > quiet && cycle - start > quiet)) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        mismatch("links did not go quiet within 20000 cycles");
        clear_pending();
      end
    end
  endtask

  // Until every expected copy has arrived, for runs without drops
  task automatic wait_delivered(int limit = 400);
    int waited = 0;
    @(negedge clk);
    while (!(inputs_empty() && board.outstanding() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        mismatch($sformatf("%0d expected copies did not arrive within %0d cycles",
                           board.outstanding(), limit));
        return;
      end
    end
  endtask

  // AHB-Lite master
  typedef struct {
    bit select;
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    longint address_cycle;
    longint done_cycle;
  } ahb_item_t;

  ahb_item_t ahb_items [$];
  bit ahb_busy;
  bit hready_forced;
  bit release_force;
  longint hresetn_rise_time;
  int idle_edges;

  assign ahb_hready = hready_forced ? 1'b1 : ahb_hreadyout;

  function automatic ahb_item_t ahb_item(bit write, logic [15:0] address, logic [31:0] wdata = '0,
                                         logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                         bit select = 1);
    ahb_item_t item;
    item.select = select;
    item.write = write;
    item.address = address;
    item.wdata = wdata;
    item.size = size;
    item.trans = trans;
    item.rdata = '0;
    item.error = 0;
    item.done = 0;
    item.waits = 0;
    item.address_cycle = 0;
    item.done_cycle = 0;
    return item;
  endfunction

  function automatic void ahb_drive_address(ahb_item_t item);
    ahb_hsel = item.select;
    ahb_haddr = item.address;
    ahb_htrans = item.trans;
    ahb_hwrite = item.write;
    ahb_hsize = item.size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  function automatic bit ahb_legal(ahb_item_t item);
    if (item.size != 3'd2 || item.address[1:0] != 2'b00) return 0;
    if (item.address[15:12] == 4'h0) return item.write;
    if (item.address[15:12] == 4'h1) return !item.write && item.address[11:2] < COUNTERS;
    return 0;
  endfunction

  // Response rules that hold for every access
  function automatic void ahb_check_response(ahb_item_t item);
    if (!(item.select && item.trans[1])) begin
      if (item.error || item.waits != 0)
        mismatch($sformatf("IDLE, BUSY or unselected transfer to %04h was not given a zero-wait OKAY",
                           item.address));
    end else if (!ahb_legal(item)) begin
      if (!item.error) mismatch($sformatf("illegal access to %04h was answered OKAY", item.address));
    end else if (!item.error && item.waits == 0) begin
      mismatch($sformatf("access to %04h was answered OKAY without a wait state", item.address));
    end
  endfunction

  function automatic int ahb_wait_limit();
    return ($realtime - hresetn_rise_time < 32.0 * period_ns) ? 32 : 16;
  endfunction

  // Runs the queued items as one pipelined sequence. Outputs change 0.1 clk periods after the hclk
  // edge: Verilator lets a register see a non-blocking assignment that a task makes at the same
  // edge, which would move every access one edge early.
  task automatic ahb_run();
    int address_index = 0;
    int data_index = -1;
    bit error_first = 0;
    bit counts_data;
    bit stop;
    bit drive_data;
    int drive_address;
    bit drop_force;
    int limit = 16;

    ahb_busy = 1;
    if (ahb_items.size() == 0) begin
      ahb_busy = 0;
      return;
    end
    #(0.1 * period_ns);
    ahb_drive_address(ahb_items[0]);

    forever begin
      stop = 0;
      drive_data = 0;
      drive_address = -2;
      drop_force = 0;
      @(posedge hclk);

      if (hresetn !== 1'b1) begin
        stop = 1;
        drive_address = -1;
        drop_force = 1;
      end else begin
        // data phase
        if (data_index >= 0) begin
          counts_data = ahb_items[data_index].select && ahb_items[data_index].trans[1] &&
                        !ahb_items[data_index].write;
          if (ahb_hreadyout === 1'b1) begin
            ahb_items[data_index].error = ahb_hresp === 1'b1;
            ahb_items[data_index].rdata = ahb_hrdata;
            ahb_items[data_index].done = 1;
            ahb_items[data_index].done_cycle = cycle;
            ahb_check_response(ahb_items[data_index]);
            if (ahb_hresp === 1'b1 && !error_first)
              mismatch($sformatf("ERROR to %04h without its first cycle",
                                 ahb_items[data_index].address));
            if (ahb_hresp !== 1'b1 && error_first)
              mismatch($sformatf("first ERROR cycle to %04h ended with OKAY",
                                 ahb_items[data_index].address));
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) mismatch("ahb_hresp is unknown");
            if (!(counts_data && ahb_hresp === 1'b0) && ahb_hrdata !== '0)
              mismatch($sformatf("ahb_hrdata is %08h outside the last cycle of a counter read",
                                 ahb_hrdata));
            data_index = -1;
            error_first = 0;
          end else if (ahb_hreadyout === 1'b0) begin
            if (ahb_hresp === 1'b1) begin
              if (error_first) mismatch("first ERROR cycle repeated");
              error_first = 1;
            end else begin
              if (error_first) mismatch("wait state after the first ERROR cycle");
              ahb_items[data_index].waits++;
            end
            if (ahb_hrdata !== '0) mismatch("ahb_hrdata is not 0 in a wait state");
            if (ahb_items[data_index].waits > limit) begin
              mismatch($sformatf("access to %04h held for more than %0d wait states",
                                 ahb_items[data_index].address, limit));
                    stop = 1;
              drive_address = -1;
            end
          end else begin
            mismatch("ahb_hreadyout is unknown in a data phase");
                stop = 1;
            drive_address = -1;
          end
        end

        // address phase
        if (!stop && ahb_hready === 1'b1 && address_index < ahb_items.size() && data_index < 0) begin
          data_index = address_index;
          ahb_items[data_index].address_cycle = cycle;
          limit = ahb_wait_limit();
          drive_data = 1;
          address_index++;
          drive_address = (address_index < ahb_items.size()) ? address_index : -1;
          drop_force = release_force;
          release_force = 0;
        end
        if (data_index < 0 && address_index >= ahb_items.size()) stop = 1;
      end

      #(0.1 * period_ns);
      if (drive_data) ahb_hwdata = ahb_items[data_index].wdata;
      if (drive_address >= 0) ahb_drive_address(ahb_items[drive_address]);
      else if (drive_address == -1) ahb_drive_idle();
      if (drop_force) hready_forced = 1'b0;
      if (stop) break;
    end
    ahb_busy = 0;
  endtask

  // Bus checks outside the master's own accesses
  always @(posedge hclk) begin
    if (monitoring) begin
      if (hresetn !== 1'b1) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
          mismatch("AHB outputs are not OKAY with hrdata 0 while hresetn is low");
      end else if (idle_edges >= 2) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
          mismatch("AHB outputs are not OKAY with hrdata 0 while the bus is idle");
      end
    end
    idle_edges = ahb_busy ? 0 : idle_edges + 1;
  end

  always @(posedge hresetn) hresetn_rise_time = $realtime;

  // Single accesses
  task automatic ahb_single(ahb_item_t request, output ahb_item_t result);
    ahb_items.delete();
    ahb_items.push_back(request);
    ahb_run();
    result = ahb_items[0];
  endtask

  task automatic write_entry(int tag, logic [31:0] entry);
    ahb_item_t result;
    ahb_single(ahb_item(1, TABLE_BASE + 16'(tag * 4), entry), result);
    if (!result.done || result.error)
      mismatch($sformatf("table write of tag %0d failed", tag));
    else
      board.routes.write(tag, entry);
  endtask

  task automatic write_entries(int tags [$], logic [31:0] entries [$]);
    ahb_items.delete();
    foreach (tags[i]) ahb_items.push_back(ahb_item(1, TABLE_BASE + 16'(tags[i] * 4), entries[i]));
    ahb_run();
    foreach (tags[i]) begin
      if (!ahb_items[i].done || ahb_items[i].error)
        mismatch($sformatf("table write of tag %0d failed", tags[i]));
      else
        board.routes.write(tags[i], entries[i]);
    end
  endtask

  task automatic read_counter(int index, output logic [31:0] value, output ahb_item_t result);
    ahb_single(ahb_item(0, COUNTER_BASE + 16'(index * 4)), result);
    value = result.rdata;
  endtask

  logic [31:0] counter_values [COUNTERS];

  task automatic read_all_counters();
    ahb_items.delete();
    for (int i = 0; i < COUNTERS; i++) ahb_items.push_back(ahb_item(0, COUNTER_BASE + 16'(i * 4)));
    ahb_run();
    for (int i = 0; i < COUNTERS; i++) begin
      counter_values[i] = ahb_items[i].rdata;
      if (!ahb_items[i].done || ahb_items[i].error)
        mismatch($sformatf("read of %s failed", counter_name(i)));
    end
  endtask

  // A read during traffic returns the count at some edge between its address phase and its OKAY.
  // Counts reach the counters a few cycles late, so the window opens 8 cycles early. `slack` widens
  // it downwards for counts that the model makes before their cause, at acceptance.
  task automatic check_counter_window(int index, int slack);
    logic [31:0] value;
    ahb_item_t result;
    longint unsigned lowest;
    longint unsigned highest;
    longint first;
    read_counter(index, value, result);
    if (!result.done || result.error) begin
      mismatch($sformatf("read of %s during traffic failed", counter_name(index)));
      return;
    end
    first = (result.address_cycle < 8) ? 0 : result.address_cycle - 8;
    if (result.done_cycle - first > 120) begin
      mismatch($sformatf("read of %s took %0d cycles", counter_name(index),
                         result.done_cycle - result.address_cycle));
      return;
    end
    lowest = count_history[first % 128][index];
    highest = lowest;
    for (longint c = first + 1; c < result.done_cycle; c++) begin
      if (count_history[c % 128][index] < lowest) lowest = count_history[c % 128][index];
      if (count_history[c % 128][index] > highest) highest = count_history[c % 128][index];
    end
    lowest = (lowest < slack) ? 0 : lowest - slack;
    if (value < lowest[31:0] || value > highest[31:0])
      mismatch($sformatf("%s read %0d during traffic, expected %0d to %0d", counter_name(index),
                         value, lowest, highest));
  endtask

  task automatic check_counter_during_traffic(int index);
    check_counter_window(index, 0);
  endtask

  // Table contents
  function automatic int tag_at(int bank, int index);
    return bank * 256 + (index * 53 + 11) % 256;
  endfunction

  function automatic logic [31:0] random_entry(logic [15:0] excluded = '0, int bad_percent = 0);
    logic [15:0] mask;
    logic [31:0] entry;
    case (numbers.below(6))
      0: mask = 16'h1 << numbers.below(16);
      1: mask = numbers.next() & numbers.next();
      2: mask = numbers.next() & numbers.next() & numbers.next();
      3: mask = '0;
      4: mask = 16'hFFFF;
      default: mask = numbers.next();
    endcase
    mask &= ~excluded;
    entry = make_entry(mask, numbers.chance(35), 10'(numbers.next()), numbers.chance(50));
    if (numbers.chance(bad_percent)) begin
      int check = numbers.below(4);
      entry[28 + check] = ~entry[28 + check];
    end
    return entry;
  endfunction

  // Run end
  function automatic void end_run();
    if (ending) return;
    ending = 1;
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d mismatches", mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic finish_run();
    longint unsigned total_accepted = 0;
    longint unsigned total_sent = 0;
    clear_settings();
    clear_pending();
    wait_quiet(64);
    board.finish();
    for (int port = 0; port < PORTS; port++) begin
      total_accepted += accepted[port];
      total_sent += sent[port];
    end
    if (total_accepted == 0 || total_sent == 0)
      mismatch($sformatf("the run moved %0d events in and %0d out", total_accepted, total_sent));
    read_all_counters();
    for (int i = 0; i < COUNTERS; i++) board.counts.set_read(i, counter_values[i]);
    board.counts.compare("end of run");
    if (board.serial_wrapped) $display("NOTE event serial numbers wrapped during the run");
    end_run();
  endtask

  // Sustained workload
  task automatic test_workload();
    logic [15:0] child_masks [8] = '{16'hFFFF, 16'h5555, 16'hAAAA, 16'h00FF,
                                     16'hFF00, 16'h0F0F, 16'hF0F0, 16'hFFFF};
    logic [15:0] parent_masks [4] = '{16'hFFFF, 16'h5555, 16'hAAAA, 16'h3333};
    int tags [$];
    logic [31:0] entries [$];
    int child_pool [$];
    int parent_pool [$];
    longint unsigned accepted_start [PORTS];
    longint unsigned sent_start [PORTS];
    longint unsigned lookups = 0;
    longint unsigned least = 0;
    int window = 2000;
    real lookups_per_cycle;
    real child_events_per_cycle;

    for (int i = 0; i < 8; i++) begin
      bit up = i inside {0, 1, 3, 4, 6};
      child_pool.push_back(tag_at(i % 4, i));
      tags.push_back(tag_at(i % 4, i));
      entries.push_back(make_entry(child_masks[i], up, 10'h200 + 10'(i), 1'b1));
    end
    for (int i = 0; i < 4; i++) begin
      parent_pool.push_back(tag_at(i, 20 + i));
      tags.push_back(tag_at(i, 20 + i));
      entries.push_back(make_entry(parent_masks[i], i[0], 10'h300 + 10'(i), i[1]));
    end
    write_entries(tags, entries);

    for (int c = 0; c < CHILDREN; c++) begin
      child_load[c] = 100;
      child_tags[c] = child_pool;
    end
    parent_tags = parent_pool;
    parent_load = 100;
    parent_pair = 100;
    traffic_on = 1;
    cycles(300);

    expect_parent_ready = 1;
    accepted_start = accepted;
    sent_start = sent;
    cycles(window);
    expect_parent_ready = 0;
    for (int port = 0; port < PORTS; port++) lookups += accepted[port] - accepted_start[port];
    least = sent[0] - sent_start[0];
    for (int d = 1; d < CHILDREN; d++)
      if (sent[d] - sent_start[d] < least) least = sent[d] - sent_start[d];
    lookups_per_cycle = real'(lookups) / window;
    child_events_per_cycle = real'(least) / window;
    $display("FIGURE lookups_per_cycle %0.2f", lookups_per_cycle);
    $display("FIGURE child_events_per_cycle %0.2f", child_events_per_cycle);
    if (lookups_per_cycle < 3.99)
      mismatch($sformatf("%0d lookups in %0d cycles, below four a cycle", lookups, window));
    if (least < window)
      mismatch($sformatf("a child took only %0d events in %0d cycles", least, window));
    traffic_on = 0;
  endtask

  // Uncontended latency
  task automatic send_alone_child(int child, int tag, bit hop, int gap);
    @(negedge clk);
    send_child(child, tag, hop);
    wait_delivered();
    cycles(gap);
  endtask

  task automatic test_latency();
    int broadcast [4];
    int upward [4];
    int even [4];
    int odd [4];
    int tags [$];
    logic [31:0] entries [$];
    int measured;

    for (int b = 0; b < 4; b++) begin
      broadcast[b] = tag_at(b, 1);
      upward[b] = tag_at(b, 2);
      even[b] = tag_at(b, 3);
      odd[b] = tag_at(b, 4);
      tags.push_back(broadcast[b]);
      entries.push_back(make_entry(16'hFFFF, 1'b0, '0, 1'b1));
      tags.push_back(upward[b]);
      entries.push_back(make_entry(16'h0000, 1'b1, 10'h155 + 10'(b), 1'b0));
      tags.push_back(even[b]);
      entries.push_back(make_entry(16'h5555, 1'b1, 10'h2AA, 1'b1));
      tags.push_back(odd[b]);
      entries.push_back(make_entry(16'hAAAA, 1'b0, '0, 1'b0));
    end
    write_entries(tags, entries);
    board.set_strict(1);
    board.clear_latency();

    // every child to every child, and to the parent by entry and by header
    for (int c = 0; c < CHILDREN; c++) begin
      send_alone_child(c, broadcast[c % 4], 0, c % 3);
      send_alone_child(c, upward[(c + 1) % 4], 0, c % 2);
      send_alone_child(c, broadcast[(c + 2) % 4], 1, 1);
    end

    // parent to every child, single events and pairs at both dispatch phases
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      case (i % 3)
        0: send_parent(even[i % 4]);
        1: send_parent(odd[i % 4]);
        default: send_parent(even[i % 4], odd[(i + 1) % 4]);
      endcase
      wait_delivered();
      cycles(i % 4);
      @(negedge clk);
      send_parent(odd[(i + 2) % 4], even[(i + 3) % 4]);
      wait_delivered();
      cycles((i + 1) % 3);
    end

    for (int kind = 0; kind < 3; kind++) begin
      measured = board.latency_max[kind];
      $display("FIGURE %s %0d", latency_name(kind), measured);
      if (board.latency_samples[kind] == 0)
        mismatch($sformatf("no %s sample", latency_name(kind)));
      else if (measured > latency_bound(kind))
        mismatch($sformatf("%s %0d is above the bound of %0d", latency_name(kind), measured,
                           latency_bound(kind)));
      if (board.latency_min[kind] != planned_latency(kind) || measured != planned_latency(kind))
        mismatch($sformatf("%s ranges from %0d to %0d over %0d copies, planned %0d",
                           latency_name(kind), board.latency_min[kind], measured,
                           board.latency_samples[kind], planned_latency(kind)));
    end
  endtask

  // Random traffic
  task automatic randomize_traffic(int pool [$]);
    int loads [$] = '{0, 5, 20, 50, 100};
    int offers [$] = '{100, 100, 70, 30};
    int readies [$] = '{100, 100, 80, 50, 20};
    int parent_loads [$] = '{0, 30, 80, 100};
    int parent_readies [$] = '{100, 60, 20};
    for (int c = 0; c < CHILDREN; c++) begin
      child_load[c] = pick(loads);
      child_offer[c] = pick(offers);
      child_ready_percent[c] = pick(readies);
      child_tags[c] = pool;
    end
    parent_load = pick(parent_loads);
    parent_pair = 50;
    parent_tags = pool;
    parent_ready_percent = pick(parent_readies);
    hop_percent = 5;
    bad_parity_percent = 5;
  endtask

  task automatic test_random();
    int pools [2][$];
    int tags [$];
    logic [31:0] entries [$];
    int phase_length = 700;
    longint phase_start;

    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 20; i++) begin
        int tag = tag_at(i % 4, 30 * p + i);
        pools[p].push_back(tag);
        tags.push_back(tag);
        entries.push_back(random_entry('0, 5));
      end
    write_entries(tags, entries);

    for (int phase = 0; phase < 4; phase++) begin
      int active = phase % 2;
      int idle = 1 - active;
      phase_start = cycle;
      @(negedge clk);
      clear_pending();
      randomize_traffic(pools[active]);
      traffic_on = 1;

      // rewrite the idle pool once its last events have left the lanes
      cycles(150);
      tags.delete();
      entries.delete();
      for (int i = 0; i < pools[idle].size(); i++) begin
        tags.push_back(pools[idle][i]);
        entries.push_back(random_entry('0, 5));
      end
      write_entries(tags, entries);

      for (int k = 0; k < 3; k++) begin
        int child = numbers.below(CHILDREN);
        check_counter_during_traffic(CHILD_IN + child);
        check_counter_during_traffic(CHILD_PARITY + child);
        check_counter_during_traffic(numbers.chance(50) ? PARENT_IN : PARENT_OUT);
      end
      while (cycle - phase_start < phase_length) @(negedge clk);
    end
    traffic_on = 0;
  endtask

  // One child of each lane, in lane order
  int probe_children [4] = '{0, 3, 12, 7};

  // Probe of a tag whose last write has an unknown outcome: one event from a child of each lane
  // must be routed by the same entry, old or new.
  task automatic probe_tag(int tag, logic [31:0] old_entry, logic [31:0] new_entry, bit must_be_new,
                           string when);
    int serials [4];
    logic [16:0] seen [4];
    logic [16:0] old_set;
    logic [16:0] new_set;
    route_t old_route;
    route_t new_route;
    int choice [4];

    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] spike = child_spike(probe_children[lane], tag, 0, 0);
      serials[lane] = serial_of(spike);
      child_pending[probe_children[lane]].push_back(spike);
    end

    // background traffic may go on, so wait for the probes themselves
    for (int waited = 0; waited < 2000; waited++) begin
      bit all_taken = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (!board.records.exists(serials[lane])) all_taken = 0;
      if (all_taken) break;
      @(negedge clk);
    end
    cycles(40);
    for (int lane = 0; lane < LANES; lane++) begin
      old_route = route(probe_children[lane], '0, old_entry);
      new_route = route(probe_children[lane], '0, new_entry);
      old_set = {old_route.up, old_route.children};
      new_set = {new_route.up, new_route.children};
      seen[lane] = board.take_probe(serials[lane]);
      if (seen[lane] == new_set) choice[lane] = 1;
      else if (seen[lane] == old_set) choice[lane] = 0;
      else choice[lane] = -1;
      if (choice[lane] < 0)
        mismatch($sformatf("%s: lane %0d routed tag %0d to %05h, neither old %05h nor new %05h",
                           when, lane, tag, seen[lane], old_set, new_set));
      else if (choice[lane] != choice[0])
        mismatch($sformatf("%s: tag %0d is old in one lane and new in another", when, tag));
    end
    if (must_be_new && choice[0] != 1)
      mismatch($sformatf("%s: tag %0d kept its old entry", when, tag));
    board.settle(tag, choice[0] == 1 ? new_entry : old_entry);
    board.optional_serials.delete();
  endtask

  // One event from a child of each lane and one parent word, waiting as rst_n rises. Each goes to
  // its own destination, so each copy leaves at its uncontended latency from the sixth edge.
  task automatic send_release_events();
    foreach (probe_children[k]) child_offer[probe_children[k]] = 100;
    send_child(0, tag_at(0, 93));
    send_child(3, tag_at(1, 94), 1);
    send_child(12, tag_at(1, 94));
    send_child(7, tag_at(2, 95));
    send_parent(tag_at(3, 96));
    release_children = 16'h4202;
    release_late_children = 16'h0040;
    release_parent = 1;
  endtask

  // The slave sees the end of the main reset through two hclk flops after the clk edge that ends
  // the synchronous reset. An access sampled at the second hclk edge after that clk edge still
  // gets ERROR without a wait state, and one sampled at the third is served.
  realtime hclk_rise_time;

  always @(posedge hclk) hclk_rise_time = $realtime;

  task automatic access_after_main_reset(bit served);
    realtime reset_end;
    ahb_item_t result;
    string when = served ? "third" : "second";
    string response;

    repeat (4) @(posedge clk);
    reset_end = $realtime;
    if (reset_end - hclk_rise_time < 0.05 * period_ns)
      mismatch("hclk and clk edges too close to judge the end of the main reset");
    @(posedge hclk);
    if ($realtime - reset_end < 0.05 * period_ns)
      mismatch("hclk and clk edges too close to judge the end of the main reset");
    if (served) @(posedge hclk);
    ahb_single(ahb_item(0, COUNTER_BASE + 16'(PARENT_OUT * 4)), result);
    response = result.error ? "ERROR" : "OKAY";
    if (!result.done)
      mismatch($sformatf("counter read sampled at the %s hclk edge after the main reset did not end",
                         when));
    else if (served && (result.error || result.rdata != board.counts.value[PARENT_OUT]))
      mismatch($sformatf("counter read sampled at the %s hclk edge after the main reset got %s with %0d",
                         when, response, result.rdata));
    else if (!served && (!result.error || result.waits != 0))
      mismatch($sformatf("counter read sampled at the %s hclk edge after the main reset got %s after %0d wait states",
                         when, response, result.waits));
  endtask

  // Main reset in mid-traffic
  task automatic test_main_reset();
    real assert_phase [7] = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.2, 0.6};
    real release_phase [7] = '{0.65, 0.15, 0.85, 0.4, 0.55, 0.3, 0.7};
    logic [15:0] quiet_children = 16'h1020;
    int pool [$];
    int tags [$];
    logic [31:0] entries [$];
    int written_tag = tag_at(2, 90);
    int first_tag = tag_at(1, 91);
    int probe_tag_number = tag_at(3, 92);
    logic [31:0] entry_five = make_entry(16'h0020, 1'b0, '0, 1'b0);
    logic [31:0] entry_twelve = make_entry(16'h1000, 1'b0, '0, 1'b0);
    int release_destinations [4] = '{9, 14, 1, 6};

    for (int i = 0; i < 12; i++) begin
      pool.push_back(tag_at(i % 4, 80 + i));
      tags.push_back(tag_at(i % 4, 80 + i));
      entries.push_back(random_entry(quiet_children, 0));
    end
    tags.push_back(written_tag);
    entries.push_back(entry_five);
    tags.push_back(first_tag);
    entries.push_back(entry_five);
    tags.push_back(probe_tag_number);
    entries.push_back(entry_five);
    for (int k = 0; k < 4; k++) begin
      tags.push_back(tag_at(k, 93 + k));
      entries.push_back(make_entry(16'h1 << release_destinations[k], 1'b0, '0, 1'b0));
    end
    write_entries(tags, entries);
    board.strict[5] = 1;
    board.strict[12] = 1;

    for (int i = 0; i < 7; i++) begin
      main_reset_iteration(i, assert_phase[i], release_phase[i], pool, written_tag, first_tag,
                           probe_tag_number, entry_five, entry_twelve);
    end
    traffic_on = 0;
  endtask

  task automatic main_reset_iteration(int i, real assert_phase, real release_phase, int pool [$],
                                      int written_tag, int first_tag, int probe_tag_number,
                                      logic [31:0] entry_five, logic [31:0] entry_twelve);
    logic [31:0] value;
    ahb_item_t result;
    ahb_item_t in_flight;
    longint unsigned before_reset;
    longint release_cycle;
    bit quiet_release = (i % 2) == 0;
    logic [31:0] probe_old;
    logic [31:0] probe_new;
    bit in_flight_done;

    randomize_traffic(pool);
    for (int c = 0; c < CHILDREN; c++) begin
      child_load[c] = 40;
      child_ready_percent[c] = 90;
    end
    child_load[0] = 20;
    parent_load = 50;
    parent_ready_percent = 90;
    hop_percent = 3;
    bad_parity_percent = 3;
    traffic_on = 1;
    cycles(120 + 13 * i);

    // accesses caught by the reset
    in_flight_done = 1;
    if (i == 2) begin
      probe_old = board.routes.read(probe_tag_number);
      probe_new = (probe_old == entry_five) ? entry_twelve : entry_five;
      foreach (probe_children[k]) child_offer[probe_children[k]] = 100;
      board.mark_uncertain(probe_tag_number, probe_new);
      in_flight_done = 0;
      @(posedge hclk);
      fork
        begin
          ahb_single(ahb_item(1, TABLE_BASE + 16'(probe_tag_number * 4), probe_new), in_flight);
          in_flight_done = 1;
        end
      join_none
      #(2.0 * period_ns);
    end else if (i == 3) begin
      in_flight_done = 0;
      @(posedge hclk);
      fork
        begin
          ahb_single(ahb_item(0, COUNTER_BASE + 16'(CHILD_IN * 4)), in_flight);
          in_flight_done = 1;
        end
      join_none
      #(3.0 * period_ns);
    end

    // assert
    @(posedge clk);
    #(assert_phase * period_ns);
    before_reset = board.counts.value[CHILD_IN];
    rst_n = 1'b0;
    board.flush();
    #(0.01 * period_ns);
    if (child_in_ready !== '0 || parent_in_ready !== 1'b0 || child_out_valid !== '0 ||
        parent_out_valid !== '0)
      mismatch("ready and valid outputs did not fall at once when rst_n fell");

    wait (in_flight_done);
    if (i == 2) begin
      if (!in_flight.done) mismatch("table write caught by rst_n did not end");
    end else if (i == 3) begin
      if (!in_flight.done) mismatch("counter read caught by rst_n did not end");
      else if (!in_flight.error && in_flight.rdata > before_reset[31:0])
        mismatch($sformatf("counter read caught by rst_n returned %0d, above the %0d before reset",
                           in_flight.rdata, before_reset));
    end

    // accesses during reset
    repeat (8) @(posedge hclk);
    read_counter(CHILD_IN + 3, value, result);
    if (!result.done || !result.error) mismatch("counter read during main reset did not get ERROR");
    if (i == 1) begin
      ahb_single(ahb_item(1, TABLE_BASE + 16'(written_tag * 4), entry_twelve), result);
      if (!result.done || !result.error) mismatch("table write during main reset did not get ERROR");
    end
    cycles(6);

    // release, with or without traffic waiting
    if (quiet_release) begin
      traffic_on = 0;
      @(negedge clk);
      clear_pending();
    end
    release_children = '0;
    release_late_children = '0;
    release_parent = 0;
    if (i == 4) send_release_events();
    @(posedge clk);
    #(release_phase * period_ns);
    rst_n = 1'b1;
    release_cycle = cycle;

    if (i == 1) begin
      // table write in the first hclk cycle after the release
      ahb_single(ahb_item(1, TABLE_BASE + 16'(first_tag * 4), entry_twelve), result);
      if (!result.done) mismatch("table write just after main reset did not end");
      else if (!result.error) board.routes.write(first_tag, entry_twelve);
    end else if (i == 3) begin
      read_counter(PARENT_OUT, value, result);
      if (!result.done) mismatch("counter read just after main reset did not end");
      else if (!result.error && value > board.counts.value[PARENT_OUT])
        mismatch($sformatf("PARENT_OUT read %0d just after main reset, above the %0d sent", value,
                           board.counts.value[PARENT_OUT]));
    end else if (i == 2) begin
      // A write that ended with ERROR has been performed or not by now, and must not take effect
      // later, so probes taken at the first transfer and long after agree.
      probe_tag(probe_tag_number, probe_old, probe_new, in_flight.done && !in_flight.error,
                "table write caught by rst_n, probed at the first transfer after the reset");
    end else if (i == 5 || i == 6) begin
      access_after_main_reset(i == 6);
    end

    // counters cleared, apart from the events taken since the release
    if (quiet_release) begin
      while (cycle < release_cycle + 9) @(negedge clk);
      if (child_in_ready !== 16'hFFFF || parent_in_ready !== 1'b1)
        mismatch("ready outputs were not high 8 cycles after rst_n rose");
      wait_quiet(32);
      read_all_counters();
      for (int k = 0; k < COUNTERS; k++)
        if (counter_values[k] !== board.counts.expected(k))
          mismatch($sformatf("%s reads %0d after main reset, expected %0d", counter_name(k),
                             counter_values[k], board.counts.expected(k)));
    end

    // table kept, writes caught by the reset all or nothing
    if (i == 1) begin
      @(negedge clk);
      for (int c = 0; c < CHILDREN; c += 5) send_child(c, written_tag);
      send_child(1, first_tag);
      send_child(10, first_tag);
    end
    if (i == 2) begin
      logic [31:0] settled = board.routes.read(probe_tag_number);
      logic [31:0] other = (settled == probe_old) ? probe_new : probe_old;
      board.mark_uncertain(probe_tag_number, other);
      probe_tag(probe_tag_number, other, settled, 1,
                "table write caught by rst_n, probed again long after the reset");
    end
    traffic_on = 1;
    cycles(60);
  endtask

  // Fabric reset in mid-traffic
  task automatic test_fabric_reset();
    logic [15:0] quiet_children = 16'h1020;
    int pool [$];
    int tags [$];
    logic [31:0] entries [$];
    int written_tag = tag_at(1, 100);
    int first_tag = tag_at(2, 101);
    logic [31:0] entry_five = make_entry(16'h0020, 1'b0, '0, 1'b0);
    logic [31:0] entry_twelve = make_entry(16'h1000, 1'b0, '0, 1'b0);
    real delays [8] = '{1.3, 3.4, 4.1, 5.5, 7.6, 2.2, 9.7, 11.8};
    int fourteen_count = 11;
    int fifteen_count = 7;
    logic [31:0] value;
    ahb_item_t result;
    longint unsigned sent_before;

    for (int i = 0; i < 12; i++) begin
      pool.push_back(tag_at(i % 4, 110 + i));
      tags.push_back(tag_at(i % 4, 110 + i));
      entries.push_back(random_entry(quiet_children, 0));
    end
    tags.push_back(written_tag);
    entries.push_back(entry_five);
    tags.push_back(first_tag);
    entries.push_back(entry_five);
    write_entries(tags, entries);

    // children 14 and 15 send a known number of events, then stay quiet
    @(negedge clk);
    repeat (fourteen_count) send_child(14, pool[0]);
    repeat (fifteen_count) send_child(15, pool[1]);
    wait_quiet(40);

    for (int c = 0; c < 14; c++) begin
      child_load[c] = 15;
      child_tags[c] = pool;
    end
    parent_load = 30;
    parent_tags = pool;
    traffic_on = 1;
    cycles(50);

    for (int i = 0; i < 8; i++) begin
      bit read_kind = (i == 2 || i == 5);
      bit first_write = (i == 1 || i == 4);
      bit first_read = (i == 3 || i == 5);
      bit first_illegal = (i == 6);
      logic [31:0] old_entry = board.routes.read(written_tag);
      logic [31:0] new_entry = (old_entry == entry_five) ? entry_twelve : entry_five;
      logic [31:0] first_old = board.routes.read(first_tag);
      logic [31:0] first_new = (first_old == entry_five) ? entry_twelve : entry_five;
      ahb_item_t caught;
      bit caught_done = 0;
      bit early_probed;

      // access caught by hresetn
      if (!read_kind) board.mark_uncertain(written_tag, new_entry);
      @(posedge hclk);
      fork
        begin
          if (read_kind) ahb_single(ahb_item(0, COUNTER_BASE + 16'((CHILD_IN + 15) * 4)), caught);
          else ahb_single(ahb_item(1, TABLE_BASE + 16'(written_tag * 4), new_entry), caught);
          caught_done = 1;
        end
      join_none
      #(delays[i] * period_ns);
      hresetn = 1'b0;
      sent_before = 0;
      for (int d = 0; d < PORTS; d++) sent_before += sent[d];
      wait (caught_done);
      if (read_kind && caught.done && !caught.error && caught.rdata != fifteen_count)
        mismatch($sformatf("CHILD_IN[15] read %0d as hresetn fell, expected %0d", caught.rdata,
                           fifteen_count));
      repeat (6) @(posedge hclk);
      #(0.7 * period_ns);
      for (int d = 0; d < PORTS; d++) sent_before -= sent[d];
      if (sent_before == 0) mismatch("no event was routed while hresetn was low");

      // A write abandoned by hresetn has been performed or not by the time hresetn rises, so a
      // probe taken then and one taken later agree.
      early_probed = read_kind;
      if (!read_kind) begin
        fork
          begin
            probe_tag(written_tag, old_entry, new_entry, caught.done && !caught.error,
                      $sformatf("table write caught by hresetn after %0.1f ns, probed as hresetn rose",
                                delays[i]));
            early_probed = 1;
          end
        join_none
      end

      // release, with an access in the first hclk cycle after it
      if (first_write || first_read || first_illegal) begin
        hready_forced = 1'b1;
        release_force = 1;
        hresetn = 1'b1;
        if (first_write) begin
          ahb_single(ahb_item(1, TABLE_BASE + 16'(first_tag * 4), first_new), result);
          if (!result.done || result.error)
            mismatch("table write in the first cycle after hresetn was not answered OKAY");
          else
            board.routes.write(first_tag, first_new);
        end else if (first_illegal) begin
          ahb_single(ahb_item(1, COUNTER_BASE + 16'((CHILD_IN + 14) * 4), 32'h0), result);
          if (!result.done || !result.error)
            mismatch("counter write in the first cycle after hresetn did not get ERROR");
        end else begin
          read_counter(CHILD_IN + 14, value, result);
          if (!result.done || result.error)
            mismatch("counter read in the first cycle after hresetn was not answered OKAY");
          else if (value != fourteen_count)
            mismatch($sformatf("CHILD_IN[14] read %0d in the first cycle after hresetn, expected %0d",
                               value, fourteen_count));
        end
        if (result.address_cycle == 0) mismatch("first access after hresetn was not sampled");
      end else begin
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
      end

      // counters after the reset
      read_counter(CHILD_IN + 14, value, result);
      if (result.error || value != fourteen_count)
        mismatch($sformatf("CHILD_IN[14] read %0d after hresetn, expected %0d", value,
                           fourteen_count));
      read_counter(CHILD_IN + 15, value, result);
      if (result.error || value != fifteen_count)
        mismatch($sformatf("CHILD_IN[15] read %0d after hresetn, expected %0d", value,
                           fifteen_count));

      // table entries all old or all new, and unchanged since hresetn rose
      if (!read_kind) begin
        logic [31:0] settled;
        wait (early_probed);
        settled = board.routes.read(written_tag);
        board.mark_uncertain(written_tag, settled == old_entry ? new_entry : old_entry);
        probe_tag(written_tag, settled == old_entry ? new_entry : old_entry, settled, 1,
                  $sformatf("table write caught by hresetn after %0.1f ns, probed again later",
                            delays[i]));
      end
      if (first_write) begin
        @(negedge clk);
        send_child(2, first_tag);
        send_child(9, first_tag);
        send_child(13, first_tag);
        send_child(6, first_tag);
      end
      cycles(20);
    end
    traffic_on = 0;

    sweep_fabric_reset(fourteen_count);
  endtask

  // Phase of the current time in the clk period, 0 at a rising edge of clk
  function automatic real clk_phase();
    real position = ($realtime - 0.5 * period_ns) / period_ns;
    return position - $floor(position);
  endfunction

  // A counter read is caught by the shortest hresetn pulse, and another read comes in the first
  // hclk cycle after it. This is done at every phase of hclk against clk, in steps of 1% of the clk
  // period. The second read must return its own counter and not the one of the read before.
  task automatic sweep_fabric_reset(int fourteen_count);
    int steps = 100;
    for (int step = 0; step < steps; step++) begin
      real target = real'((steps - (13 * step) % steps) % steps) / steps;
      ahb_item_t caught;
      ahb_item_t result;
      logic [31:0] value;
      bit caught_done = 0;

      // The phase falls by 0.6% of the clk period at each hclk edge, so no step is passed over.
      do @(posedge hclk); while (clk_phase() < target || clk_phase() >= target + 1.0 / steps);
      fork
        begin
          ahb_single(ahb_item(0, COUNTER_BASE + 16'((CHILD_IN + 15) * 4)), caught);
          caught_done = 1;
        end
      join_none

      // fall in the data phase, rise just after the fourth edge
      @(posedge hclk);
      #(0.2 * period_ns);
      hresetn = 1'b0;
      wait (caught_done);
      repeat (3) @(posedge hclk);
      #(0.3 * period_ns);
      hready_forced = 1'b1;
      release_force = 1;
      hresetn = 1'b1;

      read_counter(CHILD_IN + 14, value, result);
      if (result.address_cycle == 0)
        mismatch("first access after a short hresetn was not sampled");
      else if (!result.done || result.error)
        mismatch($sformatf("read just after a short hresetn at phase %0.2f was not answered OKAY",
                           target));
      else if (value != fourteen_count)
        mismatch($sformatf("CHILD_IN[14] read %0d just after a short hresetn at phase %0.2f, expected %0d",
                           value, target, fourteen_count));
    end
  endtask

  // Table writes under sustained parent traffic
  task automatic test_table_write();
    int even_tag = tag_at(0, 130);
    int odd_tag = tag_at(3, 131);
    int changed_tag = tag_at(2, 132);
    int spare [$];
    int single [16];
    int tags [$];
    logic [31:0] entries [$];
    logic [31:0] even_entry = make_entry(16'h5555, 1'b0, '0, 1'b0);
    logic [31:0] odd_entry = make_entry(16'hAAAA, 1'b1, 10'h3C3, 1'b1);
    int lane_children [4] = '{1, 3, 13, 7};
    longint window_start;
    longint unsigned sent_start;
    longint unsigned sent_window;
    int writes = 20;
    real lost;

    // every address line of each bank in every lane's copy
    board.set_strict(1);
    for (int bank = 0; bank < 4; bank++) begin
      int walk [$];
      logic [31:0] walk_entries [$];
      for (int line = 0; line <= 8; line++) begin
        walk.push_back(bank * 256 + ((line == 0) ? 0 : 1 << (line - 1)));
        walk_entries.push_back(make_entry(16'h1 << (line + bank), 1'b0, '0, 1'b1));
      end
      write_entries(walk, walk_entries);
      @(negedge clk);
      foreach (walk[i])
        for (int lane = 0; lane < LANES; lane++) send_child(lane_children[lane], walk[i]);
      wait_delivered();
    end

    tags.push_back(even_tag);
    entries.push_back(even_entry);
    tags.push_back(odd_tag);
    entries.push_back(odd_entry);
    tags.push_back(changed_tag);
    entries.push_back(make_entry(16'h0008, 1'b0, '0, 1'b0));
    for (int i = 0; i < 16; i++) begin
      spare.push_back(tag_at(i % 4, 140 + i));
      tags.push_back(tag_at(i % 4, 140 + i));
      entries.push_back(random_entry('0, 0));
      single[i] = tag_at((i + 1) % 4, 160 + i);
      tags.push_back(single[i]);
      entries.push_back(make_entry(16'h1 << i, 1'b0, '0, 1'b0));
    end
    write_entries(tags, entries);
    board.set_strict(1);

    // parent pairs every cycle while the table is written
    parent_slot_tags[0].push_back(even_tag);
    parent_slot_tags[1].push_back(odd_tag);
    parent_load = 100;
    parent_pair = 100;
    traffic_on = 1;
    cycles(40);
    for (int i = 0; i < 16; i++) begin
      logic [31:0] entry = random_entry('0, 0);
      write_entry(spare[i], entry);
      if (i % 4 == 1) write_entry(even_tag, even_entry);
      if (i % 4 == 3) write_entry(odd_tag, odd_entry);
    end

    // an event taken after the OKAY sees the new entry, in every lane
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] entry = make_entry(16'h1 << (4 * lane + 2), 1'b0, '0, lane[0]);
      write_entry(changed_tag, entry);
      @(negedge clk);
      send_child(lane_children[lane], changed_tag);
    end
    cycles(30);
    traffic_on = 0;
    wait_delivered();

    // new entries hold in all four lanes
    foreach (spare[i]) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) send_child(lane_children[lane], spare[i]);
      wait_delivered();
    end

    // lookups lost per write, every lane busy
    clear_settings();
    for (int c = 0; c < CHILDREN; c++) begin
      child_load[c] = 100;
      child_tags[c].push_back(single[(c + 4) % 16]);
    end
    for (int i = 0; i < 8; i++) begin
      parent_slot_tags[0].push_back(single[2 * i]);
      parent_slot_tags[1].push_back(single[2 * i + 1]);
    end
    parent_load = 100;
    parent_pair = 100;
    traffic_on = 1;
    cycles(100);
    window_start = cycle;
    sent_start = 0;
    for (int d = 0; d < CHILDREN; d++) sent_start += sent[d];
    cycles(30);
    for (int i = 0; i < writes; i++) write_entry(spare[i % 16], random_entry('0, 0));
    cycles(60);
    sent_window = 0;
    for (int d = 0; d < CHILDREN; d++) sent_window += sent[d];
    sent_window -= sent_start;
    lost = real'(4 * (cycle - window_start) - longint'(sent_window)) / writes;
    $display("FIGURE lookups_lost_per_write %0.1f", lost);
    if (lost < 3.5 || lost > 4.5)
      mismatch($sformatf("%0.1f lookups lost per table write, expected 4", lost));
    traffic_on = 0;

    // receive buffer at its limit, with words of bad events taken there
    // The drop run checks the same, but only this run's result counts at a release.
    clear_settings();
    wait_quiet(30);
    logging = 1;
    check_parent_limit(single, spare[0], make_entry(16'h0001, 1'b0, '0, 1'b0));
  endtask

  // Up merge
  task automatic check_parent_words(int first, string when, int expected_words);
    int words = 0;
    longint last_cycle = -1;
    for (int i = first; i < output_log.size(); i++) begin
      if (output_log[i].port != PARENT) continue;
      if (output_log[i].cycle != last_cycle) begin
        words++;
        if (last_cycle >= 0 && output_log[i].cycle != last_cycle + 1)
          mismatch($sformatf("%s: parent words not in consecutive cycles", when));
        last_cycle = output_log[i].cycle;
      end
    end
    if (words != expected_words)
      mismatch($sformatf("%s: %0d parent words, expected %0d", when, words, expected_words));
  endtask

  task automatic test_up_merge();
    int upward [4];
    int both_ways = tag_at(1, 171);
    int tags [$];
    logic [31:0] entries [$];
    int lane_sets [3][4] = '{'{0, 2, 4, 6}, '{9, 11, 13, 15}, '{8, 3, 12, 7}};
    int first;
    longint unsigned sent_start;
    longint unsigned stall_sent;

    for (int b = 0; b < 4; b++) begin
      upward[b] = tag_at(b, 170);
      tags.push_back(upward[b]);
      entries.push_back(make_entry(16'h0000, 1'b1, 10'h300 + 10'(b), 1'b0));
    end
    tags.push_back(both_ways);
    entries.push_back(make_entry(16'h0808, 1'b1, 10'h2F0, 1'b1));
    write_entries(tags, entries);
    board.set_strict(1);
    logging = 1;

    // four up copies at one edge leave as two words in lane order
    for (int round = 0; round < 3; round++) begin
      logic [31:0] spikes [4];
      first = output_log.size();
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        int child = lane_sets[round][lane];
        int tag = (round == 2 && lane == 1) ? both_ways : upward[(lane + round) % 4];
        spikes[lane] = child_spike(child, tag, round == 1, 0);
        child_pending[child].push_back(spikes[lane]);
      end
      wait_delivered();
      check_parent_words(first, $sformatf("four up copies, round %0d", round), 2);
      begin
        int slot = 0;
        for (int i = first; i < output_log.size(); i++) begin
          if (output_log[i].port != PARENT) continue;
          if (slot < 4 && serial_of(output_log[i].spike) != serial_of(spikes[slot]))
            mismatch($sformatf("four up copies, round %0d: copy %0d is not from lane %0d", round,
                               slot, slot));
          if (output_log[i].valid != 2'b11)
            mismatch($sformatf("four up copies, round %0d: a word with one event", round));
          slot++;
        end
      end
      cycles(3);
    end

    // eight up copies over two edges on an idle link, none dropped
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) send_child(lane_sets[0][lane], upward[lane]);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) send_child(lane_sets[0][lane] + 1, upward[lane], 1);
    wait_delivered();
    cycles(3);

    // a single up copy leaves alone in slot 0
    first = output_log.size();
    @(negedge clk);
    send_child(5, upward[2]);
    wait_delivered();
    check_parent_words(first, "single up copy", 1);
    for (int i = first; i < output_log.size(); i++)
      if (output_log[i].port == PARENT && output_log[i].valid != 2'b01)
        mismatch("single up copy did not leave as a word with slot 0 only");
    logging = 0;
    output_log.delete();

    // full transmit buffer: copies beyond the merge queue are dropped and counted
    board.strict[PARENT] = 0;
    parent_ready_percent = 0;
    for (int c = 0; c < CHILDREN; c++) begin
      child_tags[c].push_back(upward[c % 4]);
      child_load[c] = 100;
    end
    traffic_on = 1;
    cycles(60);
    traffic_on = 0;
    clear_settings();
    parent_ready_percent = 0;
    cycles(30);
    if (parent_out_valid !== 2'b11) mismatch("stalled parent link does not offer a full word");
    sent_start = sent[PARENT];
    parent_ready_percent = 100;
    wait_quiet(40);
    stall_sent = sent[PARENT] - sent_start;
    board.finish();
    if (board.drops[PARENT] == 0) mismatch("full transmit buffer dropped no up copy");
    if (stall_sent < 2 * BUFFER_WORDS)
      mismatch($sformatf("only %0d up copies were held by a stalled parent link", stall_sent));

    // sustained up traffic above two a cycle keeps the parent link full
    for (int c = 0; c < CHILDREN; c++) begin
      child_tags[c].push_back(upward[0]);
      child_load[c] = 100;
    end
    hop_percent = 100;
    traffic_on = 1;
    cycles(100);
    sent_start = sent[PARENT];
    cycles(400);
    stall_sent = sent[PARENT] - sent_start;
    if (stall_sent != 800)
      mismatch($sformatf("parent link sent %0d events in 400 cycles of heavy up traffic",
                         stall_sent));
    traffic_on = 0;
  endtask

  // Errors
  task automatic expect_error(ahb_item_t request, string what);
    ahb_item_t result;
    ahb_single(request, result);
    if (!result.done || !result.error) mismatch($sformatf("%s did not get ERROR", what));
    else if (result.waits != 0) mismatch($sformatf("%s got ERROR after wait states", what));
  endtask

  task automatic test_errors();
    int good [4];
    int bad [4];
    int parent_bad = tag_at(2, 185);
    int unwritten = tag_at(3, 255);
    int tags [$];
    logic [31:0] entries [$];
    logic [31:0] value;
    ahb_item_t result;
    int lane_children [4] = '{0, 2, 13, 15};

    for (int b = 0; b < 4; b++) begin
      logic [31:0] entry;
      good[b] = tag_at(b, 180);
      tags.push_back(good[b]);
      entries.push_back(make_entry(16'h0101 << b, b == 0, 10'h0F0 + 10'(b), 1'b0));
      bad[b] = tag_at(b, 181);
      entry = make_entry(16'h0F0F, 1'b1, 10'h111, 1'b1);
      entry[28 + b] ^= 1'b1;
      tags.push_back(bad[b]);
      entries.push_back(entry);
    end
    tags.push_back(parent_bad);
    entries.push_back(make_entry(16'hFFFF, 1'b0, '0, 1'b0) ^ 32'h4000_0000);
    write_entries(tags, entries);
    board.set_strict(1);

    // illegal accesses
    expect_error(ahb_item(0, TABLE_BASE + 16'(good[1] * 4)), "table read");
    expect_error(ahb_item(1, COUNTER_BASE, 32'h1234), "counter write");
    expect_error(ahb_item(0, 16'h10E0), "counter read of index 56");
    expect_error(ahb_item(0, 16'h10FC), "counter read of index 63");
    expect_error(ahb_item(0, 16'h1FFC), "counter read of index 1023");
    expect_error(ahb_item(0, 16'h2000), "read at 0x2000");
    expect_error(ahb_item(1, 16'h2000, 32'hFFFF_FFFF), "write at 0x2000");
    expect_error(ahb_item(1, 16'h8000 + 16'(good[0] * 4), 32'hFFFF_FFFF), "write at 0x8000");
    expect_error(ahb_item(0, 16'hFFFC), "read at 0xFFFC");
    expect_error(ahb_item(1, TABLE_BASE + 16'(good[0] * 4), 32'h0, 3'd0), "byte table write");
    expect_error(ahb_item(1, TABLE_BASE + 16'(good[0] * 4), 32'h0, 3'd1), "halfword table write");
    expect_error(ahb_item(1, TABLE_BASE + 16'(good[0] * 4), 32'h0, 3'd3), "doubleword table write");
    expect_error(ahb_item(0, COUNTER_BASE, 32'h0, 3'd0), "byte counter read");
    expect_error(ahb_item(0, COUNTER_BASE + 16'd4, 32'h0, 3'd1), "halfword counter read");
    expect_error(ahb_item(1, TABLE_BASE + 16'(good[2] * 4) + 16'd2, 32'h0), "unaligned table write");
    expect_error(ahb_item(0, COUNTER_BASE + 16'd1, 32'h0), "unaligned counter read");
    expect_error(ahb_item(0, COUNTER_BASE + 16'd6, 32'h0), "unaligned counter read");

    // IDLE, BUSY and unselected transfers
    ahb_single(ahb_item(1, TABLE_BASE + 16'(good[3] * 4), 32'h0, 3'd2, 2'b00), result);
    if (result.error || result.waits != 0) mismatch("IDLE transfer did not get a zero-wait OKAY");
    ahb_single(ahb_item(1, TABLE_BASE + 16'(good[3] * 4), 32'h0, 3'd2, 2'b01), result);
    if (result.error || result.waits != 0) mismatch("BUSY transfer did not get a zero-wait OKAY");
    ahb_single(ahb_item(1, TABLE_BASE + 16'(good[3] * 4), 32'h0, 3'd2, 2'b10, 0), result);
    if (result.error || result.waits != 0) mismatch("unselected transfer was answered");
    ahb_single(ahb_item(0, COUNTER_BASE + 16'(CHILD_IN * 4), 32'h0, 3'd2, 2'b11), result);
    if (!result.done || result.error) mismatch("SEQ counter read was not answered OKAY");

    // pipelined mix of illegal and legal accesses
    ahb_items.delete();
    ahb_items.push_back(ahb_item(0, 16'h3000));
    ahb_items.push_back(ahb_item(0, COUNTER_BASE + 16'(PARENT_IN * 4)));
    ahb_items.push_back(ahb_item(1, TABLE_BASE + 16'(good[1] * 4), board.routes.read(good[1])));
    ahb_items.push_back(ahb_item(0, TABLE_BASE + 16'(good[1] * 4)));
    ahb_items.push_back(ahb_item(1, COUNTER_BASE + 16'(UP_DROP * 4)));
    ahb_items.push_back(ahb_item(0, COUNTER_BASE + 16'(UP_DROP * 4)));
    ahb_run();
    if (!(ahb_items[0].error && !ahb_items[1].error && !ahb_items[2].error && ahb_items[3].error &&
          ahb_items[4].error && !ahb_items[5].error))
      mismatch("pipelined accesses got the wrong responses");
    if (ahb_items[1].rdata != 0 || ahb_items[5].rdata != 0)
      mismatch("pipelined counter reads returned non-zero counts before any traffic");

    // table unchanged by the refused and unselected writes
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      send_child(lane_children[lane], good[0]);
      send_child(lane_children[lane], good[3]);
    end
    wait_delivered();

    // payload parity errors are counted and dropped at their ports
    @(negedge clk);
    for (int c = 0; c < CHILDREN; c++) begin
      send_child(c, good[c % 4], 0, c % 3 == 0);
      send_child(c, good[(c + 1) % 4], c % 5 == 0, 1);
    end
    send_parent(good[0], good[1], 1, 0);
    send_parent(good[2], good[3], 0, 1);
    send_parent(good[1], -1, 1, 0);
    wait_delivered();
    wait_quiet(20);

    // entries with bad check bits make no copy and are counted per lane
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 4; b++) send_child(lane_children[lane], bad[b]);
      send_child(lane_children[lane] ^ 1, bad[lane], 1);
      send_child(lane_children[lane] ^ 1, unwritten, 1);
    end
    send_parent(parent_bad, bad[1]);
    send_parent(bad[3]);
    wait_delivered();
    wait_quiet(40);
    read_counter(CHECK_FAIL + 2, value, result);
    if (value < 4 || value > 7)
      mismatch($sformatf("CHECK_FAIL[2] read %0d, expected 4 from children and up to 3 from the parent",
                         value));
  endtask

  // Backpressure
  task automatic test_backpressure();
    int to_nine = tag_at(0, 200);
    int to_zero_and = tag_at(1, 201);
    int single [16];
    int upward = tag_at(3, 202);
    int tags [$];
    logic [31:0] entries [$];
    logic [31:0] value;
    ahb_item_t result;
    logic [31:0] same_edge [4];
    int same_edge_children [4] = '{1, 3, 5, 7};
    logic [3:0] kept_lanes;
    int first;
    int lane_one [4] = '{2, 3, 10, 11};
    longint unsigned accepted_start [PORTS];
    longint unsigned low_start [PORTS];

    tags.push_back(to_nine);
    entries.push_back(make_entry(16'h0200, 1'b0, '0, 1'b0));
    tags.push_back(to_zero_and);
    entries.push_back(make_entry(16'h0001 | 16'h0010, 1'b0, '0, 1'b0));
    tags.push_back(upward);
    entries.push_back(make_entry(16'h0000, 1'b1, 10'h3F1, 1'b0));
    for (int i = 0; i < 16; i++) begin
      single[i] = tag_at(i % 4, 210 + i);
      tags.push_back(single[i]);
      entries.push_back(make_entry(16'h1 << i, 1'b0, '0, 1'b0));
    end
    write_entries(tags, entries);
    board.set_strict(1);
    board.strict[9] = 0;
    board.strict[0] = 0;

    // a stalled child holds EGRESS_DEPTH + 1 copies and drops the rest
    child_ready_percent[9] = 0;
    for (int i = 0; i < EGRESS_CAPACITY + 3; i++) begin
      @(negedge clk);
      send_child(0, to_nine);
    end
    wait_quiet(40);
    read_counter(CHILD_DROP + 9, value, result);
    if (value != 3)
      mismatch($sformatf("CHILD_DROP[9] read %0d after %0d copies to a stalled child, expected 3",
                         value, EGRESS_CAPACITY + 3));
    child_ready_percent[9] = 100;
    wait_quiet(20);

    // same-edge copies from all four lanes into a queue with two free places
    child_ready_percent[9] = 0;
    for (int i = 0; i < EGRESS_CAPACITY - 2; i++) begin
      @(negedge clk);
      send_child(0, to_nine);
    end
    wait_quiet(20);
    @(negedge clk);
    kept_lanes = kept_in_lane_order(2, 4'b1111);
    for (int lane = 0; lane < LANES; lane++) begin
      same_edge[lane] = child_spike(same_edge_children[lane], to_nine, 0, 0);
      child_pending[same_edge_children[lane]].push_back(same_edge[lane]);
    end
    wait_quiet(40);
    read_counter(CHILD_DROP + 9, value, result);
    if (value != 5) mismatch($sformatf("CHILD_DROP[9] read %0d, expected 5", value));
    logging = 1;
    first = output_log.size();
    child_ready_percent[9] = 100;
    wait_quiet(20);
    logging = 0;
    if (output_log.size() - first != EGRESS_CAPACITY) begin
      mismatch($sformatf("stalled child gave %0d events, expected %0d", output_log.size() - first,
                         EGRESS_CAPACITY));
    end else begin
      int position = first + EGRESS_CAPACITY - 2;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!kept_lanes[lane]) continue;
        if (output_log[position].spike != same_edge[lane])
          mismatch($sformatf("same-edge copy of lane %0d was not kept in lane order", lane));
        position++;
      end
    end
    output_log.delete();

    // a saturated lane holds its children off, and a stalled child blocks no other
    child_ready_percent[0] = 0;
    for (int k = 0; k < 4; k++) begin
      child_load[lane_one[k]] = 100;
      child_tags[lane_one[k]].push_back(single[4 + k]);
      child_tags[lane_one[k]].push_back(to_zero_and);
    end
    traffic_on = 1;
    cycles(50);
    accepted_start = accepted;
    low_start = ready_low_cycles;
    cycles(400);
    for (int k = 0; k < 4; k++) begin
      int child = lane_one[k];
      longint unsigned taken = accepted[child] - accepted_start[child];
      if (taken < 98 || taken > 102)
        mismatch($sformatf("child %0d made %0d transfers in 400 cycles of a saturated lane, expected 100",
                           child, taken));
      if (ready_low_cycles[child] - low_start[child] < 250)
        mismatch($sformatf("child_in_ready[%0d] was low in only %0d of 400 saturated cycles", child,
                           ready_low_cycles[child] - low_start[child]));
    end
    traffic_on = 0;
    clear_settings();
    wait_quiet(30);

    // parent output stalls hold up copies without loss
    for (int c = 4; c < 8; c++) begin
      child_load[c] = 10;
      child_tags[c].push_back(upward);
    end
    parent_ready_percent = 30;
    traffic_on = 1;
    cycles(300);
    parent_ready_percent = 0;
    cycles(100);
    parent_ready_percent = 100;
    cycles(100);
    traffic_on = 0;

    // every child stalled with a full egress queue, which it then takes whole
    clear_settings();
    wait_quiet(30);
    board.finish();
    board.set_strict(1);
    for (int d = 0; d < CHILDREN; d++) child_ready_percent[d] = 0;
    for (int i = 0; i < EGRESS_CAPACITY; i++) begin
      @(negedge clk);
      for (int d = 0; d < CHILDREN; d++) send_child((d + 5) % CHILDREN, single[d]);
    end
    wait_quiet(20);
    cycles(40);
    if (child_out_valid !== 16'hFFFF)
      mismatch($sformatf("child_out_valid is %04h with every egress queue full", child_out_valid));
    child_ready_percent[15] = 100;
    cycles(4);
    for (int d = 0; d < 15; d++) child_ready_percent[d] = 50;
    cycles(20);
    for (int d = 0; d < 15; d++) child_ready_percent[d] = 100;
    wait_delivered();
  endtask

  // Arbitration shares
  task automatic test_arbitration();
    int single [16];
    int tags [$];
    logic [31:0] entries [$];
    longint unsigned accepted_start [PORTS];
    int window = 400;

    for (int i = 0; i < 16; i++) begin
      single[i] = tag_at(i % 4, 230 + i);
      tags.push_back(single[i]);
      entries.push_back(make_entry(16'h1 << i, 1'b0, '0, 1'b0));
    end
    write_entries(tags, entries);
    board.set_strict(1);

    // children alone take every lane cycle, round robin
    for (int c = 0; c < CHILDREN; c++) begin
      child_load[c] = 100;
      child_tags[c].push_back(single[(c + 4) % 16]);
    end
    traffic_on = 1;
    cycles(50);
    accepted_start = accepted;
    cycles(window);
    for (int c = 0; c < CHILDREN; c++)
      if (accepted[c] - accepted_start[c] < window / 4 - 2 ||
          accepted[c] - accepted_start[c] > window / 4 + 2)
        mismatch($sformatf("child %0d made %0d transfers in %0d cycles, expected %0d", c,
                           accepted[c] - accepted_start[c], window, window / 4));

    // the parent takes every other cycle of each lane, children share the rest
    for (int i = 0; i < 8; i++) begin
      parent_slot_tags[0].push_back(single[2 * i]);
      parent_slot_tags[1].push_back(single[2 * i + 1]);
    end
    parent_load = 100;
    parent_pair = 100;
    cycles(100);
    expect_parent_ready = 1;
    accepted_start = accepted;
    cycles(window);
    expect_parent_ready = 0;
    if (accepted[PARENT] - accepted_start[PARENT] != 2 * window)
      mismatch($sformatf("parent made %0d event transfers in %0d cycles, expected %0d",
                         accepted[PARENT] - accepted_start[PARENT], window, 2 * window));
    for (int c = 0; c < CHILDREN; c++)
      if (accepted[c] - accepted_start[c] < window / 8 - 2 ||
          accepted[c] - accepted_start[c] > window / 8 + 2)
        mismatch($sformatf("child %0d made %0d transfers beside the parent, expected %0d", c,
                           accepted[c] - accepted_start[c], window / 8));
    traffic_on = 0;
  endtask

  // Counter run-up
  // The count-only model counts a copy as dropped at acceptance, so the block's drop counters lag
  // it by the copies still on their way, at most 256. A failed check is counted at the lookup, which
  // comes up to a full ingress queue and the lane stages after acceptance.
  function automatic int counter_slack(int index);
    if ((index >= CHILD_DROP && index < CHILD_PARITY) || index == UP_DROP) return 256;
    if (index >= CHECK_FAIL) return 32;
    return 0;
  endfunction

  bit reading;
  bit reader_done;

  // All children and then one child of each lane send at full rate to stalled children. Then that
  // child sends only events with bad parity, which its port drops at once, while a second child of
  // its lane sends to entries that fail their check. That drives every CHILD_DROP past 2^15, the
  // other counters of every child past 2^8, and CHILD_IN of the eight busy children, CHILD_PARITY
  // of the first four, UP_DROP and the counters of the lanes and the parent link past 2^14. All
  // counters are read in turn meanwhile, so that their high bits are seen both low and high.

  task automatic test_counters();
    int heavy [4] = '{8, 10, 12, 14};
    int routed [$];
    int failing [$];
    int parent_pool [$];
    int tags [$];
    logic [31:0] entries [$];

    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] entry;
      routed.push_back(tag_at(lane, 240));
      tags.push_back(routed[lane]);
      entries.push_back(make_entry(16'hFFFF, 1'b1, 10'h1C0 + 10'(lane), 1'b1));
      failing.push_back(tag_at(lane, 241));
      entry = make_entry(16'h8421 << lane, 1'b1, 10'h0C0, 1'b0);
      entry[28 + lane] ^= 1'b1;
      tags.push_back(failing[lane]);
      entries.push_back(entry);
      parent_pool.push_back(tag_at(lane, 242));
      tags.push_back(parent_pool[lane]);
      entries.push_back(make_entry(16'hFFFF, 1'b0, '0, 1'b0));
    end
    write_entries(tags, entries);
    board.count_only = 1;

    reading = 1;
    reader_done = 0;
    fork
      begin
        int index = 0;
        while (reading) begin
          check_counter_window(index, counter_slack(index));
          index = (index + 1) % COUNTERS;
        end
        reader_done = 1;
      end
    join_none

    // every copy to a stalled child, four up copies a cycle, all children first with half of their
    // events bad
    for (int c = 0; c < CHILDREN; c++) begin
      child_ready_percent[c] = 0;
      child_load[c] = 100;
      child_tags[c].push_back(routed[lane_of(c)]);
    end
    bad_parity_percent = 50;
    traffic_on = 1;
    cycles(1600);
    for (int c = 0; c < CHILDREN; c++) child_load[c] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      child_load[heavy[lane]] = 100;
      child_parity_percent[heavy[lane]] = 0;
    end
    cycles(8000);

    // entries that fail their check, beside a child of the same lane sending only bad events
    for (int lane = 0; lane < LANES; lane++) begin
      int second = heavy[lane] + 1;
      child_tags[heavy[lane]].delete();
      child_tags[heavy[lane]].push_back(failing[lane]);
      child_parity_percent[heavy[lane]] = 100;
      child_tags[second].delete();
      child_tags[second].push_back(failing[lane]);
      child_parity_percent[second] = 0;
      child_load[second] = 100;
    end
    cycles(12000);

    // the parent at its full rate beside them, three events in four bad
    bad_parity_percent = 75;
    parent_tags = parent_pool;
    parent_load = 100;
    parent_pair = 100;
    cycles(12000);

    traffic_on = 0;
    reading = 0;
    wait (reader_done);
    for (int c = 0; c < CHILDREN; c++) child_ready_percent[c] = 100;
    wait_quiet(64);
    board.count_only = 0;
  endtask

  // Parity drop
  // Copies of good events are expected at exact edges. A copy can leave at ready_cycle at the
  // earliest, and copies that meet at one egress queue leave one a cycle, ordered by ready_cycle
  // and then by lane.
  typedef struct {
    int port;
    logic [31:0] spike;
    longint ready_cycle;
    int lane;
  } arrival_t;

  // Copies are planned at exact edges only while timed is set
  arrival_t arrivals [$];
  bit timed;
  int parity_events [PORTS];
  int parity_bad_events [PORTS];
  int lane_fails [LANES];
  int up_copies;
  longint phase_cycle;
  int phase_lane;

  // Lower lane of a word taken at an edge, while the receive buffer is empty and no table write
  // is scheduled
  function automatic int lower_lane(longint taken);
    return ((taken - phase_cycle) % 2 == 0) ? phase_lane : 1 - phase_lane;
  endfunction

  function automatic void expect_route(int source, logic [31:0] spike, longint taken, int lane,
                                       int delay);
    route_t result;
    logic [31:0] entry = '0;
    if (parity_bad(spike)) return;
    if (source == PARENT || !spike[26]) entry = board.routes.read(tag_of(spike));
    result = route(source, spike, entry);
    if (result.check_fail) lane_fails[lane]++;
    if (result.up) up_copies++;
    if (!timed) return;
    for (int d = 0; d < CHILDREN; d++)
      if (result.children[d])
        arrivals.push_back('{d, spike, taken + ((source == PARENT) ? 9 : 5) + delay, lane});
    if (result.up) arrivals.push_back('{PARENT, result.up_spike, taken + 9 + delay, lane});
  endfunction

  // Events offered here are taken back to back from the next edge on, so a batch must start on
  // an idle link.
  function automatic void offer_child(int child, int tag, bit hop, bit bad, int delay = 0);
    longint taken = cycle + 1 + child_pending[child].size();
    logic [31:0] spike = child_spike(child, tag, hop, bad);
    child_pending[child].push_back(spike);
    parity_events[child]++;
    if (bad) parity_bad_events[child]++;
    expect_route(child, spike, taken, lane_of(child), delay);
  endfunction

  // Returns the lanes that look up an event of the word
  function automatic logic [3:0] offer_parent(int tag0, int tag1, bit bad0, bit bad1);
    longint taken = cycle + 1 + parent_pending.size();
    int lower = lower_lane(taken);
    logic [3:0] busy = '0;
    parent_word_t word;
    send_parent(tag0, tag1, bad0, bad1);
    word = parent_pending[parent_pending.size() - 1];
    parity_events[PARENT]++;
    if (bad0) parity_bad_events[PARENT]++;
    if (tag1 >= 0) begin
      parity_events[PARENT]++;
      if (bad1) parity_bad_events[PARENT]++;
    end

    // a good slot 1 behind a bad slot 0 takes the lower lane
    if (!bad0) begin
      expect_route(PARENT, word.data[31:0], taken, lower, 0);
      busy[lower] = 1'b1;
    end
    if (tag1 >= 0 && !bad1) begin
      int lane = bad0 ? lower : lower + 2;
      expect_route(PARENT, word.data[63:32], taken, lane, 0);
      busy[lane] = 1'b1;
    end
    return busy;
  endfunction

  task automatic check_arrivals(int first, string when);
    arrival_t planned [$];
    bit used [$];
    longint last [PORTS];

    planned = arrivals;
    arrivals.delete();
    planned.sort() with (item.ready_cycle * 4 + item.lane);
    for (int port = 0; port < PORTS; port++) last[port] = -1;
    foreach (planned[i]) begin
      if (planned[i].port != PARENT && planned[i].ready_cycle <= last[planned[i].port])
        planned[i].ready_cycle = last[planned[i].port] + 1;
      last[planned[i].port] = planned[i].ready_cycle;
      used.push_back(0);
    end

    for (int i = first; i < output_log.size(); i++) begin
      int found = -1;
      foreach (planned[j]) begin
        if (!used[j] && planned[j].port == output_log[i].port &&
            planned[j].spike == output_log[i].spike) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        mismatch($sformatf("%s: %s received %08h, which no good event explains", when,
                           port_name(output_log[i].port), output_log[i].spike));
      end else begin
        used[found] = 1;
        if (planned[found].ready_cycle != output_log[i].cycle)
          mismatch($sformatf("%s: %s received %08h at edge %0d, expected at edge %0d", when,
                             port_name(output_log[i].port), output_log[i].spike,
                             output_log[i].cycle, planned[found].ready_cycle));
      end
    end
    foreach (planned[j])
      if (!used[j])
        mismatch($sformatf("%s: %s did not receive %08h", when, port_name(planned[j].port),
                           planned[j].spike));
  endtask

  // Counters of the ports and lanes against the events offered
  task automatic check_parity_counters(string when);
    wait_quiet(40);
    read_all_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      longint wanted;
      if (i < CHILD_DROP) wanted = parity_events[i - CHILD_IN];
      else if (i >= CHILD_PARITY && i < PARENT_IN) wanted = parity_bad_events[i - CHILD_PARITY];
      else if (i == PARENT_IN) wanted = parity_events[PARENT];
      else if (i == PARENT_PARITY) wanted = parity_bad_events[PARENT];
      else if (i == UP_DROP) wanted = 0;
      else if (i == PARENT_OUT) wanted = up_copies;
      else if (i >= CHECK_FAIL) wanted = lane_fails[i - CHECK_FAIL];
      else continue;
      if (counter_values[i] !== wanted[31:0])
        mismatch($sformatf("%s: %s reads %0d, expected %0d", when, counter_name(i),
                           counter_values[i], wanted));
    end
  endtask

  task automatic wait_for_lower_lane(int lane);
    @(negedge clk);
    if (lower_lane(cycle + 1) != lane) @(negedge clk);
  endtask

  // Ready rule of an input port, edge by edge
  // ready_log[i] is the port's ready in the cycle after edge start + i - 1 and taken_log[i] its
  // transfer at edge start + i. The level after each edge is counted from the edges at which words
  // or events were stored and removed. Ready must be high after an edge exactly when the level,
  // plus a transfer at that edge where count_taken is set, is below the limit.
  function automatic void check_ready_rule(string port, longint start, bit ready_log [$],
                                           bit taken_log [$], longint stored [$],
                                           longint removed [$], int limit, bit count_taken,
                                           output int level [$]);
    int change [$];
    int wrong = 0;
    int held = 0;
    for (int i = 0; i < taken_log.size(); i++) change.push_back(0);
    foreach (stored[j]) if (stored[j] - start < change.size()) change[stored[j] - start]++;
    foreach (removed[j]) if (removed[j] - start < change.size()) change[removed[j] - start]--;
    level.delete();
    for (int i = 0; i < change.size(); i++) begin
      bit wanted;
      held += change[i];
      level.push_back(held);
      if (i + 1 >= ready_log.size()) continue;
      wanted = held + ((count_taken && taken_log[i]) ? 1 : 0) < limit;
      if (ready_log[i + 1] != wanted) begin
        wrong++;
        if (wrong <= 10)
          mismatch($sformatf("%s is %b after edge %0d with %0d held%s, expected %b", port,
                             ready_log[i + 1], start + i, held,
                             (count_taken && taken_log[i]) ? " and one taken" : "", wanted));
      end
    end
    if (wrong > 10) mismatch($sformatf("%s broke its ready rule at %0d more edges", port, wrong - 10));
  endfunction

  // Fills slot 1 of the last word offered, a single event, with data of the given parity
  function automatic void fill_slot_one(bit odd);
    parent_word_t word = parent_pending[parent_pending.size() - 1];
    logic [31:0] garbage = numbers.next();
    garbage[0] = garbage[0] ^ (^garbage[11:0]) ^ odd;
    word.data[63:32] = garbage;
    parent_pending[parent_pending.size() - 1] = word;
  endfunction

  // parent_in_ready at the limit of the receive buffer
  // The parent streams words with good events while back-to-back table writes take read cycles,
  // so the buffer fills up. At its limit, a table write makes ready fall after the edge of its
  // held read, and those edges come at the period of the writes. Once the period is known, the
  // word due at the next such edge is given no good event, so that bad words are taken at the
  // limit too. Reads are not seen at the ports, so each stored word's read edge is found from its
  // first copy, which leaves 7 cycles after the read because only the parent sends and its copies
  // go to different children.
  task automatic check_parent_limit(int to_child [16], int spare, logic [31:0] spare_entry);
    longint start;
    bit ready_log [$];
    bit taken_log [$];
    bit good_log [$];
    int kind_log [$];
    longint stored [$];
    longint removed [$];
    logic [31:0] first_events [$];
    longint copy_edge [logic [31:0]];
    int level [$];
    int first = output_log.size();
    int word = 0;
    bit writing = 1;
    longint idle = 0;
    longint last_fall = -1;
    longint period = 0;
    longint bad_edge = -1;
    int bad_at_limit = 0;
    int good_at_limit = 0;

    timed = 0;
    fork
      begin
        repeat (400) write_entry(spare, spare_entry);
        writing = 0;
      end
    join_none

    // record ready and every word taken
    @(negedge clk);
    start = cycle;
    while (writing || parent_pending.size() > 0 || idle < 80) begin
      int kind = -1;
      ready_log.push_back(parent_in_ready === 1'b1);
      taken_log.push_back(parent_in_valid[0] === 1'b1 && parent_in_ready === 1'b1);
      if (taken_log[taken_log.size() - 1]) begin
        bit keep_zero = !parity_bad(parent_in_data[31:0]);
        bit keep_one = parent_in_valid[1] && !parity_bad(parent_in_data[63:32]);
        kind = keep_zero || keep_one;
        if (kind) begin
          stored.push_back(cycle + 1);
          first_events.push_back(keep_zero ? parent_in_data[31:0] : parent_in_data[63:32]);
        end
      end
      kind_log.push_back(kind);

      // ready fell after the last edge
      if (ready_log.size() > 1 && ready_log[ready_log.size() - 2] && !parent_in_ready) begin
        if (last_fall >= 0 && cycle - 1 - last_fall < 32) period = cycle - 1 - last_fall;
        last_fall = cycle - 1;
        if (period > 0) bad_edge = last_fall + period;
      end

      // The word at index i of the pending queue is taken at edge cycle + i while ready stays high.
      while (writing && parent_pending.size() < 3) begin
        int zero = to_child[word % 16];
        int one = to_child[(word + 8) % 16];
        int shape = numbers.below(4);
        if (cycle + parent_pending.size() == bad_edge) shape = 4 + numbers.below(2);
        case (shape)
          0: void'(offer_parent(zero, one, 0, 0));
          1: void'(offer_parent(zero, -1, 0, 0));
          2: void'(offer_parent(zero, one, 0, 1));
          3: void'(offer_parent(zero, one, 1, 0));
          4: void'(offer_parent(zero, -1, 1, 0));
          default: void'(offer_parent(zero, one, 1, 1));
        endcase
        word++;
      end
      if (!writing && parent_pending.size() == 0) idle++;
      @(negedge clk);
    end
    wait_quiet(30);

    // read edges from the copies
    for (int i = first; i < output_log.size(); i++)
      if (!copy_edge.exists(output_log[i].spike)) copy_edge[output_log[i].spike] = output_log[i].cycle;
    foreach (first_events[j]) begin
      if (copy_edge.exists(first_events[j])) removed.push_back(copy_edge[first_events[j]] - 7);
      else mismatch($sformatf("parent event %08h left no copy to date its read", first_events[j]));
    end

    // Only a word with a good event counts as taken, since no other word reaches the buffer.
    foreach (taken_log[i]) good_log.push_back(taken_log[i] && kind_log[i] == 1);
    check_ready_rule("parent_in_ready", start, ready_log, good_log, stored, removed, BUFFER_WORDS,
                     1, level);

    // A word with no good event leaves ready high
    for (int i = 0; i + 2 < ready_log.size(); i++) begin
      if (kind_log[i] < 0 || level[i] != BUFFER_WORDS - 1) continue;
      if (kind_log[i] == 1) begin
        good_at_limit++;
      end else begin
        bad_at_limit++;
        if (!ready_log[i + 1])
          mismatch($sformatf("bad word taken at edge %0d with %0d words in the receive buffer, parent_in_ready then %b, expected 1",
                             start + i, BUFFER_WORDS - 1, ready_log[i + 1]));
      end
    end
    $display("NOTE words taken with %0d in the receive buffer: %0d with no good event, %0d stored",
             BUFFER_WORDS - 1, bad_at_limit, good_at_limit);
    if (bad_at_limit == 0 || good_at_limit == 0)
      mismatch("the parent stream did not take both kinds of word at the receive buffer limit");
    timed = 1;
  endtask

  // child_in_ready of a queue that holds three good events
  // Three children of lane 1 keep it busy with good events, so the fourth, child 3, is granted at
  // most every fourth cycle and its queue fills with its mix of good and bad events. Each good
  // event's grant edge is found from its copy, which leaves 4 cycles after the grant because the
  // lane is the only one busy and every child of it sends to a child of its own.
  task automatic check_child_queue(int to_child [16]);
    int members [4] = '{3, 2, 10, 11};
    longint start;
    bit ready_log [4][$];
    bit taken_log [4][$];
    int kind_log [$];
    longint stored [4][$];
    longint removed [4][$];
    logic [31:0] good_events [4][$];
    longint copy_edge [logic [31:0]];
    int level [$];
    int target_level [$];
    int first = output_log.size();
    int offered = 0;
    longint idle = 0;
    int kept_high = 0;
    int then_low = 0;

    timed = 0;
    @(negedge clk);
    start = cycle;
    while (offered < 80 || child_pending[members[0]].size() > 0 || idle < 20) begin
      int kind = -1;
      for (int m = 0; m < 4; m++) begin
        int child = members[m];
        bit taken = child_in_valid[child] === 1'b1 && child_in_ready[child] === 1'b1;
        logic [31:0] spike = child_in_data[32*child +: 32];
        ready_log[m].push_back(child_in_ready[child] === 1'b1);
        taken_log[m].push_back(taken);
        if (taken && !parity_bad(spike)) begin
          stored[m].push_back(cycle);
          good_events[m].push_back(spike);
        end
        if (m == 0 && taken) kind = !parity_bad(spike);
      end
      kind_log.push_back(kind);
      if (offered < 80) begin
        for (int m = 1; m < 4; m++)
          while (child_pending[members[m]].size() < 2)
            offer_child(members[m], to_child[(members[m] + 4) % 16], 0, 0);
        while (offered < 80 && child_pending[members[0]].size() < 2) begin
          offer_child(members[0], to_child[(members[0] + 4) % 16], 0, numbers.chance(40));
          offered++;
        end
      end
      if (offered == 80 && inputs_empty()) idle++;
      @(negedge clk);
    end
    wait_quiet(20);

    for (int i = first; i < output_log.size(); i++)
      if (!copy_edge.exists(output_log[i].spike)) copy_edge[output_log[i].spike] = output_log[i].cycle;
    for (int m = 0; m < 4; m++) begin
      for (int j = 0; j < good_events[m].size(); j++) begin
        logic [31:0] spike = good_events[m][j];
        if (copy_edge.exists(spike)) removed[m].push_back(copy_edge[spike] - 4);
        else mismatch($sformatf("event %08h of child %0d left no copy to date its grant", spike,
                                members[m]));
      end
      check_ready_rule($sformatf("child_in_ready[%0d]", members[m]), start, ready_log[m],
                       taken_log[m], stored[m], removed[m], 4, 0, level);
      if (m == 0) target_level = level;
    end

    // a bad event into three good ones without a grant, then a good one
    for (int i = 1; i + 2 < ready_log[0].size(); i++) begin
      if (kind_log[i] != 0 || target_level[i - 1] != 3 || target_level[i] != 3) continue;
      kept_high++;
      if (!ready_log[0][i + 1])
        mismatch($sformatf("child_in_ready[%0d] fell after a bad event taken at edge %0d into a queue of three good events",
                           members[0], start + i));
      if (kind_log[i + 1] == 1 && target_level[i + 1] == 4) begin
        then_low++;
        if (ready_log[0][i + 2])
          mismatch($sformatf("child_in_ready[%0d] stayed high after a fourth good event at edge %0d",
                             members[0], start + i + 1));
      end
    end
    $display("NOTE child %0d took %0d bad events into three good ones without a grant, %0d followed by a good one",
             members[0], kept_high, then_low);
    if (kept_high == 0 || then_low == 0)
      mismatch($sformatf("child %0d never took a bad and then a good event into three good ones without a grant",
                         members[0]));
    timed = 1;
  endtask

  task automatic test_parity_drop();
    int to_child [16];
    int upward = tag_at(1, 270);
    int failing [4];
    int moved = tag_at(2, 272);
    int spare = tag_at(3, 273);
    logic [31:0] spare_entry = make_entry(16'h0001, 1'b0, '0, 1'b0);
    int tags [$];
    logic [31:0] entries [$];
    logic [31:0] moved_entry = make_entry(16'h0800, 1'b0, '0, 1'b0);
    logic [31:0] values [4];
    logic [31:0] value;
    ahb_item_t result;
    longint unsigned accepted_start [PORTS];
    longint unsigned low_start [PORTS];
    int lane_children [4] = '{0, 3, 12, 7};
    int other_children [4] = '{1, 2, 13, 6};
    int crowded = 10;
    int first;
    int calibration;

    for (int d = 0; d < CHILDREN; d++) begin
      to_child[d] = tag_at(d % 4, 250 + d);
      tags.push_back(to_child[d]);
      entries.push_back(make_entry(16'h1 << d, 1'b0, '0, 1'b0));
    end
    tags.push_back(upward);
    entries.push_back(make_entry(16'h0000, 1'b1, 10'h2A5, 1'b0));
    for (int b = 0; b < 4; b++) begin
      logic [31:0] entry = make_entry(16'h00FF, 1'b1, 10'h0F0, 1'b1);
      entry[28 + b] ^= 1'b1;
      failing[b] = tag_at(b, 271);
      tags.push_back(failing[b]);
      entries.push_back(entry);
    end
    tags.push_back(moved);
    entries.push_back(make_entry(16'h0010, 1'b0, '0, 1'b0));
    write_entries(tags, entries);
    board.set_strict(1);
    for (int port = 0; port < PORTS; port++) begin
      parity_events[port] = 0;
      parity_bad_events[port] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) lane_fails[lane] = 0;
    up_copies = 0;
    timed = 1;
    logging = 1;

    // dispatch phase, from the lane that counts a failed parent lookup
    @(negedge clk);
    phase_cycle = cycle + 1;
    send_parent(failing[0]);
    parity_events[PARENT]++;
    wait_quiet(40);
    for (int lane = 0; lane < LANES; lane++) read_counter(CHECK_FAIL + lane, values[lane], result);
    calibration = -1;
    if (values[0] == 1 && values[1] == 0) calibration = 0;
    if (values[1] == 1 && values[0] == 0) calibration = 1;
    if (calibration < 0 || values[2] != 0 || values[3] != 0)
      mismatch($sformatf("single parent event with a failing entry counted as %0d %0d %0d %0d in CHECK_FAIL",
                         values[0], values[1], values[2], values[3]));
    phase_lane = (calibration < 0) ? 0 : calibration;
    lane_fails[phase_lane]++;

    // bad events alone, eight back to back from every child and from the parent
    @(negedge clk);
    accepted_start = accepted;
    low_start = ready_low_cycles;
    first = output_log.size();
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < CHILDREN; c++) begin
        case (k % 4)
          0: offer_child(c, to_child[(c + 3 + k) % 16], 0, 1);
          1: offer_child(c, upward, 0, 1);
          2: offer_child(c, to_child[(c + 9) % 16], 1, 1);
          default: offer_child(c, failing[lane_of(c)], 0, 1);
        endcase
      end
      if (k % 2 == 0) void'(offer_parent(to_child[k], -1, 1, 0));
      else void'(offer_parent(to_child[k], failing[k % 4], 1, 1));
    end
    cycles(9);
    for (int c = 0; c < CHILDREN; c++) begin
      if (accepted[c] - accepted_start[c] != 8)
        mismatch($sformatf("child %0d made %0d transfers of bad events in 9 cycles, expected 8", c,
                           accepted[c] - accepted_start[c]));
      if (ready_low_cycles[c] != low_start[c])
        mismatch($sformatf("child_in_ready[%0d] fell for bad events", c));
    end
    if (accepted[PARENT] - accepted_start[PARENT] != 12 ||
        ready_low_cycles[PARENT] != low_start[PARENT])
      mismatch("parent link did not take eight words of bad events with parent_in_ready high");
    wait_quiet(30);
    check_arrivals(first, "bad events alone");
    check_parity_counters("after bad events alone");

    // bad events in the cycles of a table write, at every port and to the written tag
    timed = 0;
    low_start = ready_low_cycles;
    begin
      bit written = 0;
      fork
        begin
          write_entry(moved, moved_entry);
          written = 1;
        end
      join_none
      for (int k = 0; !written || k % 8 != 0; k++) begin
        @(negedge clk);
        for (int c = 0; c < CHILDREN; c++) begin
          if ((c + k) % 8 == 0) offer_child(c, to_child[(c + 4) % 16], 0, 0);
          else offer_child(c, (k % 2 == 0) ? moved : to_child[(c + 6) % 16], c % 4 == 0, 1);
        end
        case (k % 4)
          0: void'(offer_parent(moved, -1, 1, 0));
          1: void'(offer_parent(moved, to_child[k % 16], 1, 0));
          2: void'(offer_parent(to_child[k % 16], moved, 0, 1));
          default: void'(offer_parent(to_child[k % 16], moved, 1, 1));
        endcase
      end
    end
    if (ready_low_cycles[PARENT] != low_start[PARENT])
      mismatch("parent_in_ready fell while bad words came in around a table write");
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) offer_child(lane_children[lane], moved, 0, 0);
    void'(offer_parent(moved, moved, 1, 0));
    wait_delivered();
    wait_quiet(30);
    timed = 1;

    // bad events between good ones, child by child
    for (int c = 0; c < CHILDREN; c++) begin
      int near = (c + 5) % 16;
      int far = (c + 11) % 16;
      @(negedge clk);
      first = output_log.size();
      offer_child(c, to_child[near], 0, 0);
      offer_child(c, to_child[near], 0, 1);
      offer_child(c, upward, 1, 1);
      offer_child(c, to_child[far], 0, 0);
      offer_child(c, upward, 0, 1);
      offer_child(c, to_child[far], 1, 0);
      offer_child(c, failing[lane_of(c)], 0, 1);
      offer_child(c, upward, 0, 0);
      offer_child(c, to_child[near], 1, 1);
      offer_child(c, to_child[near], 0, 0);
      wait_quiet(20);
      check_arrivals(first, $sformatf("child %0d, bad events between good ones", c));
    end

    // parent words of every kind back to back, nine words twice so each kind is read in both phases
    @(negedge clk);
    first = output_log.size();
    for (int k = 0; k < 18; k++) begin
      int zero = to_child[k % 16];
      int one = to_child[(k + 8) % 16];
      case (k % 9)
        0: void'(offer_parent(zero, one, 0, 0));
        1: void'(offer_parent(zero, one, 1, 0));
        2: void'(offer_parent(zero, one, 0, 1));
        3: void'(offer_parent(zero, one, 1, 1));
        4: void'(offer_parent(zero, -1, 1, 0));
        5: void'(offer_parent(zero, -1, 0, 0));
        6: void'(offer_parent(zero, failing[k % 4], 1, 0));
        7: void'(offer_parent(failing[k % 4], one, 0, 1));
        default: void'(offer_parent(failing[k % 4], failing[(k + 1) % 4], 0, 0));
      endcase
    end
    wait_quiet(30);
    check_arrivals(first, "parent words of every kind");
    check_parity_counters("after parent words of every kind");

    // bad events while hresetn alone is low
    @(posedge hclk);
    #(0.3 * period_ns);
    hresetn = 1'b0;
    @(negedge clk);
    first = output_log.size();
    for (int c = 0; c < CHILDREN; c++) begin
      offer_child(c, to_child[(c + 7) % 16], c % 4 == 0, 1);
      offer_child(c, upward, 0, 1);
    end
    for (int lane = 0; lane < LANES; lane++)
      offer_child(lane_children[lane], to_child[8 + lane], 0, 0);
    void'(offer_parent(to_child[13], to_child[14], 1, 0));
    void'(offer_parent(to_child[15], -1, 1, 0));
    repeat (6) @(posedge hclk);
    #(0.7 * period_ns);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    wait_quiet(20);
    check_arrivals(first, "bad events while hresetn is low");
    check_parity_counters("after bad events while hresetn is low");

    // The lane of a parent event takes the grant from its children, so one child of each lane
    // sends at the edge that makes its grant meet the parent's and is held one cycle only in the
    // lanes that the word uses.
    for (int kind = 0; kind < 6; kind++) begin
      for (int lower = 0; lower < 2; lower++) begin
        logic [3:0] busy;
        wait_for_lower_lane(lower);
        first = output_log.size();
        case (kind)
          0: busy = offer_parent(to_child[13], to_child[14], 1, 0);
          1: busy = offer_parent(to_child[13], to_child[14], 0, 1);
          2: busy = offer_parent(to_child[13], to_child[14], 0, 0);
          3: busy = offer_parent(to_child[13], to_child[14], 1, 1);
          4: busy = offer_parent(to_child[13], -1, 1, 0);
          default: busy = offer_parent(to_child[13], -1, 0, 0);
        endcase
        cycles(4);
        for (int lane = 0; lane < LANES; lane++)
          offer_child(lane_children[lane], to_child[8 + lane], 0, 0, busy[lane]);
        wait_quiet(20);
        check_arrivals(first, $sformatf("lane use of parent word kind %0d, lower lane %0d", kind,
                                        lower));
      end
    end

    // four lanes into one egress queue at one edge, with bad events at that edge and around it
    @(negedge clk);
    first = output_log.size();
    for (int lane = 0; lane < LANES; lane++) begin
      offer_child(lane_children[lane], to_child[crowded], 0, 0);
      offer_child(lane_children[lane], to_child[crowded], 0, 1);
      offer_child(lane_children[lane], to_child[crowded], 0, 0);
      offer_child(other_children[lane], to_child[crowded], 0, 1);
      offer_child(other_children[lane], to_child[crowded], lane == 1, 1);
    end
    wait_quiet(20);
    check_arrivals(first, "four lanes into one egress queue");

    // the same into a stalled queue with two free places, which keeps lanes 0 and 1
    timed = 0;
    board.strict[crowded] = 0;
    child_ready_percent[crowded] = 0;
    @(negedge clk);
    for (int i = 0; i < EGRESS_CAPACITY - 2; i++) offer_child(15, to_child[crowded], 0, 0);
    wait_quiet(20);
    @(negedge clk);
    begin
      logic [31:0] kept [2];
      for (int lane = 0; lane < LANES; lane++) begin
        offer_child(lane_children[lane], to_child[crowded], 0, 1);
        offer_child(lane_children[lane], to_child[crowded], 0, 0);
        if (lane < 2) kept[lane] = child_pending[lane_children[lane]][1];
        offer_child(other_children[lane], to_child[crowded], 0, 1);
        offer_child(other_children[lane], to_child[crowded], 0, 1);
      end
      wait_quiet(40);
      read_counter(CHILD_DROP + crowded, value, result);
      if (value != 2)
        mismatch($sformatf("CHILD_DROP[%0d] read %0d with bad events beside four copies into two places, expected 2",
                           crowded, value));
      first = output_log.size();
      child_ready_percent[crowded] = 100;
      wait_quiet(20);
      if (output_log.size() - first != EGRESS_CAPACITY)
        mismatch($sformatf("stalled child gave %0d events, expected %0d", output_log.size() - first,
                           EGRESS_CAPACITY));
      else if (output_log[first + EGRESS_CAPACITY - 2].spike != kept[0] ||
               output_log[first + EGRESS_CAPACITY - 1].spike != kept[1])
        mismatch("copies of lanes 0 and 1 were not the last two kept, in lane order");
    end
    board.finish();
    board.strict[crowded] = 1;
    timed = 1;

    // slot 1 of a single event is ignored, whatever its data
    read_counter(PARENT_IN, values[0], result);
    read_counter(PARENT_PARITY, values[1], result);
    @(negedge clk);
    first = output_log.size();
    void'(offer_parent(to_child[3], -1, 0, 0));
    fill_slot_one(1);
    wait_quiet(30);
    check_arrivals(first, "single event with bad parity in slot 1");
    read_counter(PARENT_IN, values[2], result);
    read_counter(PARENT_PARITY, values[3], result);
    if (values[2] - values[0] != 1 || values[3] != values[1])
      mismatch($sformatf("single event with bad parity in slot 1 raised PARENT_IN by %0d and PARENT_PARITY by %0d, expected 1 and 0",
                         values[2] - values[0], values[3] - values[1]));
    @(negedge clk);
    first = output_log.size();
    void'(offer_parent(to_child[4], -1, 1, 0));
    fill_slot_one(0);
    void'(offer_parent(to_child[5], -1, 0, 0));
    fill_slot_one(0);
    void'(offer_parent(to_child[6], -1, 1, 0));
    fill_slot_one(1);
    wait_quiet(30);
    check_arrivals(first, "single events with data in slot 1");
    check_parity_counters("after single events with data in slot 1");

    // parent_in_ready and child_in_ready at their limits
    check_parent_limit(to_child, spare, spare_entry);
    check_parity_counters("after the parent stream at the buffer limit");
    check_child_queue(to_child);
    check_parity_counters("after the queue of child 3 at its limit");

    // 10 events, 3 of them bad, to an entry that fails its check
    @(negedge clk);
    for (int i = 0; i < 10; i++) offer_child(5, failing[lane_of(5)], 0, i % 3 == 1);
    check_parity_counters("end of the parity run");
  endtask

  initial begin : main
    int test_hash;

    // quiet inputs, both resets asserted
    cycle = 0;
    last_activity = 0;
    monitoring = 0;
    ending = 0;
    logging = 0;
    ahb_busy = 0;
    hready_forced = 0;
    release_force = 0;
    hresetn_rise_time = 0;
    idle_edges = 0;
    main_reset_seen = 0;
    release_children = '0;
    release_late_children = '0;
    release_parent = 0;
    held_parent = 0;
    held_parent_valid = '0;
    held_parent_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      accepted[port] = 0;
      sent[port] = 0;
      ready_low_cycles[port] = 0;
    end
    for (int c = 0; c < CHILDREN; c++) begin
      held_child[c] = 0;
      held_child_data[c] = '0;
    end
    for (int i = 0; i < 128; i++)
      for (int k = 0; k < COUNTERS; k++) count_history[i][k] = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    child_in_valid = '0;
    child_in_data = '0;
    child_out_ready = '0;
    parent_in_valid = '0;
    parent_in_data = '0;
    parent_out_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    test_name = "workload";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_hash = 0;
    for (int i = 0; i < test_name.len(); i++) test_hash = test_hash * 31 + test_name[i];
    numbers = new(seed ^ test_hash);
    board = new();
    clear_settings();

    // power-on reset, the fabric domain released first
    repeat (6) @(posedge hclk);
    #(0.29 * period_ns);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    monitoring = 1;
    #(0.61 * period_ns);
    rst_n = 1'b1;
    cycles(12);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "main_reset": test_main_reset();
      "fabric_reset": test_fabric_reset();
      "table_write": test_table_write();
      "up_merge": test_up_merge();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "arbitration": test_arbitration();
      "counters": test_counters();
      "parity_drop": test_parity_drop();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

// Reference model of the router as seen at its ports, used by the testbench scoreboard

`timescale 1ns/1ps

package msr_model;

  // Sizes
  localparam int CHILDREN = 16;
  localparam int LANES = 4;
  localparam int PARENT = 16;
  localparam int PORTS = 17;
  // Must equal the default of EGRESS_DEPTH in the RTL, which the testbench cannot override
  localparam int EGRESS_DEPTH = 11;
  localparam int EGRESS_CAPACITY = EGRESS_DEPTH + 1;
  localparam int MERGE_DEPTH = 8;
  localparam int BUFFER_WORDS = 64;
  localparam int COUNTERS = 56;

  // Counter indices
  localparam int CHILD_IN = 0;
  localparam int CHILD_DROP = 16;
  localparam int CHILD_PARITY = 32;
  localparam int PARENT_IN = 48;
  localparam int PARENT_PARITY = 49;
  localparam int UP_DROP = 50;
  localparam int PARENT_OUT = 51;
  localparam int CHECK_FAIL = 52;

  // Address map
  localparam logic [15:0] TABLE_BASE = 16'h0000;
  localparam logic [15:0] COUNTER_BASE = 16'h1000;

  // Latency kinds
  localparam int CHILD_TO_CHILD = 0;
  localparam int PARENT_TO_CHILD = 1;
  localparam int CHILD_TO_PARENT = 2;

  function automatic int planned_latency(int kind);
    case (kind)
      CHILD_TO_CHILD: return 5;
      PARENT_TO_CHILD: return 9;
      default: return 9;
    endcase
  endfunction

  function automatic int latency_bound(int kind);
    case (kind)
      CHILD_TO_CHILD: return 9;
      PARENT_TO_CHILD: return 10;
      default: return 10;
    endcase
  endfunction

  function automatic string latency_name(int kind);
    case (kind)
      CHILD_TO_CHILD: return "child_to_child_cycles";
      PARENT_TO_CHILD: return "parent_to_child_cycles";
      default: return "child_to_parent_cycles";
    endcase
  endfunction

  function automatic string counter_name(int index);
    if (index < CHILD_DROP) return $sformatf("CHILD_IN[%0d]", index - CHILD_IN);
    if (index < CHILD_PARITY) return $sformatf("CHILD_DROP[%0d]", index - CHILD_DROP);
    if (index < PARENT_IN) return $sformatf("CHILD_PARITY[%0d]", index - CHILD_PARITY);
    case (index)
      PARENT_IN: return "PARENT_IN";
      PARENT_PARITY: return "PARENT_PARITY";
      UP_DROP: return "UP_DROP";
      PARENT_OUT: return "PARENT_OUT";
      default: return $sformatf("CHECK_FAIL[%0d]", index - CHECK_FAIL);
    endcase
  endfunction

  function automatic string port_name(int port);
    if (port == PARENT) return "parent";
    return $sformatf("child %0d", port);
  endfunction

  // Mismatch log
  int mismatches = 0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 30) $display("MISMATCH at %0t ps: %s", $time, text);
    if (mismatches == 30) $display("MISMATCH further mismatches are counted but not printed");
  endfunction

  // Events
  // The testbench keeps a 16-bit serial number in the bits that the block never reads (31:27 and
  // the payload), so every copy at every port names the event it came from.
  function automatic logic [15:0] serial_of(logic [31:0] spike);
    return {spike[31:27], spike[11:1]};
  endfunction

  function automatic bit parity_bad(logic [31:0] spike);
    return ^spike[11:0];
  endfunction

  function automatic logic [31:0] make_spike(logic [15:0] serial, logic [4:0] header,
                                              logic [9:0] tag, bit bad_parity);
    logic [31:0] spike;
    spike = {serial[15:11], header, tag, serial[10:0], 1'b0};
    spike[0] = (^spike[11:1]) ^ bad_parity;
    return spike;
  endfunction

  function automatic logic [9:0] tag_of(logic [31:0] spike);
    return spike[21:12];
  endfunction

  // Table entries
  function automatic logic [3:0] check_bits(logic [27:0] body);
    logic [3:0] bits;
    for (int k = 0; k < 4; k++) bits[k] = ^body[7*k +: 7];
    return bits;
  endfunction

  function automatic logic [31:0] make_entry(logic [15:0] mask, bit up, logic [9:0] parent_tag,
                                              bit mirror);
    logic [27:0] body;
    body = {mirror, parent_tag, up, mask};
    return {check_bits(body), body};
  endfunction

  function automatic bit entry_ok(logic [31:0] entry);
    return entry[31:28] == check_bits(entry[27:0]);
  endfunction

  function automatic int lane_of(int child);
    return (child % 8) / 2;
  endfunction

  // Routing
  typedef struct {
    bit looked_up;
    bit check_fail;
    logic [15:0] children;
    bit up;
    logic [31:0] up_spike;
  } route_t;

  function automatic route_t route(int source, logic [31:0] spike, logic [31:0] entry);
    route_t result;
    result.looked_up = 0;
    result.check_fail = 0;
    result.children = '0;
    result.up = 0;
    result.up_spike = '0;

    // header up bit of a child event: straight to the parent
    if (source < CHILDREN && spike[26]) begin
      result.up = 1;
      result.up_spike = spike;
      return result;
    end

    result.looked_up = 1;
    if (!entry_ok(entry)) begin
      result.check_fail = 1;
      return result;
    end
    result.children = entry[15:0];
    if (source < CHILDREN) begin
      if (!entry[27]) result.children[source] = 1'b0;
      if (entry[16]) begin
        result.up = 1;
        result.up_spike = {spike[31:22], entry[26:17], spike[11:0]};
      end
    end
    return result;
  endfunction

  // Copies written at one edge into a queue with `free` places, in lane order 0 to 3
  function automatic logic [3:0] kept_in_lane_order(int free, logic [3:0] arriving);
    logic [3:0] kept = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (arriving[lane] && free > 0) begin
        kept[lane] = 1'b1;
        free--;
      end
    end
    return kept;
  endfunction

  // Connectivity table as software wrote it
  class route_table;
    logic [31:0] entries [int];

    function void write(int tag, logic [31:0] entry);
      entries[tag] = entry;
    endfunction

    function bit known(int tag);
      return entries.exists(tag);
    endfunction

    function logic [31:0] read(int tag);
      return entries[tag];
    endfunction
  endclass

  // Expected counter values
  class counter_set;
    longint unsigned value [COUNTERS];
    longint unsigned parent_check_fails;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < COUNTERS; i++) value[i] = 0;
      parent_check_fails = 0;
    endfunction

    function void add(int index, int amount = 1);
      value[index] += amount;
    endfunction

    function void remove(int index);
      value[index] -= 1;
    endfunction

    function logic [31:0] expected(int index);
      return value[index][31:0];
    endfunction

    // Values read from the block
    logic [31:0] read_back [COUNTERS];

    function void set_read(int index, logic [31:0] read_value);
      read_back[index] = read_value;
    endfunction

    function logic [31:0] read_check_sum();
      logic [31:0] sum = '0;
      for (int lane = 0; lane < LANES; lane++) sum += read_back[CHECK_FAIL + lane];
      return sum;
    endfunction

    function logic [31:0] expected_check_sum();
      logic [31:0] sum = parent_check_fails[31:0];
      for (int lane = 0; lane < LANES; lane++) sum += value[CHECK_FAIL + lane][31:0];
      return sum;
    endfunction

    // Parent lookups may fail in any lane, so CHECK_FAIL is exact per lane only for children.
    function void compare(string when);
      logic [31:0] sum_read;
      logic [31:0] sum_expected;
      logic [31:0] lowest;
      logic [31:0] highest;

      for (int i = 0; i < CHECK_FAIL; i++) begin
        if (read_back[i] !== expected(i))
          mismatch($sformatf("%s: %s reads %0d, expected %0d", when, counter_name(i),
                             read_back[i], expected(i)));
      end

      sum_read = read_check_sum();
      sum_expected = expected_check_sum();
      if (sum_read !== sum_expected)
        mismatch($sformatf("%s: CHECK_FAIL counters add up to %0d, expected %0d", when, sum_read,
                           sum_expected));

      for (int lane = 0; lane < LANES; lane++) begin
        lowest = expected(CHECK_FAIL + lane);
        highest = lowest + parent_check_fails[31:0];
        if (read_back[CHECK_FAIL + lane] < lowest || read_back[CHECK_FAIL + lane] > highest)
          mismatch($sformatf("%s: %s reads %0d, expected %0d plus up to %0d from the parent",
                             when, counter_name(CHECK_FAIL + lane), read_back[CHECK_FAIL + lane],
                             lowest, parent_check_fails));
      end
    endfunction
  endclass

  // Scoreboard
  // Every accepted event is routed by the model at acceptance, unless its payload parity is bad,
  // in which case it is only counted. Each expected copy waits in a queue per destination and
  // source. A copy that arrives removes every older copy of the same queue, which the block must
  // have dropped, so drops are found by order alone and then checked against CHILD_DROP and
  // UP_DROP. A tag under a write of unknown outcome is routed to the union of its old and new
  // entries, and copies of such events are optional.
  // For long counter runs the scoreboard can count only. It then tracks no copy, and counts each
  // routed copy as dropped until it arrives, so the drop counts are exact once the block is quiet
  // and an upper bound before.
  typedef struct {
    int source;
    logic [31:0] spike;
    logic [31:0] up_spike;
    longint accept_cycle;
    logic [16:0] pending;
    logic [16:0] delivered;
    bit optional;
  } record_t;

  typedef struct {
    int port;
    longint earliest_write;
    logic [31:0] spike;
  } drop_t;

  class scoreboard;
    route_table routes;
    counter_set counts;
    record_t records [int];
    int expected [1024][$];
    logic [31:0] alternative [int];
    int optional_serials [$];
    bit strict [PORTS];
    bit count_only;
    longint unsigned drops [PORTS];
    int latency_max [3];
    int latency_min [3];
    int latency_samples [3];
    int next_serial;
    bit serial_wrapped;
    longint output_cycles [32][$];
    drop_t drop_checks [$];

    function new();
      routes = new();
      counts = new();
      next_serial = 0;
      serial_wrapped = 0;
      count_only = 0;
      for (int port = 0; port < PORTS; port++) begin
        strict[port] = 0;
        drops[port] = 0;
      end
      clear_latency();
    endfunction

    function void clear_latency();
      for (int kind = 0; kind < 3; kind++) begin
        latency_max[kind] = 0;
        latency_min[kind] = 1 << 30;
        latency_samples[kind] = 0;
      end
    endfunction

    function logic [15:0] take_serial();
      logic [15:0] serial = next_serial[15:0];
      next_serial++;
      if (next_serial == 65536) begin
        next_serial = 0;
        serial_wrapped = 1;
      end
      return serial;
    endfunction

    // The queues are indexed by destination * 32 + source in an array of 1024. Verilator 5.046 loses
    // a push_back into a class member array of queues whose size is not a power of two (17 x 17).
    function void push_expected(int port, int source, int serial);
      expected[port * 32 + source].push_back(serial);
    endfunction

    function int pop_expected(int port, int source);
      return expected[port * 32 + source].pop_front();
    endfunction

    function int expected_size(int port, int source);
      return expected[port * 32 + source].size();
    endfunction

    function int expected_at(int port, int source, int position);
      return expected[port * 32 + source][position];
    endfunction

    function void clear_expected(int port, int source);
      expected[port * 32 + source].delete();
    endfunction

    function void set_strict(bit value);
      for (int port = 0; port < PORTS; port++) strict[port] = value;
    endfunction

    // Routing of a tag whose write outcome is unknown
    function void mark_uncertain(int tag, logic [31:0] other_entry);
      alternative[tag] = other_entry;
    endfunction

    function void settle(int tag, logic [31:0] entry);
      routes.write(tag, entry);
      if (alternative.exists(tag)) alternative.delete(tag);
    endfunction

    function void accept(int source, logic [31:0] spike, longint cycle);
      record_t record;
      route_t result;
      route_t other;
      int serial = serial_of(spike);
      int tag = tag_of(spike);
      bit uncertain = 0;

      if (source < CHILDREN) begin
        counts.add(CHILD_IN + source);
        if (parity_bad(spike)) counts.add(CHILD_PARITY + source);
      end else begin
        counts.add(PARENT_IN);
        if (parity_bad(spike)) counts.add(PARENT_PARITY);
      end

      // dropped at its port, with no lookup and no copy
      if (parity_bad(spike)) return;

      if (source < CHILDREN && spike[26]) begin
        result = route(source, spike, '0);
      end else begin
        if (!routes.known(tag)) begin
          mismatch($sformatf("testbench sent tag %0d before writing its entry", tag));
          return;
        end
        result = route(source, spike, routes.read(tag));
        if (alternative.exists(tag)) begin
          uncertain = 1;
          other = route(source, spike, alternative[tag]);
          if (result.check_fail != other.check_fail)
            mismatch("testbench probe needs both entries with good check bits");
          result.children |= other.children;
          if (other.up) begin
            if (result.up && result.up_spike != other.up_spike)
              mismatch("testbench probe needs one parent tag for both entries");
            result.up = 1;
            result.up_spike = other.up_spike;
          end
        end
      end

      if (result.check_fail) begin
        if (source < CHILDREN) counts.add(CHECK_FAIL + lane_of(source));
        else counts.parent_check_fails++;
      end

      if (result.children == 0 && !result.up) return;

      if (count_only) begin
        for (int port = 0; port < CHILDREN; port++)
          if (result.children[port]) counts.add(CHILD_DROP + port);
        if (result.up) counts.add(UP_DROP);
        return;
      end

      if (records.exists(serial))
        mismatch($sformatf("testbench reused serial %0d while it was in flight", serial));
      record.source = source;
      record.spike = spike;
      record.up_spike = result.up_spike;
      record.accept_cycle = cycle;
      record.pending = {result.up, result.children};
      record.delivered = '0;
      record.optional = uncertain;
      records[serial] = record;
      if (uncertain) optional_serials.push_back(serial);
      for (int port = 0; port < PORTS; port++)
        if (record.pending[port]) push_expected(port, source, serial);
    endfunction

    function void resolve(int serial, int port, bit dropped);
      record_t record;
      if (!records.exists(serial)) return;
      record = records[serial];
      record.pending[port] = 1'b0;
      if (dropped) begin
        if (!record.optional) begin
          drop_t drop;
          drop.port = port;
          drop.spike = record.spike;
          if (port == PARENT) drop.earliest_write = record.accept_cycle + 5;
          else if (record.source == PARENT) drop.earliest_write = record.accept_cycle + 8;
          else drop.earliest_write = record.accept_cycle + 4;
          drop_checks.push_back(drop);
          drops[port]++;
          if (port == PARENT) counts.add(UP_DROP);
          else counts.add(CHILD_DROP + port);
          if (strict[port])
            mismatch($sformatf("copy of event %08h from %s to %s was lost", record.spike,
                               port_name(record.source), port_name(port)));
        end
      end else begin
        record.delivered[port] = 1'b1;
      end
      if (record.pending == 0 && !record.optional) records.delete(serial);
      else records[serial] = record;
    endfunction

    function void deliver(int port, logic [31:0] spike, longint cycle);
      int serial = serial_of(spike);
      int source;
      int position = -1;
      int kind;
      int latency;
      logic [31:0] wanted;

      if (port == PARENT) counts.add(PARENT_OUT);
      if (count_only) begin
        counts.remove((port == PARENT) ? UP_DROP : CHILD_DROP + port);
        return;
      end
      output_cycles[port].push_back(cycle);

      if (!records.exists(serial)) begin
        mismatch($sformatf("%s received %08h, which no accepted event explains", port_name(port),
                           spike));
        return;
      end
      source = records[serial].source;
      wanted = (port == PARENT) ? records[serial].up_spike : records[serial].spike;
      if (spike !== wanted) begin
        mismatch($sformatf("%s received %08h, expected %08h (event from %s)", port_name(port),
                           spike, wanted, port_name(source)));
      end
      for (int i = 0; i < expected_size(port, source); i++) begin
        if (expected_at(port, source, i) == serial) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        mismatch($sformatf("%s received %08h from %s out of order, twice or not routed there",
                           port_name(port), spike, port_name(source)));
        return;
      end
      for (int i = 0; i < position; i++) resolve(pop_expected(port, source), port, 1);
      void'(pop_expected(port, source));

      if (port == PARENT) kind = CHILD_TO_PARENT;
      else if (source == PARENT) kind = PARENT_TO_CHILD;
      else kind = CHILD_TO_CHILD;
      latency = int'(cycle - records[serial].accept_cycle);
      if (latency > latency_max[kind]) latency_max[kind] = latency;
      if (latency < latency_min[kind]) latency_min[kind] = latency;
      latency_samples[kind]++;

      resolve(serial, port, 0);
    endfunction

    // Copies still expected
    function int outstanding();
      int count = 0;
      for (int port = 0; port < PORTS; port++)
        for (int source = 0; source < PORTS; source++) count += expected_size(port, source);
      return count;
    endfunction

    // Whatever is still expected once the block is quiet was dropped
    function void finish();
      for (int port = 0; port < PORTS; port++)
        for (int source = 0; source < PORTS; source++) begin
          while (expected_size(port, source) > 0) resolve(pop_expected(port, source), port, 1);
        end
      check_drops();
    endfunction

    // Number of events that left a port after a given edge
    function int outputs_after(int port, longint after_cycle);
      int low = 0;
      int high = output_cycles[port].size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (output_cycles[port][middle] > after_cycle) high = middle;
        else low = middle + 1;
      end
      return output_cycles[port].size() - low;
    endfunction

    // A copy may be dropped only into a full queue, whose events all leave after the drop. So at
    // least a queue's worth of events must leave the port after the earliest edge at which the
    // copy could have been written.
    function void check_drops();
      int reported = 0;
      foreach (drop_checks[i]) begin
        int needed = (drop_checks[i].port == PARENT) ? MERGE_DEPTH : EGRESS_CAPACITY;
        int after = outputs_after(drop_checks[i].port, drop_checks[i].earliest_write);
        if (after < needed && reported < 5) begin
          mismatch($sformatf("copy of %08h for %s was dropped, but only %0d events left after it",
                             drop_checks[i].spike, port_name(drop_checks[i].port), after));
          reported++;
        end
      end
      drop_checks.delete();
    endfunction

    // Delivered set of a probe event, then forget it
    function logic [16:0] take_probe(int serial);
      logic [16:0] result = '0;
      if (records.exists(serial)) begin
        result = records[serial].delivered;
        records.delete(serial);
      end
      return result;
    endfunction

    // Main reset: events in flight are discarded uncounted and the counters clear
    function void flush();
      for (int port = 0; port < PORTS; port++)
        for (int source = 0; source < PORTS; source++) clear_expected(port, source);
      records.delete();
      optional_serials.delete();
      drop_checks.delete();
      for (int port = 0; port < PORTS; port++) output_cycles[port].delete();
      counts.clear();
    endfunction
  endclass

  // Pseudo-random numbers of our own, so both simulators see the same traffic for a seed
  class number_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h6A09E667;
      if (state == 0) state = 32'h1234567;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage

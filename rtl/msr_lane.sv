// A lane grants one event a cycle from its parent slot or its four children's ingress queues and
// looks it up in its own copy of the table, held in four banks. The entry read is checked and
// registered, then decoded into the copy mask for the sixteen children and the up copy, which
// leave the lane in the lane result register. A table write takes the grant cycle of the lane.

module msr_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,
  input  logic         scan_en,
  input  logic [1:0]   lane_number,

  // Child links in, local ports 0..3
  input  logic [3:0]   child_in_valid,
  input  logic [127:0] child_in_data,
  output logic [3:0]   child_in_ready,

  // Parent slot from the dispatcher
  input  logic         slot_valid,
  input  logic [31:0]  slot_event,

  // Table write
  input  logic         write_strobe,
  input  logic [9:0]   write_tag,
  input  logic [31:0]  write_entry,

  // Lane result bus
  output logic [15:0]  result_mask,
  output logic [31:0]  result_event,

  // Up copy
  output logic         up_valid,
  output logic [31:0]  up_event,

  // Counter increments
  output logic [3:0]   child_accepted,
  output logic [3:0]   child_parity_error,
  output logic         check_fail
);

  logic        slot_pending;
  logic [31:0] slot_held;
  logic        write_pending;
  logic [9:0]  write_tag_held;
  logic [31:0] write_entry_held;

  logic [3:0]  child_request;
  logic [127:0] head_events;
  logic [31:0] head_event [4];
  logic        write_grant;
  logic        slot_grant;
  logic [3:0]  child_grant;
  logic [3:0]  child_choice;

  logic [3:0]  write_bank;
  logic [3:0]  slot_bank;
  logic [3:0]  child_bank [4];
  logic [31:0] child_event;
  logic        child_hop;
  logic [3:0]  child_lookup_bank;
  logic [31:0] lookup_event;
  logic        lookup_valid;
  logic        lookup_hop;
  logic [7:0]  bank_address;
  logic [3:0]  bank_enable;
  logic [127:0] bank_reads;
  logic [31:0] bank_read [4];

  logic        grant_valid;
  logic        grant_hop;
  logic        grant_parent;
  logic [3:0]  grant_child;
  logic [31:0] grant_event;

  logic [31:0] read_entry;
  logic        read_fail;

  logic        entry_valid;
  logic        entry_hop;
  logic        entry_parent;
  logic [3:0]  entry_child;
  logic [31:0] entry_event;
  logic [27:0] entry_fields;
  logic        entry_fail;

  logic [15:0] own_child [4];
  logic [15:0] own_mask;
  logic        copy_enable;
  logic [9:0]  up_tag;
  logic [9:0]  up_tag_held;

  // Parent slot register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_pending <= 1'b0;
    end
    else begin
      slot_pending <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_held <= slot_event;
  end

  // Lane write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end
    else begin
      write_pending <= write_strobe;
    end
  end

  always_ff @(posedge clk) begin
    write_tag_held <= write_tag;
    write_entry_held <= write_entry;
  end

  // Ingress queues
  msr_ingress_queue u_ingress [3:0] (
    .clk            (clk),
    .reset          (reset),
    .port_enable    (port_enable),
    .scan_en        (scan_en),
    .child_in_valid (child_in_valid),
    .child_in_data  (child_in_data),
    .child_in_ready (child_in_ready),
    .request        (child_request),
    .head_event     (head_events),
    .grant          (child_grant),
    .accepted       (child_accepted),
    .parity_error   (child_parity_error)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_event[k] = head_events[32*k +: 32];
    end
  end

  // Arbiter
  msr_lane_arbiter u_arbiter (
    .clk           (clk),
    .reset         (reset),
    .write_request (write_pending),
    .slot_request  (slot_pending),
    .child_request (child_request),
    .write_grant   (write_grant),
    .slot_grant    (slot_grant),
    .child_grant   (child_grant),
    .child_choice  (child_choice)
  );

  // Bank of each source
  // A child event with the up bit set hops to the parent without a lookup, so it enables no bank.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_bank[bank] = write_tag_held[9:8] == 2'(bank);
      slot_bank[bank] = slot_held[21:20] == 2'(bank);
      for (int k = 0; k < 4; k++) begin
        child_bank[k][bank] = !head_event[k][26] & (head_event[k][21:20] == 2'(bank));
      end
    end
  end

  // Granted event
  // The children are selected by the round robin choice alone, and the write and the slot,
  // both straight from registers, take over in the last multiplexer before the banks.
  always_comb begin
    child_event = '0;
    child_hop = 1'b0;
    child_lookup_bank = '0;
    for (int k = 0; k < 4; k++) begin
      child_event = child_event | ({32{child_choice[k]}} & head_event[k]);
      child_hop = child_hop | (child_choice[k] & head_event[k][26]);
      child_lookup_bank = child_lookup_bank | ({4{child_choice[k]}} & child_bank[k]);
    end
  end

  assign lookup_event = slot_pending ? slot_held : child_event;
  assign lookup_hop = !slot_pending & child_hop;
  assign lookup_valid = slot_grant | |child_grant;

  // Bank address
  assign bank_address = write_pending ? write_tag_held[7:0] : lookup_event[19:12];

  always_comb begin
    if (write_pending) begin
      bank_enable = write_bank;
    end
    else if (slot_pending) begin
      bank_enable = slot_bank;
    end
    else begin
      bank_enable = child_lookup_bank;
    end
  end

  // Table banks
  msr_table_bank u_bank [3:0] (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable),
    .write      (write_grant),
    .address    (bank_address),
    .write_data (write_entry_held),
    .read_data  (bank_reads)
  );

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = bank_reads[32*bank +: 32];
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end
    else begin
      grant_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_hop <= lookup_hop;
    grant_parent <= slot_grant;
    grant_child <= child_grant;
    grant_event <= lookup_event;
  end

  // Bank multiplexer
  assign read_entry = bank_read[grant_event[21:20]];

  // Entry check
  always_comb begin
    read_fail = 1'b0;
    for (int k = 0; k < 4; k++) begin
      read_fail = read_fail | (read_entry[28 + k] != ^read_entry[7*k +: 7]);
    end
  end

  // Entry register
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end
    else begin
      entry_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_hop <= grant_hop;
    entry_parent <= grant_parent;
    entry_child <= grant_child;
    entry_event <= grant_event;
    entry_fields <= read_entry[27:0];
    entry_fail <= read_fail;
  end

  // Copy decode
  // Local port k of lane L serves child 2L, 2L+1, 8+2L or 9+2L. The lane number is a constant
  // port, not a parameter, so the top can build the four lanes as an instance array.
  assign own_child[0] = 16'(1) << {lane_number, 1'b0};
  assign own_child[1] = 16'(1) << {lane_number, 1'b1};
  assign own_child[2] = 16'(1) << {1'b1, lane_number, 1'b0};
  assign own_child[3] = 16'(1) << {1'b1, lane_number, 1'b1};

  // A child's own bit stays only when the entry sets mirror. Parent events use the mask as is
  // and never go back up.
  always_comb begin
    own_mask = '0;
    for (int k = 0; k < 4; k++) begin
      own_mask = own_mask | ({16{entry_child[k]}} & own_child[k]);
    end
  end

  assign copy_enable = entry_valid & !entry_hop & !entry_fail;
  assign up_tag = entry_hop ? entry_event[21:12] : entry_fields[26:17];

  // Lane result register
  always_ff @(posedge clk) begin
    if (reset) begin
      result_mask <= '0;
      up_valid <= 1'b0;
      check_fail <= 1'b0;
    end
    else begin
      result_mask <= {16{copy_enable}} & entry_fields[15:0] & ~(own_mask & {16{!entry_fields[27]}});
      up_valid <= entry_valid & (entry_hop | (!entry_parent & !entry_fail & entry_fields[16]));
      check_fail <= entry_valid & !entry_hop & entry_fail;
    end
  end

  always_ff @(posedge clk) begin
    result_event <= entry_event;
    up_tag_held <= up_tag;
  end

  // The up copy shares the event bits of the result register and differs only in its tag.
  assign up_event = {result_event[31:22], up_tag_held, result_event[11:0]};

  // A write and a parent event never reach the lane in the same cycle.
  // The reset is unknown until its second flop has clocked, so only a clean 0 enables the check.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_pending & slot_pending));

endmodule

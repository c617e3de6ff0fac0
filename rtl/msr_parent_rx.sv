// Parent link receive path and the west scheduler
//
// Words from the parent link pass an input register into a 64-word FIFO held in a register file
// macro, with the slot-1 valid bit of every word kept in flops beside it. One scheduler issues, each
// cycle, either a FIFO read or a table write, and a table write waiting from the AHB side goes
// first. A word read in an even cycle goes to lanes 0 and 2 and one read in an odd cycle to lanes 1
// and 3, slot 0 to the lower lane, so a lane is offered a parent event at most every other cycle.

module msr_parent_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,
  input  logic         scan_en,

  // Parent link in
  input  logic [1:0]   parent_in_valid,
  input  logic [63:0]  parent_in_data,
  output logic         parent_in_ready,

  // Parent slots to the lanes
  output logic [3:0]   slot_valid,
  output logic [127:0] slot_event,

  // Table write from the AHB side
  input  logic         table_request,
  input  logic [9:0]   table_tag,
  input  logic [31:0]  table_entry,
  output logic         table_accept,

  // Table write register
  output logic         write_strobe,
  output logic [9:0]   write_tag,
  output logic [31:0]  write_entry,

  // Counter increments
  output logic [2:0]   parent_in_count,
  output logic [2:0]   parent_parity_count
);

  logic transfer;
  logic port_good;
  logic ready_q;
  logic [1:0] input_valid;
  logic [63:0] input_data;
  logic input_clk;
  logic input_enable;
  logic first_odd;
  logic second_odd;
  logic first_bad;
  logic second_bad;
  logic keep_first;
  logic keep_second;
  logic [63:0] write_word;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] fifo_count;
  logic [6:0] fifo_count_next;
  logic room_if_good;
  logic room_if_not;
  logic [63:0] second_valid;
  logic fifo_write;
  logic fifo_read;
  logic [63:0] read_data;

  logic write_select;
  logic phase;
  logic read_issued;
  logic read_second;
  logic slot_clk;
  logic slot_enable;
  logic [63:0] slot_word;
  logic write_clk;
  logic write_enable;

  // Input register
  assign transfer = parent_in_valid[0] & ready_q & port_enable;
  assign parent_in_ready = ready_q & port_enable;
  assign input_enable = transfer | reset;
  assign port_good = !(^parent_in_data[11:0]) | (parent_in_valid[1] & !(^parent_in_data[43:32]));

  msr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= parent_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 2'b00;
    end
    else begin
      input_valid[0] <= transfer;
      input_valid[1] <= transfer & parent_in_valid[1];
    end
  end

  assign first_odd = ^input_data[11:0];
  assign second_odd = ^input_data[43:32];
  assign first_bad = input_valid[0] & first_odd;
  assign second_bad = input_valid[1] & second_odd;

  // Receive counts, registered to keep the parity tree off the counter adders
  always_ff @(posedge clk) begin
    if (reset) begin
      parent_in_count <= 3'd0;
      parent_parity_count <= 3'd0;
    end
    else begin
      parent_in_count <= {1'b0, input_valid[1], input_valid[0] & !input_valid[1]};
      parent_parity_count <= {1'b0, first_bad & second_bad, first_bad ^ second_bad};
    end
  end

  // Scheduler
  assign write_select = table_request & !table_accept;

  // Bad events are dropped before the FIFO. A word keeps its good events, and a good slot 1
  // behind a bad slot 0 moves down to slot 0, so slot 0 is still the older event.
  assign keep_first = !first_odd;
  assign keep_second = input_valid[1] & !second_odd;
  assign fifo_write = input_valid[0] & (keep_first | keep_second);
  assign write_word = {input_data[63:32], first_odd ? input_data[63:32] : input_data[31:0]};
  assign fifo_read = (fifo_count != 7'd0) & !write_select;

  // FIFO pointers and count
  assign fifo_count_next = fifo_count + {6'd0, fifo_write} - {6'd0, fifo_read};

  // Room for every word already taken plus one more, from registers for a word taken now with a
  // good slot and for any other cycle. A word with no good slot takes no room, so its parity is
  // read at the port, and the port's valid bit and parity only select at the end.
  assign room_if_good = fifo_count_next < 7'd63;
  assign room_if_not = fifo_count_next < 7'd64;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      ready_q <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {5'd0, fifo_write};
      read_pointer <= read_pointer + {5'd0, fifo_read};
      fifo_count <= fifo_count_next;

      ready_q <= (transfer & port_good) ? room_if_good : room_if_not;
    end
  end

  // Slot-1 valid bits
  always_ff @(posedge clk) begin
    if (fifo_write) begin
      second_valid[write_pointer] <= keep_first & keep_second;
    end
  end

  msr_parent_buffer u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (fifo_write),
    .write_address (write_pointer),
    .write_data    (write_word),
    .read_enable   (fifo_read),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // Read and phase flags
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      read_issued <= 1'b0;
      read_second <= 1'b0;
      table_accept <= 1'b0;
    end
    else begin
      phase <= !phase;
      read_issued <= fifo_read;
      read_second <= fifo_read & second_valid[read_pointer];
      table_accept <= write_select;
    end
  end

  // Slot registers
  assign slot_enable = read_issued | reset;

  msr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 4'b0000;
    end
    else begin
      slot_valid[0] <= read_issued & !phase;
      slot_valid[1] <= read_issued & phase;
      slot_valid[2] <= read_second & !phase;
      slot_valid[3] <= read_second & phase;
    end
  end

  assign slot_event[31:0] = slot_word[31:0];
  assign slot_event[63:32] = slot_word[31:0];
  assign slot_event[95:64] = slot_word[63:32];
  assign slot_event[127:96] = slot_word[63:32];

  // Table write register
  assign write_enable = table_accept | reset;

  msr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tag <= table_tag;
    write_entry <= table_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_strobe <= 1'b0;
    end
    else begin
      write_strobe <= table_accept;
    end
  end

  // Receive buffer bound
  // A table write blocks at most every other read, so the buffer never holds 64 words and the
  // room flag for a word without a good slot never reads 0 (design review of release 1.3, R2).
  rx_count_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0) fifo_count <= 7'd63)
    else $error("ASSERTION FAILED rx_count: receive buffer holds %0d words", $sampled(fifo_count));

endmodule

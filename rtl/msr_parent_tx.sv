// Parent link transmit path
//
// Up copies from the four lanes are registered in the up stations and merged into a queue of eight
// events, up to four a cycle in lane order. When fewer places are free than copies arrive, the
// lower lanes' copies are kept and the others dropped and counted. The queue writes one word a
// cycle (its two oldest events, or one with slot 1 invalid) into a 64-word FIFO held in a register
// file macro, which feeds the output register through a one-word skid register.

module msr_parent_tx (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,
  input  logic         scan_en,

  // Up copies from the lanes
  input  logic [3:0]   up_valid,
  input  logic [127:0] up_event,

  // Parent link out
  output logic [1:0]   parent_out_valid,
  output logic [63:0]  parent_out_data,
  input  logic         parent_out_ready,

  // Counter increments
  output logic [2:0]   up_drop_count,
  output logic [2:0]   parent_out_count
);

  logic [3:0] station_valid;
  logic [31:0] station_event [4];
  logic [3:0] station_clk;

  logic [31:0] merge_event [8];
  logic [7:0] merge_clk;
  logic [7:0] merge_write;
  logic [2:0] merge_head;
  logic [2:0] merge_tail;
  logic [3:0] merge_count;
  logic [3:0] merge_free;
  logic [1:0] merge_pop;
  logic [2:0] rank [4];
  logic [3:0] keep;
  logic [2:0] arrival_count;
  logic [2:0] kept_count;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer_next;
  logic fifo_empty;
  logic fifo_room;
  logic [63:0] second_valid;
  logic fifo_write;
  logic fifo_read;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic read_issued;
  logic read_second;

  logic out_valid;
  logic out_second;
  logic [63:0] out_data;
  logic skid_valid;
  logic skid_second;
  logic [63:0] skid_data;
  logic out_free;
  logic transfer;
  logic [1:0] held;
  logic read_if_held;
  logic read_if_sent;
  logic can_send;
  logic read_if_ready;
  logic [6:0] read_pointer_step;
  logic [6:0] read_pointer_next;
  logic out_free_if_ready;
  logic out_enable_if_ready;
  logic out_enable_if_held;
  logic skid_enable_if_ready;
  logic skid_enable_if_held;
  logic out_enable;
  logic skid_enable;
  logic out_clk;
  logic skid_clk;

  // Up stations
  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid <= 4'b0000;
    end
    else begin
      station_valid <= up_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_station
    logic station_enable;
    logic [31:0] station_register;

    assign station_enable = up_valid[lane] | reset;

    msr_clock_gate u_gate (
      .clk         (clk),
      .enable      (station_enable),
      .test_enable (scan_en),
      .gated_clk   (station_clk[lane])
    );

    always_ff @(posedge station_clk[lane]) begin
      station_register <= up_event[32*lane +: 32];
    end

    assign station_event[lane] = station_register;
  end

  // Merge queue places
  assign merge_pop = fifo_write ? ((merge_count >= 4'd2) ? 2'd2 : 2'd1) : 2'd0;
  assign merge_free = 4'd8 - merge_count + {2'd0, merge_pop};

  always_comb begin
    rank[0] = 3'd0;
    for (int lane = 1; lane < 4; lane++) begin
      rank[lane] = rank[lane-1] + {2'd0, station_valid[lane-1]};
    end
    arrival_count = rank[3] + {2'd0, station_valid[3]};
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      keep[lane] = station_valid[lane] & ({1'b0, rank[lane]} < merge_free);
    end
  end

  assign kept_count = (merge_free < {1'b0, arrival_count}) ? merge_free[2:0] : arrival_count;

  // Merge queue entries
  always_comb begin
    for (int place = 0; place < 8; place++) begin
      merge_write[place] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (keep[lane] && (merge_tail + rank[lane] == 3'(place))) begin
          merge_write[place] = 1'b1;
        end
      end
    end
  end

  for (genvar place = 0; place < 8; place++) begin : g_merge
    logic entry_enable;
    logic [31:0] entry_next;
    logic [31:0] entry_register;

    assign entry_enable = merge_write[place] | reset;

    msr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (merge_clk[place])
    );

    always_comb begin
      entry_next = station_event[0];
      for (int lane = 1; lane < 4; lane++) begin
        if (station_valid[lane] && (merge_tail + rank[lane] == 3'(place))) begin
          entry_next = station_event[lane];
        end
      end
    end

    always_ff @(posedge merge_clk[place]) begin
      entry_register <= entry_next;
    end

    assign merge_event[place] = entry_register;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_head <= '0;
      merge_tail <= '0;
      merge_count <= '0;
    end
    else begin
      merge_head <= merge_head + {1'b0, merge_pop};
      merge_tail <= merge_tail + kept_count;
      merge_count <= merge_count + {1'b0, kept_count} - {2'd0, merge_pop};
    end
  end

  // FIFO write, one word a cycle
  // The pointers carry a wrap bit, so the buffer is full when only that bit differs. The room
  // flag is registered and ignores a read at the same edge, which keeps the read side out of the
  // merge queue's paths at the cost of one place while the buffer is full.
  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_write = (merge_count != 4'd0) & fifo_room;
  assign write_pointer_next = write_pointer + {6'd0, fifo_write};
  assign write_data[31:0] = merge_event[merge_head];
  assign write_data[63:32] = merge_event[merge_head + 3'd1];

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      second_valid[write_pointer[5:0]] <= merge_count >= 4'd2;
    end
  end

  msr_parent_buffer u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (fifo_write),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data),
    .read_enable   (read_if_ready),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  // FIFO read, limited to the free output places
  // parent_out_ready arrives late. Everything that it decides is built from registers for both
  // of its values, and the ready input is only the select of the last mux before each register,
  // and clock gate enable.
  assign can_send = out_valid & port_enable;
  assign transfer = can_send & parent_out_ready;
  assign held = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, read_issued};
  assign read_if_held = !fifo_empty & (held < 2'd2);
  assign read_if_sent = !fifo_empty & (held < 2'd3);
  assign read_if_ready = can_send ? read_if_sent : read_if_held;
  assign fifo_read = parent_out_ready ? read_if_ready : read_if_held;

  // The buffer is read whenever a ready input would let the read be taken, so that the ready
  // input reaches no pin of the macro. A read that is not taken leaves the pointer where it is,
  // and the same word is read again; the output and skid registers load the buffer's word only
  // in the cycle after a read that was taken.
  assign read_pointer_step = read_pointer + 7'd1;
  assign read_pointer_next = parent_out_ready ? (read_if_ready ? read_pointer_step : read_pointer)
                                              : (read_if_held ? read_pointer_step : read_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_room <= 1'b0;
      read_issued <= 1'b0;
      read_second <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      fifo_room <= (write_pointer_next != {!read_pointer[6], read_pointer[5:0]});
      read_issued <= fifo_read;
      read_second <= fifo_read & second_valid[read_pointer[5:0]];
    end
  end

  // Output and skid registers
  // The output register is free when empty, or when its word leaves in this cycle.
  assign out_free_if_ready = !out_valid | port_enable;
  assign out_free = parent_out_ready ? out_free_if_ready : !out_valid;
  assign out_enable_if_ready = out_free_if_ready & (skid_valid | read_issued);
  assign out_enable_if_held = !out_valid & (skid_valid | read_issued);
  assign skid_enable_if_ready = read_issued & (skid_valid | !out_free_if_ready);
  assign skid_enable_if_held = read_issued & (skid_valid | out_valid);
  assign out_enable = (parent_out_ready ? out_enable_if_ready : out_enable_if_held) | reset;
  assign skid_enable = (parent_out_ready ? skid_enable_if_ready : skid_enable_if_held) | reset;

  msr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  msr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_second <= skid_second;
    end
    else begin
      out_data <= read_data;
      out_second <= read_second;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
    skid_second <= read_second;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (out_free) begin
        out_valid <= skid_valid | read_issued;
        skid_valid <= skid_valid & read_issued;
      end
      else begin
        skid_valid <= skid_valid | read_issued;
      end
    end
  end

  assign parent_out_valid[0] = out_valid & port_enable;
  assign parent_out_valid[1] = out_valid & out_second & port_enable;
  assign parent_out_data = out_data;

  // Counts, registered to keep the ready input and the merge decision off the counter adders
  always_ff @(posedge clk) begin
    if (reset) begin
      parent_out_count <= 3'd0;
      up_drop_count <= 3'd0;
    end
    else begin
      parent_out_count <= {1'b0, transfer & out_second, transfer & !out_second};
      up_drop_count <= arrival_count - kept_count;
    end
  end

  // Transmit buffer ports
  // The buffer is read whenever a ready input would let the read be taken, so a read beside a
  // write must never be at the write address (design review of release 1.3, R6).
  tx_same_address: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(read_if_ready && fifo_write && read_pointer[5:0] == write_pointer[5:0]))
    else $error("ASSERTION FAILED tx_same_address: read and write at address %0d",
                $sampled(write_pointer[5:0]));

endmodule

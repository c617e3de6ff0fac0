// The queue takes the copies of all four lane result registers in one cycle, in lane order, and
// sends one event a cycle from its output register. When fewer places are free than copies
// arrive, the lower lanes' copies are kept and the rest are dropped and counted. The entries form
// a ring with one-hot pointers behind the output register, and a copy that finds the queue empty
// goes straight into the output register.

module msr_egress_queue #(
  parameter int EGRESS_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_enable,
  input  logic         scan_en,

  // Copies from the four lane result registers
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_event,

  // Child link out
  output logic         child_out_valid,
  output logic [31:0]  child_out_data,
  input  logic         child_out_ready,

  // Counter increment
  output logic [2:0]   drop_count
);

  localparam int HOLD = 0;
  localparam int SEND = 1;

  // Queue state
  // filled is the occupancy of output register and ring as a thermometer code, so bit 0 is the
  // output register valid and bit 1 says the ring holds an event.
  logic [EGRESS_DEPTH:0]   filled;
  logic [EGRESS_DEPTH-1:0] write_pointer;
  logic [EGRESS_DEPTH-1:0] read_pointer;
  logic [31:0]             entry [EGRESS_DEPTH];

  logic                    out_valid;
  logic                    ring_empty;
  logic                    transfer;
  logic [1:0]              lower_copies [4];
  logic [3:0]              rank [4];
  logic [2:0]              copies;
  logic [4:1]              arriving;
  logic [EGRESS_DEPTH-1:0] rotated [5];
  logic [31:0]             ring_head;
  logic [3:0]              first_lane;
  logic [31:0]             first_copy;

  // Next state for a cycle without (HOLD) and with (SEND) an output transfer
  logic                    bypass [2];
  logic [3:0]              free_above [2];
  logic [4:0]              free_exactly [2];
  logic [4:1]              kept [2];
  logic [4:1]              ring_writes [2];
  logic [4:1]              dropped [2];
  logic [2:0]              drop_total [2];
  logic [EGRESS_DEPTH:0]   base [2];
  logic [EGRESS_DEPTH:0]   filled_next [2];
  logic [EGRESS_DEPTH-1:0] write_pointer_next [2];
  logic [EGRESS_DEPTH-1:0] place [2][4];
  logic [3:0]              rank_place [2][EGRESS_DEPTH];
  logic [3:0]              select [2][EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_write [2];
  logic                    out_load [2];

  logic [3:0]              entry_select [EGRESS_DEPTH];
  logic [31:0]             entry_data [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_enable;
  logic                    out_enable;
  logic                    out_clock;

  assign out_valid = filled[0];
  assign ring_empty = !filled[1];

  // Output handshake
  // child_out_ready arrives late, so every next-state term is built for both outcomes and the
  // transfer only picks one at the end.
  assign child_out_valid = out_valid & port_enable;
  assign transfer = out_valid & port_enable & child_out_ready;

  // Rank of each copy among this cycle's copies
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lower_copies[lane] = '0;
      for (int m = 0; m < lane; m++) begin
        lower_copies[lane] = lower_copies[lane] + 2'(lane_valid[m]);
      end
      rank[lane] = 4'b0001 << lower_copies[lane];
    end
  end

  // Number of copies as a thermometer code
  assign copies = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);

  always_comb begin
    for (int m = 1; m < 5; m++) begin
      arriving[m] = copies >= 3'(m);
    end
  end

  // Ring pointer rotations
  always_comb begin
    for (int shift = 0; shift < 5; shift++) begin
      for (int j = 0; j < EGRESS_DEPTH; j++) begin
        rotated[shift][j] = write_pointer[(j - shift + EGRESS_DEPTH) % EGRESS_DEPTH];
      end
    end
  end

  // Both outcomes
  // A transfer frees the output register, so it shifts the free places by one and lets the ring
  // head move up. A copy bypasses the ring only while the ring is empty and the output register
  // is free.
  assign bypass[HOLD] = !out_valid;
  assign bypass[SEND] = ring_empty;
  assign base[HOLD] = filled;
  assign base[SEND] = {1'b0, filled[EGRESS_DEPTH:1]};
  assign out_load[HOLD] = !out_valid & |lane_valid;
  assign out_load[SEND] = filled[1] | |lane_valid;

  always_comb begin
    for (int h = 0; h < 2; h++) begin

      // Free places, kept and dropped copies
      // All counts here are thermometer codes, kept[m] meaning at least m copies are kept.
      for (int k = 0; k < 4; k++) begin
        free_above[h][k] = !base[h][EGRESS_DEPTH - k];
      end
      free_exactly[h][0] = !free_above[h][0];
      for (int k = 1; k < 4; k++) begin
        free_exactly[h][k] = free_above[h][k-1] & !free_above[h][k];
      end
      free_exactly[h][4] = free_above[h][3];
      for (int m = 1; m < 5; m++) begin
        kept[h][m] = arriving[m] & free_above[h][m-1];
        dropped[h][m] = 1'b0;
        for (int free = 0; free + m < 5; free++) begin
          dropped[h][m] = dropped[h][m] | (free_exactly[h][free] & arriving[free + m]);
        end
      end
      drop_total[h][2] = dropped[h][4];
      drop_total[h][1] = dropped[h][2] & !dropped[h][4];
      drop_total[h][0] = (dropped[h][1] & !dropped[h][2]) | (dropped[h][3] & !dropped[h][4]);

      // Ring writes
      // In a bypass the first copy goes to the output register and the ring takes one fewer.
      for (int m = 1; m < 4; m++) begin
        ring_writes[h][m] = bypass[h] ? kept[h][m+1] : kept[h][m];
      end
      ring_writes[h][4] = !bypass[h] & kept[h][4];

      // Occupancy
      filled_next[h] = base[h];
      for (int m = 1; m < 5; m++) begin
        if (arriving[m]) begin
          filled_next[h] = (base[h] << m) | (EGRESS_DEPTH + 1)'((1 << m) - 1);
        end
      end

      // Write pointer
      write_pointer_next[h] = rotated[0];
      for (int m = 1; m < 5; m++) begin
        if (ring_writes[h][m]) begin
          write_pointer_next[h] = rotated[m];
        end
      end

      // Entries written, from the write pointer on
      entry_write[h] = '0;
      for (int m = 1; m < 5; m++) begin
        entry_write[h] = entry_write[h] | ({EGRESS_DEPTH{ring_writes[h][m]}} & rotated[m-1]);
      end

      // Ring places by rank
      // In a bypass the copy of rank 0 goes to the output register, so rank r takes place r-1.
      place[h][0] = bypass[h] ? '0 : rotated[0];
      for (int r = 1; r < 4; r++) begin
        place[h][r] = bypass[h] ? rotated[r-1] : rotated[r];
      end
      for (int j = 0; j < EGRESS_DEPTH; j++) begin
        for (int r = 0; r < 4; r++) begin
          rank_place[h][j][r] = place[h][r][j];
        end
        for (int lane = 0; lane < 4; lane++) begin
          select[h][j][lane] = lane_valid[lane] & |(rank[lane] & rank_place[h][j]);
        end
      end
    end
  end

  // Entry writes
  always_comb begin
    for (int j = 0; j < EGRESS_DEPTH; j++) begin
      entry_select[j] = transfer ? select[SEND][j] : select[HOLD][j];
      entry_enable[j] = transfer ? entry_write[SEND][j] : entry_write[HOLD][j];
      entry_data[j] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        entry_data[j] = entry_data[j] | ({32{entry_select[j][lane]}} & lane_event[32*lane +: 32]);
      end
    end
  end

  // Entry registers
  for (genvar j = 0; j < EGRESS_DEPTH; j++) begin : g_entry
    logic        entry_clock;
    logic [31:0] stored;

    msr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_data[j];
    end

    assign entry[j] = stored;
  end

  // Ring head
  always_comb begin
    ring_head = '0;
    for (int j = 0; j < EGRESS_DEPTH; j++) begin
      ring_head = ring_head | ({32{read_pointer[j]}} & entry[j]);
    end
  end

  // First copy of this cycle
  assign first_lane[0] = lane_valid[0];
  assign first_lane[1] = lane_valid[1] & !lane_valid[0];
  assign first_lane[2] = lane_valid[2] & !(|lane_valid[1:0]);
  assign first_lane[3] = lane_valid[3] & !(|lane_valid[2:0]);

  always_comb begin
    first_copy = '0;
    for (int lane = 0; lane < 4; lane++) begin
      first_copy = first_copy | ({32{first_lane[lane]}} & lane_event[32*lane +: 32]);
    end
  end

  // Output register
  // The data select uses the registered ring_empty only, so the transfer reaches the clock gate
  // enable and not the 32-bit multiplexer.
  assign out_enable = transfer ? out_load[SEND] : out_load[HOLD];

  msr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    child_out_data <= ring_empty ? first_copy : ring_head;
  end

  // State registers
  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
      write_pointer <= EGRESS_DEPTH'(1);
      read_pointer <= EGRESS_DEPTH'(1);
      drop_count <= '0;
    end
    else begin
      filled <= transfer ? filled_next[SEND] : filled_next[HOLD];
      write_pointer <= transfer ? write_pointer_next[SEND] : write_pointer_next[HOLD];
      if (transfer & filled[1]) begin
        read_pointer <= {read_pointer[EGRESS_DEPTH-2:0], read_pointer[EGRESS_DEPTH-1]};
      end
      drop_count <= transfer ? drop_total[SEND] : drop_total[HOLD];
    end
  end

  // Thermometer code
  for (genvar i = 1; i <= EGRESS_DEPTH; i++) begin : g_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) filled[i] |-> filled[i-1]);
  end

endmodule

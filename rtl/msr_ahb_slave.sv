// AHB-Lite slave for table writes and counter reads, with its crossings into the clk domain
//
// The hclk side decodes each access, answers illegal ones and any access during a main reset with
// ERROR, and passes legal ones to the clk side by a four-phase request and acknowledge handshake
// whose data is held in registers without reset. On the clk side a table write waits for the west
// scheduler, and a counter read selects one counter through the slices' select and read
// registers and the collector register. The data phase ends once the acknowledge has come back.

module msr_ahb_slave (
  // Fabric side
  input  logic         hclk,
  input  logic         hclk_early_enable,
  input  logic         hclk_reset,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic         ahb_active,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Main side
  input  logic         clk,
  input  logic         reset,

  // Table write to the scheduler
  output logic         table_request,
  output logic [9:0]   table_tag,
  output logic [31:0]  table_entry,
  input  logic         table_accept,

  // Counter read
  output logic [3:0]   counter_select,
  input  logic [159:0] counter_read_data
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_WAIT = 3'd1;
  localparam logic [2:0] STATE_WRITE = 3'd2;
  localparam logic [2:0] STATE_READ = 3'd3;
  localparam logic [2:0] STATE_ERROR = 3'd4;
  localparam logic [2:0] STATE_ERROR_END = 3'd5;

  // Fabric side signals
  logic main_in_reset;
  logic cross_reset_fabric;
  logic new_access;
  logic table_legal;
  logic counter_legal;
  logic access_table;
  logic access_counter;
  logic [9:0] access_index;
  logic [2:0] state;
  logic ready_q;
  logic response_q;
  logic [31:0] read_data_q;
  logic write_request;
  logic read_request;
  logic [1:0] acknowledge_sync;
  logic acknowledge_idle;
  logic start;
  logic held_enable;
  logic held_clk;
  logic [9:0] held_index;
  logic [31:0] held_entry;

  // Main side signals
  logic fabric_in_reset;
  logic cross_reset_main;
  logic [1:0] request_sync;
  logic write_acknowledge;
  logic read_acknowledge;
  logic read_start;
  logic [3:0] read_stage;
  logic [2:0] slice_select;
  logic [2:0] slice_select_q;
  logic [3:0] local_select;
  logic [5:0] counter_index;
  logic collector_enable;
  logic collector_clk;
  logic [31:0] collector_data;
  logic [31:0] slice_data;

  // Reset crossings. These synchronizers are never reset themselves, because a clear by the local
  // reset would hide the other domain's reset for two cycles after the local one ends.
  msr_sync #(.STAGES(2), .WIDTH(1)) u_main_reset_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (reset),
    .data_out (main_in_reset)
  );

  msr_sync #(.STAGES(2), .WIDTH(1)) u_fabric_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (hclk_reset),
    .data_out (fabric_in_reset)
  );

  assign cross_reset_fabric = hclk_reset | main_in_reset;
  assign cross_reset_main = reset | fabric_in_reset;

  // Address decode
  assign new_access = ahb_hready & ahb_hsel & ahb_active;
  assign table_legal = (ahb_haddr[15:12] == 4'h0) & ahb_hwrite & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign counter_legal = (ahb_haddr[15:12] == 4'h1) & !ahb_hwrite & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:2] < 10'd56);

  // Address phase registers. They have no reset because the access whose address phase ends at
  // the first edge after hresetn rises must be kept while the synchronous reset is still high.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      access_table <= table_legal;
      access_counter <= counter_legal;
      access_index <= ahb_haddr[11:2];
    end
  end

  // Response state
  assign acknowledge_idle = (acknowledge_sync == 2'b00);
  assign start = (state == STATE_WAIT) & !hclk_reset & !main_in_reset & (access_table | access_counter) & acknowledge_idle;

  // The bus holds ahb_hready high while hresetn is low, which returns this state to idle, so it
  // needs no reset of its own.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      read_data_q <= '0;
      if (new_access & !hclk_reset & (main_in_reset | !(table_legal | counter_legal))) begin
        state <= STATE_ERROR;
        ready_q <= 1'b0;
        response_q <= 1'b1;
      end
      else if (new_access) begin
        state <= STATE_WAIT;
        ready_q <= 1'b0;
        response_q <= 1'b0;
      end
      else begin
        state <= STATE_IDLE;
        ready_q <= 1'b1;
        response_q <= 1'b0;
      end
    end
    else begin
      case (state)
        STATE_WAIT: begin
          if (!hclk_reset & (main_in_reset | !(access_table | access_counter))) begin
            state <= STATE_ERROR;
            response_q <= 1'b1;
          end
          else if (start & access_table) begin
            state <= STATE_WRITE;
          end
          else if (start) begin
            state <= STATE_READ;
          end
        end
        STATE_WRITE: begin
          if (main_in_reset) begin
            state <= STATE_ERROR;
            response_q <= 1'b1;
          end
          else if (acknowledge_sync[0]) begin
            state <= STATE_IDLE;
            ready_q <= 1'b1;
          end
        end
        STATE_READ: begin
          if (main_in_reset) begin
            state <= STATE_ERROR;
            response_q <= 1'b1;
          end
          else if (acknowledge_sync[1]) begin
            state <= STATE_IDLE;
            ready_q <= 1'b1;
            read_data_q <= collector_data;
          end
        end
        STATE_ERROR: begin
          state <= STATE_ERROR_END;
          ready_q <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // AHB-Lite asks for HREADYOUT high and OKAY while hresetn is low. The outputs take the first
  // flop of the reset synchronizer, not port_enable, because the access captured at the first edge
  // after the release must already see its wait state in the next cycle.
  assign ahb_hreadyout = ready_q | !hclk_early_enable;
  assign ahb_hresp = response_q & hclk_early_enable;
  assign ahb_hrdata = read_data_q & {32{hclk_early_enable}};

  // Requests
  always_ff @(posedge hclk) begin
    if (cross_reset_fabric) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
    end
    else begin
      if (start & access_table) begin
        write_request <= 1'b1;
      end
      else if (acknowledge_sync[0]) begin
        write_request <= 1'b0;
      end
      if (start & !access_table) begin
        read_request <= 1'b1;
      end
      else if (acknowledge_sync[1]) begin
        read_request <= 1'b0;
      end
    end
  end

  // Held request data. Its clock gate leaves reset out of the enable, so that a reset of
  // either domain never changes a table write that the main side may still be taking.
  assign held_enable = start;

  msr_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= access_index;
    held_entry <= ahb_hwdata;
  end

  msr_sync #(.STAGES(2), .WIDTH(2)) u_acknowledge_sync (
    .clk      (hclk),
    .reset    (cross_reset_fabric),
    .data_in  ({read_acknowledge, write_acknowledge}),
    .data_out (acknowledge_sync)
  );

  // Main side of the crossings
  msr_sync #(.STAGES(2), .WIDTH(2)) u_request_sync (
    .clk      (clk),
    .reset    (cross_reset_main),
    .data_in  ({read_request, write_request}),
    .data_out (request_sync)
  );

  assign table_request = request_sync[0] & !write_acknowledge;
  assign table_tag = held_index;
  assign table_entry = held_entry;

  assign read_start = request_sync[1] & !read_acknowledge & (read_stage == 4'b0000);

  always_ff @(posedge clk) begin
    if (cross_reset_main) begin
      write_acknowledge <= 1'b0;
      read_acknowledge <= 1'b0;
      read_stage <= 4'b0000;
    end
    else begin
      if (table_accept) begin
        write_acknowledge <= 1'b1;
      end
      else if (!request_sync[0]) begin
        write_acknowledge <= 1'b0;
      end
      if (read_stage[3]) begin
        read_acknowledge <= 1'b1;
      end
      else if (!request_sync[1]) begin
        read_acknowledge <= 1'b0;
      end
      read_stage <= {read_stage[2:0], read_start};
    end
  end

  // Counter index to slice and local select
  assign counter_index = held_index[5:0];

  always_comb begin
    if (counter_index[5:4] != 2'b11) begin
      slice_select = {1'b0, counter_index[2:1]};
      local_select = {counter_index[5:4], counter_index[3], counter_index[0]};
    end
    else if (!counter_index[2]) begin
      slice_select = 3'd4;
      local_select = {2'b00, counter_index[1:0]};
    end
    else begin
      slice_select = {1'b0, counter_index[1:0]};
      local_select = 4'd12;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_select <= '0;
      slice_select_q <= '0;
    end
    else if (read_start) begin
      counter_select <= local_select;
      slice_select_q <= slice_select;
    end
  end

  // Collector
  always_comb begin
    case (slice_select_q)
      3'd0: slice_data = counter_read_data[31:0];
      3'd1: slice_data = counter_read_data[63:32];
      3'd2: slice_data = counter_read_data[95:64];
      3'd3: slice_data = counter_read_data[127:96];
      default: slice_data = counter_read_data[159:128];
    endcase
  end

  assign collector_enable = read_stage[2];

  msr_clock_gate u_collector_gate (
    .clk         (clk),
    .enable      (collector_enable),
    .test_enable (scan_en),
    .gated_clk   (collector_clk)
  );

  always_ff @(posedge collector_clk) begin
    collector_data <= slice_data;
  end

endmodule

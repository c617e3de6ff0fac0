// Cormorant-MSR multicast spike router
//
// Four lookup lanes each serve four children and a share of the parent link, look every event up
// in their own copy of the connectivity table and drive a result bus to all sixteen egress queues.
// The west column holds the parent receive and transmit paths, the AHB-Lite slave with its clock
// crossings, and the scheduler that interleaves parent dispatch with table writes.

module msr #(
  parameter int EGRESS_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Child links
  input  logic [15:0]  child_in_valid,
  input  logic [511:0] child_in_data,
  output logic [15:0]  child_in_ready,
  output logic [15:0]  child_out_valid,
  output logic [511:0] child_out_data,
  input  logic [15:0]  child_out_ready,

  // Parent link
  input  logic [1:0]   parent_in_valid,
  input  logic [63:0]  parent_in_data,
  output logic         parent_in_ready,
  output logic [1:0]   parent_out_valid,
  output logic [63:0]  parent_out_data,
  input  logic         parent_out_ready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [15:0]  ahb_haddr,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // The slave ignores burst, protection and lock, and tells only NONSEQ and SEQ from IDLE and
  // BUSY. The scan inputs are connected when the chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan
  input  logic         scan_en,
  output logic [15:0]  scan_out
);

  logic main_port_enable;
  logic main_reset;
  logic fabric_early_enable;
  logic fabric_reset;

  // Only the fabric domain uses the early enable, and only the main domain the port enable
  /* verilator lint_off UNUSEDSIGNAL */
  logic main_early_enable;
  logic fabric_port_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0] lane_child_valid;
  logic [511:0] lane_child_data;
  logic [15:0] lane_child_ready;
  logic [15:0] lane_child_accepted;
  logic [15:0] lane_child_parity;
  logic [63:0] result_masks;
  logic [127:0] result_events;
  logic [63:0] egress_valid;
  logic [3:0] up_valid;
  logic [127:0] up_event;
  logic [3:0] check_fail;
  logic [47:0] drop_count;

  logic [3:0] slot_valid;
  logic [127:0] slot_event;
  logic write_strobe;
  logic [9:0] write_tag;
  logic [31:0] write_entry;
  logic table_request;
  logic [9:0] table_tag;
  logic [31:0] table_entry;
  logic table_accept;

  logic [2:0] parent_in_count;
  logic [2:0] parent_parity_count;
  logic [2:0] up_drop_count;
  logic [2:0] parent_out_count;
  logic [3:0] counter_select;
  logic [159:0] counter_read_data;

  assign scan_out = '0;

  // Resets
  msr_reset_sync u_main_reset (
    .clk               (clk),
    .reset_n           (rst_n),
    .early_port_enable (main_early_enable),
    .port_enable       (main_port_enable),
    .reset             (main_reset)
  );

  msr_reset_sync u_fabric_reset (
    .clk               (hclk),
    .reset_n           (hresetn),
    .early_port_enable (fabric_early_enable),
    .port_enable       (fabric_port_enable),
    .reset             (fabric_reset)
  );

  // Children to lane ports: lane L serves children 2L, 2L+1, 8+2L and 9+2L as local ports 0 to 3
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_ports
    for (genvar port = 0; port < 4; port++) begin : g_port
      localparam int CHILD = 8 * (port / 2) + 2 * lane + (port % 2);

      assign lane_child_valid[4*lane+port] = child_in_valid[CHILD];
      assign lane_child_data[32*(4*lane+port) +: 32] = child_in_data[32*CHILD +: 32];
      assign child_in_ready[CHILD] = lane_child_ready[4*lane+port];
    end
  end

  // Lanes
  msr_lane u_lane [3:0] (
    .clk                (clk),
    .reset              (main_reset),
    .port_enable        (main_port_enable),
    .scan_en            (scan_en),
    .lane_number        (8'b11_10_01_00),
    .child_in_valid     (lane_child_valid),
    .child_in_data      (lane_child_data),
    .child_in_ready     (lane_child_ready),
    .slot_valid         (slot_valid),
    .slot_event         (slot_event),
    .write_strobe       (write_strobe),
    .write_tag          (write_tag),
    .write_entry        (write_entry),
    .result_mask        (result_masks),
    .result_event       (result_events),
    .up_valid           (up_valid),
    .up_event           (up_event),
    .child_accepted     (lane_child_accepted),
    .child_parity_error (lane_child_parity),
    .check_fail         (check_fail)
  );

  // Lane result masks to the egress queues
  for (genvar child = 0; child < 16; child++) begin : g_egress_valid
    assign egress_valid[4*child +: 4] = {result_masks[48+child], result_masks[32+child], result_masks[16+child], result_masks[child]};
  end

  // Egress queues
  msr_egress_queue #(.EGRESS_DEPTH(EGRESS_DEPTH)) u_egress [15:0] (
    .clk             (clk),
    .reset           (main_reset),
    .port_enable     (main_port_enable),
    .scan_en         (scan_en),
    .lane_valid      (egress_valid),
    .lane_event      (result_events),
    .child_out_valid (child_out_valid),
    .child_out_data  (child_out_data),
    .child_out_ready (child_out_ready),
    .drop_count      (drop_count)
  );

  // Counters. Slices 0 to 3 keep their local ports' CHILD_IN, CHILD_DROP and CHILD_PARITY, then
  // CHECK_FAIL. Slice 4 is the west column with PARENT_IN, PARENT_PARITY, UP_DROP and PARENT_OUT.
  for (genvar slice = 0; slice < 5; slice++) begin : u_counters
    localparam int COUNT = (slice < 4) ? 13 : 4;
    localparam int SELECT_WIDTH = (slice < 4) ? 4 : 2;

    logic [3*COUNT-1:0] increment;

    if (slice < 4) begin : g_slice
      for (genvar port = 0; port < 4; port++) begin : g_port
        localparam int CHILD = 8 * (port / 2) + 2 * slice + (port % 2);

        assign increment[3*port +: 3] = {2'b00, lane_child_accepted[4*slice+port]};
        assign increment[3*(4+port) +: 3] = drop_count[3*CHILD +: 3];
        assign increment[3*(8+port) +: 3] = {2'b00, lane_child_parity[4*slice+port]};
      end

      assign increment[38:36] = {2'b00, check_fail[slice]};
    end
    else begin : g_west
      assign increment = {parent_out_count, up_drop_count, parent_parity_count, parent_in_count};
    end

    msr_counters #(.COUNT(COUNT), .SELECT_WIDTH(SELECT_WIDTH)) u_core (
      .clk         (clk),
      .reset       (main_reset),
      .scan_en     (scan_en),
      .increment   (increment),
      .read_select (counter_select[SELECT_WIDTH-1:0]),
      .read_data   (counter_read_data[32*slice +: 32])
    );
  end

  // Parent receive and scheduler
  msr_parent_rx u_parent_rx (
    .clk                 (clk),
    .reset               (main_reset),
    .port_enable         (main_port_enable),
    .scan_en             (scan_en),
    .parent_in_valid     (parent_in_valid),
    .parent_in_data      (parent_in_data),
    .parent_in_ready     (parent_in_ready),
    .slot_valid          (slot_valid),
    .slot_event          (slot_event),
    .table_request       (table_request),
    .table_tag           (table_tag),
    .table_entry         (table_entry),
    .table_accept        (table_accept),
    .write_strobe        (write_strobe),
    .write_tag           (write_tag),
    .write_entry         (write_entry),
    .parent_in_count     (parent_in_count),
    .parent_parity_count (parent_parity_count)
  );

  // Parent transmit
  msr_parent_tx u_parent_tx (
    .clk              (clk),
    .reset            (main_reset),
    .port_enable      (main_port_enable),
    .scan_en          (scan_en),
    .up_valid         (up_valid),
    .up_event         (up_event),
    .parent_out_valid (parent_out_valid),
    .parent_out_data  (parent_out_data),
    .parent_out_ready (parent_out_ready),
    .up_drop_count    (up_drop_count),
    .parent_out_count (parent_out_count)
  );

  // AHB-Lite slave and crossings
  msr_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hclk_early_enable (fabric_early_enable),
    .hclk_reset        (fabric_reset),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_active        (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .clk               (clk),
    .reset             (main_reset),
    .table_request     (table_request),
    .table_tag         (table_tag),
    .table_entry       (table_entry),
    .table_accept      (table_accept),
    .counter_select    (counter_select),
    .counter_read_data (counter_read_data)
  );

endmodule

# Cormorant-MSR, functional mode (ps, fF)

# Main clock
# The layout is closed at the speed grade's 1.1 GHz (909 ps). Sign-off at the specification's
# 1.0 GHz limits reads this file with MSR_CLK_PERIOD set to 1000. Every bound below that is one
# period of clk follows it.
if {[info exists ::env(MSR_CLK_PERIOD)]} {
    set clk_period $::env(MSR_CLK_PERIOD)
} else {
    set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
# 500 MHz. The speed grade's power workload runs hclk at twice the main clock's period, and its
# sign-off mode times the layout there with MSR_HCLK_PERIOD (ps) set to match. The bound on the
# crossings into hclk follows it.
if {[info exists ::env(MSR_HCLK_PERIOD)]} {
    set hclk_period $::env(MSR_HCLK_PERIOD)
} else {
    set hclk_period 2000
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable
# Functional mode holds scan_en low. The router's run may leave it free (scan_enable_free
# set to 1) so that the scan hops get hold repair in the same run.
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances take twice the derate.
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram7_256x32 || ref_name == fakeregfile_64x64"]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set main_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

# Child links
set child_inputs [get_ports {child_in_valid* child_in_data* child_out_ready*}]
set child_outputs [get_ports {child_in_ready* child_out_valid* child_out_data*}]
set_input_delay {*}$main_arrival -max 400 $child_inputs
set_input_delay {*}$main_arrival -min 0 $child_inputs
set_output_delay {*}$main_arrival -max 400 $child_outputs
set_output_delay {*}$main_arrival -min 0 $child_outputs

# Parent link
set parent_inputs [get_ports {parent_in_valid* parent_in_data* parent_out_ready}]
set parent_outputs [get_ports {parent_in_ready parent_out_valid* parent_out_data*}]
set_input_delay {*}$main_arrival -max 550 $parent_inputs
set_input_delay {*}$main_arrival -min 0 $parent_inputs
set_output_delay {*}$main_arrival -max 550 $parent_outputs
set_output_delay {*}$main_arrival -min 0 $parent_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hmastlock ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Clock domain crossings
# Table writes and counter reads cross by a request and acknowledge handshake, and the data
# is held stable until the synchronized request has been seen. The clocks have no phase
# relation, so each path between them is bounded by one period of the receiving clock and its
# hold check is cut.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets
# rst_n is asynchronous and reaches only the clear pins of the first two flops of the main
# reset synchronizer. It is bounded by one period of clk and hold is cut. Clear arcs are timed,
# so the bound carries on through those flops to all that they gate.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The AHB-Lite master releases hresetn after a rising hclk edge, as it drives its other signals.
# Its release is therefore timed against hclk with the AHB input budget, as recovery and removal
# at the fabric synchronizer's first two flops. The first of them also holds the AHB outputs
# during reset and must let go at the first edge after the release.
set_input_delay {*}$fabric_arrival -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric_arrival -min 0 [get_ports hresetn]

# Reset paths to the ports
# The link ready and valid outputs are gated by port_enable of the main synchronizer, and the
# AHB outputs by early_port_enable of the fabric one. Both flops clear as soon as their reset
# falls, so these outputs change without a clock edge. The main path is bounded by one period,
# in which the output delay counts, so it gets what a clocked output of the same port gets.
# The hresetn path also counts its input delay, so its bound is one period of hclk plus that
# delay.
set main_enable_pins [get_pins -of_objects [get_cells u_main_reset.port_enable*] -filter "direction == output"]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -through $main_enable_pins \
    -to [get_ports {child_in_ready* child_out_valid* parent_in_ready parent_out_valid*}]
set fabric_enable_pins [get_pins -of_objects [get_cells u_fabric_reset.early_port_enable*] -filter "direction == output"]
set_max_delay [expr {$hclk_period + 1000}] -ignore_clock_latency -from [get_ports hresetn] -through $fabric_enable_pins \
    -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Scan ports
# The chains carry no function in this mode, but the chain heads' scan inputs are still
# timing checks. Both ends are bounded like asynchronous ports, by one period with hold cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# A free scan_en reaches every scan flop and clock gate, so it gets the whole cycle.
if {$scan_enable_free} {
    set_input_delay {*}$main_arrival -max 0 [get_ports scan_en]
    set_input_delay {*}$main_arrival -min 0 [get_ports scan_en]
}

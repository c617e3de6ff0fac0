# Cormorant-MSR, scan shift mode (ps, fF)

# Clocks
# Both clocks come from the tester at 100 MHz and are timed together, with no crossing
# exceptions, so every scan hop between the domains is checked for setup and hold.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test control
# scan_en is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while shifting.
set_case_analysis 1 [get_ports {rst_n hresetn}]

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

# Scan chains
set_input_delay {*}$main_arrival -max 2000 [get_ports scan_in*]
set_input_delay {*}$main_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$main_arrival -max 2000 [get_ports scan_out*]
set_output_delay {*}$main_arrival -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds them while shifting, so they have no clock relation here. They are
# bounded like asynchronous ports, by one period with hold cut.
set functional_inputs [get_ports {child_in_valid* child_in_data* child_out_ready* parent_in_valid* parent_in_data* parent_out_ready
                                  ahb_hsel ahb_hwrite ahb_hmastlock ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set functional_outputs [get_ports {child_in_ready* child_out_valid* child_out_data* parent_in_ready parent_out_valid* parent_out_data*
                                   ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

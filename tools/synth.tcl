# Flat synthesis of msr: gatesyn tools/synth.tcl EGRESS_DEPTH OUT_DIR [SOURCES..]

lassign $argv egress_depth out_dir
set sources [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] ..]]
if {![llength $sources]} {
    set sources [lsort [glob [file join $root rtl *.sv]]]
}
file mkdir $out_dir

set_thread_count 4

# Libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}

# The macros' views are in ns and pF, so they come after the cells, whose units then hold.
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Cells
# DFFHQx4 has no scan twin, and the fractional sizes are barred by the platform as well.
# Scan flops come only from the scan swap in layout.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# The flops are LVT. SLVT is capped at 28% of the cells and the flops alone are a quarter of
# them, and an RVT flop is some 20 ps slower from clock to output at the slow corner.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

# Registers
# The sign-off check of the RTL pairs registers by name, so none is merged, dropped as
# constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# Hierarchy
# Cells keep their module path in the flat netlist, so that the lane regions of the floorplan
# can find a lane's combinational logic as well as its registers.
set_keep_hierarchy -all -across

# Design
read_rtl -top msr -parameter EGRESS_DEPTH=$egress_depth $sources
read_sdc -read_dir /opt/signoff [file join $root constraints msr_func.sdc]

# Port budgets count from the mean clock arrival at the registers once the tree is built, so
# the tree is taken as ideal here. Otherwise inputs would gain its depth and outputs lose it.
set_layout_estimate -figures {latency 0}

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/msr.v
report_results > $out_dir/msr.results.rpt
report_cell_usage -flat > $out_dir/msr.cells.rpt
report_estimate > $out_dir/msr.estimate.rpt
report_checks -path_count 20 > $out_dir/msr.checks.rpt
report_memories > $out_dir/msr.memories.rpt
write_register_record -flat $out_dir/msr.registers.tsv

# Summary for the run table
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
}
set summary [open $out_dir/msr.summary.txt w]
puts $summary "egress_depth $egress_depth"
dict for {name count} $counts {
    puts $summary "$name $count"
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "ideal_wns_ps %.1f" [worst_slack -max]]
close $summary

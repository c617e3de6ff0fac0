# Release 1.6: the request of a table write or counter read rises two hclk edges after the held
# data are loaded. Sourced by flow/eco_read_zero.tcl after the zero read edits, with its procs.
#
# The unused state codes 6 and 7 become the two states between the start edge and the request.
# In the base every register holds in them, so the new next state is written as an override of
# the base's D inputs, with A the slave in state 6 or 7 without ahb_hready:
#   state[2]    W | (D2 & !(A & state[0] & !main_in_reset)), with W = start & !ahb_hready
#   state[1]    D1 & !(A & main_in_reset)
#   state[0]    (D0 & !(A | W)) | (A & !(main_in_reset | (state[0] & access_table)))
#   response_q  D | (A & main_in_reset)
# and the set term of both requests takes the launch, state 7 with the other terms of start, in
# place of start.

# Queries
proc inverse_of {net} {
  foreach iterm [signal_loads $net] {
    if {[regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
      return [output_net [$iterm getInst]]
    }
  }
  error "no inverter of [$net getName]"
}

proc flop {name} {
  return [instance "u_ahb_slave.$name"]
}

# The gate that takes net and drives an input of the gate behind a flop's D pin
proc set_term_pin {net flop_name} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [output_net [$iterm getInst]]
    foreach d_iterm [[pin_net [flop $flop_name] D] getITerms] {
      if {[$d_iterm isOutputSignal]} {
        foreach input [[$d_iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] eq $output} {
            lappend found $iterm
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] gates take [$net getName] into the D input of $flop_name"
  }
  return [lindex $found 0]
}

# Nets of the base
# The state flops give their inverse on QN, and an inverter of each gives the true value. start
# is the enable of the held data clock gate.
set not_state2 [pin_net [flop {state[2]$_DFFE_PP_}] QN]
set not_state1 [pin_net [flop {state[1]$_DFFE_PP_}] QN]
set not_state0 [pin_net [flop {state[0]$_DFFE_PP_}] QN]
set state2 [inverse_of $not_state2]
set state1 [inverse_of $not_state1]
set state0 [inverse_of $not_state0]
set main_running [pin_net [instance {u_ahb_slave.u_main_reset_sync.stage[1]$_DFF_P_}] QN]
set main_in_reset [inverse_of $main_running]
set access_table [inverse_of [pin_net [flop {access_table$_DFFE_PP_}] QN]]
set start [pin_net [instance u_ahb_slave.u_held_gate.u_icg] ENA]
set fabric_running [pin_net [instance {u_fabric_reset.reset$_DFF_P_}] QN]
set acknowledges_low [lmap bit {0 1} {pin_net [instance "u_ahb_slave.u_acknowledge_sync.stage\[1\]\[$bit\]\$_SDFF_PP0_"] QN}]
set start_terms [output_net [decode_gate AND4* [list $main_running $fabric_running {*}$acknowledges_low]]]
set hready [port_buffered ahb_hready]
set not_hready [inverse_of $hready]
puts "ECO: state [$state2 getName] [$state1 getName] [$state0 getName], main reset [$main_in_reset getName],\
  table [$access_table getName], start [$start getName] with [$start_terms getName], hready [$hready getName] [$not_hready getName]"

# Request set terms
set write_set [set_term_pin $start {write_request$_SDFFE_PP0P_}]
set read_set [set_term_pin $start {read_request$_SDFFE_PP0P_}]

# State 6 or 7, state 7 without main reset, and the launch
set not_hold [gate spare_ahb_slave_nand2_2 eco_launch_not_hold A $state2 B $state1]
set held [gate spare_parent_rx_nor2_0 eco_launch_held A $not_hold B $hready]
set not_running_one [gate spare_ahb_slave_nand2_3 eco_launch_not_one A $state0 B $main_running]
set running_seven [gate spare_parent_rx_nor2_1 eco_launch_seven A $not_hold B $not_running_one]
set not_launch [gate spare_ahb_slave_oai22_1 eco_launch_not A1 $running_seven A2 $running_seven \
  B1 $start_terms B2 $start_terms]
set launch [gate spare_ahb_slave_inv_1 eco_launch A $not_launch]

# Both requests rise on the launch
foreach iterm [list $write_set $read_set] {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  connect $inst $pin_name $launch
  puts "ECO: [$inst getName]/$pin_name moves from [$start getName] to [$launch getName]"
}

# Next state
# The OAI22 is a NAND2 with each pair on one net, and the AO22 and AOI22 are used the same way
# where an input needs no partner.
set not_leave [gate spare_ahb_slave_oai22_0 eco_launch_not_leave A1 $running_seven A2 $running_seven \
  B1 $not_hready B2 $not_hready]
set base_state2 [pin_net [flop {state[2]$_DFFE_PP_}] D]
set new_state2 [gate spare_ahb_slave_ao22_1 eco_launch_state2 A1 $base_state2 A2 $not_leave B1 $start B2 $not_hready]
connect [flop {state[2]$_DFFE_PP_}] D $new_state2

set base_state1 [pin_net [flop {state[1]$_DFFE_PP_}] D]
set not_base_state1 [gate spare_ahb_slave_inv_0 eco_launch_not_state1 A $base_state1]
set new_state1 [gate spare_ahb_slave_aoi22_1 eco_launch_state1 A1 $not_base_state1 A2 $not_base_state1 \
  B1 $held B2 $main_in_reset]
connect [flop {state[1]$_DFFE_PP_}] D $new_state1

set base_state0 [pin_net [flop {state[0]$_DFFE_PP_}] D]
set launch_code [gate spare_parent_rx_aoi22_0 eco_launch_code0 A1 $main_in_reset A2 $main_in_reset \
  B1 $state0 B2 $access_table]
set keep_base [gate spare_parent_rx_aoi22_1 eco_launch_keep0 A1 $held A2 $held B1 $start B2 $not_hready]
set new_state0 [gate spare_parent_rx_ao22_1 eco_launch_state0 A1 $base_state0 A2 $keep_base B1 $held B2 $launch_code]
connect [flop {state[0]$_DFFE_PP_}] D $new_state0

set base_response [pin_net [flop {response_q$_DFFE_PP_}] D]
set new_response [gate spare_parent_rx_ao22_0 eco_launch_response A1 $base_response A2 $base_response \
  B1 $held B2 $main_in_reset]
connect [flop {response_q$_DFFE_PP_}] D $new_response

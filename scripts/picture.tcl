# Picture of a placed DEF (macros, lane regions and cell density) or of a routed one (wires on M4 to M7)

foreach lef $::env(MSR_LEFS) {
  read_lef $lef
}
read_def $::env(MSR_DEF)

# Cells are drawn only from about 1200 pixels across, so a density map stands for them
set options {}
if {[info exists ::env(MSR_PICTURE_WIRES)]} {
  foreach layer {M1 M2 M3 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list "Layers/$layer" false]
  }
  lappend options -display_option {Nets/Power false}
  lappend options -display_option {Nets/Ground false}
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list "Layers/$layer" false]
  }
  lappend options -display_option {Misc/Regions true}
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
set width [expr {[info exists ::env(MSR_PICTURE_WIDTH)] ? $::env(MSR_PICTURE_WIDTH) : 900}]
save_image -width $width {*}$options $::env(MSR_PICTURE)

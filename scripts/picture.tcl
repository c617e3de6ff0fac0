# Picture of a placed DEF: macros, lane regions and cell density, without the power grid

foreach lef $::env(MSR_LEFS) {
  read_lef $lef
}
read_def $::env(MSR_DEF)

# Cells are drawn only from about 1200 pixels across, so a density map stands for them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Misc/Regions true}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 900 {*}$options $::env(MSR_PICTURE)

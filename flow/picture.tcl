# ============================================================================
# picture.tcl : layout picture of one stage
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set_thread_count $::env(THREADS)

source flow/platform.tcl
source flow/$design/settings.tcl

array set checkpoint {
  floorplan 1_floorplan
  pdn       2_pdn
  place     3_place
  cts       4_cts
  route     5_route
  final     6_final
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$checkpoint($stage).def

file mkdir runs
set hidden {Nets/Power Nets/Ground Instances/Physical/Welltap Instances/Physical/Endcap}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
save_image -width 900 {*}$options runs/${level}_$stage.png

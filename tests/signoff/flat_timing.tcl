# ============================================================================
# flat_timing.tcl : flat timing and clock skew of one mode and corner
# ============================================================================

set design    $::env(DESIGN)
set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set corner    $::env(CORNER)
set mode      $::env(MODE)
set build     $::env(BUILD)
set_thread_count $::env(THREADS)

source flow/platform.tcl
source flow/$design/settings.tcl

set sector_count 8
set tag          [string tolower $corner_tag($corner)]
set partition_skew_limit 60.0

# The partition alone is timed by sign-off: there only its skew is judged.
set checks_asked {timing skew}
if {[info exists ::env(FLAT_CHECKS)]} {
  set checks_asked $::env(FLAT_CHECKS)
}
set level_skew_limit     120.0

proc fail {message} {
  global mode corner
  puts "RESULT flat_timing $mode $corner FAIL $message"
  puts "RESULT clock_skew $mode $corner FAIL $message"
  exit 1
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# Every file comes from the levels' hand-off folders, so that the views
# handed over are the ones timed here. An ECO level's views carry its own
# name, and the design's settings apply.
set handoff        $build/handoff
set sector_netlist $handoff/pce_sector/pce_sector.v
set sector_spef    $handoff/pce_sector/pce_sector_$tag.spef
set constraints    $handoff/$level/${level}_$mode.sdc
set inputs [list $sector_netlist $sector_spef $constraints]
if {$design eq "pce_top"} {
  set top_netlist $handoff/$level/$level.v
  set top_spef    $handoff/$level/${level}_$tag.spef
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# The partition's own Liberty view is never read, so that every
# u_sector copy links to its routed netlist.
define_corners $corner
set bank_libs [lsearch -all -inline $macro_libs($corner) *fakeram*]
if {$design eq "pce_top"} {
  source flow/pce_sector/settings.tcl
  set bank_libs $macro_libs($corner)
}
foreach lib [concat [kit_liberty $corner] $bank_libs] {
  read_liberty -corner $corner $lib
}
read_verilog $sector_netlist
if {$design eq "pce_top"} {
  read_verilog $top_netlist
}
link_design $design

if {$design eq "pce_top"} {
  set parasitics [list {} $top_spef]
  for {set i 0} {$i < $sector_count} {incr i} {
    lappend parasitics u_sector$i $sector_spef
  }
} else {
  set parasitics [list {} $sector_spef]
}
foreach {path file} $parasitics {
  set options [expr {$path eq {} ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $file} message]} {
    fail "parasitics $file $options: $message"
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The hand-off constraints are stand-alone: their reference pins were
# resolved on the level's own tree when they were written.
if {[catch {read_sdc $constraints} message]} {
  fail "constraints: $message"
}

# The top's constraints never see the bank macros, which sit inside the
# partitions. They get the partition's own derate here, twice the cells'
# because the macro has a typical view only.
if {$design eq "pce_top"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$bank_master]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$bank_master]
}

# Drivers without parasitics
# Where the levels' parasitics do not join at the partition pins, the
# partially annotated count rises. It is reported, not judged.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation not reported"
}
puts "FIGURE flat_unannotated_drivers_${mode}_$corner $unannotated ($partial partially)"

# A case file changes the timing on purpose, to show that the checks fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ============================================================================
# Slack
# ============================================================================

# Setup at the slow corner, hold at both
set failures 0
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
if {"timing" ni $checks_asked} {
  set checks {}
}
foreach check $checks {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set slack [sta::worst_slack_cmd $check]
  if {![string is double -strict $slack] || abs($slack) > 1} {
    fail "no $name slack"
  }
  set slack [sta::time_sta_ui $slack]
  if {![string is double -strict $slack]} {
    fail "no $name slack"
  }
  puts [format "FIGURE flat_%s_slack_%s_%s_ps %.1f" $name $mode $corner $slack]
  if {$slack < 0} {
    incr failures
    report_checks -path_delay $check -group_path_count 5 -digits 1
  }
}
if {$checks ne {} && $failures > 0} {
  puts "RESULT flat_timing $mode $corner FAIL negative slack"
} elseif {$checks ne {}} {
  puts "RESULT flat_timing $mode $corner PASS"
}

# ============================================================================
# Clock skew
# ============================================================================

# Skew here is the latest minus the earliest arrival of the rising clk edge
# at the clock pins of a set of flip-flops, all read from the late analysis,
# so that the early and late derates do not count as skew. Macros and clock
# gates are not in the sets.
set arrivals [dict create]
set other_clock 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  # The pclk registers sit behind the scan clock mux, which passes clk only
  # in scan mode. Elsewhere they are timed on pclk and left out here.
  set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clock_names} {
    incr other_clock
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name $pin] $arrival
}
if {[dict size $arrivals] == 0} {
  fail "no clk flip-flops"
}
puts "FIGURE skew_left_out_${mode}_${corner} $other_clock (flip-flops that clk does not reach in this mode)"

proc spread {arrivals pattern} {
  set low 1e30
  set high -1e30
  set count 0
  set early ""
  set late ""
  dict for {pin arrival} $arrivals {
    if {![string match $pattern $pin]} {
      continue
    }
    incr count
    if {$arrival < $low} {
      set low $arrival
      set early $pin
    }
    if {$arrival > $high} {
      set high $arrival
      set late $pin
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$high - $low}] $count $early $low $late $high
}

# Sets: each partition, then every flip-flop of both levels
if {$design eq "pce_top"} {
  set partitions {}
  for {set i 0} {$i < $sector_count} {incr i} {
    lappend partitions u_sector$i u_sector$i/*
  }
} else {
  set partitions [list $design *]
}
set skew_failures 0
set worst_partition {}
foreach {name pattern} $partitions {
  set result [spread $arrivals $pattern]
  if {$result eq {}} {
    fail "no flip-flops in $name"
  }
  lassign $result skew count early low late high
  puts [format "  %-10s %6d flip-flops  skew %6.1f ps  earliest %6.1f ps %s  latest %6.1f ps %s" \
    $name $count $skew $low $early $high $late]
  if {$worst_partition eq {} || $skew > [lindex $worst_partition 1]} {
    set worst_partition [list $name $skew]
  }
}
lassign $worst_partition name skew
puts [format "FIGURE partition_skew_%s_%s_ps %.1f (%s, limit %.0f)" $mode $corner $skew $name $partition_skew_limit]
if {$skew > $partition_skew_limit} {
  incr skew_failures
}
if {$design eq "pce_top"} {
  lassign [spread $arrivals *] skew count early low late high
  puts [format "FIGURE level_skew_%s_%s_ps %.1f (%d flip-flops, limit %.0f)" $mode $corner $skew $count $level_skew_limit]
  if {$skew > $level_skew_limit} {
    incr skew_failures
  }
}
if {$skew_failures > 0} {
  puts "RESULT clock_skew $mode $corner FAIL over the limit"
} else {
  puts "RESULT clock_skew $mode $corner PASS"
}

exit [expr {$failures + $skew_failures > 0}]

# ============================================================================
# check_sdc.tcl : stand-alone hand-off constraints read back
# ============================================================================

set design  $::env(DESIGN)
set mode    $::env(MODE)
set sdc     $::env(SDC)
set netlist $::env(NETLIST)
set spef_of $::env(SPEF)
set_thread_count $::env(THREADS)

source flow/platform.tcl
source flow/$design/settings.tcl
source flow/port_times.tcl

set failures 0
proc result {check passed message} {
  global design mode failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts "RESULT handoff_sdc $design $mode $check $verdict $message"
  if {!$passed} {
    incr failures
  }
}

proc give_up {message} {
  global design mode
  puts "RESULT handoff_sdc $design $mode session FAIL $message"
  exit 1
}

foreach file [list $sdc $netlist $::env(PORT_TIMES)] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}

# ============================================================================
# Text of the file
# ============================================================================

# Nothing may come from outside the file: no source, no clock-arrival
# procedure of the sign-off installation and none of the flow's variables.
set stream [open $sdc r]
set text [read $stream]
close $stream
set outside [regexp -all -line -inline {^.*(?:\msource\M|at_mean_arrival|mean_clock_arrival|\$::?\w+|\[info script\]|/opt/).*$} \
  [regsub -all -line {^\s*#.*$} $text {}]]
result standalone [expr {[llength $outside] == 0}] \
  "[llength $outside] lines reach outside the file [lrange $outside 0 2]"

# ============================================================================
# Netlist and parasitics
# ============================================================================

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_liberty $corner] $macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $design
foreach corner $corners {
  set spef [string map [list CORNER [string tolower $corner_tag($corner)]] $spef_of]
  if {![file readable $spef]} {
    give_up "missing $spef"
  }
  read_spef -corner $corner $spef
}

# A file that stops the reader fails here, and the checks below still run on
# what was read.
set read_error [catch {read_sdc $sdc} message]
result read [expr {!$read_error}] [expr {$read_error ? [lindex [split $message \n] 0] : "read"}]

# A case file changes the constraints on purpose, to show that the checks fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ============================================================================
# Reference pins
# ============================================================================

# Every reference pin must be a pin of a leaf cell of this netlist.
set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{?[^\]\}]+\}?\]} $text]]
set bad {}
foreach phrase $names {
  regexp {get_pins \{?([^\]\}]+)\}?\]} $phrase -> name
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1 || [get_lib_cells -quiet -of_objects [get_cells -of_objects $pins]] eq {}} {
    lappend bad $name
  }
}
result reference_pins [expr {[llength $names] > 0 && [llength $bad] == 0}] \
  "[llength $names] reference pins, [llength $bad] not leaf pins [lrange $bad 0 2]"

# ============================================================================
# Port times against the session that wrote the file
# ============================================================================

write_port_times $::env(OUT_TIMES)

proc read_table {file} {
  set table [dict create]
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] port figure value
    dict set table "$port $figure" $value
  }
  close $stream
  return $table
}
set written [read_table $::env(PORT_TIMES)]
set read    [read_table $::env(OUT_TIMES)]
set differ {}
dict for {key value} $written {
  if {![dict exists $read $key]} {
    lappend differ "$key missing"
    continue
  }
  set other [dict get $read $key]
  if {[string is double -strict $value] && [string is double -strict $other]} {
    if {abs($value - $other) > 0.01} {
      lappend differ "$key $value against $other"
    }
  } elseif {$value ne $other} {
    lappend differ "$key $value against $other"
  }
}
result port_times [expr {[dict size $written] > 0 && [dict size $read] == [dict size $written] && [llength $differ] == 0}] \
  "[dict size $written] figures, [llength $differ] differ [lrange $differ 0 2]"

exit [expr {$failures > 0}]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)
set report_file $::env(FLAT_REPORT)
set label "$mode $corner"
set failures {}

proc fail { text } {
  global failures
  lappend failures $text
  puts "FAIL flat $::label: $text"
}

proc stop { text } {
  fail $text
  puts "FAIL flat $::label: [llength $::failures] problems, timing not judged"
  exit 1
}

proc need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    stop "$what missing ($path)"
  }
}

proc ps { seconds } {
  return [sta::format_time $seconds 1]
}

# output of a command, warnings included
proc captured { script } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if { $status } {
    stop "[lindex $script 0]: $message"
  }
  return $text
}

# libraries of the corner, macros and sensor
foreach lib $::env(FLAT_LIBS) {
  need_file $lib Liberty
  captured [list read_liberty $lib]
}

# netlists: every partition first, then the top
set netlists {}
foreach name {BANK TRACKER TOP} {
  set variable FLAT_${name}_NETLIST
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    need_file $::env($variable) "$name netlist"
    lappend netlists $::env($variable)
  }
}
foreach netlist $netlists {
  captured [list read_verilog $netlist]
}

# physical-only cells have no Liberty and may stand as black boxes
set text [captured [list link_design $top]]
set boxes {}
foreach {match module} [regexp -all -inline {module (\S+) not found} $text] {
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} $module] } {
    lappend boxes $module
  }
}
if { [llength $boxes] } {
  stop "unlinked cells [lsort -unique $boxes]"
}
if { [regexp {[Ee]rror[^\n]*} $text line] } {
  stop "link: $line"
}

# each partition instance must be linked to its netlist, not to a view
set spef_of [dict create]
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { $cell eq "" } {
    stop "instance $instance not in $top"
  }
  if { ![get_property $cell is_hierarchical] } {
    stop "instance $instance is a leaf cell, its netlist was not read"
  }
  set master [get_property $cell ref_name]
  set variable [dict get {iotlb_bank FLAT_BANK_SPEF prefetch_tracker FLAT_TRACKER_SPEF} $master]
  need_file $::env($variable) "$master parasitics"
  dict set spef_of $instance $::env($variable)
}
need_file $::env(FLAT_TOP_SPEF) "top parasitics"

proc read_parasitics { } {
  global spef_of
  set text [captured [list read_spef $::env(FLAT_TOP_SPEF)]]
  dict for {instance spef} $spef_of {
    append text [captured [list read_spef -path $instance $spef]]
  }
  return $text
}

# parasitics, then the constraints, then the parasitics again, because a
# load set after read_spef is not timed until the nets are read again
read_parasitics

set ideal [expr { [info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1" }]
if { !$ideal } {
  set ::clock_tree_built 1
}
need_file $::env(FLAT_SDC) "$mode constraints"
captured [list source $::env(FLAT_SDC)]
if { [info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne "" } {
  need_file $::env(FLAT_EXTRA_SDC) "added constraints"
  captured [list source $::env(FLAT_EXTRA_SDC)]
}

# the kit's SRAM and register file views are typical only, so their own
# delays take 10% either way on top of the 5% on every cell and net
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if { $cells ne "" } {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}
if { !$ideal } {
  set_propagated_clock [all_clocks]
}

# OpenSTA doubles some wire loads when the nets are read again before the
# timing has been updated (-280 ps against +28 ps on the placed bank), so the
# timing is brought up to date first
sta::worst_slack_cmd max
set text [read_parasitics]
foreach line [split $text \n] {
  if { [string match -nocase "*warning*" $line] } {
    fail "parasitics: [string trim $line]"
  }
}
set text [captured { report_parasitic_annotation -report_unannotated }]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
  stop "parasitic annotation report not understood: [string range [string trim $text] 0 200]"
}
# drivers stand one space in, and the loads of a partly annotated driver two
set listed {}
foreach line [split $text \n] {
  if { [regexp {^ \S} $line] } {
    lappend listed [string trim $line]
  }
}
if { [llength $listed] != $unannotated + $partial } {
  stop "parasitic annotation lists [llength $listed] drivers, not [expr { $unannotated + $partial }]"
}

# a driver without a net, such as a dummy load of the clock tree, has nothing
# to annotate; get_nets gives such a pin the name NULL
set missing {}
set floating 0
foreach name $listed {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {"" NULL} } {
    incr floating
  } else {
    lappend missing $name
  }
}
puts "flat $label: $floating drivers without a net left unannotated"
if { [llength $missing] } {
  fail "parasitics: [llength $missing] drivers unannotated, e.g. [lrange $missing 0 4]"
}

# slack over the whole design
set out [open $report_file w]
proc line { text } {
  global out
  puts $text
  puts $out $text
}

line "flat $label: clocks [expr { $ideal ? "ideal" : "propagated" }], [llength $instances] partitions flat"
set figures {}
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  dict set figures $name [list $worst $total]
  line [format "flat %s %s: wns %s ps, tns %s ps" $label $name [ps $worst] [ps $total]]
  if { $worst < 0 } {
    fail "$name wns [ps $worst] ps, tns [ps $total] ps"
  }
}

# boundary paths: through the pins of each partition, the clock aside
proc boundary_pins { instance } {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if { [get_full_name $pin] ne "$instance/clk" } {
      lappend pins $pin
    }
  }
  return $pins
}

set boundary {}
foreach instance $instances {
  set pins [boundary_pins $instance]
  lappend boundary {*}$pins
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr { [llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none" }]
    line [format "flat %s %s through %s: worst %s ps" $label $name $instance $slack]
  }
}

set details {}
foreach {side name} {max setup min hold} {
  line "worst $name paths across the boundaries"
  set seen 0
  foreach path_end [find_timing_paths -through $boundary -path_delay $side -group_path_count 200 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    line [format "  %9.1f ps  %s -> %s" [get_property $path_end slack] $start $end]
    if { [incr seen] == 10 } {
      break
    }
  }
  lappend details [captured [list report_checks -through $boundary -path_delay $side -group_path_count 3 \
    -format full_clock -fields {slew capacitance fanout} -digits 1]]
}
puts $out "\n[join $details \n]"
close $out

if { [llength $failures] } {
  puts "FAIL flat $label: [llength $failures] problems"
  exit 1
}
puts "PASS flat $label: setup wns [ps [lindex [dict get $figures setup] 0]] ps, hold wns [ps [lindex [dict get $figures hold] 0]] ps[expr { $ideal ? ", clocks ideal" : "" }]"
exit 0

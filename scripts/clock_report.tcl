# Clock insertion and skew report
set report_name clock_report
source scripts/layout_timing.tcl

set core_insertion_limit [setting CORE_INSERTION_LIMIT 3.5]
set core_skew_limit [setting CORE_SKEW_LIMIT 0.6]
set lane_insertion_limit [setting LANE_INSERTION_LIMIT 3.0]
set lane_skew_limit [setting LANE_SKEW_LIMIT 0.5]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  say "FAIL $message"
}

# List the functional clocks with their limits
set lanes [llength [get_ports {rxclk[*]}]]
if {!$lanes} {
  error "the design has no rxclk ports"
}
set limits [dict create clk_core [list $core_insertion_limit $core_skew_limit]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set limits rxclk_$lane [list $lane_insertion_limit $lane_skew_limit]
}
foreach clock [dict keys $limits] {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "clock $clock is not defined"
  }
}
foreach clock [all_clocks] {
  if {![dict exists $limits [get_name $clock]]} {
    fail "clock [get_name $clock] has no limit"
  }
}
say "[dict size $limits] clocks, $lanes of them lane clocks"

# Find the edge at which a sink captures
# The SRAM launches its read data on the falling edge but samples its inputs
# on the rising one, so the edge is taken from the setup checks.
proc capture_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found ""
  while {[$edges has_next] && $found eq ""} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Gather the latency of every sink
# Sinks are the clock pins of flops, latches and SRAMs. Clock gates are not
# registers to the timer, so they only pass the clock on.
set sinks [all_registers -clock_pins]
set capture_edges {}
set unclocked {}
set figures {}
foreach pin $sinks {
  set key "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
  if {![dict exists $capture_edges $key]} {
    dict set capture_edges $key [capture_edge $pin]
  }
  set edge [dict get $capture_edges $key]
  if {$edge eq ""} {
    fail "[get_full_name $pin] has no setup check"
    continue
  }
  set early [arrivals $pin min $edge]
  set late [arrivals $pin max $edge]
  if {![dict size $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock by_corner} $late {
    dict for {corner latest} $by_corner {
      set earliest [dict get $early $clock $corner]
      dict lappend figures $clock,$corner [list [get_full_name $pin] $earliest $latest]
    }
  }
}
say "[llength $sinks] sinks, [llength $unclocked] without a functional clock"
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no functional clock, first [lindex $unclocked 0]"
}

# Judge each clock at each corner
set summary {}
set extremes {}
foreach clock [dict keys $limits] {
  lassign [dict get $limits $clock] insertion_limit skew_limit
  foreach corner $corners {
    if {![dict exists $figures $clock,$corner]} {
      fail "$clock reaches no sink at $corner"
      continue
    }
    set sorted [lsort -real -index 2 [dict get $figures $clock,$corner]]
    set early [lmap sink $sorted { lindex $sink 1 }]
    lassign [lindex $sorted 0] first_sink - late_min
    lassign [lindex $sorted end] last_sink - late_max
    set skew [expr {$late_max - $late_min}]
    set verdict pass
    if {$late_max > $insertion_limit} {
      set verdict fail
      fail [format "%s at %s: insertion %.3f ns over %.3f ns" $clock $corner $late_max $insertion_limit]
    }
    if {$skew > $skew_limit} {
      set verdict fail
      fail [format "%s at %s: skew %.3f ns over %.3f ns" $clock $corner $skew $skew_limit]
    }
    lappend summary [format "%-9s %-13s %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" \
      $clock $corner [llength $sorted] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      $late_min $late_max $insertion_limit $skew $skew_limit $verdict]
    lappend extremes [format "%-9s %-13s %7.3f %-45s %7.3f %s" $clock $corner $late_min $first_sink $late_max $last_sink]
  }
  say "$clock measured"
}

# Write the report
set report [setting REPORT build/reports/clocks.rpt]
set lines [list \
  "Clock insertion delay and skew of $database" \
  "" \
  "Parasitics: $parasitics_source" \
  "Latency: arrival of the capturing edge at a sink's clock pin from the clock's source port, in functional mode." \
  "Sinks: clock pins of flops, latches and SRAMs. Insertion is the largest late latency, skew the largest less the smallest late latency." \
  "Times in ns." \
  "" \
  [format "%-9s %-13s %5s %7s %7s %7s %7s %7s %7s %7s  %s" clock corner sinks early early late late limit skew limit verdict] \
  [format "%-9s %-13s %5s %7s %7s %7s %7s %7s %7s %7s" "" "" "" min max min max "" "" ""]]
lappend lines {*}$summary
lappend lines "" [format "%-9s %-13s %7s %-45s %7s %s" clock corner late "earliest sink" late "latest sink"]
lappend lines {*}$extremes
if {[llength $failures]} {
  lappend lines "" {*}[lmap failure $failures { string cat "FAIL " $failure }]
}
write_report $report $lines
say "wrote $report"

if {[llength $failures]} {
  say "[llength $failures] failures"
  exit 1
}
say "every clock within its limits"

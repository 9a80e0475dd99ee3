# SRAM input pin slew
set report_name sram_pin_slew
source scripts/layout_timing.tcl

# Read the slew at every SRAM input at the slow corner
# The SRAM view's tables end at 0.04 ns of input slew, so its data, address
# and control inputs are held to a design limit of 0.3 ns here. OpenSTA's
# set_max_transition takes no pins, so the limit cannot stand in the
# constraints. The clock pins are listed and judged by the clock reports.
set limit [setting SRAM_SLEW_LIMIT 0.3]
set lines [list "SRAM input pin slew of $database" "Parasitics: $parasitics_source" \
  "Worst of the rising and falling slew at $slow_corner, in ns, against $limit ns on data, address and control inputs" "" \
  [format "%-40s %7s  %-28s %s" pin slew driver verdict]]
set worst {}
set judged 0
set failed 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction==input"] {
  set name [get_full_name $pin]
  set slew 0.0
  foreach transition {rise fall} {
    set slew [expr {max($slew, [get_property $pin slew_max_$transition])}]
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver "none"
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set driver [get_property [$other instance] ref_name]
    }
  }
  regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} kind
  set verdict "clock, not judged"
  if {![string match clk* $kind]} {
    incr judged
    set verdict [expr {$slew > $limit ? "FAIL" : "pass"}]
    if {$slew > $limit} {
      incr failed
    }
  }
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name $driver]
  }
  lappend lines [format "%-40s %7.3f  %-28s %s" $name $slew $driver $verdict]
}
if {!$judged} {
  error "no SRAM data, address or control input found"
}
set summary [list "" "Worst pin of each kind:"]
dict for {kind entry} $worst {
  lassign $entry slew name driver
  lappend summary [format "%-8s %7.3f ns at %s, driven by %s" $kind $slew $name $driver]
}
lappend summary "" [format "%d of %d data, address and control inputs over %s ns" $failed $judged $limit]
set report [setting REPORT build/reports/sram_pin_slew.rpt]
write_report $report [concat [lrange $lines 0 4] $summary [list "" "Every pin:"] [lrange $lines 5 end]]
puts [join $summary "\n"]
if {$failed} {
  say "FAIL $failed SRAM inputs over $limit ns"
  exit 1
}
say "every SRAM data, address and control input within $limit ns"

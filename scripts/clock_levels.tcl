# Core clock tree levels
set report_name clock_levels
source scripts/layout_timing.tcl

# Sort the core clock tree's pins into levels
# Each level is read at the output of its cells, and the sinks at their
# clock pins. Buffers of the tree builder behind the lane gates count as
# gated leaves, and the leaves behind the SRAM port gates as SRAM leaves.
proc level_of {name master} {
  if {[string match *u_core_clock_mux.u_mux $name]} { return 1_mux }
  if {$name eq "clkinv_core_root"} { return 2_root }
  if {[string match clkbuf_core_branch_* $name]} { return 2_branch }
  if {[string match clkbuf_core_repeater_* $name]} { return 2_repeater }
  if {[string match clkinv_core_trunk_1_* $name]} { return 3_trunk_1 }
  if {[string match clkinv_core_trunk_0_* $name]} { return 3_trunk_0 }
  if {[string match clkinv_core_tap_* $name]} { return 4_tap }
  if {[string match *u_core_clock_gate.u_gate $name]} { return 4_gate }
  if {[string match g_sram*_clock_gate.u_gate $name]} { return 4_sram_gate }
  if {[string match clkbuf_gate_drive_g_sram_* $name]} { return 4_sram_gate_drive }
  if {[string match clkbuf_gate_drive_* $name]} { return 4_gate_drive }
  if {[string match clkbuf_core_leaf_* $name]} { return 5_leaf }
  if {[string match clkbuf_gated_g_sram_* $name]} { return 5_sram_leaf }
  if {[string match clkbuf_gated_* $name]} { return 5_gated_leaf }
  if {[string match clkbuf_pad_* $name]} { return 3_pad }
  if {[regexp {__(clk)?buf_|__dlygate|__clkdlybuf} $master]} { return 5_other_buffer }
  return ""
}
set levels {}
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk_core] getNet]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set level [level_of $name $master]
    if {$level ne ""} {
      set out [$inst findITerm [expr {[string match *sdlclkp* $master] ? "GCLK" : ([string match *clkinv* $master] ? "Y" : "X")}]]
      dict lappend levels $level [get_pins [string map {\\ {}} $name]/[[$out getMTerm] getName]]
      lappend nets [$out getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend levels 6_sram_pin [get_pins [string map {\\ {}} $name]/[[$iterm getMTerm] getName]]
    } else {
      dict lappend levels 6_register [get_pins [string map {\\ {}} $name]/[[$iterm getMTerm] getName]]
    }
  }
}

# Report the rising arrival at each level
set lines [list "Core clock tree levels of $database" "Parasitics: $parasitics_source" "Late arrival of the rising clock edge at each level's outputs, in ns" "" \
  [format "%-16s %6s %-13s %7s %7s %7s" level pins corner min mean max]]
foreach level [lsort [dict keys $levels]] {
  foreach corner $corners {
    set values {}
    foreach pin [dict get $levels $level] {
      set found [arrivals $pin max rise]
      if {[dict exists $found clk_core $corner]} {
        lappend values [dict get $found clk_core $corner]
      }
    }
    if {![llength $values]} {
      lappend lines [format "%-16s %6d %-13s no arrival" $level [llength [dict get $levels $level]] $corner]
      continue
    }
    lappend lines [format "%-16s %6d %-13s %7.3f %7.3f %7.3f" $level [llength $values] $corner \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
set report [setting REPORT build/reports/clock_levels.rpt]
write_report $report $lines
puts [join $lines "\n"]

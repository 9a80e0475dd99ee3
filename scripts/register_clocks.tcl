# Clock source of every register
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set block [ord::get_db_block]

# Walk a clock pin up to its port, noting the first clock gate
# Buffers, inverters and the clock muxes' functional inputs are passed.
proc clock_source {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return [list none $gate] }
    set master [[$driver getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
      if {$gate eq ""} { set gate [$driver getName] }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match *__mux2_* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "driven by $master" $gate]
    }
  }
}

# Write one line a register
set out [open [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/reports/register_clocks.tsv"}] w]
puts $out "instance\tclock_port\tgate"
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(s?df|edf|dl)} $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { set clock [$inst findITerm GATE_N] }
  if {$clock eq "NULL"} { set clock [$inst findITerm GATE] }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lassign [clock_source $clock] port gate
  puts $out [join [list [string map {\\ {}} [$inst getName]] $port $gate] \t]
  incr count
}
close $out
puts "register_clocks: $count registers"

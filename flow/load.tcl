# Design loading

# Read the kit's LEF views
proc read_lefs {} {
  global tech_lef cell_lef sram_lef
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
}

# Read every corner's Liberty
proc read_corners {} {
  global corners cell_lib_dir sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
  }

  # Keep the tools off cells that have no layout in the LEF
  set missing {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[[ord::get_db] findMaster $name] eq "NULL" && $name ni $missing} {
      lappend missing $name
      set_dont_use $cell
    }
  }
  puts "load: [llength $missing] Liberty cells without a LEF view are not used"
}

# Read the wire model
proc read_wire_model {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read constraints, failing on any timer warning
# A pattern that matches nothing is only a warning in OpenSTA, so the warning
# procedure is swapped for an error while the file is read.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message (timer warnings are errors while the constraints are read)"
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "reading $sdc: $result"
  }
  puts "load: read $sdc"
}

# Check that every endpoint and input is constrained
# check_setup also lists inputs that only a set_max_delay bounds, so inputs
# are judged by their paths instead. An input fails when one of its
# unconstrained paths reaches a register or an output, and passes when case
# analysis stops every such path at a gate. Scan pins that nothing drives yet
# wait for the chains, and an endpoint that only a set_max_delay times passes.
proc check_constraints {} {
  sta::with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set problems {}
  set unstitched 0
  foreach line [split $findings "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There *" $line]} continue
    if {[regexp {/(SCD|SCE)$} $line]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
      if {$net eq "" || $net eq "NULL"} {
        incr unstitched
        continue
      }
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend problems $line
  }
  set registers [all_registers -cells]
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    foreach end [find_timing_paths -unconstrained -from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
      if {![$end is_unconstrained]} continue
      set pin [$end pin]
      if {[$pin is_top_level_port] || [$pin instance] in $registers} {
        lappend problems "input [get_full_name $port] reaches [get_full_name $pin] unconstrained"
        break
      }
    }
  }
  if {[llength $problems]} {
    puts [join $problems "\n"]
    error "check_constraints: [llength $problems] unconstrained objects"
  }
  puts "load: constraints are complete ($unstitched scan pins wait for the chains)"
}

# Report the worst and total negative slack of each clock at the slow corner
# Endpoints within 20 ns of failing, which is every timed endpoint, are
# gathered by their capturing clock.
proc report_clock_slack {stage} {
  global slow_corner
  set slacks {}
  foreach end [find_timing_paths -corner $slow_corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 20.0] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    dict lappend slacks $name [$end slack]
  }
  foreach clock [lsort -dictionary [concat [lmap clock [all_clocks] { get_name $clock }] unclocked]] {
    if {![dict exists $slacks $clock]} {
      if {$clock ne "unclocked"} {
        puts [format "$stage: %-10s WNS above 20 ns" $clock]
      }
      continue
    }
    set values [dict get $slacks $clock]
    set failing [lmap value $values { expr {$value < 0.0 ? $value : [continue]} }]
    puts [format "$stage: %-10s WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints" $clock \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] [sta::time_sta_ui [tcl::mathop::+ 0.0 {*}$failing]] [llength $failing]]
  }
}

# Find the clock port behind a clock net
# The trace goes back through tree buffers, clock gates and the functional
# input of each clock mux, so registers behind one port share one tree.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock_root: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *__mux2_* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock_root: clock net [$net getName] is driven by $master"
    }
  }
}

# Open a stage's database with every corner, the wire model and the cells
# that repair may use
proc open_database {path} {
  global repair_dont_use
  read_db $path
  read_corners
  read_wire_model
  foreach pattern $repair_dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Read a mode's constraints on the built clock trees
proc read_tree_constraints {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Arrivals at a pin by clock and corner, in ns from the launching clock edge
# The side (min or max) picks the earliest or the latest of the given
# transitions, whichever edge of the clock source launched them.
proc arrivals {pin side transitions} {
  global edge_times
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> corner clock mark]} continue
      if {![info exists edge_times($clock,$mark)]} {
        set edge_times($clock,$mark) [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      }
      set time [expr {1e9 * ([$path arrival] - $edge_times($clock,$mark))}]
      if {[dict exists $found $clock $corner]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $corner]]
      }
      dict set found $clock $corner $time
    }
    $paths finish
  }
  return $found
}

# Worst slack of the paths from an input or to an output, in ns
proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks [lmap end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] { $end slack }]
  if {![llength $slacks]} {
    return none
  }
  format %.4f [expr {1e9 * [tcl::mathfunc::min {*}$slacks]}]
}

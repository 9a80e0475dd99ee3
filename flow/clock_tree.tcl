# Core clock tree construction

# Split points into groups around their centres
# Seeds are taken farthest first from the points' centre, so the result is
# the same on every run, and Lloyd iterations then settle the groups.
proc split_points {points count} {
  set count [expr {min($count, [llength $points])}]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set seeds [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
  set distances [lmap point $points { string cat inf }]
  set centres {}
  while {[llength $centres] < $count} {
    lassign [lindex $seeds end] seed_x seed_y
    set best -1
    set best_distance -1.0
    set index 0
    foreach point $points distance $distances {
      lassign $point x y
      set distance [expr {min($distance, abs($x - $seed_x) + abs($y - $seed_y))}]
      lset distances $index $distance
      if {$distance > $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {![llength $centres]} {
      set distances [lmap point $points { string cat inf }]
    }
    lappend centres [lrange [lindex $points $best] 0 1]
    lappend seeds [lindex $centres end]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups [lmap point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set best
    }]
    set moved 0
    for {set group 0} {$group < $count} {incr group} {
      set sum_x 0.0
      set sum_y 0.0
      set members 0
      foreach point $points member $groups {
        if {$member != $group} continue
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr members
      }
      if {$members} {
        set centre [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
        if {$centre ne [lindex $centres $group]} {
          lset centres $group $centre
          set moved 1
        }
      }
    }
    if {!$moved} break
  }
  return $groups
}

# Split points into groups of nearly equal size
# Each round hands the nearest point and centre pairs out first, skipping a
# centre that is full, and moves each centre to its new members.
proc split_points_evenly {points count} {
  set groups [split_points $points $count]
  set count [expr {[tcl::mathfunc::max {*}$groups] + 1}]
  set capacity [expr {int(ceil([llength $points] / double($count)))}]
  for {set round 0} {$round < 6} {incr round} {
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
      set members {}
      foreach point $points member $groups {
        if {$member == $group} {
          lappend members $point
        }
      }
      lappend centres [expr {[llength $members] ? [centre_of $members] : [lrange [lindex $points 0] 0 1]}]
    }
    set pairs {}
    set index 0
    foreach point $points {
      lassign $point x y
      set group 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        lappend pairs [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $index $group]
        incr group
      }
      incr index
    }
    set sizes [lrepeat $count 0]
    set groups [lrepeat [llength $points] -1]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair - index group
      if {[lindex $groups $index] >= 0 || [lindex $sizes $group] >= $capacity} continue
      lset groups $index $group
      lset sizes $group [expr {[lindex $sizes $group] + 1}]
    }
  }
  return $groups
}

# Return the centre of a list of points
proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

# Move a location out of the macros and into the core
# A buffer that lands on a macro goes to the nearest point outside its halo.
proc free_location {x y width height} {
  global macro_halo macro_boxes
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {![info exists macro_boxes]} {
    set halo [expr {round(($macro_halo + 1) * [$block getDefUnits])}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $width}]
    set y0 [expr {$y0 - $height}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $exits] 0] - x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  list $x $y
}

# Place a clock buffer and give it an output net
proc clock_buffer {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_location {*}$location [$master getWidth] [$master getHeight]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [output_iterm $inst] connect $net
  return $inst
}

# Return a cell's output pin
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Hang a list of pins on a buffer's output
proc drive_pins {buffer iterms} {
  set net [[output_iterm $buffer] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Location of a pin or of an instance's origin
proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves of the core clock tree
proc core_leaves {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^clkbuf_(core_leaf|gated)_} [$inst getName]] ? $inst : [continue]}
  }
}

# Late arrival of the rising clock edge at a pin at the slow corner
proc slow_arrival {iterm} {
  global slow_corner
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set found [arrivals [get_pins $name] max rise]
  if {![dict exists $found clk_core $slow_corner]} {
    error "no clk_core arrival at $name"
  }
  dict get $found clk_core $slow_corner
}

# Delay buffers in the chain ahead of a leaf, nearest first
proc leaf_pads {leaf} {
  set pads {}
  set iterm [$leaf findITerm A]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_pad_* [$driver getName]]} break
    lappend pads $driver
    set iterm [$driver findITerm A]
  }
  return $pads
}

# Take a delay buffer out of its chain
# Its loads move to its input net, and the buffer and its output net are
# deleted. remove_buffers stopped on such a buffer with GRT-0703 while the
# global routes were being updated.
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Late arrivals at each leaf's sinks, by leaf
# The arrivals are read from the timing graph, which the slack report brings
# up to date after the tree has changed.
proc leaf_sink_times {} {
  report_worst_slack -max -digits 3
  set times [dict create]
  foreach leaf [core_leaves] {
    dict set times [$leaf getName] [lmap iterm [[[output_iterm $leaf] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : [slow_arrival $iterm]}
    }]
  }
  return $times
}

# Report the spread of the core tree's sinks
proc report_leaf_spread {label} {
  set all [concat {*}[dict values [leaf_sink_times]]]
  puts [format "%s: core clock sinks at %.3f to %.3f ns at the slow corner, skew %.3f ns" $label \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Balance the leaves on the current parasitics
# Each leaf is judged by the middle of its sinks' arrivals. Taking away every
# delay buffer of its own chain and of its tap's chain gives the earliest that
# a leaf can switch, and the latest of those is the target, so the insertion
# delay is no more than the tree needs. Every leaf then gets the number of
# delay buffers that brings it nearest the target from below. Those that all
# leaves of a tap or gate driver need stand ahead of it, one for up to eight
# leaves, and the rest in each leaf's own chain, which may mean taking some
# away. Antenna diodes on a tap's net do not count as its loads. The delay
# of a buffer is the mean of the delay buffers on this layout, or 0.25 ns at
# ss while there are fewer than ten.
proc balance_leaves {label name_tag rounding} {
  global dbu pad_buffer
  set block [ord::get_db_block]
  report_worst_slack -max -digits 3
  set pad_delays {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_pad_* [$inst getName]]} {
      lappend pad_delays [expr {[slow_arrival [$inst findITerm X]] - [slow_arrival [$inst findITerm A]]}]
    }
  }
  set pad_delay 0.25
  if {[llength $pad_delays] >= 10} {
    set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / double([llength $pad_delays])}]
  }

  # Find each leaf's chain, its tap and the tap's chain
  set leaves [dict create]
  set children [dict create]
  dict for {name times} [leaf_sink_times] {
    set leaf [$block findInst $name]
    set chain [leaf_pads $leaf]
    set head [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : [$leaf findITerm A]}]
    set parent ""
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[$iterm getInst] getName]
      }
    }
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    dict set leaves $name [dict create middle $middle chain $chain parent $parent]
    dict lappend children $parent $name
  }
  set parent_chains [dict create]
  dict for {parent names} $children {
    set inst [$block findInst $parent]
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
    set loads [llength [lmap iterm [[[output_iterm $inst] getNet] getITerms] {
      expr {[$iterm isOutputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : 1}
    }]]
    if {$loads == [llength $names]} {
      dict set parent_chains $parent [leaf_pads $inst]
    }
  }

  # Count the delay buffers that each leaf needs in all
  set earliest {}
  dict for {name leaf} $leaves {
    set pads [llength [dict get $leaf chain]]
    if {[dict exists $parent_chains [dict get $leaf parent]]} {
      incr pads [llength [dict get $parent_chains [dict get $leaf parent]]]
    }
    dict set leaves $name earliest [expr {[dict get $leaf middle] - $pads * $pad_delay}]
    lappend earliest [dict get $leaves $name earliest]
  }
  set target [tcl::mathfunc::max {*}$earliest]
  set wanted [dict create]
  dict for {name leaf} $leaves {
    dict set wanted $name [expr {max(0, int(floor(($target - [dict get $leaf earliest]) / $pad_delay + $rounding)))}]
  }

  # Set the chains ahead of the taps, then each leaf's own
  set added 0
  set removed 0
  dict for {parent chain} $parent_chains {
    set names [dict get $children $parent]
    set common [tcl::mathfunc::min {*}[lmap name $names { dict get $wanted $name }]]
    lassign [set_chain $parent $chain $common $name_tag] more fewer
    incr added $more
    incr removed $fewer
    foreach name $names {
      dict set wanted $name [expr {[dict get $wanted $name] - $common}]
    }
  }
  dict for {name leaf} $leaves {
    lassign [set_chain $name [dict get $leaf chain] [dict get $wanted $name] $name_tag] more fewer
    incr added $more
    incr removed $fewer
  }
  puts [format "%s: target %.3f ns, delay buffer %.3f ns, %d delay buffers added, %d taken out" $label \
    $target $pad_delay $added $removed]
}

# Bring the chain of delay buffers ahead of a cell to a given length
# The buffers nearest the cell are taken out first, and new ones are put in
# beside it.
proc set_chain {name chain count name_tag} {
  global dbu pad_buffer
  set block [ord::get_db_block]
  foreach pad [lrange $chain 0 [expr {[llength $chain] - $count - 1}]] {
    bypass_buffer $pad
  }
  lassign [[$block findInst $name] getLocation] x y
  for {set pad [llength $chain]} {$pad < $count} {incr pad} {
    set pad_name "clkbuf_pad_[string map {\\ {} [ _ ] _ . _} $name]_${name_tag}_$pad"
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [string map {\\ {}} $name]/A] \
      -location [list [expr {$x / double($dbu) - 6.0 * ($pad + 1)}] [expr {$y / double($dbu)}]] \
      -buffer_name $pad_name -net_name ${pad_name}_out
  }
  list [expr {max(0, $count - [llength $chain])}] [expr {max(0, [llength $chain] - $count)}]
}

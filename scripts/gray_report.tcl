# Gray pointer bus report
set report_name gray_report
source scripts/layout_timing.tcl

set delay_limit [setting GRAY_DELAY_LIMIT 10.0]
set write_delay_limit [setting GRAY_WRITE_DELAY_LIMIT 6.0]
set spread_limit [setting GRAY_SPREAD_LIMIT 1.5]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  say "FAIL $message"
}

# Find the two buses of every lane
# Each lane's elastic buffer sends its write pointer from rxclk to clk_core
# and its read pointer back.
set lanes [llength [get_ports {rxclk[*]}]]
if {!$lanes} {
  error "the design has no rxclk ports"
}
set buses {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set buffer "g_lane\[$lane\].u_lane.u_buffer"
  lappend buses [list "lane $lane write" $buffer.write_gray_q $buffer.u_write_gray_sync.stage1_q rxclk_$lane clk_core $write_delay_limit]
  lappend buses [list "lane $lane read" $buffer.read_gray_q $buffer.u_read_gray_sync.stage1_q clk_core rxclk_$lane $delay_limit]
}
say "$lanes lanes, [llength $buses] Gray buses"

# Measure one bus at one corner
# Each capture flop's D pin must end a path that the SDC bounds with a
# maximum delay, and each path must start at its own flop of the bus. The
# result is a list of bits, each {launch delay late_rise late_fall early_rise
# early_fall}.
proc measure_bus {launch_cells capture_cells launch_clock capture_clock corner} {
  set ends {}
  foreach cell $capture_cells {
    set pin [get_pins -quiet "[get_full_name $cell]/D"]
    if {![llength $pin]} {
      error "capture flop [get_full_name $cell] has no D pin"
    }
    lappend ends $pin
  }
  set paths [find_timing_paths -from $launch_cells -to $ends -path_delay max -corner $corner \
    -group_path_count [expr {4 * [llength $ends]}] -endpoint_path_count 1]
  set launch_names [lmap cell $launch_cells { get_full_name $cell }]
  set bits {}
  set used {}
  foreach end $ends {
    set found ""
    foreach path_end $paths {
      if {[get_full_name [$path_end pin]] eq [get_full_name $end]} {
        set found $path_end
      }
    }
    set capture [get_full_name [$end instance]]
    if {$found eq ""} {
      error "$capture has no timed path from the bus"
    }
    if {![$found is_path_delay]} {
      error "the path to $capture is not bounded by a maximum delay"
    }
    if {[get_name [$found target_clk]] ne $capture_clock} {
      error "$capture is clocked by [get_name [$found target_clk]], expected $capture_clock"
    }

    # Find the launching flop and its clock pin on the path
    set start [get_property $found startpoint]
    set launch [get_full_name [$start instance]]
    if {$launch ni $launch_names} {
      error "the path to $capture starts at $launch, outside the bus"
    }
    if {$launch in $used} {
      error "$launch launches more than one bit"
    }
    lappend used $launch
    set clock_pin ""
    foreach pin [[$found path] pins] {
      if {[get_full_name [$pin instance]] eq $launch && [sta::is_clock $pin]} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} {
      error "the path to $capture has no clock pin at $launch"
    }

    # Take the arrivals from the launching clock's source
    set clock_arrival [arrivals $clock_pin max rise]
    if {![dict exists $clock_arrival $launch_clock $corner]} {
      error "$launch is not clocked by $launch_clock"
    }
    set times {}
    foreach side {max min} {
      foreach transition {rise fall} {
        set at [arrivals $end $side $transition]
        if {![dict exists $at $launch_clock $corner]} {
          error "no $side $transition arrival from $launch_clock at [get_full_name $end]"
        }
        lappend times [dict get $at $launch_clock $corner]
      }
    }
    lassign $times late_rise late_fall
    set delay [expr {max($late_rise, $late_fall) - [dict get $clock_arrival $launch_clock $corner]}]
    lappend bits [list $launch $delay {*}$times]
  }
  return $bits
}

# Measure every bus at every corner
set summary {}
set details {}
foreach bus $buses {
  lassign $bus name launch_prefix capture_prefix launch_clock capture_clock limit
  set launch_cells [get_cells -quiet $launch_prefix*]
  set capture_cells [get_cells -quiet $capture_prefix*]
  if {![llength $launch_cells] || ![llength $capture_cells]} {
    fail "$name: no bits ([llength $launch_cells] launch and [llength $capture_cells] capture flops)"
    continue
  }
  if {[llength $launch_cells] != [llength $capture_cells]} {
    fail "$name: [llength $launch_cells] launch flops against [llength $capture_cells] capture flops"
    continue
  }
  set undefined {}
  foreach clock [list $launch_clock $capture_clock] {
    if {![llength [get_clocks -quiet $clock]]} {
      lappend undefined $clock
    }
  }
  if {[llength $undefined]} {
    fail "$name: clock [join $undefined { and }] not defined"
    continue
  }
  foreach corner $corners {
    if {[catch {measure_bus $launch_cells $capture_cells $launch_clock $capture_clock $corner} bits]} {
      fail "$name at $corner: $bits"
      continue
    }

    # Take the worst bit and the spread of each analysis side
    set delay [tcl::mathfunc::max {*}[lmap bit $bits { lindex $bit 1 }]]
    set late [concat {*}[lmap bit $bits { lrange $bit 2 3 }]]
    set early [concat {*}[lmap bit $bits { lrange $bit 4 5 }]]
    set spread [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late], \
      [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
    set verdict pass
    if {$delay > $limit} {
      set verdict fail
      fail [format "%s at %s: delay %.3f ns over %.3f ns" $name $corner $delay $limit]
    }
    if {$spread > $spread_limit} {
      set verdict fail
      fail [format "%s at %s: spread %.3f ns over %.3f ns" $name $corner $spread $spread_limit]
    }
    lappend summary [format "%-16s %-18s %4d  %-13s %7.3f %7.3f %8.3f %7.3f  %s" \
      $name "$launch_clock>$capture_clock" [llength $bits] $corner $delay $limit $spread $spread_limit $verdict]
    foreach bit $bits {
      lassign $bit launch bit_delay late_rise late_fall early_rise early_fall
      lappend details [format "%-16s %-13s %-50s %7.3f %7.3f %7.3f %7.3f %7.3f" \
        $name $corner $launch $bit_delay $late_rise $late_fall $early_rise $early_fall]
    }
  }
  say [format "%s measured, %d bits" $name [llength $capture_cells]]
}

# Write the report
set report [setting REPORT build/reports/gray_buses.rpt]
set lines [list \
  "Gray pointer buses of $database" \
  "" \
  "Parasitics: $parasitics_source" \
  "Delay: latest arrival at the capture D pin less the latest arrival at the launch flop's clock pin (clock-to-Q and wires, no clock latency)." \
  "Spread: largest less smallest arrival at the capture D pins, rise and fall, counted from the launch clock's source, the larger of the late and the early analysis." \
  "Times in ns." \
  "" \
  [format "%-16s %-18s %4s  %-13s %7s %7s %8s %7s  %s" bus clocks bits corner delay limit spread limit verdict]]
lappend lines {*}$summary
lappend lines "" \
  [format "%-16s %-13s %-50s %7s %7s %7s %7s %7s" bus corner "launch flop" delay late late early early] \
  [format "%-16s %-13s %-50s %7s %7s %7s %7s %7s" "" "" "" "" rise fall rise fall]
lappend lines {*}$details
if {[llength $failures]} {
  lappend lines "" {*}[lmap failure $failures { string cat "FAIL " $failure }]
}
write_report $report $lines
say "wrote $report"

if {[llength $failures]} {
  say "[llength $failures] failures"
  exit 1
}
say "every Gray bus within its limits"

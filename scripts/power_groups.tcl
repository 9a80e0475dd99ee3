# Power of each instance on the workload

# Check the inputs
foreach name {POWER_DB POWER_SPEF POWER_PORTS POWER_ACTIVITY POWER_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_groups: $name is not set"
  }
}
set corner tt_025C_1v80
set libraries [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
foreach path [list {*}$libraries $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_PORTS) $::env(POWER_ACTIVITY)] {
  if {![file exists $path]} {
    error "power_groups: $path does not exist"
  }
}

# Read the layout, its wires and the port loads
# These are the files that sign-off's power check reads. No mode constraints
# are read, so every pin keeps the activity of the workload.
foreach library $libraries {
  read_liberty $library
}
read_db $::env(POWER_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
puts "power_groups: read $::env(POWER_DB) with $::env(POWER_SPEF)"

# Set the workload's activity on every pin and port
# The file fills the array ::so::activity and applies it itself.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || ![array size ::so::activity]} {
  error "power_groups: $::env(POWER_ACTIVITY) set no activity"
}
puts "power_groups: activity of [array size ::so::activity] pins and ports read"

# Find the registers
# The timer lists the SRAMs among the registers, so macros are left out.
set scene [sta::cmd_scene]
set registers [dict create]
foreach inst [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  dict set registers [string map {\\ {}} [get_full_name $inst]] $inst
}
puts "power_groups: [dict size $registers] registers"

# Trace the clock network from the clock ports
# Buffers, inverters, the clock muxes and the clock gates carry the clock
# on to register clock pins and SRAM clock pins. Antenna diodes only load
# the nets. Any other pin on a clock net stops the trace, since the groups
# would then be wrong.
set block [ord::get_db_block]
set clock_cells [dict create]
set clocked [dict create]
set clock_pins 0
set nets {}
foreach port {clk_core scan_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
foreach bterm [$block getBTerms] {
  if {[string match {rxclk\[*\]} [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match clk* $pin]} {
      incr clock_pins
    } elseif {[dict exists $registers $name] && $pin in {CLK GATE_N}} {
      dict set clocked $name 1
    } elseif {[regexp {__diode_} $master]} {
      continue
    } elseif {([regexp {__(clk)?(buf|inv)_} $master] && $pin eq "A") \
        || ([regexp {__mux2_} $master] && $pin in {A0 A1}) \
        || ([regexp {__sdlclkp_} $master] && $pin eq "CLK")} {
      if {[dict exists $clock_cells $name]} continue
      dict set clock_cells $name $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      error "power_groups: clock net [$net getName] reaches $name/$pin ($master)"
    }
  }
}
puts "power_groups: [dict size $clock_cells] clock network cells drive [dict size $clocked] registers and $clock_pins SRAM clock pins"
if {[dict size $clocked] != [dict size $registers]} {
  error "power_groups: [expr {[dict size $registers] - [dict size $clocked]}] registers have no clock from a clock port"
}

# Compute the power of every instance on the workload
proc instance_powers {instances} {
  global scene
  set powers [dict create]
  foreach inst $instances {
    dict set powers [string map {\\ {}} [get_full_name $inst]] \
      [list {*}[lrange [sta::instance_power $inst $scene] 0 2] [get_property $inst ref_name]]
  }
  return $powers
}
set workload [instance_powers [sta::network_leaf_instances]]
set totals {0.0 0.0 0.0}
dict for {name power} $workload {
  set totals [lmap total $totals value [lrange $power 0 2] { expr {$total + $value} }]
}
puts [format "power_groups: %d instances, internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
  [dict size $workload] {*}[lmap total $totals { expr {$total * 1e3} }]]

# Hold every pin of the registers but the clock at zero activity
# Each pin keeps its duty, so the clock pin's state-dependent power is the
# same as on the workload. What internal power the registers keep then
# comes from their clock pins alone.
set held 0
set held_names [dict create]
dict for {name inst} $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin is_register_clock]} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      error "power_groups: no workload activity for [get_full_name $pin]"
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    dict incr held_names [get_property $pin lib_pin_name]
    incr held
  }
}
puts "power_groups: $held register pins held at zero activity ([join [lmap {pin count} $held_names { string cat "$pin $count" }] {, }])"
set clock_only [instance_powers [dict values $registers]]

# Write the table
# The part file is renamed only when complete.
set channel [open $::env(POWER_TSV).part w]
puts $channel "instance\tcell\trole\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
dict for {name power} $workload {
  set role other
  set clock_pin ""
  if {[dict exists $registers $name]} {
    set role register
    set clock_pin [lindex [dict get $clock_only $name] 0]
  } elseif {[dict exists $clock_cells $name]} {
    set role clock
  }
  puts $channel [join [list $name [lindex $power 3] $role {*}[lrange $power 0 2] $clock_pin] \t]
}
close $channel
file rename -force $::env(POWER_TSV).part $::env(POWER_TSV)
puts "power_groups: wrote $::env(POWER_TSV)"

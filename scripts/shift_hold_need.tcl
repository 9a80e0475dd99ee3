# Shift-mode hold cells on the routed layout
source flow/settings.tcl
source flow/load.tcl

# Take a setting from the environment or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "shift_hold_need: $text"
}

# Check the inputs
set_thread_count [setting SHIFT_HOLD_THREADS 2]
set database [setting SHIFT_HOLD_DB $build_dir/final.odb]
set spef_dir [setting SHIFT_HOLD_SPEF_DIR $build_dir/eco/final]
set stage_dir [setting SHIFT_HOLD_STAGES [file dirname $database]]
set report_path [setting SHIFT_HOLD_REPORT build/reports/shift_hold_need.rpt]
set margin [setting SHIFT_HOLD_MARGIN $hold_margin]
# Each repair is a stage name and its input and output databases, named
# without .odb below the stage folder
set repairs [setting SHIFT_HOLD_REPAIRS {eco_shift eco/10_balance eco/10_shift shift 7_cts 8_shift}]
if {![llength $repairs] || [llength $repairs] % 3} {
  error "SHIFT_HOLD_REPAIRS needs a stage, an input and an output database for each repair: $repairs"
}
set inputs [list $database $sram_lib $sram_lef constraints/shift.sdc]
foreach corner $corners {
  lappend inputs $spef_dir/$corner.spef
}
foreach {stage before after} $repairs {
  lappend inputs $stage_dir/$before.odb $stage_dir/$after.odb
}
foreach path $inputs {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}

# Name the cells that each shift-mode repair added
# Every instance that a stage's database has and its input database lacks
# came from that stage's hold repair.
proc instance_names {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set names [$inst getName] 1
  }
  odb::dbDatabase_destroy $db
  return $names
}
set added [dict create]
foreach {stage before after} $repairs {
  set earlier [instance_names $stage_dir/$before.odb]
  set count 0
  dict for {name -} [instance_names $stage_dir/$after.odb] {
    if {![dict exists $earlier $name]} {
      dict set added $name $stage
      incr count
    }
  }
  say "$count cells added by the $stage stage ($after.odb against $before.odb)"
}

# Read the layout, its extracted wires and the shift constraints
# The SPEF is read before the constraints, as in the ECO stage and sign-off.
say "reading $database"
open_database $database
foreach corner $corners {
  read_spef -corner $corner $spef_dir/$corner.spef
  say "read $spef_dir/$corner.spef"
}
read_tree_constraints constraints/shift.sdc
sta::worst_slack_cmd min
say "layout timed"

# Check that the extraction covers every timed net
# A driver without parasitics is allowed only when nothing loads its net or
# when it is a tie cell.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    if {$partial ne "" && $count > 0} {
      error "$count drivers are only partly annotated"
    }
    continue
  }
  set pin [get_pins -quiet $line]
  set bterm [[ord::get_db_block] findBTerm $line]
  if {[llength $pin]} {
    if {[string match *__conb_* [get_property [$pin instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net in {{} NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction==input"]}]
  } elseif {$bterm ne "NULL"} {
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]}]
  } else {
    error "unparsed line of the annotation report: $line"
  }
  if {[llength $loads]} {
    error "$line drives a loaded net without parasitics"
  }
  incr unannotated
}
say "every loaded net has parasitics ($unannotated drivers of unloaded nets or ties have none)"

# Record each cell's arcs and delays
# Each arc delay is kept per corner and side, so that the cell can be taken
# out of the timing and put back.
set scenes [lmap corner $corners { sta::find_scene $corner }]
set cell_arcs [dict create]
set cell_delay [dict create]
set masters [dict create]
set missing 0
set passive 0
dict for {name stage} $added {
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    incr missing
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
  if {![llength $outputs]} {
    incr passive
    continue
  }
  dict incr masters "$stage [get_property $inst ref_name]"
  set arcs {}
  foreach pin $outputs {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      foreach arc [$edge timing_arcs] {
        foreach scene $scenes corner $corners {
          foreach side {min max} {
            lappend arcs [list $edge $arc $scene $side [$edge arc_delay $arc $scene $side]]
          }
          set delay [expr {1e9 * [$edge arc_delay $arc $scene min]}]
          if {![dict exists $cell_delay $name $corner] || $delay < [dict get $cell_delay $name $corner]} {
            dict set cell_delay $name $corner $delay
          }
        }
      }
    }
    $edges finish
  }
  if {![llength $arcs]} {
    error "$name has no timing arc"
  }
  dict set cell_arcs $name $arcs
}
dict for {key count} $masters {
  say "in the layout: $count $key"
}
if {$missing} {
  say "$missing added cells are no longer in the layout"
}
if {$passive} {
  say "$passive added cells without an output, such as antenna diodes, are left out"
}

# Take a cell out of the timing and put it back
proc zero_cell {name} {
  foreach entry [dict get $::cell_arcs $name] {
    lassign $entry edge arc scene side
    sta::set_arc_delay $edge $arc $scene $side 0.0
  }
}
proc restore_cell {name} {
  foreach entry [dict get $::cell_arcs $name] {
    lassign $entry edge arc scene side delay
    sta::set_arc_delay $edge $arc $scene $side $delay
  }
}

# Name the clock tree of a path
# Every tree starts at its clock mux, so the mux on the clock part of the
# path names the tree. A path from a port has none.
proc path_tree {path} {
  if {$path eq "NULL" || $path eq ""} {
    return port
  }
  foreach pin [$path pins] {
    set inst [get_full_name [$pin instance]]
    if {[regexp {^g_lane\[(\d+)\]\.u_rx_clock_mux} $inst -> lane]} {
      return "lane $lane"
    }
    if {[string match u_core_clock_mux* $inst]} {
      return core
    }
  }
  return port
}

# Collect the worst hold path of every endpoint at one corner
# Each entry holds the slack in ns, the added cells on the path from start
# to end, the start pin and the trees at both ends.
proc hold_endpoints {corner {slack_max ""}} {
  set options [list -path_delay min -scenes $corner -group_path_count 100000000 -endpoint_path_count 1]
  if {$slack_max ne ""} {
    lappend options -slack_max $slack_max
  }
  set found [dict create]
  foreach end [find_timing_paths {*}$options] {
    set slack [expr {1e9 * [$end slack]}]
    set name [get_full_name [$end pin]]
    set path [$end path]
    set cells {}
    foreach pin [lreverse [$path pins]] {
      set inst [get_full_name [$pin instance]]
      if {[dict exists $::cell_arcs $inst] && [get_property $pin direction] eq "output"} {
        lappend cells $inst
      }
    }
    set start [get_full_name [[$path start_path] pin]]
    lappend found $name [list $slack $cells $start [path_tree $path] [path_tree [$end target_clk_path]]]
  }
  return $found
}

# Time the layout with its cells
set with [dict create]
foreach corner $corners {
  dict set with $corner [hold_endpoints $corner]
  say "$corner: [dict size [dict get $with $corner]] hold endpoints timed with the added cells"
}

# Judge each cell alone
# A cell is spare when the worst hold slack through it, less its own delay
# at the fast corner, still meets the margin.
set spare 0
dict for {name -} $cell_arcs {
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
  set slack [get_property $output slack_min]
  if {$slack - [dict get $cell_delay $name $fast_corner] >= $margin} {
    incr spare
  }
}
say "$spare of [dict size $cell_arcs] cells each meet $margin ns without their own delay"

# Time the layout without the cells
# Each cell's arcs are set to zero delay. The wires on both sides keep their
# extracted delays, and the driver ahead keeps the load of the cell's input.
# Without the cell that driver would see the larger load behind it, which
# only delays the path further, so the slack found here is the smaller one.
dict for {name -} $cell_arcs {
  zero_cell $name
}
set without [dict create]
foreach corner $corners {
  dict set without $corner [hold_endpoints $corner]
  say "$corner: [dict size [dict get $without $corner]] hold endpoints timed without the added cells"
}

# Gather the padded endpoints
# An endpoint is padded when its worst path at the fast corner passes
# through an added cell. Its slack without the cells is the worst over the
# corners.
set padded [dict create]
dict for {name entry} [dict get $with $fast_corner] {
  if {[llength [lindex $entry 1]]} {
    dict set padded $name 1
  }
}
proc worst_without {name} {
  set worst ""
  foreach corner $::corners {
    if {![dict exists $::without $corner $name]} continue
    set slack [lindex [dict get $::without $corner $name] 0]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $corner]
    }
  }
  return $worst
}
set short [dict create]
set short_unpadded 0
foreach corner $corners {
  dict for {name entry} [dict get $without $corner] {
    if {[lindex $entry 0] < $margin} {
      dict set short $name 1
    }
  }
}
dict for {name -} $short {
  if {![dict exists $padded $name]} {
    incr short_unpadded
  }
}

# Count the cells that each short endpoint needs alone
set delays [lmap name [dict keys $cell_arcs] { dict get $cell_delay $name $fast_corner }]
set cell_mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
set alone 0
set worst_corners [dict create]
dict for {name -} $short {
  lassign [worst_without $name] slack corner
  dict incr worst_corners $corner
  incr alone [expr {int(ceil(($margin - $slack) / $cell_mean))}]
}

# Put back the fewest cells that bring every endpoint to the margin
# In each round every short endpoint's worst path takes back its cells from
# the start end, since a cell there is shared by the most endpoints. Cells
# taken back earlier in the round count towards a later endpoint's need.
set restored [dict create]
for {set round 1} {1} {incr round} {
  set need [dict create]
  foreach corner $corners {
    dict for {name entry} [hold_endpoints $corner $margin] {
      set slack [lindex $entry 0]
      if {$slack >= $margin} continue
      if {![dict exists $need $name] || $margin - $slack > [lindex [dict get $need $name] 0]} {
        dict set need $name [list [expr {$margin - $slack}] [lindex $entry 1] $corner]
      }
    }
  }
  if {![dict size $need]} {
    break
  }
  if {$round > 20} {
    error "[dict size $need] endpoints still short of $margin ns after 20 rounds"
  }
  set taken [dict create]
  foreach name [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::need $b] 0] < [lindex [dict get $::need $a] 0] ? -1 : 1}
  }}} [dict keys $need]] {
    lassign [dict get $need $name] shortfall cells corner
    set open {}
    foreach cell $cells {
      if {[dict exists $taken $cell]} {
        set shortfall [expr {$shortfall - [dict get $cell_delay $cell $corner]}]
      } elseif {![dict exists $restored $cell]} {
        lappend open $cell
      }
    }
    foreach cell $open {
      if {$shortfall <= 0} break
      restore_cell $cell
      dict set restored $cell 1
      dict set taken $cell 1
      set shortfall [expr {$shortfall - [dict get $cell_delay $cell $corner]}]
    }
  }
  say "round $round: [dict size $need] endpoints short, [dict size $taken] cells put back, [dict size $restored] in all"
}
set kept [dict create]
dict for {name -} $restored {
  dict incr kept [dict get $added $name]
}

# Check the chosen cells at every corner
set check_lines [list [format "%-14s %10s %10s %10s" corner "every cell" "no cell" "put back"]]
foreach corner $corners scene $scenes {
  set worst [expr {1e9 * [sta::worst_slack_scene $scene min]}]
  if {$worst < $margin - 1e-6} {
    error "$corner: worst hold slack $worst ns with the chosen cells, under $margin ns"
  }
  set every [tcl::mathfunc::min {*}[lmap entry [dict values [dict get $with $corner]] { lindex $entry 0 }]]
  set none [tcl::mathfunc::min {*}[lmap entry [dict values [dict get $without $corner]] { lindex $entry 0 }]]
  lappend check_lines [format "%-14s %10.3f %10.3f %10.3f" $corner $every $none $worst]
}
say "every corner meets $margin ns with [dict size $restored] of the cells"

# Sum up the padded endpoints per corner
set corner_lines {}
foreach corner $corners {
  set with_worst ""
  set without_worst ""
  set below 0
  dict for {name -} $padded {
    set with_slack [lindex [dict get $with $corner $name] 0]
    set without_slack [lindex [dict get $without $corner $name] 0]
    if {$with_worst eq "" || $with_slack < $with_worst} {
      set with_worst $with_slack
    }
    if {$without_worst eq "" || $without_slack < $without_worst} {
      set without_worst $without_slack
    }
    if {$without_slack < $margin} {
      incr below
    }
  }
  lappend corner_lines [format "%-14s %10.3f %13.3f %12d" $corner $with_worst $without_worst $below]
}

# Sort the padded endpoints' slack without the cells into bins
set bounds {-0.4 -0.3 -0.2 -0.1 0.0 0.05 0.1 0.2 0.3 0.5 1.0}
set bins [lrepeat [expr {[llength $bounds] + 1}] 0]
dict for {name -} $padded {
  set slack [lindex [worst_without $name] 0]
  set bin 0
  while {$bin < [llength $bounds] && $slack >= [lindex $bounds $bin]} {
    incr bin
  }
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
}
set bin_lines {}
for {set bin 0} {$bin <= [llength $bounds]} {incr bin} {
  set low [expr {$bin ? [format "%6.2f" [lindex $bounds $bin-1]] : "      "}]
  set high [expr {$bin < [llength $bounds] ? [format "%6.2f" [lindex $bounds $bin]] : "      "}]
  lappend bin_lines [format "%s to %s  %6d" $low $high [lindex $bins $bin]]
}

# Group the padded and short endpoints by register and tree
# Each endpoint is named by its worst path without the cells at its worst
# corner. Bus and lane indices are dropped, so that each group is one kind
# of path.
set listed [dict merge $padded $short]
set groups [dict create]
set short_lines {}
dict for {name -} $listed {
  lassign [worst_without $name] slack corner
  lassign [dict get $without $corner $name] - - start start_tree end_tree
  set with_slack [lindex [dict get $with $corner $name] 0]
  set crossing [expr {$start_tree eq $end_tree ? "same tree" : "cross-tree"}]
  set kind "[regsub {\d+} $start_tree N] to [regsub {\d+} $end_tree N], $crossing"
  set key [list $kind [regsub -all {\[\d+\]} $start {[*]}] [regsub -all {\[\d+\]} $name {[*]}]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0 $slack]
  }
  lassign [dict get $groups $key] count needing worst
  dict set groups $key [list [incr count] [expr {$needing + ($slack < $margin)}] [expr {min($worst, $slack)}]]
  if {$slack < $margin} {
    lappend short_lines [list $slack [format "%8.3f %-14s %8.3f  %-16s %s -> %s" $slack $corner $with_slack $kind $start $name]]
  }
}
set short_lines [lmap entry [lsort -real -index 0 $short_lines] { lindex $entry 1 }]
set group_lines {}
foreach key [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::groups $b] 0] < [lindex [dict get $::groups $a] 0] ? -1 : 1}
}}} [dict keys $groups]] {
  lassign $key kind start end
  lassign [dict get $groups $key] count needing worst
  lappend group_lines [format "%6d %6d %8.3f  %-26s %s -> %s" $count $needing $worst $kind $start $end]
}
set kind_totals [dict create]
dict for {key entry} $groups {
  lassign $entry count needing
  set kind [lindex $key 0]
  if {![dict exists $kind_totals $kind]} {
    dict set kind_totals $kind {0 0}
  }
  lassign [dict get $kind_totals $kind] total_count total_needing
  dict set kind_totals $kind [list [expr {$total_count + $count}] [expr {$total_needing + $needing}]]
}
set kind_lines {}
dict for {kind entry} $kind_totals {
  lappend kind_lines [format "%6d %6d  %s" {*}$entry $kind]
}
# List the endpoints reached from another tree
# A path between trees need not be the endpoint's worst, so the worst paths
# with and without the cells at every corner are searched.
set crossing_ends [dict create]
foreach state {with without} {
  foreach corner $corners {
    dict for {name entry} [dict get [set $state] $corner] {
      lassign $entry - - start start_tree end_tree
      if {$start_tree eq $end_tree || "port" in [list $start_tree $end_tree] || [dict exists $crossing_ends $name]} continue
      set kind "[regsub {\d+} $start_tree N] to [regsub {\d+} $end_tree N]"
      dict set crossing_ends $name [list $kind [regsub -all {\[\d+\]} $start {[*]}] [regsub -all {\[\d+\]} $name {[*]}]]
    }
  }
}
set crossing_groups [dict create]
dict for {name key} $crossing_ends {
  set with_slack [tcl::mathfunc::min {*}[lmap corner $corners { lindex [dict get $with $corner $name] 0 }]]
  set slack [lindex [worst_without $name] 0]
  if {![dict exists $crossing_groups $key]} {
    dict set crossing_groups $key [list 0 0 0 $with_slack $slack]
  }
  lassign [dict get $crossing_groups $key] count padded_count needing worst_with worst
  dict set crossing_groups $key [list [incr count] [expr {$padded_count + [dict exists $padded $name]}] \
    [expr {$needing + ($slack < $margin)}] [expr {min($worst_with, $with_slack)}] [expr {min($worst, $slack)}]]
}
set crossing_lines {}
foreach key [lsort -index 2 [lsort -index 0 [dict keys $crossing_groups]]] {
  lassign $key kind start end
  lappend crossing_lines [format "%6d %6d %6d %8.3f %8.3f  %-14s %s -> %s" {*}[dict get $crossing_groups $key] $kind $start $end]
}

set kept_lines {}
foreach name [lsort -dictionary [dict keys $restored]] {
  lappend kept_lines [format "%-12s %-14s %s" $name [dict get $added $name] [get_property [get_cells $name] ref_name]]
}

# Write the report
set needing 0
dict for {name -} $padded {
  if {[lindex [worst_without $name] 0] < $margin} {
    incr needing
  }
}
set stage_counts [dict create]
dict for {name -} $cell_arcs {
  dict incr stage_counts [dict get $added $name]
}
set lines [list "Shift-mode hold cells of $database" \
  "Parasitics: $spef_dir" \
  "Constraints: constraints/shift.sdc, margin $margin ns" \
  "Cells in the layout: [join [lmap {stage count} $stage_counts { format "%d from the %s stage" $count $stage }] {, }]" \
  "Each cell's arcs are set to zero delay to time the layout without it." "" \
  "Padded endpoints (worst path at $fast_corner through an added cell): [dict size $padded]" \
  "  meeting $margin ns without any added cell: [expr {[dict size $padded] - $needing}]" \
  "  short of $margin ns without the added cells: $needing" \
  "Other endpoints short of $margin ns without the added cells: $short_unpadded" \
  "Corner that decides the short endpoints: [join [lmap {corner count} $worst_corners { format "%s %d" $corner $count }] {, }]" "" \
  [format "Delay of one cell at %s (smallest early arc): mean %.3f ns, from %.3f to %.3f ns" $fast_corner $cell_mean [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]] \
  "Cells needed, each short endpoint alone (shortfall / mean delay, rounded up, summed): $alone" \
  "Cells that meet $margin ns without their own delay, each judged alone: $spare" \
  "Cells needed, shared along common paths (put back until every endpoint meets $margin ns): [dict size $restored]" \
  "  by stage: [join [lmap {stage count} $kept { format "%s %d" $stage $count }] {, }]" "" \
  "Worst hold slack of every endpoint with every cell, with no cell and with only the cells put back, ns:" {*}$check_lines "" \
  "Padded endpoints per corner, ns:" \
  [format "%-14s %10s %13s %12s" corner "with cells" "without cells" "short" ] {*}$corner_lines "" \
  "Padded endpoints by slack without the cells (worst corner), ns:" {*}$bin_lines "" \
  "Padded and short endpoints by trees (endpoints, short):" {*}$kind_lines "" \
  "Short endpoints (slack without the cells, its corner and the slack there with the cells, trees, start -> end):" {*}$short_lines "" \
  "Cells put back:" {*}$kept_lines "" \
  "Endpoints whose worst path at some corner, with or without the cells, comes from another tree, [dict size $crossing_ends] in all (endpoints, padded, short, worst slack with and without the cells over the corners in ns, trees, start -> end):" {*}$crossing_lines "" \
  "Padded and short endpoints by path (endpoints, short, worst slack without the cells in ns, trees, start -> end):" {*}$group_lines]
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
say "wrote $report_path"
puts [join [lrange $lines 0 [lsearch -glob $lines "Short endpoints*"]-1] "\n"]

# Scan chain order along the clock trees

source [file join [file dirname [info script]] corners.tcl]

load_built_stage clock_tree
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set branch_names [lmap pair [branch_gates] { [lindex $pair 0] getName }]

# group the scan flops by clock domain, branch and leaf net
# A branch is the branch gate above a flop, or its clock port where no branch gate stops it. A
# leaf is the clock net at the flop's pin. The arrival is the earliest one over both corners.
set domain_of [dict create]
set branch_of [dict create]
set leaves [dict create]
set flop_count 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  if {![dict exists $domain_of $leaf]} {
    dict set domain_of $leaf [clock_source $net 1]
    dict set branch_of $leaf [clock_source $net 1 $branch_names]
  }
  set domain [dict get $domain_of $leaf]
  if {$domain ni {clk_core clk_prs}} {
    puts "scan order: FAIL [$inst getName] is clocked from '$domain'"
    exit 1
  }
  set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_min_rise]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend leaves $leaf [list $inst $x $y $arrival]
  incr flop_count
}
puts "scan order: $flop_count scan flops on [dict size $leaves] leaf nets"

# order a set of placed items from a start point, each step to the nearest item left
proc nearest_path {items x y} {
  set path {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend path $item
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $path
}

proc first_stage {inst} {
  set name [string map [list \\ ""] [$inst getName]]
  return [regexp {\.stage1(\[|\$|$)} $name]
}

# order each branch from its latest leaves to its earliest
# Along a chain each flop then captures from a flop whose clock arrives no earlier, give or take
# one bin, so shift hold needs little delay inside a branch. Within a bin the leaves, and within a
# leaf the flops, follow the shortest next step, to keep the links short.
set bins [dict create]
dict for {leaf flops} $leaves {
  set domain [dict get $domain_of $leaf]
  set branch [dict get $branch_of $leaf]
  set sum_x 0.0
  set sum_y 0.0
  set sum_arrival 0.0
  foreach flop $flops {
    lassign $flop inst x y arrival
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_arrival [expr {$sum_arrival + $arrival}]
  }
  set count [llength $flops]
  dict lappend bins "$domain $branch" [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    [expr {$sum_arrival / $count}] $count]
}

set groups [dict create]
dict for {key group_leaves} $bins {
  lassign $key domain branch
  set latest [tcl::mathfunc::max {*}[lmap leaf $group_leaves { lindex $leaf 3 }]]
  set earliest [tcl::mathfunc::min {*}[lmap leaf $group_leaves { lindex $leaf 3 }]]
  set by_bin [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach leaf $group_leaves {
    set bin [expr {int(($latest - [lindex $leaf 3]) / $scan_arrival_bin)}]
    dict lappend by_bin $bin $leaf
    set sum_x [expr {$sum_x + [lindex $leaf 1] * [lindex $leaf 4]}]
    set sum_y [expr {$sum_y + [lindex $leaf 2] * [lindex $leaf 4]}]
    incr total [lindex $leaf 4]
  }
  set x [expr {$sum_x / $total}]
  set y [expr {$sum_y / $total}]
  set sequence {}
  foreach bin [lsort -integer [dict keys $by_bin]] {
    foreach leaf [nearest_path [dict get $by_bin $bin] $x $y] {
      foreach flop [nearest_path [dict get $leaves [lindex $leaf 0]] $x $y] {
        lappend sequence [lindex $flop 0]
        set x [lindex $flop 1]
        set y [lindex $flop 2]
      }
    }
  }

  # keep a synchronizer's first stage off the end of its branch
  if {[first_stage [lindex $sequence end]]} {
    for {set index [expr {[llength $sequence] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $sequence $index]]} break
    }
    if {$index < 0} {
      puts "scan order: FAIL branch $branch holds only synchronizer first stages"
      exit 1
    }
    set last [lindex $sequence end]
    lset sequence end [lindex $sequence $index]
    lset sequence $index $last
  }
  dict lappend groups $domain [list [expr {$sum_x / $total}] $branch $sequence]
  puts [format "scan order: %s branch %s, %d flops on %d leaves, arrivals %.1f to %.1f ps, %d bins" $domain $branch \
    $total [llength $group_leaves] $earliest $latest [dict size $by_bin]]
}

# scan input net and scan output buffer pin of each chain
# The ports keep their buffers, so each chain starts on the net that reaches a scan input pin from
# its scan input port, and ends on the input pin of its scan output buffer.
proc chain_input_net {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "scan order: no scan input pin behind scan_in\[$chain\]"
}

proc chain_output_pin {block chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "scan order: scan_out\[$chain\] has no port buffer"
  }
  return [$driver findITerm A]
}

set input_net [dict create]
set output_pin [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set input_net $chain [chain_input_net $block $chain]
  dict set output_pin $chain [chain_output_pin $block $chain]
}

# give each clock its chains
set chains_of [dict create clk_prs $prs_chains clk_core {}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $prs_chains} {
    dict lappend chains_of clk_core $chain
  }
}

# take every scan link apart
# The branch enable flops are kept from change since the clock tree stage, so their scan pins
# are freed for the rewiring and kept again afterwards.
set kept {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
  [$inst findITerm SI] disconnect
}
dict for {chain iterm} $output_pin {
  $iterm disconnect
}

# cut each clock's branches, west to east, into balanced chains
# A cut never falls right behind a synchronizer's first stage, which a scan output would then load.
set latch_master [[ord::get_db] findMaster $lockup_latch]
set description [open $build_dir/scan_chains_final.tsv w]
puts $description "chain\tclock\tposition\tinstance\tlockup"
set latch_count 0
foreach domain {clk_prs clk_core} {
  set flops {}
  set branch {}
  foreach group [lsort -real -index 0 [dict get $groups $domain]] {
    foreach inst [lindex $group 2] {
      lappend flops $inst
      lappend branch [lindex $group 1]
    }
  }
  set numbers [dict get $chains_of $domain]
  set count [llength $numbers]
  set total [llength $flops]
  set pieces {}
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set end [expr {($piece + 1) * $total / $count - 1}]
    if {$end < $start} {
      set end $start
    }
    while {$end < $total - 1 && [first_stage [lindex $flops $end]]} {
      incr end
    }
    set sum 0.0
    for {set index $start} {$index <= $end} {incr index} {
      set sum [expr {$sum + [lindex [[lindex $flops $index] getLocation] 0]}]
    }
    lappend pieces [list [expr {$sum / ($end - $start + 1)}] $start $end]
    set start [expr {$end + 1}]
  }
  if {$start != $total} {
    puts "scan order: FAIL $domain chains hold [expr {$start}] of $total flops"
    exit 1
  }

  # the pieces go to the scan ports in order from west to east
  set pieces [lsort -real -index 0 $pieces]
  set numbers [lsort -command [list apply {{block a b} {
    set box_a [[lindex [[$block findBTerm scan_in\[$a\]] getBPins] 0] getBBox]
    set box_b [[lindex [[$block findBTerm scan_in\[$b\]] getBPins] 0] getBBox]
    expr {[$box_a xMin] - [$box_b xMin]}
  }} $block] $numbers]

  foreach piece $pieces chain $numbers {
    lassign $piece mean start end
    set net [dict get $input_net $chain]
    set previous ""
    set crossings 0
    for {set index $start} {$index <= $end} {incr index} {
      set inst [lindex $flops $index]
      set lockup -
      if {$previous ne ""} {
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$previous getName]_scan]
          [$previous findITerm QN] connect $net
        }

        # A link from one branch to another passes a latch that is open while the launching
        # clock is low, so the capturing flop sees the old bit for half a period whatever the
        # skew between the two trees.
        if {[lindex $branch $index] ne [lindex $branch [expr {$index - 1}]]} {
          set lockup scan_lockup_${chain}_$crossings
          set latch [odb::dbInst_create $block $latch_master $lockup]
          lassign [$previous getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          set net [odb::dbNet_create $block ${lockup}_q]
          [$latch findITerm Q] connect $net
          incr crossings
          incr latch_count
        }
      }
      [$inst findITerm SI] connect $net
      puts $description "$chain\t$domain\t[expr {$index - $start}]\t[$inst getName]\t$lockup"
      set previous $inst
    }
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$previous getName]_scan]
      [$previous findITerm QN] connect $net
    }
    [dict get $output_pin $chain] connect $net
    puts "scan order: chain $chain on $domain, [expr {$end - $start + 1}] flops, $crossings lock-up latches"
  }
}
close $description

# remove the buffers and inverters of the old links, which now drive nothing
set removed 0
for {set pass 0} {$pass < 16} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    lappend idle $inst
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan order: $removed buffers of the old links removed"

# drop scan nets that no longer reach a load
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  [$inst findITerm QN] disconnect
  odb::dbNet_destroy $net
}

foreach inst $kept {
  $inst setDoNotTouch 1
}

global_connect
detailed_placement
check_placement -verbose
puts "scan order: $flop_count flops in $scan_chains chains, $latch_count lock-up latches"
record_spares_excluded scan_order $spares

save_stage scan_order

# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

load_stage spares 0
set block [ord::get_db_block]
set die [$block getDieArea]

# rank a place on a Hilbert curve over the die, so that neighbours in a chain are neighbours on the die
proc hilbert_index {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# sort the scan flops by clock
set flops [dict create clk_core {} clk_prs {}]
set width [$die dx]
set height [$die dy]
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index [expr {int(1023.0 * $x / $width)}] [expr {int(1023.0 * $y / $height)}]]
  dict lappend flops $clock [list $key $inst]
}

# give each clock its chains
set chains_of [dict create clk_prs $prs_chains clk_core {}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $prs_chains} {
    dict lappend chains_of clk_core $chain
  }
}

proc port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc first_stage {inst} {
  set name [string map [list \\ ""] [$inst getName]]
  return [regexp {\.stage1(\[|\$|$)} $name]
}

set description [open $build_dir/scan_chains.tsv w]
puts $description "chain\tclock\tposition\tinstance\tlockup"
foreach clock {clk_prs clk_core} {
  set ordered [lmap item [lsort -integer -index 0 [dict get $flops $clock]] { lindex $item 1 }]
  set numbers [dict get $chains_of $clock]
  set count [llength $numbers]
  set total [llength $ordered]

  # cut the curve into balanced pieces, and give each piece the scan ports nearest to it
  set pieces {}
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set length [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend pieces [list [expr {$sum / max(1, [llength $members])}] $members]
  }
  set pieces [lsort -real -index 0 $pieces]
  set numbers [lsort -command [list apply {{block a b} {
    expr {[port_x $block scan_in\[$a\]] - [port_x $block scan_in\[$b\]]}
  }} $block] $numbers]

  foreach piece $pieces chain $numbers {
    set members [lindex $piece 1]
    if {![llength $members]} {
      error "scan stitch: chain $chain of $clock is empty"
    }
    set in_port [$block findBTerm scan_in\[$chain\]]
    set out_port [$block findBTerm scan_out\[$chain\]]

    # start at the end nearer the chain's input port
    set port_box [[lindex [$in_port getBPins] 0] getBBox]
    lassign [[lindex $members 0] getLocation] x0 y0
    lassign [[lindex $members end] getLocation] x1 y1
    set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
      set members [lreverse $members]
    }

    # move a synchronizer first stage away from the end of the chain
    if {[first_stage [lindex $members end]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index]]} break
      }
      if {$index < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
      }
      set last [lindex $members end]
      lset members end [lindex $members $index]
      lset members $index $last
    }

    # link the scan input port, the flops and the scan output port
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_in\[$chain\]]
      $in_port connect $net
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $net
      puts $description "$chain\t$clock\t$position\t[$inst getName]\t-"
      incr position
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }

    # drop the tie cell that held the scan output low in the RTL
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      if {[llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $old
        }
      }
    }
    $out_port connect $net
    puts "scan stitch: chain $chain on $clock, [llength $members] flops"
  }
}
close $description
record_spares_excluded scan_stitch $spares

save_stage stitched

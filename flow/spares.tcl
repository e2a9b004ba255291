# Spare cell clusters

source [file join [file dirname [info script]] common.tcl]

load_stage place_global 0
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# free spans of each row, with fixed cells and hard blockages taken out
# The soft blockages in the macro pin channels hold registers too, so clusters may stand there.
proc cut_span {spans x1 x2} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$x2 <= $a || $x1 >= $b} {
      lappend kept $span
      continue
    }
    if {$x1 > $a} {
      lappend kept [list $a $x1]
    }
    if {$x2 < $b} {
      lappend kept [list $x2 $b]
    }
  }
  return $kept
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box yMax] [list [list [$box xMin] [$box xMax]]]]
}

proc block_area {x1 y1 x2 y2} {
  global rows
  set cut {}
  foreach entry $rows {
    lassign $entry row bottom top spans
    if {$y2 > $bottom && $y1 < $top} {
      set spans [cut_span $spans $x1 $x2]
    }
    lappend cut [list $row $bottom $top $spans]
  }
  set rows $cut
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# cluster contents and width
set members {}
set cluster_width 0
dict for {type master_name} [dict merge $spare_cells $spare_ties] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  lappend members $type $master
  incr cluster_width [$master getWidth]
}

# place a cluster on the free row span nearest to a point, within a reach
proc find_place {x y reach} {
  global rows cluster_width
  set best {}
  set best_distance $reach
  foreach entry $rows {
    lassign $entry row bottom top spans
    set dy [expr {abs(($bottom + $top) / 2 - $y)}]
    if {$dy >= $best_distance} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach span $spans {
      lassign $span a b
      set a [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      if {$b - $a < $cluster_width} continue
      set left [expr {$x - $cluster_width / 2}]
      set left [expr {$origin + (($left - $origin) / $site) * $site}]
      set left [expr {max($a, min($left, $b - $cluster_width))}]
      set left [expr {$origin + (($left - $origin) / $site) * $site}]
      if {$left < $a} {
        set left [expr {$left + $site}]
      }
      if {$left + $cluster_width > $b} continue
      set distance [expr {$dy + abs($left + $cluster_width / 2 - $x)}]
      if {$distance < $best_distance} {
        set best [list $row $left $bottom]
        set best_distance $distance
      }
    }
  }
  return $best
}

# build one cluster: its cells abut in one row, every input on the cluster's tie-low net
# Gates, ties and the hold cell are kept from sizing and repair. The flop and the clock gate stay
# free, because a kept flop stops the clock tree builder.
set table [open $build_dir/spares.tsv w]
puts $table [join {cluster kind x_um y_um instance type master} "\t"]
set counts [dict create]
proc make_cluster {name kind place} {
  global block members table counts
  lassign $place row left bottom
  set orient [$row getOrient]
  set low [odb::dbNet_create $block spare_${name}_low]
  set x $left
  foreach {type master} $members {
    set inst [odb::dbInst_create $block $master spare_${name}_$type]
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$type eq "tielo"} {
      [$inst findITerm L] connect $low
    }
    if {$type ni {flop icg}} {
      $inst setDoNotTouch 1
    }
    puts $table [join [list $name $kind [format %.3f [dbu_to_um $x]] [format %.3f [dbu_to_um $bottom]] \
      [$inst getName] $type [$master getName]] "\t"]
    dict incr counts $type
    incr x [$master getWidth]
  }
  $low setDoNotTouch 1
  block_area $left $bottom $x [expr {$bottom + [[$row getBBox] dy]}]
}

# clusters beside the control logic on the free clock, at the mean place of each group
set control 0
dict for {name patterns} $spare_groups {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "spares: group $name matches no instance"
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  set place [find_place $x $y [um $spare_pitch]]
  if {$place eq ""} {
    error "spares: no room for group $name near ([dbu_to_um $x], [dbu_to_um $y])"
  }
  make_cluster $name control $place
  puts "spares: cluster $name beside $count instances"
  incr control
}

# a cluster beside the branch enable flops
# The clock tree stage stands the branch gates and their flops in a column just east of the
# middle of the core clock's registers, so this cluster is put just west of that middle.
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [clock_port $clock_net] ne "clk_core"} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
set x [expr {round($sum_x / $registers) - [um $spare_branch_offset]}]
set y [expr {round($sum_y / $registers)}]
set place [find_place $x $y [um $spare_pitch]]
if {$place eq ""} {
  error "spares: no room beside the branch flops"
}
make_cluster branch control $place
puts [format "spares: cluster branch west of the middle of %d core registers" $registers]
incr control

# clusters on a regular grid over the rows, one near each grid point that has rows in reach
set columns [expr {int(ceil(double([$core dx]) / [um $spare_pitch]))}]
set lines [expr {int(ceil(double([$core dy]) / [um $spare_pitch]))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set grid 0
set empty 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
    set place [find_place $x $y [expr {round(($step_x + $step_y) / 4)}]]
    if {$place eq ""} {
      incr empty
      continue
    }
    make_cluster [format g%02d_%02d $column $line] grid $place
    incr grid
  }
}
close $table
puts [format "spares: grid pitch %.2f by %.2f um over the core" [dbu_to_um $step_x] [dbu_to_um $step_y]]
puts "spares: $grid grid clusters on a $columns by $lines grid ($empty points without rows in reach), $control control clusters"
puts "spares: by type $counts"

# join the new cells' supplies
global_connect

save_stage spares

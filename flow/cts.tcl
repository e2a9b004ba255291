# Clock trees

source [file join [file dirname [info script]] corners.tcl]

read_corner_views
read_db $build_dir/placed.odb
read_sdc $sdc_file
set_wire_values
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# take the SRAM clock pins off their nets
# The tree builder would give them a macro tree of their own, clocked well ahead of the
# registers, so each is hung on a register tree once the trees stand, below the same source
# (the port or a branch gate) that clocks it in the netlist.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} continue
  lappend sram_pins [list $iterm [clock_source [$iterm getNet]]]
}
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off their clock nets"

# middle of the core clock's register mass
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [clock_source $clock_net 1] ne "clk_core"} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
set mass_x [dbu_to_um [expr {$sum_x / $registers}]]
set mass_y [dbu_to_um [expr {$sum_y / $registers}]]
puts [format "cts: %d core registers, centre at %.1f %.1f um" $registers $mass_x $mass_y]

# put the branch gates at the end of the trunk, each with its enable flop beside it
# A gate there stops the whole tree of its unit at idle, so only the trunk and the few free
# registers keep running. Its clock arrives about 200 ps ahead of the unit registers', which the
# wake terms from the sequencer and the units could not spare. The tree builder clocks the flop
# with the registers, so the wake terms reach its D pin with a whole period, and the early gate
# clock falls on the wire from flop to gate, one cell long. The pairs stand in a column just
# east of the last trunk buffer, one row each.
set branch_gates [branch_gates]
set row_height 0.27
set column_x [expr {$mass_x + 3.0}]
set row [expr {-[llength $branch_gates] / 2}]
foreach pair $branch_gates {
  lassign $pair gate flop
  set y [expr {$mass_y + $row * $row_height}]
  set flop_width [dbu_to_um [[$flop getMaster] getWidth]]
  $gate setLocation [um $column_x] [um $y]
  $gate setPlacementStatus PLACED
  $flop setLocation [um [expr {$column_x - $flop_width}]] [um $y]
  $flop setPlacementStatus PLACED
  incr row
}
if {[llength $branch_gates]} {
  detailed_placement
}

# The tree builder would move each gate to its unit and size it, and repair would move the flop,
# so both are fixed and kept as they are from here on.
foreach pair $branch_gates {
  lassign $pair gate flop
  foreach inst $pair {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [$flop getLocation] flop_x flop_y
  puts [format "cts: branch gate %s at %.1f %.1f um, enable flop %s at %.1f %.1f um" [$gate getName] \
    [dbu_to_um $gate_x] [dbu_to_um $gate_y] [$flop getName] [dbu_to_um $flop_x] [dbu_to_um $flop_y]]
}

# buffered trunk from the south pin to that centre
# Its buffers are fixed and kept while the tree builder hangs the rest below the last one.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [dbu_to_um [$pin_box yMax]]
set trunk_stages 3
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_net clk_core
set trunk {}
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set share [expr {double($stage) / $trunk_stages}]
  set x [expr {$pin_x + $share * ($mass_x - $pin_x)}]
  set y [expr {$pin_y + $share * ($mass_y - $pin_y)}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $trunk_net -location [list $x $y] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk]
  set trunk_net [[[$buffer findITerm Y] getNet] getName]
  lappend trunk $buffer
}
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
  set_dont_touch [$buffer getName]
  lassign [$buffer getLocation] x y
  puts [format "cts: trunk buffer %s at %.1f %.1f um" [$buffer getName] [dbu_to_um $x] [dbu_to_um $y]]
}

# register trees of both clocks, with a bound on skew
# The trunk drives the branch gates, their enable flops and the few free registers, and each
# branch gate drives its own unit's tree, which the builder balances against the rest.
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
build_clock_trees 40 $tree_cells BUFx12f_ASAP7_75t_L
foreach buffer $trunk {
  unset_dont_touch [$buffer getName]
}

# buffered nets of the core tree by source, with their drivers' places
# A net qualifies if only tree buffers lie between it and its source, so that an SRAM on it sees
# the clock of that source and no leaf gate. A branch gate's own output qualifies too.
set tree_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^BUF} $master] && !([string match ICG* $master] && [string match *u_branch* [$driver getName]])} continue
  set source [clock_source $net]
  if {[string match ICG* $master]} {
    set source [$driver getName]
  }
  lassign [$driver getLocation] x y
  dict lappend tree_nets $source [list $net $x $y]
}
foreach source [lsort -unique [lmap entry $sram_pins {lindex $entry 1}]] {
  if {[dict exists $tree_nets $source]} {
    puts "cts: [llength [dict get $tree_nets $source]] buffered nets below $source"
  }
}

# each SRAM clock pin gets its own buffer, fed from the nearest net of its source
# The buffer is fed some tree levels above that net. The write data come from registers at the
# leaves, and the SRAM's hold time is long, so a clock at leaf time asked for hold delay on most
# data pins; setup into the SRAMs has hundreds of ps to spare.
set sram_clock_levels 2
# The pin loads 25 fF, so hanging it straight on a register leaf far away spoils that leaf.
# Below a branch gate the SRAM stops with its unit at idle, when it is never enabled, and its
# clock takes the gate's delay like the unit registers on both sides of its paths. It stays above
# the leaf gates, whose enables follow register loads rather than SRAM accesses.
set sram_cell BUFx6f_ASAP7_75t_L
foreach entry $sram_pins {
  lassign $entry iterm source
  if {![dict exists $tree_nets $source]} {
    puts "cts: FAIL no tree net below $source for [[$iterm getInst] getName]/clk"
    exit 1
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach candidate [dict get $tree_nets $source] {
    lassign $candidate net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set driver [net_driver $best]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set best [[$driver findITerm A] getNet]
  }
  $iterm connect $best
  set inst [$iterm getInst]
  set buffer [insert_buffer -buffer_cell $sram_cell -load_pins [list [$inst getName]/clk] \
    -location [list [dbu_to_um $pin_x] [dbu_to_um $pin_y]] -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock]
  puts [format "cts: %s/clk below %s, behind %s on %s, %.1f um from its driver" [$inst getName] $source \
    [$buffer getName] [$best getName] [dbu_to_um $best_distance]]
}
detailed_placement

# hang the transform's row gates one tree level higher
# The builder balances the row registers' deep subtrees against the transpose buffer words,
# which load them through one cell, and leaves the rows about 10 ps late with 18 ps of OCV below
# a common point five levels up, so each of those 2,048 paths needed hold delay at FF. One level
# up the rows are clocked ahead of the words.
set row_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_itx.u_row.g_rows*u_cg_rows.u_icg} [$inst getName]]} {
    lappend row_gates $inst
  }
}

# A leaf buffer that fed only its row gate is removed, so the gates are listed first.
foreach inst $row_gates {
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [net_driver $leaf]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts "cts: FAIL row gate [$inst getName] is not driven by a tree buffer"
    exit 1
  }
  set upper [[$driver findITerm A] getNet]
  set leaf_name [$leaf getName]
  $clock_pin disconnect
  $clock_pin connect $upper
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
  puts "cts: row gate [$inst getName] moved from $leaf_name to [$upper getName]"
}

# even out the leaves that the SRAM buffers loaded
# The retune counts the early clock pins of the branch gates as skew and delays whole unit trees
# toward them, which widens the spread at the registers, so a tree with branch gates stays as built.
if {![llength $branch_gates]} {
  retune_clock_tree 40
}

# port budgets against the built tree
read_built_constraints
estimate_parasitics -placement
write_timing_summary cts_tree

save_stage clock_tree

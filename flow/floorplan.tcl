# Floorplan

source [file join [file dirname [info script]] common.tcl]

# read the synthesized netlist
read_technology
read_timing_views
read_verilog $build_dir/synth.v
link_design ipr
set block [ord::get_db_block]
set db [ord::get_db]

# sum the cell area after scan insertion and the macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
puts [format "floorplan: %d macros of %.1f um2, %.1f um2 of cells after scan insertion" \
  [llength $macros] $macro_area $cell_area]

# lay out the frozen outline and its core
set width $die_width
set height $die_height
set margin $core_margin
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# check that snapping to sites and tracks left the die on the outline
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [um $width] || [$die yMax] != [um $height]} {
  puts [format "floorplan: FAIL die %.3f x %.3f um, outline %.3f x %.3f um" \
    [dbu_to_um [$die dx]] [dbu_to_um [$die dy]] $width $height]
  exit 1
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), core %.1f um2, utilization %.1f%%" $width $height \
  [expr {$width * $height}] $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

proc find_macro {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# lay out the north band
# Face-to-face pairs share a pin channel, backs meet at two halos, and AL2 faces the back of AL1
# across a channel of its own. The band is centred and flush with the core's north edge.
set core_top [expr {$height - $margin}]
set back_gap [expr {2 * $macro_halo}]
set band {
  al0 MY pair
  al1 R0 single
  al2 R0 back
  he0 MY pair
  he1 R0 back
  vel MY pair
  ver R0 end
}
set band_width 0.0
foreach {name orient gap} $band {
  set master [[find_macro $macros *.u_$name.u_mem] getMaster]
  set band_width [expr {$band_width + [dbu_to_um [$master getWidth]]}]
  switch $gap {
    pair { set band_width [expr {$band_width + $pair_channel}] }
    single { set band_width [expr {$band_width + $single_channel}] }
    back { set band_width [expr {$band_width + $back_gap}] }
  }
}

# place the north band
set x [expr {($width - $band_width) / 2.0}]
set channel_pairs {}
set previous ""
foreach {name orient gap} $band {
  set inst [find_macro $macros *.u_$name.u_mem]
  set master [$inst getMaster]
  set y [expr {$core_top - [dbu_to_um [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # place_macro puts the pins on tracks, and where that lifts the macro past the core, the macro
  # goes down to the track below.
  set over [expr {[dbu_to_um [[$inst getBBox] yMax]] - $core_top}]
  if {$over > 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 2 * $over}]] -orientation $orient
  }

  if {$previous ne ""} {
    lappend channel_pairs [list $previous $inst]
    set previous ""
  }
  set x [expr {$x + [dbu_to_um [$master getWidth]]}]
  switch $gap {
    pair {
      set previous $inst
      set x [expr {$x + $pair_channel}]
    }
    single {
      set previous $inst
      set x [expr {$x + $single_channel}]
    }
    back {
      set x [expr {$x + $back_gap}]
    }
  }
}

# place the transpose pool as a 2 x 2 block on the south edge, each row a face-to-face pair
set tp_master [[find_macro $macros *.u_tp0.u_mem] getMaster]
set tp_width [dbu_to_um [$tp_master getWidth]]
set tp_height [dbu_to_um [$tp_master getHeight]]
set tp_left [expr {$transpose_center * $width - $tp_width - $pair_channel / 2.0}]
set tp_right [expr {$tp_left + 2 * $tp_width + $pair_channel}]
set tp_rows {
  0 tp0 tp1
  1 tp2 tp3
}
foreach {row west east} $tp_rows {
  set y [expr {$margin + $row * ($tp_height + $back_gap)}]
  set west_inst [find_macro $macros *.u_$west.u_mem]
  set east_inst [find_macro $macros *.u_$east.u_mem]
  place_macro -macro_name [$west_inst getName] -location [list $tp_left $y] -orientation MY
  place_macro -macro_name [$east_inst getName] -location [list [expr {$tp_right - $tp_width}] $y] -orientation R0
  lappend channel_pairs [list $west_inst $east_inst]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# cut the rows around each macro's halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep logic out of the pin channels, which take buffers only
foreach pair $channel_pairs {
  lassign $pair west_inst east_inst
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + [um $macro_halo]}] \
    [expr {max([$west_box yMin], [$east_box yMin])}] [expr {[$east_box xMin] - [um $macro_halo]}] \
    [expr {min([$west_box yMax], [$east_box yMax])}]]
  $blockage setSoft
}

# reserve the frame-memory channels on M7 across the whole block
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
for {set x 0.0} {$x < $width} {set x [expr {$x + $reserved_pitch}]} {
  odb::dbObstruction_create $block $reserved [um $x] 0 [um [expr {min($x + $reserved_width, $width)}]] [um $height]
}

# place every pin where release 1.3 placed it, so that the top level keeps its wiring
# The table comes from that release's LEF. Its pins were placed by side: the parser port, clk_prs
# and rst_prs_n on the west edge, the deblocking port on the east, the test ports, rst_core_n and
# clk_core (at the centre) on the south, with no pin beside the transpose macros.
set pin_table [open [file join [file dirname [info script]] pins.tsv]]
set placed {}
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
  lassign [split $line \t] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    puts "floorplan: FAIL pin $name of the pin table is no port of the block"
    exit 1
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
close $pin_table

# every signal port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    puts "floorplan: FAIL port [$bterm getName] is not in the pin table"
    exit 1
  }
}
puts "floorplan: [llength $placed] pins placed from the pin table"

# keep signals on M1 to M7
set_routing_layers -signal $signal_layers

save_stage floorplan

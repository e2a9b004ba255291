# Scratch route of the nets that a spare-cell patch changed

source [file join [file dirname [info script]] corners.tcl]

# Every layer up to the highest one that the changed nets may use, lowest first. The route takes
# the first that leaves no violation, so the patch stays off the upper masks where it can.
set top_layers {M4 M5 M6}
set bottom_layer M2
set reports $build_dir/reports
file mkdir $reports

# patched design from its DEF
# A routed database read in a fresh session has crashed the router, and the DEF carries the
# same design.
set started [clock seconds]
read_technology
read_def $build_dir/patched.def
set block [ord::get_db_block]

# changed nets
set changed [dict create]
set channel [open $build_dir/changed_nets.txt]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco route: FAIL no net $name in the patched design"
    exit 1
  }
  dict set changed $name $net
}
close $channel
puts "eco route: [dict size $changed] changed nets"

# hold every other net: its wires become special wires, which the router keeps as they are
# The router moves the regular wires of other nets, clock trunks included, to make way, so no
# wire but those of the changed nets may stay regular.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes, [expr {[clock seconds] - $started}] s"

# route the changed nets, without their old wires, under the lowest top layer that leaves no violation
set routed_layer ""
foreach top_layer $top_layers {
  puts "eco route: try $bottom_layer-$top_layer"
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $bottom_layer-$top_layer
  if {[catch {global_route -guide_file $reports/eco_route_$top_layer.guide -verbose} message]} {
    puts "eco route: global route up to $top_layer failed: $message"
    continue
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_$top_layer.rpt -verbose 1
  set unrouted {}
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  set markers [count_markers $reports/eco_route_$top_layer.rpt]
  puts "eco route: up to $top_layer, $markers violations, [llength $unrouted] nets without wires,\
    [expr {[clock seconds] - $started}] s"
  if {$markers == 0 && ![llength $unrouted]} {
    set routed_layer $top_layer
    break
  }
}
if {$routed_layer eq ""} {
  puts "eco route: FAIL no top layer in $top_layers routes the changed nets cleanly"
  exit 1
}

# top layer used, then the changed nets' wiring for the splice
set channel [open $build_dir/route_layer.txt w]
puts $channel $routed_layer
close $channel
write_def $build_dir/scratch.def
puts "eco route: changed nets routed up to $routed_layer"

# Flow gate on the placed database

source [file join [file dirname [info script]] common.tcl]

load_stage placed
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set mode [file rootname [file tail $sdc_file]]
set faults 0

# check that every endpoint is timed in this mode
# The reader warns of names that match nothing, and the make rule looks for those warnings in
# this log.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock \
  > $reports/gate_setup_$mode.txt
set channel [open $reports/gate_setup_$mode.txt]
set text [string trim [read $channel]]
close $channel

# pass over the spare flops, whose clock pins are tied low on purpose
set kept {}
set spare_pins 0
set unclocked 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*spare_[^/ ]+/CLK$} $line]} {
    incr spare_pins
  } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> unclocked]} {
  } else {
    lappend kept $line
  }
}
if {$unclocked != $spare_pins} {
  lappend kept "Warning: There are $unclocked unclocked register/latch pins, $spare_pins of them spare flops."
}
puts "gate: $spare_pins spare flop clock pins tied low, passed over"
set text [string trim [join $kept "\n"]]
if {$text ne ""} {
  puts "gate: FAIL $mode leaves gaps:\n$text"
  incr faults
} else {
  puts "gate: $mode times every endpoint"
}

# check that each macro is fixed inside the core, in R0 or MY, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend problems "overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $problems]} {
    puts "gate: FAIL macro $name: [join $problems {, }]"
    incr faults
  }
}
puts "gate: [llength $boxes] macros checked"

# check that every supply pin is on its net and each supply net is in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "gate: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $reports/gate_grid_$net.rpt} message]} {
    puts "gate: FAIL $net grid: $message"
    incr faults
  }
}

# check the placement
if {[catch {check_placement -verbose -report_file_name $reports/gate_placement.rpt} message]} {
  puts "gate: FAIL placement: $message"
  incr faults
}

if {$faults} {
  puts "gate: FAIL, $faults faults"
  exit 1
}
puts "gate: PASS"

# Design repair, detailed placement and placed timing

source [file join [file dirname [info script]] common.tcl]

load_stage stitched
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# put a buffer on every port
# The test controls are constant under case analysis, which buffer_ports passes over, so their
# buffers are put in by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [dbu_to_um [expr {max([$box yMax], [[$block getCoreArea] yMin])}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${port}_port -net_name ${port}_buffered
}

# keep each port on its own buffer
# Timing repair may otherwise remove a port buffer, or put a rebuffer or a hold cell straight on
# the port net beside other logic, which sign-off refuses. The clock ports stay free for the
# tree builder.
set port_nets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_prs}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "placed: $port_nets port nets kept from repair"

# build buffer trees and repair slew
# The scan enable is held constant by case analysis in functional mode, so its net is named here
# to get a tree like every other high-fanout net.
repair_design -case_ports

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report timing at the slow corner with ideal clocks and estimated wires
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

set summary [open $reports/placed_timing.txt w]
foreach clock {clk_core clk_prs} {
  set worst [expr {[[lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack] * 1e12}]
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [$path_end slack] * 1e12}]
    incr count
  }
  set line [format "%s wns_ps %.1f tns_ps %.1f failing %d" $clock $worst $total $count]
  puts $summary $line
  puts "placed: $line"
}
close $summary
report_design_area

save_stage placed
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/placed.v

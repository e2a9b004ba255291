# Final views of the spare-cell patch

source [file join [file dirname [info script]] corners.tcl]

set reports $build_dir/reports
file mkdir $reports
set started [clock seconds]

# spliced design from its DEF
read_corner_views
read_technology
read_def $build_dir/spliced.def
set block [ord::get_db_block]

# router and antenna checks of the whole layout
set_routing_layers -signal $signal_layers -clock M4-M7
detailed_route -check_only -output_drc $reports/eco_spare_check.rpt -verbose 0
set markers [count_markers $reports/eco_spare_check.rpt]
set antennas [check_antennas -report_file $reports/eco_spare_antenna.rpt]
puts "eco finish: $markers router violations"
puts "eco finish: $antennas antenna violations"
puts "eco finish: checks done, [expr {[clock seconds] - $started}] s"

# functional timing on extracted wires
set_wire_values
read_built_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_reports eco_spare

# shift timing, whose constraints then replace the functional ones
read_sdc -mode shift [file join [file dirname $sdc_file] ipr_shift.sdc]
set_propagated_clock [all_clocks]
write_timing_summary eco_spare_shift
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_spare_shift_hold.txt
puts "eco finish: timing done, [expr {[clock seconds] - $started}] s"

# unused spare gates of the base's spare table
# The spliced DEF carries no dont_touch, so the gates lost the one that the spare stage set. Spare
# flops and clock gates stay free of it, because a kept flop stops the clock tree builder, and
# the spares that the patch used stay free as well.
set used [dict create]
set channel [open $build_dir/spares_used.txt]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {$name ne ""} {
    dict set used $name 1
  }
}
close $channel

set spare_table $::env(ECO_SPARES)
set channel [open $spare_table]
set header [split [gets $channel] \t]
set name_column [lsearch -exact $header instance]
set type_column [lsearch -exact $header type]
if {$name_column < 0 || $type_column < 0} {
  puts "eco finish: FAIL $spare_table has no instance and type columns"
  exit 1
}
set spare_gates {}
set sequential 0
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco finish: FAIL spare $name of $spare_table is not in the layout"
    exit 1
  }
  if {[dict exists $used $name]} continue
  if {[lindex $fields $type_column] in {flop icg}} {
    incr sequential
    continue
  }
  lappend spare_gates $inst
}
close $channel

# final views, written only for a clean layout
# The DEF is written first, so that it keeps the spliced text.
if {$markers || $antennas} {
  puts "eco finish: FAIL $markers router and $antennas antenna violations, no final views written"
  exit 1
}
write_def $build_dir/final.def

# keep the unused spare gates from sizing again
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
puts "eco finish: dont_touch set on [llength $spare_gates] unused spare gates, not on $sequential spare flops and\
  clock gates or [dict size $used] used spares"

write_db $build_dir/final.odb
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $build_dir/final.v
puts "eco finish: views written, [expr {[clock seconds] - $started}] s"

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

# final views, written only for a clean layout
# The DEF is written first, so that it keeps the spliced text.
if {$markers || $antennas} {
  puts "eco finish: FAIL $markers router and $antennas antenna violations, no final views written"
  exit 1
}
write_def $build_dir/final.def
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

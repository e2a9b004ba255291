# Standard-cell power of the activity runs

# inputs from checks.mk
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(POWER_OUT)
set netlist $::env(POWER_NETLIST)
set sdc_file $::env(POWER_SDC)
set scope $::env(POWER_SCOPE)
set runs $::env(POWER_RUNS)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set def_file [expr {[info exists ::env(POWER_DEF)] ? $::env(POWER_DEF) : ""}]
set corner SS

proc stop {message} {
  puts "power: error: $message"
  exit 1
}

# check every input before the long reads
foreach path [list $netlist $sdc_file] {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
}
if {$spef ne ""} {
  if {![file isfile $spef] || [file size $spef] == 0} {
    stop "missing parasitics $spef"
  }
} elseif {$def_file eq ""} {
  stop "no parasitics given (POWER_SPEF is empty)"
} elseif {![file isfile $def_file]} {
  stop "missing placement $def_file"
}
foreach {name saif} $runs {
  if {![file isfile $saif]} {
    stop "missing activity $saif of run $name"
  }
}

# slow-corner views of the three thresholds, macros last
# These are the files that sign-off's power reads at SS, unmodified.
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]]
    set found [lsearch -all -inline -not $found *250407*]
    if {[llength $found] != 1} {
      stop "expected one $group ${vt}VT $corner view in $lib_dir, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
foreach file $libraries {
  puts "power: liberty $file"
  read_liberty $file
}

# technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef

# design and parasitics
# Without an extracted SPEF the wires are estimated from the placement. That serves only while
# the layout is unfinished, and the report says so, so that the target check refuses it.
if {$spef ne ""} {
  read_verilog $netlist
  link_design ipr

  # read the SPEF with its own hierarchy divider, as sign-off does
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    stop "$spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # count the nets that the SPEF left without parasitics
  # Drivers of unloaded outputs (unused SRAM read bits, full-adder carry outputs) have no wire,
  # so a few hundred stay unannotated. A name mismatch leaves whole units out instead.
  set nets [llength [get_nets *]]
  file mkdir $out_dir
  report_parasitic_annotation -report_unannotated > $out_dir/unannotated_nets.txt
  set stream [open $out_dir/unannotated_nets.txt]
  set summary [read $stream]
  close $stream
  set unannotated -1
  regexp {Found (\d+) unannotated drivers} $summary -> unannotated
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $summary -> partial
  if {$unannotated < 0 || $nets == 0} {
    stop "cannot read the parasitic annotation summary"
  }
  set annotated_pct [expr {100.0 * ($nets - $unannotated - $partial) / $nets}]
  puts [format "power: parasitics on %d of %d nets (%.2f%%), %d unannotated, %d partly annotated" \
    [expr {$nets - $unannotated - $partial}] $nets $annotated_pct $unannotated $partial]
  if {$annotated_pct < 95.0} {
    stop "only [format %.1f $annotated_pct]% of the nets have parasitics from $spef, see $out_dir/unannotated_nets.txt"
  }
  set parasitics "extracted $spef"
  set coverage "[expr {$nets - $unannotated - $partial}] of $nets nets"
} else {
  read_def $def_file
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement $def_file"
  set coverage "estimated"
}

# functional constraints with the built clock trees
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "power: netlist $netlist"
puts "power: parasitics $parasitics"

# one report a run, each from its own activity
file mkdir $out_dir
set digest [lindex [exec sha256sum $netlist] 0]
foreach {name saif} $runs {
  puts "power: run $name from $saif"
  read_saif -scope $scope $saif
  set report $out_dir/$name.txt
  set stream [open $report w]
  puts $stream "run: $name"
  puts $stream "netlist: $netlist"
  puts $stream "netlist_sha256: $digest"
  puts $stream "parasitics: $parasitics"
  puts $stream "parasitic_nets: $coverage"
  puts $stream "corner: $corner"
  puts $stream "constraints: $sdc_file, propagated clocks"
  puts $stream "activity: $saif"
  close $stream
  report_activity_annotation >> $report
  report_power -digits 6 >> $report
  puts "power: wrote $report"
}

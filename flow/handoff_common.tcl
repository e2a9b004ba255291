# Hand-off sessions on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_work $::env(HANDOFF_WORK)

# cell views of the given corners
# The clock gates' views come from a run-time copy without the condition on their clock arc,
# which the timer reads as a gate that passes no rising edge when ENA or SE is held at 1.
proc read_corner_views {corners} {
  global platform_dir vt_flavors macro_masters handoff_work
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] {
          if {[string match *250407* $file]} continue
          read_liberty {*}$scope $file
        }
      }
      foreach file [lsort [glob $handoff_work/liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]] {
        read_liberty {*}$scope $file
      }
    }

    # The SRAM views are typical only, so every corner reads the same ones.
    foreach master $macro_masters {
      read_liberty {*}$scope $lib_dir/$master.lib
    }
  }
}

# routed database with the extraction of each corner
proc load_routed {corners} {
  global flow_build
  read_corner_views $corners
  read_db $flow_build/final.odb
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
  }
}

# worst setup and hold slack from or to each named port, in ps
proc write_port_slacks {file corner ports} {
  set channel [open $file w]
  puts $channel "corner\tport\tcheck\tslack_ps"
  foreach port $ports {
    set object [get_ports $port]
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      # A port that reaches registers of both clocks, or a reset pin, ends in a path group for each,
      # so keep the worst of them.
      set slack none
      foreach path_end [find_timing_paths $side $object -path_delay $delay -group_path_count 1] {
        set value [expr {[$path_end slack] * 1e12}]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.2f $slack]
      }
      puts $channel "$corner\t$port\t$check\t$slack"
    }
  }
  close $channel
}

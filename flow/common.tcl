# Shared layout procedures

source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)

proc read_technology {} {
  global platform_dir vt_flavors macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc read_timing_views {} {
  global platform_dir vt_flavors macro_masters corner dont_use_cells
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*] {
        if {[string match *250407* $file]} continue
        read_liberty $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  set_dont_use $dont_use_cells
}

proc load_stage {name {constraints 1}} {
  global build_dir sdc_file platform_dir
  read_timing_views
  read_db $build_dir/$name.odb
  if {$constraints} {
    read_sdc $sdc_file
  }
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# record how many spare cells a stage passed over, for the spare census
proc record_spares_excluded {step count} {
  global build_dir
  file mkdir $build_dir/spares_excluded
  set line "spares excluded: $step $count"
  set channel [open $build_dir/spares_excluded/$step.txt w]
  puts $channel $line
  close $channel
  puts $line
}

# follow a clock pin back through clock gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
      if {$net eq ""} {
        return ""
      }
    }
  }
  return ""
}

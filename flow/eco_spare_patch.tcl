# Spare-cell patch of the routed base

source [file join [file dirname [info script]] common.tcl]

set started [clock seconds]

proc fail {message} {
  puts "eco patch: FAIL $message"
  exit 1
}

# instance names without the escapes of the DEF
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# index the registers by their RTL name, which synthesis extends with a type after a '$'
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [plain_name [$inst getName]]
  dict lappend registers [lindex [split $name $] 0] $inst
}

# census of every instance before the patch
proc census {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set before [census]

# instance that a cell locator names
proc find_cell {locator} {
  global block registers
  if {![regexp {^(spare|register|driver):(.+)$} $locator -> kind name]} {
    fail "cell '$locator' is none of spare:CLUSTER.TYPE, register:NAME, driver:NAME/PIN"
  }
  switch $kind {
    spare {
      if {![regexp {^(.+)\.([a-z0-9]+)$} $name -> cluster type]} {
        fail "spare '$name' is not CLUSTER.TYPE"
      }
      set inst [$block findInst spare_${cluster}_$type]
      if {$inst eq "NULL"} {
        fail "no spare spare_${cluster}_$type"
      }
      return $inst
    }
    register {
      if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        fail "register $name names [expr {[dict exists $registers $name] ? [llength [dict get $registers $name]] : 0}] flops"
      }
      return [dict get $registers $name]
    }
    driver {
      set pin [lindex [split $name /] end]
      set register [string range $name 0 end-[expr {[string length $pin] + 1}]]
      set iterm [[find_cell register:$register] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "register $register has no net on $pin"
      }
      set drivers {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
      if {[llength $drivers] != 1} {
        fail "the net on $register/$pin has [llength $drivers] cell drivers"
      }
      return [lindex $drivers 0]
    }
  }
}

# pin of a located cell
proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# register in the fan-in of a net, through at most 12 levels of gates
proc fanin_has {net register} {
  global registers
  set target [dict get $registers $register]
  set nets [list $net]
  set seen [dict create]
  for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {$driver eq $target} {
          return 1
        }
        if {[dict exists $seen [$driver getName]] || [[$driver getMaster] isSequential]} continue
        dict set seen [$driver getName] 1
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# read the map: cell, pin, net and an optional check, tab separated
set map_file $::env(ECO_MAP)
set rows {}
set channel [open $map_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cell"} continue
  if {[llength $fields] < 3 || [llength $fields] > 4} {
    fail "$map_file:$line_number has [llength $fields] fields, not 3 or 4"
  }
  lappend rows [list $line_number {*}$fields]
}
close $channel
if {![llength $rows]} {
  fail "$map_file holds no connection"
}

# resolve every locator on the base, before any pin moves
set new_nets [dict create]
set plan {}
set pins_seen [dict create]
foreach row $rows {
  lassign $row line_number cell_locator pin net_locator check
  set inst [find_cell $cell_locator]
  set iterm [find_pin $inst $pin]
  if {[dict exists $pins_seen $iterm]} {
    fail "$map_file:$line_number joins [$inst getName]/$pin a second time"
  }
  dict set pins_seen $iterm 1
  if {[regexp {^new:(.+)$} $net_locator -> net_name]} {
    if {[$block findNet $net_name] ne "NULL"} {
      fail "$map_file:$line_number new net $net_name is already in the base"
    }
    dict set new_nets $net_name 1
    set target [list new $net_name]
  } else {
    set pin_name [lindex [split $net_locator /] end]
    set source_locator [string range $net_locator 0 end-[expr {[string length $pin_name] + 1}]]
    set source [find_pin [find_cell $source_locator] $pin_name]
    if {[$source getNet] eq "NULL"} {
      fail "$map_file:$line_number $net_locator has no net"
    }
    set target [list net [$source getNet]]
  }
  set checked_net [expr {[lindex $target 0] eq "net" ? [lindex $target 1] : [$iterm getNet]}]
  if {$check ne "" && $check ne "-"} {
    if {![regexp {^fanin:(.+)$} $check -> register] || ![dict exists $registers $register]} {
      fail "$map_file:$line_number check '$check' is not fanin:REGISTER"
    }
    if {$checked_net eq "NULL" || ![fanin_has $checked_net $register]} {
      fail "$map_file:$line_number $register is not in the fan-in of the net that [$inst getName]/$pin leaves or joins"
    }
  }
  lappend plan [list $line_number $inst $iterm $target]
}

# a spare must be unused: every input on its cluster's tie net and every output open
set spares [dict create]
foreach step $plan {
  lassign $step line_number inst iterm target
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z0-9]+)$} $name -> cluster type]} {
    if {![$iterm isInputSignal]} {
      fail "$map_file:$line_number only input pins of cells other than spares may move"
    }
    if {[$iterm getNet] eq "NULL"} {
      fail "$map_file:$line_number [$inst getName]/[[$iterm getMTerm] getName] is on no net and cannot move"
    }
    continue
  }
  if {[dict exists $spares $name]} continue
  if {$type in {tielo tiehi}} {
    fail "$map_file:$line_number $name is a tie cell, which the patch leaves alone"
  }
  set low_name spare_${cluster}_low
  foreach pin_term [$inst getITerms] {
    set mterm [$pin_term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$pin_term getNet]
    if {[$pin_term isInputSignal] && ($net eq "NULL" || [$net getName] ne $low_name)} {
      fail "spare $name is in use: [$mterm getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    if {[$pin_term isOutputSignal] && $net ne "NULL"} {
      fail "spare $name is in use: [$mterm getName] drives [$net getName]"
    }
  }
  dict set spares $name [list $cluster $type [[$inst getMaster] getName]]
}

# move the pins
# Spares and their tie nets are kept from sizing by dont_touch, which also bars a change of
# their pins, so it is lifted for the move and set again after it.
set changed [dict create]
set kept_instances {}
set kept_nets {}
foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
foreach step $plan {
  lassign $step line_number inst iterm target
  set net [expr {[lindex $target 0] eq "new" ? [$block findNet [lindex $target 1]] : [lindex $target 1]}]
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend kept_nets $touched
    }
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_instances $inst
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
  puts "eco patch: [$inst getName]/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}
foreach inst $kept_instances {
  $inst setDoNotTouch 1
}

# a used spare keeps no input on its tie net
foreach name [dict keys $spares] {
  set inst [$block findInst $name]
  set low_name spare_[lindex [dict get $spares $name] 0]_low
  foreach pin_term [$inst getITerms] {
    if {[$pin_term isInputSignal] && [$pin_term getNet] ne "NULL" && [[$pin_term getNet] getName] eq $low_name} {
      fail "spare $name is used with [[$pin_term getMTerm] getName] still on $low_name"
    }
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# every changed net keeps one driver, and loses no load it needs
foreach {name net} $changed {
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "net $name has $drivers drivers after the patch"
  }
  if {$loads == 0} {
    puts "eco patch: net $name drives nothing after the patch"
  }
}

# no instance added, removed, moved, turned or resized
set after [census]
if {[dict size $after] != [dict size $before]} {
  fail "the patch changed the instance count from [dict size $before] to [dict size $after]"
}
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    fail "instance $name changed: $place"
  }
}

# the changed nets lose their wires, which the scratch route replaces
foreach {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# patch records for the route and the summary
set channel [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel
set channel [open $build_dir/spares_used.tsv w]
puts $channel [join {instance cluster type master} \t]
dict for {name fields} $spares {
  puts $channel [join [list $name {*}$fields] \t]
}
close $channel
set channel [open $build_dir/spares_used.txt w]
foreach name [dict keys $spares] {
  puts $channel $name
}
close $channel

# patched database, netlist and DEF
write_db $build_dir/patched.odb
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $build_dir/patched.v
write_def $build_dir/patched.def
puts "eco patch: [dict size $spares] spares used, [dict size $new_nets] new nets, [dict size $changed] changed nets,\
  [dict size $before] instances unchanged, [expr {[clock seconds] - $started}] s"

# Timing model of the block in the timer, at the ports that the block's own timing names

read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design ipr_top
read_sdc $::env(CHECK_SDC)

# worst setup and hold slack from or to each port, in ps
set channel [open $::env(CHECK_SLACKS) w]
puts $channel "corner\tport\tcheck\tslack_ps"
foreach port $::env(CHECK_PORTS) {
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
    puts $channel "$::env(CHECK_CORNER)\t$port\t$check\t$slack"
  }
}
close $channel
puts "handoff_lib_check: timed [llength $::env(CHECK_PORTS)] ports"

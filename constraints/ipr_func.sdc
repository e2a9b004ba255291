# Functional mode

# clocks
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_prs -period 1876 [get_ports clk_prs]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -setup 56.3 [get_clocks clk_prs]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_prs}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# test controls
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer bypass is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set prs_outside [at_mean_arrival clk_prs]

# parser port
set_input_delay {*}$prs_outside -max 700 [get_ports {prs_valid prs_data[*]}]
set_input_delay {*}$prs_outside -min 0 [get_ports {prs_valid prs_data[*]}]
set_output_delay {*}$prs_outside -max 750 [get_ports prs_ready]
set_output_delay {*}$prs_outside -min 0 [get_ports prs_ready]

# deblocking port
set_input_delay {*}$core_outside -max 560 [get_ports dbk_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dbk_ready]
set_output_delay {*}$core_outside -max 625 [get_ports {dbk_valid dbk_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {dbk_valid dbk_data[*]}]

# scan ports, half of the chain clock's period
set prs_scan_in [get_ports {scan_in[0] scan_in[1]}]
set prs_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 2} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$prs_outside -max 938 $prs_scan_in
set_input_delay {*}$prs_outside -min 0 $prs_scan_in
set_output_delay {*}$prs_outside -max 938 $prs_scan_out
set_output_delay {*}$prs_outside -min 0 $prs_scan_out
set_input_delay {*}$core_outside -max 625 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 625 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# test controls reach registers of both clocks
set_input_delay {*}$core_outside -max 625 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$prs_outside -max 938 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$prs_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# asynchronous resets
# Each reset is asserted at any time and released through its two-flop synchronizers, so only a
# one-period bound applies to its path into them.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_prs_n}]
# The release is resynchronized, so the removal check has no meaning here.
set_false_path -hold -from [get_ports {rst_core_n rst_prs_n}]

# clock domain crossings
proc register_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set core_first [register_pins clk_core *stage1*/D]
set prs_first [register_pins clk_prs *stage1*/D]
set fifo_read [register_pins clk_core *afifo*out_data*/D]

# Gray-coded FIFO pointers enter the other clock only through the first stage of a two-flop
# synchronizer, which tolerates any phase, so only their skew is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_prs] -to $core_first
# The read pointer enters the parser clock the same way.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $prs_first
# A synchronizer's first stage may go metastable, so hold from the other clock has no meaning.
set_false_path -hold -from [get_clocks clk_prs] -to $core_first
# A synchronizer's first stage may go metastable, so hold from the other clock has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to $prs_first

# A FIFO word is read on clk_core only once the synchronized write pointer shows it written, and
# it stays still until the read pointer passes it, so its path needs a bound but no clock relation.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_prs] -to $fifo_read
# The word is stable for several core cycles around the read, so hold has no meaning.
set_false_path -hold -from [get_clocks clk_prs] -to $fifo_read

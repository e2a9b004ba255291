# Layout settings

# views
set corner SS
set vt_flavors {L R SL}
set macro_masters {fakeram_256x128 fakeram7_128x64}
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# hold cells
# The don't-use list keeps every weak cell out of sizing and buffering. Hold repair alone may add
# the kit's hold cells, because at FF one HB4xp67 delays about 2.5 times a BUFx2 for 1.4 times its
# area, and an HB1xp67 matches a BUFx2 in 80% of its area. The lock-up latches are put in by the
# scan order stage, not by any repair.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
# The outline is the one frozen with the RTL (run r05), where a 3:2 die held the cells after scan
# insertion and the macros at 46% of its core. It is given here, not sized from the netlist, so
# that a small netlist change cannot move the die.
set die_width 316.71
set die_height 211.14
set core_margin 1.08
set macro_halo 2.0
set pair_channel 15.0
set single_channel 10.0
set transpose_center 0.34
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing layers and the frame-memory reservation on M7
set signal_layers M2-M7
set reserved_layer M7
set reserved_width 4.096
set reserved_pitch 12.288

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.216
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 2.7
set m7_width 0.544
set mesh_width 1.6
set mesh_pitch 5.4
set bump_pitch 50.0
set bump_pad 20.0

# placement
set place_density 0.60

# scan
set scan_chains 16
set prs_chains {0 1}
# Links inside a branch run from later to earlier clock leaves, which are binned by arrival in ps
# so that the leaves of one bin can follow the shortest path.
set scan_arrival_bin 3.0
set lockup_latch DLLx1_ASAP7_75t_R

# spare cells
# Each cluster holds what a late control or enable fix needs: the basic gates, a scan flop of
# the type that the scan swap uses, a clock gate, a buffer and a hold cell, with a tie-low that
# holds every input and a tie-high for the fix to use. A 25 um grid leaves every register within
# about 25 um of a cluster, and four more clusters stand beside the control logic on the free
# clock.
set spare_pitch 25.0
set spare_cells {
  inv INVx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_R
  icg ICGx1_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  hold HB1xp67_ASAP7_75t_L
}
set spare_ties {
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
set spare_branch_offset 6.0
set spare_groups {
  parse {u_parse.*}
  fifo_read {u_afifo.rd_* u_afifo.out_valid* u_afifo.u_sync_wr.*}
  seq {u_seq.*}
}

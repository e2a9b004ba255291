# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set picture $::env(PICTURE_OUT)
set kind $::env(PICTURE_KIND)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]

# views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
puts "picture: read $def_file"

# the drawing, run inside the GUI that is opened for it
proc draw_picture {kind picture width} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  switch $kind {
    placed {
      # cells and macros alone
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    congestion {
      # cells under the congestion of the global route
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible false
      gui::set_heatmap Routing ShowLegend 1
      gui::set_heatmap Routing rebuild
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
    overview {
      # placed cells under the macros, each macro highlighted and named by its store
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible false
      gui::set_display_controls "Misc/Labels" visible true
      set block [ord::get_db_block]
      set dbu [$block getDbUnitsPerMicron]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        gui::highlight_inst $name [expr {[string match u_itx.* $name] ? 3 : 5}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        regexp {\.u_([a-z]+[0-9]*)\.u_mem$} $name -> label
        gui::add_label $x $y [string toupper $label] center white 10
      }

      # mark the spare cell clusters, and the spares that an ECO has used in another colour
      set used {}
      if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
        set stream [open $::env(PICTURE_USED)]
        set used [lsearch -all -inline -not [split [read $stream] "\n"] {}]
        close $stream
      }
      set spares 0
      set marked_used 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {$name in $used} {
          gui::highlight_inst $name 0
          incr marked_used
        } else {
          gui::highlight_inst $name 1
        }
        incr spares
      }
      if {$marked_used != [llength $used]} {
        error "picture: [llength $used] used spares listed, $marked_used found"
      }
      puts "picture: $spares spare cells marked, $marked_used of them used"
    }
    routed {
      # signal and clock wires, the supply mesh hidden
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
    }
  }
  save_image -width $width $picture
}

# routing congestion of a fresh global route over the flow's layers and capacity cut
if {$kind eq "congestion"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
}
if {$kind ni {placed congestion routed overview}} {
  error "picture: unknown kind $kind"
}

gui::show [list draw_picture $kind $picture $width] false
puts "picture: wrote $picture"

# Correlator partition floorplan
source [file join [file dirname [info script]] common.tcl]

read_views SLOW
read_verilog $::env(NETLIST)
link_design $level

# Die, rows and tracks
lassign [outline_areas $core_width $core_height $core_margin_x $core_margin_y] die_area core_area
puts "outline: die $die_area, core $core_area"
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $flow_dir/tracks.tcl
read_constraints

# Memory stack
# Each facing pair puts its lower member mirrored, so that its pins face up
# into the pair's channel, and the upper member upright, pins facing down.
# The stack is centred so that wires from either channel to the lanes can
# pass it on both sides, since over a memory only Metal5 is free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_llx core_lly core_urx core_ury
set y $core_lly
set macro_boxes {}
foreach entry $macro_stack {
  lassign $entry pattern orient
  set inst [find_macro $pattern]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {($core_llx + $core_urx - $width) / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend macro_boxes [box_um [$inst getBBox]]
  if {$orient eq "MX"} {
    set y [expr {$y + $height + $pin_channel}]
  } else {
    set y [expr {$y + $height + $back_gap}]
  }
}

# Halos around every memory
foreach box $macro_boxes {
  lassign $box llx lly urx ury
  create_blockage -region [list [expr {max($llx - $macro_halo, $core_llx)}] \
                                [expr {max($lly - $macro_halo, $core_lly)}] \
                                [expr {min($urx + $macro_halo, $core_urx)}] \
                                [expr {min($ury + $macro_halo, $core_ury)}]]
}

# Keep-out between the pairs
# The gap is backed by memory on both sides and carries only supply and
# through routes, so no cell goes there.
foreach {below above} {1 2} {
  lassign [lindex $macro_boxes $below] llx lly urx ury
  create_blockage -region [list $llx $ury $urx [lindex [lindex $macro_boxes $above] 1]]
}

# Channel mouths
# Every wire to a memory's pins leaves its pair's channel at an end, since
# only Metal5 crosses a memory. The ends are kept clear of cells so that
# their Metal1 and pin access do not narrow that exit.
foreach {below above} {0 1 2 3} {
  lassign [lindex $macro_boxes $below] llx lly urx ury
  set top [lindex [lindex $macro_boxes $above] 1]
  create_blockage -region [list $llx $ury [expr {$llx + $channel_mouth}] $top]
  create_blockage -region [list [expr {$urx - $channel_mouth}] $ury $urx $top]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
place_port_groups $pin_groups $pin_layers $pin_spacing

save_stage

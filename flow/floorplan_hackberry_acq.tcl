# Top level floorplan
source [file join [file dirname [info script]] common.tcl]

read_views SLOW
read_verilog $::env(NETLIST)
link_design $level

# Outline from the partition's abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster acq_corr]
if {$master eq "NULL"} {
  error "no abstract of the partition"
}
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
if {$site eq "NULL"} {
  error "no site $::env(PLACE_SITE)"
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set die_height [expr {$partition_row_y + $part_height + $north_channel + $core_margin_y}]
set rows [expr {($die_height - 2 * $core_margin_y) / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
  error "core height [expr {$die_height - 2 * $core_margin_y}] is not a whole number of rows"
}
set die_width [expr {floor($aspect_ratio * $die_height / $site_width + 1e-6) * $site_width}]
set column_width [expr {$die_width - 2 * $partition_row_x - 4 * $part_width - 2 * $partition_channel}]
puts [format "outline: partition %.2f x %.2f, die %.2f x %.2f (%.0f um2, %.3f:1), column %.2f" \
  $part_width $part_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_width / $die_height}] $column_width]
if {$column_width < $column_min || $column_width > $column_max} {
  error "column of $column_width um is outside $column_min to $column_max"
}
lassign [outline_areas [expr {$die_width - 2 * $core_margin_x}] [expr {$die_height - 2 * $core_margin_y}] \
  $core_margin_x $core_margin_y] die_area core_area

# Die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $flow_dir/tracks.tcl
read_constraints

lassign $core_area core_llx core_lly core_urx core_ury

# Partition row
# u_corr0 and u_corr1 sit west of the column with a plain channel between
# them, u_corr2 and u_corr3 east of it, mirrored.
set x $partition_row_x
set index 0
set partition_boxes {}
foreach entry $partitions {
  lassign $entry name orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "partition $name not found"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name $name -location [list $x $partition_row_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend partition_boxes [box_um [$inst getBBox]]
  if {$index == 1} {
    set column_llx [expr {$x + $width}]
    set x [expr {$x + $width + $column_width}]
  } else {
    set x [expr {$x + $width + $partition_channel}]
  }
  incr index
}
set column_urx [expr {$column_llx + $column_width}]

# Memory pair in the column, pins facing into the shared channel
set column_centre [expr {($column_llx + $column_urx) / 2}]
set y [expr {$column_pair_centre - $pin_channel / 2}]
set macro_boxes {}
foreach entry $macro_pair {
  lassign $entry pattern orient
  set inst [find_macro $pattern]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$orient eq "MX"} {
    set y [expr {$y - $height}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$column_centre - $width / 2}] $y] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  lappend macro_boxes [box_um [$inst getBBox]]
  set y [expr {$column_pair_centre + $pin_channel / 2}]
}

# Halos
proc halo {box margin llx lly urx ury} {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {max($x0 - $margin, $llx)}] [expr {max($y0 - $margin, $lly)}] \
                                [expr {min($x1 + $margin, $urx)}] [expr {min($y1 + $margin, $ury)}]]
}
foreach box $partition_boxes {
  halo $box $partition_halo $core_llx $core_lly $core_urx $core_ury
}
foreach box $macro_boxes {
  halo $box $macro_halo $core_llx $core_lly $core_urx $core_ury
}

# Keep-outs
# The plain channels between the outer and inner partitions carry only
# supply straps, and the margins outside the outer partitions nothing.
foreach {west east} {0 1 2 3} {
  set top [lindex [lindex $partition_boxes $west] 3]
  create_blockage -region [list [lindex [lindex $partition_boxes $west] 2] $core_lly \
                                [lindex [lindex $partition_boxes $east] 0] $top]
}
set top [lindex [lindex $partition_boxes 0] 3]
create_blockage -region [list $core_llx $core_lly [lindex [lindex $partition_boxes 0] 0] $top]
create_blockage -region [list [lindex [lindex $partition_boxes 3] 2] $core_lly $core_urx $top]

# Pin bands
# Each partition's pins come up out of its north edge and turn toward the
# column, about 80 wires, which need some 30 um of horizontal tracks. The
# band of channel right above the edge is kept clear of cells for them.
foreach box $partition_boxes {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list $x0 $y1 $x1 [expr {min($y1 + $pin_band, $core_ury)}]]
}

# Side strips of the memory pair
# Every wire from the pair's channel leaves it at an end and turns in these
# strips, and the candidate scan logic crowded their vertical tracks at the
# west mouth, so the strips are kept free of cells. (A density limit here
# came to the same, since the legalizer holds such an area empty.)
lassign [lindex $macro_boxes 0] pair_llx pair_lly pair_urx
set pair_ury [lindex [lindex $macro_boxes end] 3]
foreach {x0 x1} [list $column_llx [expr {$pair_llx - $macro_halo}] [expr {$pair_urx + $macro_halo}] $column_urx] {
  create_blockage -region [list $x0 $core_lly $x1 [expr {$pair_ury + $macro_halo}]]
}

# The north channel over the partitions carries the clock trunk and every
# pin wire on its way to the column, and takes the port registers and
# repeaters of the partitions beside their pin groups. It has no density
# limit: the legalizer holds a density area as a keep-out, which moved port
# registers up to 2.5 mm from their pins and crowded the column's corners
# (global route overflow 44 with the limit over the inner partitions, 0
# without).

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
place_port_groups $pin_groups $pin_layers $pin_spacing

save_stage

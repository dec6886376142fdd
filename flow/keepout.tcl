# Process monitor keep-out

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [keepout_box] x0 y0 x1 y1
lassign [top_region] region_x0 region_y0 region_x1 region_y1
if {$x0 < $region_x0 || $x1 > $region_x1 || $y0 < $region_y0 || $y1 > $region_y1} {
  utl::error FLW 920 "The keep-out ($x0 $y0 $x1 $y1) leaves the top region."
}
set box_dbu [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]

# Block placement
create_blockage -region [list $x0 $y0 $x1 $y1]

# Block routing on M1 to M5
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box_dbu
}

# Open M6 and M7 over part of the keep-out for the monitor's own wires and
# supply, which would otherwise be enclosed by the top's signal routes and
# straps on their way above M7
if {[info exists ::env(MONITOR_OPENING)]} {
  lassign $::env(MONITOR_OPENING) left bottom right top
  set opening [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]
  set opening_dbu [lmap value $opening {expr {round($value * $dbu)}}]
  foreach layer_name {M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$opening_dbu
  }
  puts [format "Monitor opening: %.3f %.3f %.3f %.3f, M6 and M7 blocked" {*}$opening]
}

# Cut the rows that cross it, so that no cell or follow-pin rail lands inside
lassign $box_dbu bx0 by0 bx1 by1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $by0 || [$box yMin] >= $by1 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($bx0 - $row_x0) / $site_w}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $spacing
  }
  set east_x [expr {$row_x0 + (($bx1 - $row_x0 + $site_w - 1) / $site_w) * $site_w}]
  set right_sites [expr {($row_x1 - $east_x) / $site_w}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $right_sites $spacing
  }
}
puts [format "Keep-out: %.3f %.3f %.3f %.3f, placement and M1-M5 blocked" $x0 $y0 $x1 $y1]

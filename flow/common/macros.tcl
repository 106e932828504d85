# SRAM PLACEMENT PROCEDURES
proc srams_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 910 "No instance of $master_name."
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The lower left corner goes onto the row and site grid counted from the
# core's corner, so the cut rows end flush with the macro.
proc place_sram {inst x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# A soft blockage in front of the pin edge keeps global placement out of a
# strip that repair may fill later, sized for five hold buffers on each
# macro input at 70% density. It starts past the row halo.
proc reserve_hold_room {inst} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set depth [expr {5 * $inputs * $buffer_area / (0.7 * ($top - $bottom))}]
  set halo $::env(MACRO_ROWS_HALO_X)
  if {[$inst getOrient] in {R0 MX}} {
    set edge [ord::dbu_to_microns [$box xMin]]
    set region [list [expr {$edge - $halo - $depth}] $bottom [expr {$edge - $halo}] $top]
  } else {
    set edge [ord::dbu_to_microns [$box xMax]]
    set region [list [expr {$edge + $halo}] $bottom [expr {$edge + $halo + $depth}] $top]
  }
  create_blockage -region $region -soft
  utl::info FLW 912 "Reserved [format %.1f $depth] um before the pins of [$inst getName] ($inputs inputs)."
}

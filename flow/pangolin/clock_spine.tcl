# CLOCK SPINE
# One BUFx24 in the north band above the vertical channel drives a spine down
# the channel. Tap buffers on the spine, in the north band, channel 1,
# channel 2 and the south band, each drive the top's sinks nearest to them,
# and the tree builder builds the branches below the taps only. The
# partitions' clk pins hang on the spine itself, since the tree builder takes
# no account of their insertion delays; post_cts.tcl delays each of them to
# the top's registers.
source flow/pangolin/geometry.tcl
set block [ord::get_db_block]
set vc_middle [expr {($vc_left + $vc_right) / 2}]

proc place_clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc middle {span} {
  expr {([lindex $span 0] + [lindex $span 1]) / 2}
}

# ROOT AND SPINE
set clock_net [$block findNet clk]
set root [place_clock_buffer $block BUFx24_ASAP7_75t_L clk_spine_driver $vc_middle [expr {[middle $north_band] + 6.0}]]
set spine [odb::dbNet_create $block clk_spine]
$spine setSigType CLOCK
[$root findITerm Y] connect $spine

# TAPS
set taps [dict create \
  north [middle $north_band] \
  channel_1 [middle $channel_1] \
  channel_2 [middle $channel_2] \
  south [middle $south_band_span]]
set tap_nets {}
dict for {name y} $taps {
  set tap [place_clock_buffer $block BUFx12_ASAP7_75t_L clk_tap_buffer_$name $vc_middle $y]
  [$tap findITerm A] connect $spine
  set net [odb::dbNet_create $block clk_tap_$name]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  dict set tap_nets $name $net
}

# SINKS TO TAPS
set counts {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $spine
    dict incr counts spine
    continue
  }
  lassign [$iterm getAvgXY] - x y
  set y [ord::dbu_to_microns $y]
  set best {}
  set best_distance inf
  dict for {name tap_y} $taps {
    if {abs($y - $tap_y) < $best_distance} {
      set best $name
      set best_distance [expr {abs($y - $tap_y)}]
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $best]
  dict incr counts $best
}
[$root findITerm A] connect $clock_net
dict for {name count} $counts {
  puts "clock_spine: $name drives $count sinks"
}

# TREE BUILDER NETS
# Only the listed nets get trees, so the gated nets of both clocks and the
# aclk net join the taps in the list.
set clock_nets [dict values $tap_nets]
lappend clock_nets [$block findNet aclk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set names {}
foreach net $clock_nets {
  lappend names [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $names " "]]

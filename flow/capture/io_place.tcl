# PIN SIDES
# Samples enter on the west edge above the ring row. The ring macros block
# every horizontal layer, so a sample pin beside them sent its net and its
# register's output up the narrow west column, which overflowed at global
# route with the pins spread over the whole edge. The register bus, clock,
# reset, scan and the analyzers' events and tone results enter on the north
# edge, clear of the event log in the north-east corner.
# Trigger, events and interrupt leave on the east edge, with the cross trigger
# coming in there. Each ring slice's read data leaves on the south edge below
# the channel between its two banks, and the read port's control pins sit
# below the middle channel.
source flow/common/macros.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set margin 1.0

set log_box [[srams_of fakeram_256x64] getBBox]
set log_left [ord::dbu_to_microns [$log_box xMin]]
set log_bottom [ord::dbu_to_microns [$log_box yMin]]

set ring_top 0
foreach macro [srams_of fakeram_256x128] {
  set ring_top [expr {max($ring_top, [ord::dbu_to_microns [[$macro getBBox] yMax]])}]
}
set die_top [ord::dbu_to_microns [$die yMax]]
set_io_pin_constraint -region left:[expr {$ring_top + $margin}]-[expr {$die_top - $margin}] \
  -pin_names [get_ports {smp_data[*] smp_valid[*]}]
set_io_pin_constraint -region top:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names [get_ports clk]
set_io_pin_constraint -region top:0-[expr {$log_left - $margin}] \
  -pin_names [get_ports {rst_n reg_* evt_* tone_* scan_*}]
set_io_pin_constraint -region right:0-[expr {$log_bottom - $margin}] -pin_names [get_ports {xtrig_in tb_*}]

# Ring channels, between the two banks of each slice
set ring [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [srams_of fakeram_256x128]]
foreach {outer inner} $ring {
  regexp {g_slice\W*(\d+)} [$inner getName] -> slice
  set left [expr {[ord::dbu_to_microns [[$outer getBBox] xMax]] + $margin}]
  set right [expr {[ord::dbu_to_microns [[$inner getBBox] xMin]] - $margin}]
  set bits {}
  for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
    lappend bits ring_rd_data\[$bit\]
  }
  set_io_pin_constraint -region bottom:$left-$right -pin_names [get_ports $bits]
  if {$slice == 1} {
    set_io_pin_constraint -region bottom:$left-$right \
      -pin_names [get_ports {ring_rd_req ring_rd_offset[*] ring_rd_ack ring_rd_err}]
  }
}

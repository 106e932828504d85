# SLVT SHARE
# Counts the standard cells of a database by threshold flavour, from the
# ASAP7 master name suffix (_L, _R, _SL). Taps, end caps and fill count as
# cells, since they occupy rows like any other. Macros are left out.
set limit 35.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
}
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL the database is readable"
  exit 1
}
read_db $::env(ODB)

set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    lappend other $name
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0 || [llength $other]} {
  puts "FAIL every cell has a known flavour ($total counted, [llength $other] unknown: [lrange [lsort -unique $other] 0 4])"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% is over %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.1f%% is at most %.1f%%" $share $limit]
exit 0

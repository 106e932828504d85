# SCAN FLOP SWAP
# Each DFFHQN is rebuilt as the SDFH of the same drive and threshold, under the
# same name. odb cannot swap masters whose pins differ, so the instance is
# destroyed and created again. SE joins scan_en. SI takes the flop's own QN
# until the chains are stitched after placement, so no input floats.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 901 "Swapped $swapped flops for scan flops."

# Every remaining flop must have a scan twin.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 902 "[$inst getName] ($master_name) has no scan twin."
  }
}

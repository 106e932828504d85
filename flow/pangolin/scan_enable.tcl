# PARTITION SCAN ENABLES
# Each partition's scan_en pin gets a driver of its own, and the net from it
# to the pin is kept from repair. A partition without a buffer tree on
# scan_en gives its pin the whole enable net in its views (about 4.6 pF),
# which no cell can drive and on which repair_design stops with RSZ-2008.
# The other loads of scan_en are buffered by the flow as usual.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [$inst findITerm scan_en]
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins $name/scan_en] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_scan_en_driver -net_name ${name}_scan_en
    set net [$pin getNet]
    $net setDoNotTouch 1
    puts "pangolin: [$net getName] drives $name/scan_en alone"
}

# The drivers come after the grid's global connection.
global_connect

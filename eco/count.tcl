set limit 3.0
if {[info exists ::env(ECO_LIMIT_PCT)]} {
  set limit $::env(ECO_LIMIT_PCT)
}
foreach name {BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name names no readable database"
    exit 1
  }
}
proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set base [open_block $::env(BASE_ODB)]
set eco [open_block $::env(ECO_ODB)]
set level [$base getName]
set failures {}

# INSTANCES
# Fill is left out, since every round removes and places it again.
proc counted {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set insts [$inst getName] $inst
    }
  }
  return $insts
}
set base_insts [counted $base]
set eco_insts [counted $eco]

# Buffers from the ECO's repair and the flow's hold cells.
proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}
proc family {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}
proc place {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set added {}
set removed {}
set resized {}
set moved {}
dict for {name inst} $eco_insts {
  if {![dict exists $base_insts $name]} {
    lappend added $name
    if {![is_buffer [$inst getMaster]]} {
      lappend failures "logic: added instance $name is a [[$inst getMaster] getName], not a buffer"
    }
  }
}
dict for {name inst} $base_insts {
  if {![dict exists $eco_insts $name]} {
    lappend removed $name
    if {![is_buffer [$inst getMaster]]} {
      lappend failures "logic: removed instance $name was a [[$inst getMaster] getName], not a buffer"
    }
    continue
  }
  set other [dict get $eco_insts $name]
  set master [$inst getMaster]
  set other_master [$other getMaster]
  if {[$master getName] ne [$other_master getName]} {
    lappend resized $name
    # A buffer may become another buffer (r22's 1.0 GHz round made the
    # hold cell hold17023, HB4xp67, a BUFx4): the same change as removing
    # one buffer and adding another, which the rules allow.
    if {[family $master] ne [family $other_master] && !([is_buffer $master] && [is_buffer $other_master])} {
      lappend failures "logic: $name changed from [$master getName] to [$other_master getName]"
    }
  }
  if {[place $inst] ne [place $other]} {
    lappend moved $name
    if {[$master isBlock]} {
      lappend failures "macro: $name moved from [place $inst] to [place $other]"
    }
  }
}

# CONNECTIONS
# Every input of a kept instance, and every output port, must still be driven by the same pin or port
# as in the base, once buffers are passed through on both sides.
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return "undriven"
}
set rewired 0
dict for {name inst} $base_insts {
  if {![dict exists $eco_insts $name] || [is_buffer [$inst getMaster]]} {
    continue
  }
  set other [dict get $eco_insts $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set before [source_of [$iterm getNet]]
    set after [source_of [[$other findITerm $pin] getNet]]
    if {$before ne $after} {
      incr rewired
      if {$rewired <= 10} {
        lappend failures "logic: $name/$pin was driven from $before and is now driven from $after"
      }
    }
  }
}
foreach bterm [$base getBTerms] {
  set other [$eco findBTerm [$bterm getName]]
  if {[$bterm getIoType] ne "OUTPUT" || $other eq "NULL"} {
    continue
  }
  set before [source_of [$bterm getNet]]
  set after [source_of [$other getNet]]
  if {$before ne $after} {
    incr rewired
    if {$rewired <= 10} {
      lappend failures "logic: port [$bterm getName] was driven from $before and is now driven from $after"
    }
  }
}
if {$rewired > 10} {
  lappend failures "logic: [expr {$rewired - 10}] more pins rewired"
}

# PINS AND OUTLINE
proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}
set base_pins [pin_shapes $base]
set eco_pins [pin_shapes $eco]
dict for {name shape} $base_pins {
  if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne $shape} {
    lappend failures "pin: $name moved or removed"
  }
}
if {[dict size $eco_pins] != [dict size $base_pins]} {
  lappend failures "pin: [dict size $base_pins] pins in the base and [dict size $eco_pins] after the ECO"
}
foreach area {getDieArea getCoreArea} {
  set before [$base $area]
  set after [$eco $area]
  foreach edge {xMin yMin xMax yMax} {
    if {[$before $edge] != [$after $edge]} {
      lappend failures "outline: $area $edge changed from [$before $edge] to [$after $edge]"
    }
  }
}

# CLOCK TREE
# Each clock net keeps its driver and its sinks, and each tree cell its
# master and place. A tree cell named in ECO_CLOCK_MOVES may take another
# place, never another master.
set clock_moves [expr {[info exists ::env(ECO_CLOCK_MOVES)] ? $::env(ECO_CLOCK_MOVES) : {}}]
set clock_nets 0
foreach net [$base getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set name [$net getName]
  set other [$eco findNet $name]
  if {$other eq "NULL"} {
    lappend failures "clock: net $name is gone"
    continue
  }
  set before [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  set after [lsort [lmap iterm [$other getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  if {$before ne $after} {
    lappend failures "clock: net $name connects other pins"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set twin [$eco findInst [$inst getName]]
    set movable [expr {[lsearch -exact $clock_moves [$inst getName]] >= 0}]
    if {$twin eq "NULL" || [[$twin getMaster] getName] ne [[$inst getMaster] getName] \
        || ([place $twin] ne [place $inst] && !$movable)} {
      lappend failures "clock: tree cell [$inst getName] was changed or moved"
    }
  }
}
if {!$clock_nets} {
  lappend failures "clock: the base has no net marked as a clock"
}

# RESULT
set touched [dict create]
foreach name [concat $added $removed $resized $moved] {
  dict set touched $name 1
}
set total [dict size $base_insts]
set share [expr {100.0 * [dict size $touched] / $total}]
puts [format "count %s: base %d instances, added %d, removed %d, resized %d, moved %d, touched %d (%.2f%% against %.2f%%)" \
  $level $total [llength $added] [llength $removed] [llength $resized] [llength $moved] [dict size $touched] $share $limit]
puts "count $level: $clock_nets clock nets compared, $rewired pins rewired"
set listing [open [file rootname $::env(ECO_ODB)].changes w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts $listing "$kind $name"
  }
}
close $listing
if {$share > $limit} {
  lappend failures [format "share: %.2f%% of the instances touched, over %.2f%%" $share $limit]
}
foreach failure $failures {
  puts "change $failure"
}
if {[llength $failures]} {
  puts "FAIL eco changes of $level: [llength $failures] findings"
  exit 1
}
puts "PASS eco changes of $level"
exit 0

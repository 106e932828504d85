lassign $argv shipped traced count
if {$count eq ""} {
  puts "usage: tclsh chains.tcl SHIPPED TRACED CHAINS"
  exit 2
}

# A chain list holds "chain K LENGTH INVERSION" for K = 0 to CHAINS - 1 in
# order, then "structure 1". Any other line fails.
proc read_chains {path count} {
  if {[catch {open $path} stream]} {
    return [list {} "cannot read $path"]
  }
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set entries {}
  set problems {}
  set structure ""
  foreach line $lines {
    if {[regexp {^chain (\d+) (-?\d+) ([01])$} $line -> chain length inversion]} {
      if {$chain != [llength $entries]} {
        lappend problems "entry [llength $entries] is chain $chain"
      }
      if {$length <= 0} {
        lappend problems "chain $chain is broken"
      }
      lappend entries [list $chain $length $inversion]
    } elseif {[regexp {^structure ([01])$} $line -> structure]} {
      if {$structure ne "1"} {
        lappend problems "structure $structure: a flop is off every chain or a chain is broken"
      }
    } else {
      lappend problems "unread line: $line"
    }
  }
  if {[llength $entries] != $count} {
    lappend problems "[llength $entries] chains, $count expected"
  }
  if {$structure eq ""} {
    lappend problems "no structure line"
  }
  return [list $entries $problems]
}

set failed 0
lassign [read_chains $shipped $count] shipped_entries problems
foreach problem $problems {
  puts "shipped list: $problem"
  set failed 1
}
lassign [read_chains $traced $count] traced_entries problems
foreach problem $problems {
  puts "traced from the netlists: $problem"
  set failed 1
}

# ENTRY BY ENTRY
for {set index 0} {$index < max([llength $shipped_entries], [llength $traced_entries])} {incr index} {
  set listed [lindex $shipped_entries $index]
  set found [lindex $traced_entries $index]
  if {$listed ne $found} {
    puts "entry $index: listed \"[join $listed]\", traced \"[join $found]\""
    set failed 1
  }
}
set flops 0
foreach entry $traced_entries {
  incr flops [lindex $entry 1]
}
if {$failed} {
  puts "FAIL handoff chains: the list and the netlists differ"
  exit 1
}
puts "PASS handoff chains: $count chains, $flops scan flops, every entry as listed"

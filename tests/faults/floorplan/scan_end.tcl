source flow/settings.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build/$stage/$design.odb
set block [ord::get_db_block]

# On a routed layout the repair may put buffers or an inverter pair between two flops of a chain, so the
# next flop is looked for through buffers and inverters, nearest first.
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set flops {}
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend flops $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    if {[llength $flops] > 1} {
      error "[$net getName] reaches [llength $flops] scan inputs"
    }
    if {[llength $flops]} {
      return [lindex $flops 0]
    }
    set nets $further
  }
  return NULL
}

# synchronizer first stage and its neighbours
set sync NULL
foreach inst [$block getInsts] {
  if {[string match "${core_prefix}u_control.u_ring_node.u_ack_sync.first*" [$inst getName]]} {
    set sync $inst
  }
}
if {$sync eq "NULL"} {
  error "no first stage of the ring node's ack synchronizer"
}
set before [[$sync findITerm SI] getNet]
set after [[$sync findITerm QN] getNet]
set next [next_flop $after]
if {$next eq "NULL"} {
  error "[$sync getName] already ends its chain"
}

# last flop of the chain
set last $next
while {[set further [next_flop [[$last findITerm QN] getNet]]] ne "NULL"} {
  set last $further
}
set tail [[$last findITerm QN] getNet]

# Layout buffers the chain's end on its way to scan_out, with buffers or, on a routed layout, an
# inverter pair that may share a functional inverter, so the input of the first cell behind the last
# flop is the pin to move.
set port_input NULL
foreach term [$block getBTerms] {
  if {![string match scan_out* [$term getName]]} continue
  set net [$term getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL" && $port_input eq "NULL"} {incr depth} {
    set input NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input eq "NULL"} break
    if {[$input getNet] eq $tail} {
      set port_input $input
      set port [$term getName]
    }
    set net [$input getNet]
  }
}
if {$port_input eq "NULL"} {
  error "no buffer from [$last getName] to scan_out"
}

# take the first stage out of the chain and hang it after the last flop
[$next findITerm SI] disconnect
[$next findITerm SI] connect $before
[$sync findITerm SI] disconnect
[$sync findITerm SI] connect $tail
$port_input disconnect
$port_input connect $after
puts "damage: [$sync getName] moved behind [$last getName], so it drives $port"

write_db $build/$stage/$design.odb

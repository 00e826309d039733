# The chain checks also run alone, on the database of the stage that STAGE names.
if {![info exists failures]} {
  source flow/common.tcl
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
  read_db $build/$stage/$design.odb
  read_constraints
  set block [ord::get_db_block]
  set failures 0
  set alone 1
  proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
      puts "pass: $text"
    } else {
      puts "FAIL: $text"
      incr ::failures
    }
  }
}

# scan chains, the last one on the ring clock
set ring_chain [expr {[llength [lmap term [$block getBTerms] { expr {[string match {scan_in\[*} [$term getName]] ? $term : [continue]} }]] - 1}]
set core_chains $ring_chain

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net that a chain of buffers and inverters (at most six) starts from.
proc source_net {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# The scan input that a net reaches, directly or through buffers and inverters that layout added.
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return NULL
}

proc domain_of {inst} {
  expr {[dict exists $::ring_flops [string map {\\ {}} [$inst getName]]] ? "ring" : "core"}
}

set ring_flops [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [get_full_name $cell] 1
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
check {$plain == 0} "every flop is a scan flop ($plain plain)"
set chained 0
set on_chain [dict create]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last NULL
  while {$length <= $flops} {
    set next [next_in_chain $net]
    if {$next eq "NULL"} break
    incr length
    set last $next
    dict set on_chain [$next getName] 1
    dict set domains [domain_of $next] 1
    set net [[$next findITerm QN] getNet]
  }
  set expected [expr {$chain == $ring_chain ? "ring" : "core"}]
  check {$length > 0 && $length <= 1000} "chain $chain holds $length flops"
  check {[dict keys $domains] eq $expected} "chain $chain stays in the $expected domain"
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  check {$last ne "NULL" && [source_net $port_net] eq $net} "chain $chain ends on scan_out\[$chain\]"
  if {$last ne "NULL"} {
    set source [driver_of [source_net [[$last findITerm D] getNet]]]
    # A bfc_sync's first flop counts by name too, because its reset gate hides the foreign flop.
    set crossing [expr {[string match {*sync.first*} [$last getName]] ||
      ($source ne "NULL" && [string match SDFH* [[$source getMaster] getName]] && [domain_of $source] ne $expected)}]
    check {!$crossing} "chain $chain does not end on a synchronizer's first stage"
    check {![string match spare_* [$last getName]]} "chain $chain does not end on a spare flop"
  }
  incr chained $length
}
check {$chained == $flops} "$chained of $flops scan flops on chains"

if {[info exists alone]} {
  puts "$failures failed"
  if {$failures} {
    exit 1
  }
}

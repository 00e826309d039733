source flow/common.tcl

# Worst slack into the pins that the patch drives: its flops' data and scan inputs, the moved sink
# pins and the scan inputs that its flops now feed, against the whole design's. Run on the patched
# layout and, for the sink pins alone, on the start.
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(PATHS_SPEF)
read_spef -corner ff $::env(PATHS_SPEF)

set block [ord::get_db_block]
set ends {}
set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  lassign [split $line "\t"] kind name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set plain [string map {\\ {}} $name]
  if {$kind eq "flop"} {
    lappend ends $plain/D $plain/SI
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [string map {\\ {}} [[$iterm getInst] getName]]/SI
      }
    }
  } elseif {$kind eq "move"} {
    lappend ends $plain/$pin
  }
}
close $patch

set out [open $::env(PATHS_REPORT) w]
foreach {check property} {setup slack_max hold slack_min} {
  set worst inf
  set worst_pin none
  foreach name [lsort -unique $ends] {
    set slack [get_property [get_pins $name] $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  set whole [sta::format_time [sta::worst_slack_cmd [expr {$check eq "setup" ? "max" : "min"}]] 3]
  puts $out [format "%s, worse of SS and FF: patched ends %.1f ps at %s (%d pins), whole design %s ps" \
    $check $worst $worst_pin [llength [lsort -unique $ends]] $whole]
}
close $out
puts [exec cat $::env(PATHS_REPORT)]

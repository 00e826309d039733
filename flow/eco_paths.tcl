source flow/common.tcl

# Worst slack through the pins of the used spares and the moved sink pins, in one mode at the corner
# of this session: into the patch (inputs of its gates and the data inputs of its flops) and out of it
# (the outputs of its flops and gates).
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set into {}
set out_of {}
set assignment [open $::env(ASSIGN_FILE)]
while {[gets $assignment line] >= 0} {
  lassign [split $line "\t"] kind name pin
  if {$kind ne "pin"} continue
  set direction [get_property [get_pins $name/$pin] direction]
  if {$direction eq "input"} {
    lappend into $name/$pin
  } else {
    lappend out_of $name/$pin
  }
}
close $assignment
set rewire [open $::env(REWIRE_FILE)]
while {[gets $rewire line] >= 0} {
  lassign [split $line "\t"] kind name pin
  if {$kind eq "connect" && ![string match spare_* $name]} {
    lappend into [string map {\\ {}} $name]/$pin
  }
}
close $rewire

set out [open $::env(PATHS_REPORT) a]
foreach {check property whole} {setup slack_max max hold slack_min min} {
  foreach {side pins} [list into $into "out of" $out_of] {
    set worst inf
    set worst_pin none
    foreach name [lsort -unique $pins] {
      set slack [get_property [get_pins $name] $property]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
        set worst_pin $name
      }
    }
    puts $out [format "%-5s %-2s %-5s %-6s %8.1f ps at %s" $::env(PATHS_MODE) $::env(CORNER) $check $side $worst $worst_pin]
  }
  puts $out [format "%-5s %-2s %-5s %-6s %8s ps" $::env(PATHS_MODE) $::env(CORNER) $check whole \
    [sta::format_time [sta::worst_slack_cmd $whole] 1]]
}
close $out

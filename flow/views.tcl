source flow/common.tcl
set views $build/views
file mkdir $views

read_db $build/final/$design.odb
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build/final/$design.spef
}

# mode constraints
# Each mode is written as the timer holds it, with the port budgets resolved to their reference
# registers, so the files need none of the helpers that the project's constraints source. Every level
# takes the same mode constraints and writes them under its own name.
foreach mode {func shift} {
  set_mode $mode
  read_constraints constraints/bfc_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/${design}_$mode.sdc
}

# abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# M9 holds only the supply pins, and the parent's straps must land on them, so the die-wide M9
# obstruction that the writer adds is taken out again.
set file [open $views/$design.lef]
set lef [read $file]
close $file
set obstructions [string first "\n  OBS\n" $lef]
set removed [regsub -start $obstructions {\n    LAYER M9 ;\n     RECT [^\n]*;} $lef {} lef]
if {$obstructions < 0 || $removed != 1} {
  error "abstract: expected one M9 obstruction, found $removed"
}
set file [open $views/$design.lef w]
puts -nonewline $file $lef
close $file

source flow/pin_order.tcl

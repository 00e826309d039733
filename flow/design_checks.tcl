set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# unconstrained endpoints
# The timer is brought up to date first, so that its library notes stay out of the report.
report_tns > $build/$stage/check_setup.rpt
check_setup -verbose > $build/$stage/check_setup.rpt
if {[file size $build/$stage/check_setup.rpt] > 0} {
  lappend faults "the constraints leave endpoints, clocks or ports open ($build/$stage/check_setup.rpt)"
}

# macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned ([$inst getOrient])"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/$stage/grid_$net.rpt} message]} {
    lappend faults "supply $net is not joined to its grid: $message"
  }
}

if {[llength $faults]} {
  error "design checks:\n  [join $faults "\n  "]"
}
puts "design checks: constraints, [llength $macros] macros and supplies in order"

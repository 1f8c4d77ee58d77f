# flow checks
set failures {}

# unconstrained endpoints, apart from the scan inputs of unstitched chains
set block [ord::get_db_block]
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\ ""} [$inst getName]]/SI" 1
  }
}

sta::with_output_to_variable setup_report { check_setup -verbose }
set unconstrained {}
set listing 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Warning:} $line]} {
    set listing 0
    continue
  }
  set endpoint [string trim $line]
  if {!$listing || $endpoint eq "" || [dict exists $open_scan_inputs $endpoint]} {
    continue
  }
  # the head of a chain is reached from its scan_in port alone, which a maximum delay bounds in the functional modes
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] && [llength [lsearch -all -inline -not [lmap start $starts { get_full_name $start }] {scan_in\[*}]] == 0} {
      continue
    }
  }
  lappend unconstrained $endpoint
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# macros inside the die and apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] is unplaced or outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# cells are not on rows until legalization, so the grid is checked alone and each cell by its pins
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOW CHECK FAILED: $failure"
  }
  exit 1
}
puts "flow checks passed"

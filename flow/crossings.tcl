# signal nets across each vertical line of the core
# a net crosses a line when its pins lie on both sides of it; the busiest line bounds the horizontal tracks
# that the core height must offer
proc report_crossings {block {step 1.0}} {
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set bins [expr {int(ceil(($x1 - $x0) / $step)) + 1}]
  set delta [lrepeat $bins 0]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend xs [lindex [$inst getLocation] 0]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set low [expr {int(ceil(([ord::dbu_to_microns [lindex $xs 0]] - $x0) / $step))}]
    set high [expr {int(floor(([ord::dbu_to_microns [lindex $xs end]] - $x0) / $step))}]
    if {$high < $low} {
      continue
    }
    lset delta $low [expr {[lindex $delta $low] + 1}]
    lset delta [expr {$high + 1}] [expr {[lindex $delta [expr {$high + 1}]] - 1}]
  }
  set count 0
  set worst 0
  set worst_x $x0
  for {set bin 0} {$bin < $bins} {incr bin} {
    incr count [lindex $delta $bin]
    if {$count > $worst} {
      set worst $count
      set worst_x [expr {$x0 + $bin * $step}]
    }
  }
  puts [format "crossings: %d nets at the busiest line, x = %.1f um of a core %.1f um wide" $worst $worst_x [expr {$x1 - $x0}]]
  return $worst
}

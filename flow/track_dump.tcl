source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

# horizontal track use of M2, M4 and M6 for scripts/track_budget.py
read_db $::env(TRACK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {M2 M4 M6}
set out [open $::env(TRACK_OUT) w]
# dbu per um and the core, in dbu
set core [$block getCoreArea]
puts $out "U [$block getDbUnitsPerMicron]"
puts $out "C [$core xMin] [$core xMax] [$core yMin] [$core yMax]"

# each layer's width, spacing and track heights in the core
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set ys [lmap y [$grid getGridY] { expr {$y >= [$core yMin] && $y <= [$core yMax] ? $y : [continue]} }]
  puts $out "L $name [$layer getWidth] [$layer getSpacing] $ys"
}

# shapes on the layers by category
# the categories are rail, strap, pad (the grid's via pads and stack landings), pin and macro (a macro's obstruction)
proc shape {out layer category x0 y0 x1 y1} {
  if {$layer in $::layers} {
    puts $out "S $layer $category $x0 $y0 $x1 $y1"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          shape $out [[$box getTechLayer] getName] pad [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      } else {
        set category [dict get {FOLLOWPIN rail STRIPE strap DRCFILL pad} [$sbox getWireShapeType]]
        shape $out [[$sbox getTechLayer] getName] $category [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      shape $out [[$box getTechLayer] getName] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# macros stand in R0 or MY, which keep y and mirror x
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] ix iy
  set width [$master getWidth]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {$ix + $width - [$box xMax]}]
      set x1 [expr {$ix + $width - [$box xMin]}]
    } elseif {[$inst getOrient] eq "R0"} {
      set x0 [expr {$ix + [$box xMin]}]
      set x1 [expr {$ix + [$box xMax]}]
    } else {
      error "track dump: macro [$inst getName] stands [$inst getOrient]"
    }
    shape $out [[$box getTechLayer] getName] macro $x0 [expr {$iy + [$box yMin]}] $x1 [expr {$iy + [$box yMax]}]
  }
}

close $out
puts "track dump: written $::env(TRACK_OUT)"

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# M7 METAL
# Every M7 shape of ours goes into the column of its x span as a y range:
# the supply wires and their cuts' M7 enclosures, then the signal wires and
# theirs.
set columns {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $m7} {
            dict lappend columns [list [$shape xMin] [$shape xMax]] [list [$shape yMin] [$shape yMax]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set supply_columns [dict size $columns]

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $m7} {
        dict lappend columns [list [$shape xMin] [$shape xMax]] [list [$shape yMin] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
      if {[$via isViaRotated]} {
        error "abstract: a rotated via [$via getName] on [$net getName] is not read"
      }
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        dict lappend columns [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] \
          [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}

# The abstract carries no metal of the cells and macros, so none of them
# may have any on M7.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $m7} {
      error "abstract: [$master getName] has M7 shapes, which the abstract would leave out"
    }
  }
}

# MERGING
# Wires and the cut enclosures on them overlap along a column, so each
# column's ranges are joined where they overlap or meet.
set die [$block getDieArea]
set digits [expr {int(round(log10($dbu)))}]
set rects {}
foreach span [lsort -index 0 -integer [dict keys $columns]] {
  lassign $span xmin xmax
  set ranges [lsort -index 0 -integer [dict get $columns $span]]
  lassign [lindex $ranges 0] low high
  foreach range [concat [lrange $ranges 1 end] {{}}] {
    if {$range ne {} && [lindex $range 0] <= $high} {
      set high [expr {max($high, [lindex $range 1])}]
      continue
    }
    lappend rects [format "     RECT  %.*f %.*f %.*f %.*f ;" \
      $digits [expr {double($xmin - [$die xMin]) / $dbu}] $digits [expr {double($low - [$die yMin]) / $dbu}] \
      $digits [expr {double($xmax - [$die xMin]) / $dbu}] $digits [expr {double($high - [$die yMin]) / $dbu}]]
    if {$range ne {}} {
      lassign $range low high
    }
  }
}
puts [format "abstract: %d M7 columns, %d of them with supply metal, give %d M7 obstructions" \
  [dict size $columns] $supply_columns [llength $rects]]

# ABSTRACT
# The M7 obstruction that was written over the whole outline is replaced
# by our own metal, so that the chip's reserved tracks show free.
set path $::env(VIEW_OUT)/pingo_dil.lef
set handle [open $path]
set lines [split [read -nonewline $handle] "\n"]
close $handle

set written {}
set in_obstruction 0
set on_m7 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$on_m7 && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
    continue
  }
  set on_m7 0
  lappend written $line
  if {$in_obstruction && [regexp {^\s*LAYER\s+M7\s*;\s*$} $line]} {
    lappend written {*}$rects
    set on_m7 1
    incr replaced
  }
}
if {$replaced != 1} {
  error "abstract: $path has $replaced M7 obstruction layers, not one"
}

set handle [open $path.new w]
puts $handle [join $written "\n"]
close $handle
file rename -force $path.new $path

# READ BACK
read_lef -library $path
set abstract [[ord::get_db] findMaster pingo_dil]
set obstructions 0
foreach box [$abstract getObstructions] {
  if {[$box getTechLayer] eq $m7} {
    incr obstructions
  }
}
if {$obstructions != [llength $rects]} {
  error "abstract: $path reads back with $obstructions M7 obstructions, not [llength $rects]"
}
puts [format "abstract: %s read back, %.3f x %.3f um, %d pins, %d M7 obstructions" $path \
  [expr {double([$abstract getWidth]) / $dbu}] [expr {double([$abstract getHeight]) / $dbu}] \
  [llength [$abstract getMTerms]] $obstructions]

# Least common multiple of lengths in database units.
proc common_multiple {lengths} {
  set result 1
  foreach length $lengths {
    set a $result
    set b $length
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set result [expr {$result / $a * $length}]
  }
  return $result
}

proc layer_pitch {name} {
  return [[[ord::get_db_tech] findLayer $name] getPitch]
}

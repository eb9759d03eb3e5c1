# Buffers that a stage adds join no group. Above the band the fenced channel
# has the only rows, so every cell placed at the height of the pipes joins the
# fence's group, or the legalizer finds no row for it.
proc join_fence_groups {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && $y >= [$box yMin]} {
          $group addInst $inst
        }
      }
    }
  }
}

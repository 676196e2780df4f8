# Cells added by repair and buffering join the supply nets here. global_connect passes over dont_touch cells,
# so the held stagger delay cells are released for it and held again.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}

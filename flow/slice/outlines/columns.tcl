# Outline attempt: the descriptor RAMs in a column at each side edge, two
# high from the strip edge, pin edges facing the middle, RAMs 0 and 2 at MY
# and 1 and 3 at R0. The regfiles stand by the strip edge between the
# columns and face each other across the middle channel. The gaps between
# each column and the back of its regfile carry that column's RAM pins, so
# they and the middle channel share the width the macros leave as 15.396,
# 16.302 and 15.396 um. The ring band above the columns keeps its 28.2 um.
set slice_outline {97.254 113.400}

proc macro_places {width height} {
  global rams handle_rf chain_rf ram_width ram_height rf_width strip_margin macro_grid
  lassign $rams ram0 ram1 ram2 ram3
  set upper_y [expr {ceil(($ram_height + 1.0) / $macro_grid) * $macro_grid}]
  set east_x [expr {$width - $ram_width}]
  set side_gap [expr {($width - 2 * $ram_width - 2 * $rf_width) * 15.396 / 47.094}]
  return [list \
    [list $ram0 0.0 0.0 MY] \
    [list $ram2 0.0 $upper_y MY] \
    [list $ram1 $east_x 0.0 R0] \
    [list $ram3 $east_x $upper_y R0] \
    [list $handle_rf [expr {$ram_width + $side_gap}] $strip_margin MY] \
    [list $chain_rf [expr {$width - $ram_width - $side_gap - $rf_width}] $strip_margin R0]]
}

set inst [[ord::get_db_block] findInst {u_filter.g_macro\[0\].u_sram.u_macro}]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getLocation] origin_x origin_y
set box [$inst getBBox]
$inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]

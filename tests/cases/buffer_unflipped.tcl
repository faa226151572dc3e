set inst [[ord::get_db_block] findInst {u_queue.g_half\[0\].g_macro\[1\].u_ram.u_macro}]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getLocation] origin_x origin_y
set box [$inst getBBox]
$inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]

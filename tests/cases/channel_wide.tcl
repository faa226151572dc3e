set inst [[ord::get_db_block] findInst u_port1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 1080}] $y

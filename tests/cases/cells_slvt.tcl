set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_L$} $name _SL twin] && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
  }
}

# The last flop but one of chain 3 is sized up to SDFHx2, as an ECO round
# may do, and left out of the chain: the last flop takes its scan input from
# the net before it, which now feeds both.
proc driving_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      error "net [$net getName] has no driving cell"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no flop drives the chain within 64 cells"
}

set last [driving_flop [[[ord::get_db_block] findBTerm "scan_out\[3\]"] getNet]]
set skipped [driving_flop [[$last findITerm SI] getNet]]
$skipped swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L]

set scan_input [$last findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "case: [$skipped getName] is an SDFHx2 outside chain 3"

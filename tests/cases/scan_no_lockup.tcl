# Takes the lockup latch out of chain 0 of topaz_rx, so that its lane segment feeds the core tail directly.
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0]
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $latch} continue
  $iterm disconnect
  $iterm connect $data
}
odb::dbInst_destroy $latch
utl::info FLW 943 "lockup latch scan_lockup_0 removed, its loads moved to net [$data getName]"

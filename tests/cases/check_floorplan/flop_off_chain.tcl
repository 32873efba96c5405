# expect: is on no chain
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set qn [[$inst findITerm QN] getNet]
    set si [[$inst findITerm SI] getNet]
    foreach iterm [$qn getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $si
      }
    }
    [$inst findITerm SI] disconnect
    break
  }
}

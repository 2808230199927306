# ============================================================================
# placed_damage.tcl  Overlapping SRAMs and a floating supply pin
# ============================================================================

set block  [ord::get_db_block]
set srams  [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}
}]]
set first  [lindex $srams 0]
set second [lindex $srams 1]
$second setPlacementStatus PLACED
set box    [$first getBBox]
$second setLocation [$box xMin] [$box yMin]

foreach iterm [$first getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
    }
}

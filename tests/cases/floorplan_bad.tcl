# Spoiled placement for the floorplan check

set spoiled [ord::get_db_block]
set spoiled_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Turn u_coef_a so that its pins face the core edge
set coef_a [$spoiled findInst {u_core\/u_coef_a\/u_macro}]
$coef_a setPlacementStatus PLACED
$coef_a setOrient R0

# Push u_pred into the south band for spare cells
set pred [$spoiled findInst {u_core\/u_pred\/u_macro}]
$pred setPlacementStatus PLACED
lassign [$pred getLocation] pred_x pred_y
$pred setLocation $pred_x [expr {[[$spoiled getCoreArea] yMin] + 20 * $spoiled_dbu}]

# Drop the second flop of chain 0 from its chain
set scan_in [[[$spoiled findInst u_pad_link_data_0] findITerm p2c] getNet]
foreach iterm [$scan_in getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    set first_flop [$iterm getInst]
}
set second_flop ""
foreach iterm [[[$first_flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set second_flop [$iterm getInst]
    }
}
foreach iterm [[[$second_flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm connect [[$first_flop findITerm Q] getNet]
    }
}

# Route signals on TopMetal1 as well
set signal_layers Metal2-TopMetal1

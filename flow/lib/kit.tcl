# ============================================================================
# kit.tcl  ASAP7 views, corners and cell names
# ============================================================================

set kit_dir    $::env(FLOW_HOME)/platforms/asap7
set kit_lib    $kit_dir/lib/NLDM
set kit_lef    $kit_dir/lef

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
# Every threshold flavour is read, RVT first. The SRAM view comes last because
# the first file sets the time unit (ps) and the SRAM view is in ns. The fast
# RVT group SIMPLE is found under two names for one file, so it is read once.

proc kit_liberty {corner} {
    global kit_lib
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
        }
        lappend files $kit_lib/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    lappend files $kit_lib/fakeram_256x64.lib
    return $files
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set kit_tech_lef   $kit_lef/asap7_tech_1x_201209.lef
set kit_cell_lefs  [list \
    $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit_lef/fakeram_256x64.lef]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set kit_site       asap7sc7p5t
set kit_tap        TAPCELL_ASAP7_75t_R
set kit_tie_high   {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low    {TIELOx1_ASAP7_75t_R L}
set kit_sram       fakeram_256x64
set kit_lockup     DLLx1_ASAP7_75t_R
set kit_fill       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# DFFHQx4 has no scan twin, so it is never used. The only flop with an
# asynchronous clear is left for the reset synchronizers, which stay off the
# chains. The weak xp cells are kept out as the platform does. The clock
# inverters CKINVDC stay off data nets, so that a scan link that repair
# merges with logic passes plain BUF and INV cells only.
set kit_dont_use   {DFFHQx4_ASAP7_75t_* DFFLQ* DHLx* DLLx* SDF* *xp*_ASAP7_75t_* CKINVDC*}

# Plain flop to scan flop of the same drive, per flavour suffix.
set kit_scan_twin  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set kit_row_height  0.270
set kit_site_width  0.054

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules for every corner.

set kit_rc_rules    $kit_dir/rcx_patterns.rules

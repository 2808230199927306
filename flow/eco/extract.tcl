# ============================================================================
# extract.tcl  Parasitics of a routed top as sign-off extracts them
# ============================================================================
# Run in the open tool from a DEF. The layout tool's extraction read the
# release's worst slew 27 ps under sign-off's (287.6 against 314.5 ps at
# load_slew44938/A) and some nets 29% low, so slews are judged on this one.

source flow/lib/kit.tcl

set def_file   $::env(ECO_DEF)
set spef_file  $::env(ECO_SPEF)
set slice_lef  $::env(SLICE_VIEWS)/qsf_slice.lef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
read_def $def_file

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The kit's technology LEF gives the cuts no resistance. Sign-off's values
# (ohms a cut) are set before extraction.

set cut_ohms {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6 8.2   V7 8.2
    V8 6.3   V9 6.3
}
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file

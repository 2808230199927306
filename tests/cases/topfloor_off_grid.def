# ============================================================================
# topfloor_off_grid.def  Slice pairs with the last pair off the grid
# ============================================================================
# Pair 3 stands one cell row (0.27 um) higher than built, off the 2.16 um
# grid, so the pins of its slices leave the M4 tracks.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qsf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 317088 827280 ) ;

COMPONENTS 8 ;
    - u_slice0 qsf_slice + FIXED ( 2160 21600 ) N ;
    - u_slice1 qsf_slice + FIXED ( 181440 21600 ) FN ;
    - u_slice2 qsf_slice + FIXED ( 2160 224640 ) N ;
    - u_slice3 qsf_slice + FIXED ( 181440 224640 ) FN ;
    - u_slice4 qsf_slice + FIXED ( 2160 427680 ) N ;
    - u_slice5 qsf_slice + FIXED ( 181440 427680 ) FN ;
    - u_slice6 qsf_slice + FIXED ( 2160 630990 ) N ;
    - u_slice7 qsf_slice + FIXED ( 181440 630990 ) FN ;
END COMPONENTS

END DESIGN

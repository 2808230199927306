# ============================================================================
# topfloor_wide_channel.def  Slice pairs with one channel too wide
# ============================================================================
# Pairs 2 and 3 stand 4.32 um higher than built, so the channel between
# pairs 1 and 2 is 12.96 um, over the limit of 10 um.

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
    - u_slice4 qsf_slice + FIXED ( 2160 432000 ) N ;
    - u_slice5 qsf_slice + FIXED ( 181440 432000 ) FN ;
    - u_slice6 qsf_slice + FIXED ( 2160 635040 ) N ;
    - u_slice7 qsf_slice + FIXED ( 181440 635040 ) FN ;
END COMPONENTS

END DESIGN

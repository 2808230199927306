# ============================================================================
# topfloor_unmirrored.def  Slice pairs with an east slice unmirrored
# ============================================================================
# u_slice3 stands R0 on the east side, so its port edge faces away from
# the spine.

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
    - u_slice3 qsf_slice + FIXED ( 181440 224640 ) N ;
    - u_slice4 qsf_slice + FIXED ( 2160 427680 ) N ;
    - u_slice5 qsf_slice + FIXED ( 181440 427680 ) FN ;
    - u_slice6 qsf_slice + FIXED ( 2160 630720 ) N ;
    - u_slice7 qsf_slice + FIXED ( 181440 630720 ) FN ;
END COMPONENTS

END DESIGN

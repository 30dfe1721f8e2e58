# ============================================================================
# tif.def  Layout that names a cell the kit does not have
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_lost HALFADDERx9_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN

# ============================================================================
# withdrawn_shape.def  Placed DEF that still holds the withdrawn memory
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_shape ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 1 ;
    - u_staging_macro fakeram_256x128 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN

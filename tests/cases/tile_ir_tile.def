# ----------------------------------------------------------------------------
# tile_ir_tile.def  Tile instances named in the tile_ir_tile_* voltage files
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmt_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 115290 ) ;

COMPONENTS 2 ;
    - u_cell BUFx4_ASAP7_75t_L + PLACED ( 40000 50000 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_L + PLACED ( 41000 50000 ) N ;
END COMPONENTS

END DESIGN

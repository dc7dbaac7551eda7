# ----------------------------------------------------------------------------
# hmt_top_channel_wide.def  Tile placements with u_tile1 20 um too far east
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 466344 274320 ) ;

COMPONENTS 9 ;
    - u_tile0 hmt_tile + FIXED ( 12582 152550 ) N ;
    - u_tile1 hmt_tile + FIXED ( 143066 152550 ) N ;
    - u_tile2 hmt_tile + FIXED ( 253550 152550 ) N ;
    - u_tile3 hmt_tile + FIXED ( 364034 152550 ) N ;
    - u_tile4 hmt_tile + FIXED ( 12582 6480 ) FS ;
    - u_tile5 hmt_tile + FIXED ( 123066 6480 ) FS ;
    - u_tile6 hmt_tile + FIXED ( 233550 6480 ) FS ;
    - u_tile7 hmt_tile + FIXED ( 344034 6480 ) FS ;
    - u_spine_buffer BUFx4_ASAP7_75t_L + PLACED ( 120000 140000 ) N ;
END COMPONENTS

END DESIGN

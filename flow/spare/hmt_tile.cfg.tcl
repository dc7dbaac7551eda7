# ----------------------------------------------------------------------------
# hmt_tile.cfg.tcl  Tile settings of the spare-cell base
# ----------------------------------------------------------------------------
# Read after flow/hmt_tile.cfg.tcl: the 1.6 GHz grade's settings, and the
# spare plan (Design specification, section 13.2).

source [file join [file dirname [info script]] .. g1600 hmt_tile.cfg.tcl]

# ============================================================================
# Spare cells
# ============================================================================

# Each cluster: two scan flops of the layout's own type and twelve gates of
# nine kinds, all LVT, and two tie cells.
set spare(kinds) {
    SDFHx1_ASAP7_75t_L   2
    INVx1_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    AO22x1_ASAP7_75t_L   1
    XOR2x1_ASAP7_75t_L   1
    XNOR2x1_ASAP7_75t_L  1
    BUFx2_ASAP7_75t_L    1
}
set spare(tie) {TIELOx1_ASAP7_75t_L L}

# A 5 by 5 grid over the die, 20.1 um by 23.1 um, so that every cell lies
# within 15.3 um of a cluster's centre before legalisation
set spare(clusters) {
    { 10.04  11.53}
    { 30.13  11.53}
    { 50.22  11.53}
    { 70.31  11.53}
    { 90.40  11.53}
    { 10.04  34.59}
    { 30.13  34.59}
    { 50.22  34.59}
    { 70.31  34.59}
    { 90.40  34.59}
    { 10.04  57.65}
    { 30.13  57.65}
    { 50.22  57.65}
    { 70.31  57.65}
    { 90.40  57.65}
    { 10.04  80.70}
    { 30.13  80.70}
    { 50.22  80.70}
    { 70.31  80.70}
    { 90.40  80.70}
    { 10.04 103.76}
    { 30.13 103.76}
    { 50.22 103.76}
    { 70.31 103.76}
    { 90.40 103.76}
}

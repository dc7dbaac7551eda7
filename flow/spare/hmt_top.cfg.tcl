# ----------------------------------------------------------------------------
# hmt_top.cfg.tcl  Top settings of the spare-cell base
# ----------------------------------------------------------------------------
# Read after flow/hmt_top.cfg.tcl: the 1.6 GHz grade's settings, the clock
# transition limits that the tree script meets, and the spare plan (Design
# specification, section 13.2).

source [file join [file dirname [info script]] .. g1600 hmt_top.cfg.tcl]

# ============================================================================
# Clock tree
# ============================================================================

# The tree is built within the grade's clock transition limits, less a margin
# for the difference between the placed estimate and the routed extraction.
set cts(clock_limits)  constraints/hmt_top_g1600_clock_limits.sdc
set cts(limit_margin)  8

# ============================================================================
# Spare cells
# ============================================================================

# Each cluster as in the tile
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

# Written by scripts/spare_plan.py from release 2.0's placed top (--radius
# 16): the fewest centres, picked greedily, that leave every logic cell within
# 16 um of one
set spare(clusters) {
    {  11.03   15.63}
    {   7.15   45.49}
    {  11.23   79.52}
    {  11.23  110.70}
    {  99.33  123.80}
    { 128.66  123.80}
    { 138.16  123.80}
    { 171.27  123.80}
    { 300.70  123.80}
    { 305.13  123.80}
    { 363.23  123.80}
    { 384.83  123.80}
    {  51.26  125.08}
    {  59.09  125.05}
    {  89.10  124.95}
    { 169.01  124.99}
    { 262.94  125.05}
    { 416.76  125.03}
    { 257.08  127.24}
    { 415.03  126.90}
    { 199.00  129.01}
    { 332.96  128.68}
    {  23.36  131.26}
    { 223.04  130.78}
    { 227.05  137.21}
    { 283.02  137.03}
    { 387.09  137.19}
    { 439.07  137.16}
    {  46.99  139.12}
    {  76.83  139.02}
    { 108.95  139.02}
    { 143.13  139.09}
    { 195.08  139.22}
    { 237.02  138.97}
    { 313.04  139.15}
    { 415.25  139.13}
    {  20.91  140.80}
    { 260.91  141.11}
    { 435.11  141.03}
    { 330.93  142.96}
    { 361.24  142.86}
    {  30.92  144.96}
    { 168.94  145.05}
    { 334.83  144.74}
    { 434.97  144.78}
    {   5.16  146.47}
    { 255.04  146.66}
    { 134.83  149.31}
    { 229.12  152.92}
    { 389.05  153.09}
    {  22.86  155.00}
    {  53.04  154.99}
    {  58.95  154.87}
    {  88.87  154.95}
    { 109.18  154.97}
    { 149.14  155.02}
    { 185.36  154.57}
    { 214.92  155.16}
    { 258.97  154.91}
    { 288.83  154.94}
    { 318.93  154.91}
    { 361.03  155.03}
    { 388.92  154.87}
    { 419.04  154.91}
}

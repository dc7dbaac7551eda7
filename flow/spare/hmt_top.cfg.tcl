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

# The buffers that the limits add must leave the tiles' clock pins within
# this spread of one another, in ps.
set cts(pin_spread)    2.0

# ============================================================================
# Repair
# ============================================================================

# The ECO stage times the routed top against port budgets taken from its
# extracted clock tree, which put the output paths of the record ports up to
# 9 ps later than the tree stage's estimate in the base's first layout.
set repair(sdc_on_extraction) 1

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

# Written by scripts/spare_plan.py from release 2.0's final top (--radius 16
# --leave-out clock_eco_channel_repeater): the fewest centres, picked
# greedily, that leave every logic cell within 16 um of one. The pclk
# repeater stands in a channel without rows, where no cluster can stand.
set spare(clusters) {
    {  11.12   15.53}
    {   7.15   45.49}
    {  11.14   75.33}
    {  11.26   96.26}
    {  23.22  123.80}
    { 201.02  123.80}
    { 267.11  123.80}
    { 293.79  123.80}
    { 307.20  123.80}
    { 369.59  123.80}
    {  59.10  125.02}
    {  89.17  125.07}
    { 141.02  125.04}
    { 171.07  124.75}
    { 207.10  124.96}
    { 236.60  124.85}
    { 416.78  125.08}
    {  51.12  127.12}
    { 113.02  126.95}
    { 336.90  127.08}
    { 365.01  127.04}
    { 432.78  127.17}
    {  10.67  127.84}
    { 226.86  137.21}
    { 312.76  137.29}
    { 388.85  137.16}
    { 396.47  136.89}
    { 464.78  138.38}
    {  76.94  139.05}
    { 108.91  139.00}
    { 145.11  139.06}
    { 197.08  139.07}
    { 286.97  139.18}
    { 415.11  139.17}
    {  45.16  141.05}
    { 260.82  141.04}
    { 363.13  141.22}
    { 435.12  140.98}
    { 466.29  141.88}
    {  14.72  142.99}
    { 333.15  142.94}
    {  31.04  144.85}
    { 168.97  144.99}
    { 134.90  147.20}
    { 438.89  150.93}
    { 241.95  151.60}
    {  28.97  154.84}
    {  58.89  154.63}
    {  88.90  154.92}
    { 111.07  154.79}
    { 149.05  155.15}
    { 181.05  155.11}
    { 211.01  155.02}
    { 212.72  155.05}
    { 277.27  155.07}
    { 278.72  154.94}
    { 308.96  155.11}
    { 320.88  154.87}
    { 358.85  154.94}
    { 388.98  154.88}
    { 419.06  154.95}
    { 246.19  159.16}
}

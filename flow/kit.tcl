# ----------------------------------------------------------------------------
# kit.tcl  ASAP7 views, cells and layers used by every step
# ----------------------------------------------------------------------------

set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set kit_lib   $kit_dir/lib/NLDM
set kit_flavors {L SL}

# Liberty by corner, LVT ahead of SLVT
foreach {kit_corner code} {SS SS TT TT FF FF} {
    set kit_libs($kit_corner) {}
    foreach {flavor vt} {L LVT SL SLVT} {
        lappend kit_libs($kit_corner) \
            $kit_lib/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib \
            $kit_lib/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $kit_lib/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $kit_lib/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    }
}

# Physical views
set kit_tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_gds       [list $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                        $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set kit_rc        $kit_dir/setRC.tcl
set kit_upper_rc  {M8 8.4e-3 M9 8.9e-3}
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_tracks    $kit_dir/openRoad/make_tracks.tcl

# Cells
# The kit's fractional drives crowd the pins and are left out for routability.
# Flops without a scan twin (DFFHQx4 and the falling-edge, set-reset and latch
# cells) are never inferred, so that every inferred flop can become an SDFH.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}
set kit_site       asap7sc7p5t
set kit_tap        TAPCELL_ASAP7_75t_L
set kit_tie_low    {TIELOx1_ASAP7_75t_L L}
set kit_and2       AND2x2_ASAP7_75t_L
set kit_buffer     BUFx4_ASAP7_75t_L

# Fillers of each flavor, since a gap next to an SLVT cell takes its implant
set kit_fillers {}
foreach flavor $kit_flavors {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend kit_fillers ${filler}_ASAP7_75t_$flavor
    }
}

# Plain flop to scan flop, by drive
set kit_scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Layers
set kit_row_pitch 0.270

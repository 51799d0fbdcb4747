# ASAP7 platform settings shared by both levels, read by yosys, openroad and tclsh

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/lib

# Threshold flavours
# The first flavour gives the flops, clock buffers, ties and taps.
set vt_list {L R SL}
set primary_vt [lindex $vt_list 0]
set slvt_max_pct 35.0

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc liberty_files {corner} {
    set files {}
    foreach vt $::vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files $::lib_dir/$corner/asap7sc7p5t_${group}_${vt}VT_${corner}.lib
        }
    }
    return $files
}

# Synthesis
# DFFHQx4 and the flops without a scan twin stay out, so every register maps to DFFHQN.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*
}
set flop_liberty $lib_dir/SS/asap7sc7p5t_SEQ_${primary_vt}VT_SS.lib
set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load_ff 3.9
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set pass_buffer [list BUFx2_ASAP7_75t_$primary_vt A Y]

# Scan
set scan_swap {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_chain_max 400
set scan_row_band 1.08

# Floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set tapcell_script $platform_dir/openRoad/tapcell.tcl
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# Placement and repair
# SDFH stays usable here, so that the resizer can size the scan flops.
set place_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* ICG*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DFFHQN* DHL* DLL*
}
set rc_script $platform_dir/setRC.tcl
set min_routing_layer M2
set min_clock_layer M4

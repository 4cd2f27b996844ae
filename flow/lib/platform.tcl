# ----------------------------------------------------------------------------
# platform.tcl  ASAP7 kit files, cells and layers
# ----------------------------------------------------------------------------

# ---- kit ---------------------------------------------------------------------
set flow_home      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir   $flow_home/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set lef_dir        $platform_dir/lef

set tech_lef       $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs      [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ---- SRAM ---------------------------------------------------------------------
set sram_master    fakeram_256x128
set sram_lef       $lef_dir/$sram_master.lef
set sram_lib       $lib_dir/$sram_master.lib

# ---- Liberty by corner --------------------------------------------------------
# Every threshold flavour is read; the macro's typical-only view comes last
# because the first file sets the time and capacitance units (ps, fF).
set vt_flavours    {RVT LVT SLVT}
set corner_tags    {slow SS fast FF typical TT}

proc corner_libs {corner} {
    global lib_dir vt_flavours corner_tags sram_lib
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $sram_lib
    return $files
}

# ---- cells --------------------------------------------------------------------
# Flops are limited to those with a scan twin (DFFHQN to SDFH), so that the
# scan swap after the floorplan covers every flop. Scan flops, which the
# swap places, and clock gates, which the RTL instantiates, are never chosen.
set dont_use_cells {
    *x1p*_ASAP7*  *xp*_ASAP7*
    DFFHQx4_*     DFFLQ*        DFFASRHQN*
    DHL*          DLL*
    SDF*          ICG*
}

set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054
set tap_cell       TAPCELL_ASAP7_75t_R
set tie_cells      {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set buffer_cell    BUFx2_ASAP7_75t_R

# Plain flop to scan flop, by drive strength
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# ---- routing tracks and wire values -------------------------------------------
set tracks_script  $platform_dir/openRoad/make_tracks.tcl
set rc_script      $platform_dir/setRC.tcl
set rcx_rules      $platform_dir/rcx_patterns.rules

# ---- layouts for the GDS --------------------------------------------------------
set cell_gds       [lmap vt {R L SL} { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layer_map_lyt  $platform_dir/KLayout/asap7.lyt
set black_boxes    {fakeram.*}

# ---- fill ----------------------------------------------------------------------
# A gap between cells of one threshold flavour is filled with that flavour.
set fill_cells     [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]

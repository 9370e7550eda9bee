# ----------------------------------------------------------------------
# config.tcl
# Flow settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

set design      mvr
set lanes       [expr {[info exists ::env(LANES)] ? $::env(LANES) : 3}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set rtl_files   [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.v]]}]

set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform    $flow_home/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef

set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

# The first flavour gives the flops and clock buffers. RVT is read only for
# the clock gate that the RTL instantiates.
set flavours    {L SL}
set flavour_lib {L LVT SL SLVT R RVT}

set slow_libs {}
foreach flavour $flavours {
    set vt [dict get $flavour_lib $flavour]
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L SL R} { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

set sdc_func  constraints/mvr_func.sdc
set sdc_shift constraints/mvr_shift.sdc

# The kit gives M8 and M9 no resistance.
set wire_rc_layers {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The kit's fractional drives (x1p*, xp*) stay out, as in the stock
# platform. Flops are LVT cells of the DFFHQN family, whose scan twins
# are SDFH.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF*_ASAP7_75t_SL
    SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site              asap7sc7p5t
set row_height        0.270
set site_width        0.054
set utilization       0.63
set aspect            2.0
set core_margin       1.08

set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25

set bank_west         14.0
set bank_channel      12.0
set bank_stack_gap    0.27
set setup_channel     10.0
set macro_halo        0.54
set channel_density   60

set signal_layers     {M2 M7}
set clock_layers      {M4 M7}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set south_pin_layer   M5
set west_pin_layer    M4
set pin_depth         0.240
set pin_corner_space  4.0
set south_buses       {fill miss hit res}
set west_groups       {s_axi clk axi_clk rst_n axi_rst_n scan}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net   VDD
set ground_net  VSS

# M9 has 0.4 ohm a square, so its straps and those of M8 stand at the
# widest that M8 allows and every 6.4 um. At a 25.6 um pitch they held
# most of an 8.4% drop from the bumps (run 14). M7 straps are twice as
# many rather than wider, since the rule deck allows 0.64 um at most.
#                     layer  width  pitch  offset
set strap_plan {
                      M5     0.12   5.40   1.50
                      M6     0.288  6.40   1.60
                      M7     0.544  6.40   1.60
                      M8     2.00   6.40   1.60
                      M9     2.00   6.40   1.60
}
set supply_pin_layer M9

# Wider cut pitches for the via arrays between M6 and M7 and between M8
# and M9, whose stock spacing the rule deck refuses.
set cut_pitch {M6 0.078 M8 0.114}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

set lane_instance    u_lane
set slice_registers  {position_q difference_q normal_q}
set lane_west_space  8.0
set lane_south_space 6.0
set lane_north_space 2.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains      16
set scan_twins       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell      DLLx1_ASAP7_75t_L
set scan_out_buffer  BUFx2_ASAP7_75t_L
set sync_first_stage *.u_sync.first_q*

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
    ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
}
set place_density    0.70
set setup_margin     0
set slvt_share_max   0.32

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Libraries of each corner by its kit tag. The SRAM views are typical
# only, so every corner reads the same macro Liberty.
set corner_tags {slow SS typical TT fast FF}
set corner_libs {}
foreach {corner tag} $corner_tags {
    set libs {}
    foreach flavour $flavours {
        set vt [dict get $flavour_lib $flavour]
        lappend libs \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    dict set corner_libs $corner [concat $libs $macro_libs]
}
set repair_corners {slow fast}

# The flow times one SDC in which scan_en is free, so that setup and hold
# repair see the functional paths and the shift paths together.
set sdc_flow constraints/mvr_flow.sdc

set rcx_rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_max_skew     30
set clock_max_slew     75
set macro_clock_pin    clk
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_tolerance 20
set delay_buffer       BUFx4_ASAP7_75t_L
set delay_chain_max    24
set hold_margin        8

# Runs 18 and 19 leave the whole clk tree to the tree builder. Release 1.2
# builds its own root, H-tree and taps first (flow/trunk.tcl), and the
# builder works below the taps only.
set clock_structure [expr {[info exists ::env(CLOCK_STRUCTURE)] ? $::env(CLOCK_STRUCTURE) : "builder"}]

# Four levels of the H-tree give a 4 x 4 grid of taps, each about 80 by
# 40 um. Every level is buffered, so that each trunk net joins one
# driver to two loads at the same distance and routes alike on both
# sides. The trunk is built of inverters, six from the port to a tap,
# since a large inverter stage takes about half the delay of a buffer.
# A 4 x 2 grid under a buffer at the port (run 22) had 54 ps of skew.
#                     axis  buffered
set htree_levels {
                      x     1
                      y     1
                      x     1
                      y     1
}
set trunk_root_cell    INVx13_ASAP7_75t_L
set trunk_buffer_cell  INVx13_ASAP7_75t_L
set trunk_layers       M6-M7
set trunk_ndr_width    *2
set trunk_ndr_spacing  *2
set tap_pad_rounds     8

# Copies, leaves and held gated trees of the fourth structure (run 24).
# A gate's group under a tap gets a copy of the gate only with this many
# registers or more; smaller groups join the nearest copy.
set trunk_copy_min     8
# Each new leaf of the tree takes the smallest buffer that keeps the
# slew at its registers at SS within trunk_leaf_slew and their mean
# arrival within trunk_leaf_delay of the builder's choice (ps).
set trunk_leaf_slew    55
set trunk_leaf_delay   15

# Buffers ahead of a tap and their delay there at the slow corner, on
# estimated wires (ps). They fill what a tap lacks to within 8 ps.
set tap_pad_cells {
                      BUFx6f_ASAP7_75t_L   15.0
                      BUFx4f_ASAP7_75t_L   17.0
                      BUFx3_ASAP7_75t_L    18.2
                      BUFx5_ASAP7_75t_L    20.8
                      BUFx2_ASAP7_75t_L    22.3
                      BUFx4_ASAP7_75t_L    25.3
}

# Leaves whose registers lie more than this off the median are moved up
# their tree or given a buffer ahead (ps).
set leaf_tolerance     10
set leaf_rounds        3

# Hold repair pads only the ends under its margin. Left to itself it also
# padded ends that met it, with 3,259 buffers for 15 missed ends at global
# route (run record on hold repair).
#
# The kit's hold buffers (HB*xp67) give 10 to 30 ps at FF for the area of
# a BUFx2 to BUFx4. The fractional-drive bar keeps them from synthesis and
# setup repair, and hold repair alone may take them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Sign-off extracts and times the layout in a session of its own, and
# read setup 3 to 7 ps worse than the flow on the first routed block, so
# a round runs wherever setup has less than its margin in hand. Hold
# inside a block reads a few ps worse at the parent's flat timing, so the
# hold margin keeps 7 ps in hand at every end.
set eco_setup_margin   10
set eco_hold_margin    7

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global routing keeps a quarter of every layer's tracks free for the
# detailed router, as the kit's platform does.
set route_adjustments {M2-M7 0.25}
set route_iterations  64

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------

# Plain fillers only, in every flavour, because a gap takes the filler of
# its neighbours' implant. Decaps bring M1 shapes of their own, which can
# break spacing to the routed pin access.
set fill_cells [concat {*}[lmap flavour {L SL R} {
    list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}]]

set cell_gds  [lmap flavour {L SL R} { string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
set klayout_tech   $platform/KLayout/asap7.lyt

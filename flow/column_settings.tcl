set design txpc_column
set copy_master txpc
set build_dir [expr {[info exists ::env(COLUMN_BUILD_DIR)] ? $::env(COLUMN_BUILD_DIR) : "build/txpc_column"}]
set block_dir [expr {[info exists ::env(COLUMN_BLOCK_DIR)] ? $::env(COLUMN_BLOCK_DIR) : "build/txpc"}]
set sdc_file [expr {[info exists ::env(COLUMN_SDC)] ? $::env(COLUMN_SDC) : "constraints/txpc_column_func.sdc"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set copy_lef $block_dir/views/txpc.lef          ;# the block's delivered abstract
set lib_dir $platform_dir/lib/NLDM
set cell_libs {}
foreach vt {R L SL} {
  foreach group {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz
                 SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[string map [list %VT ${vt}VT] $group]
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICGx*DC_*}

# FLOORPLAN
# Frame sizes keep every copy origin on the 0.432 um step of the site and the
# M5 track in x, and on the 2.16 um step of the row pair and the M4 track in y.
set copies 4
set frame_west 6.048
set frame_east 6.048
set frame_south 6.48
set frame_north 6.48
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo_x 0.108                        ;# two sites
set row_halo_y 0.27                         ;# one row
set we_pin_layer M4
set ns_pin_layer M5

# GRID
# Sign-off ties each copy's current to the middle of its M7 pins (0.74 ohm/um),
# so one M8 pair straddles every copy's mid-height, 0.5 um to each side. An M8
# pitch of a tenth of the copy height repeats that in every copy and keeps the
# straps 0.5 um clear of the seams, where the copies' pins overlap in slivers
# that take no via. The offset skips the pair at 4.98 um, whose VSS strap would
# only graze the end of the west frame strap. M8 and M9 are at the deck's
# 2 um maximum width, with the 1 um spacing that straps this long need.
set rail_pitch 0.54
# The frame straps are M7 at the copies' strap width, so that they meet M8 by
# the same via as the copies' pins. A frame strap stacked up from M5 left M6
# and M7 pads that broke the deck's M6 width and V7 enclosure rules.
set frame_strap {0.544 0.128 210.33 0.2}   ;# width spacing pitch offset, frame edges only
set m8_strap {2.0 1.0 9.99 14.97}
set m9_strap {2.0 1.0 6.0 2.5}
set m7_m8_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set frame_rail_cut_pitch {0.078 0.078}      ;# M6 to M7 within the rail stack

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_R

# CLOCK TREE
# One trunk a clock in the west frame: a root at the midpoint of the copies'
# clock pins and a branch midway between each pair of copies.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_branch_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_x {clk 4.0 pclk 2.0}       ;# um from the west edge
set clock_layers M5-M7

# ROUTING
# The copies block M1 to M7, so frame nets route in the frame alone.
set signal_layers M2-M7
set route_threads 8

# FILL
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}

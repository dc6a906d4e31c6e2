set design txpc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/txpc"}]
set sdc_file $::env(SDC_FILE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_128x64}
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {R L SL} {
  foreach group {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz
                 SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[string map [list %VT ${vt}VT] $group]
  }
}
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICGx*DC_*}
set placement_dont_use {*_ASAP7_75t_SL}        ;# SLVT waits for the clock tree and timing repair

# REVISION
# One tie cell for each bit of the REVISION register
set revision_tie_pattern {u_apb_regs.g_revision*}
set revision_tie_count 16

# FLOORPLAN
set utilization 0.54
set aspect_ratio 0.5                       ;# height over width
# The outline was derived from the synthesized netlist at 54% and fixed at
# RTL freeze (42,615 cells, 370 rows, 199.854 x 99.900 um).
set frozen_rows 370
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 2.0                           ;# rows kept off each macro edge
set macro_halo 2.0                         ;# placement blockage around each macro
# Macro rows snap to 2.16 um, a multiple of the row height (0.27) and of the M4
# track pitch (0.048), or the SRAMs' M4 pins fall between tracks and get no access.
set macro_y_grid 2.16
set macro_row_start 0.15                   ;# share of the width left west of bank 0 for the FIR
set bank_channel 8.0                       ;# logic channel west of each input bank
set store_gap 6.0                          ;# rows between bank 3 and the store above it
set ns_pin_order {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready
                  apb_pslverr slot_strobe time_base rst_n presetn scan_en scan_in}
set ns_pin_layer M5
set ns_pin_margin 2.0                      ;# pin band clearance from the macros beside it
set we_pin_layer M4
set we_pin_pitch 0.48

# GRID
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}        ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.128 10.8 2.0}
set m6_m7_cut_pitch 0.078
# The SRAM grid keeps the core straps 1.5 um off each macro, less than the
# 2 um row halo, so that they reach the first rail beside it. With the row
# halo that rail had no via up over a whole bank.
set sram_grid_halo 1.5

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_clk_chains 8
set scan_pclk_chains 1
set scan_enable_port s_scan_en
set scan_in_port s_scan_in
set scan_out_port n_scan_out
set sync_first_stage {*sync_first* *u_sync*stage1*}
set reset_port_levels {s_rst_n 0 s_presetn 0}   ;# asserted levels, which fix the chain ends
set scan_buffer BUFx4_ASAP7_75t_R            ;# behind each scan output
set scan_feedthrough_port n_scan_en
# Scan enable tree, leaves first: level, buffer and largest fanout. Each stage
# stays under about 45 fF, which keeps its transition near 100 ps at SS.
set scan_enable_levels {
  leaf   BUFx8_ASAP7_75t_R   24
  branch BUFx8_ASAP7_75t_R   12
  trunk  BUFx12f_ASAP7_75t_R 8
}
set scan_root_buffer BUFx16f_ASAP7_75t_R
set scan_port_buffer BUFx5_ASAP7_75t_R       ;# 0.59 fF at SS on the pin

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# SPARES
# Groups sit on a regular grid over the rows, one group a grid cell, and are
# fixed in place so that a metal-only change finds them where the list says.
set spare_pitch 25.0                       ;# um, at most reach times sqrt(2) less the group size
set spare_reach 20.0                       ;# um from any row point to a spare of each kind
set spare_search 10.0                      ;# um a group may move off its grid point to find rows
set spare_suffix _ASAP7_75t_R
set spare_group {
  {DFFASRHQNx1 TIEHIx1 XOR2x1 INVx1}
  {DFFASRHQNx1 TIELOx1 AOI22x1 INVx1}
  {NAND2x1 NAND2x1 NOR2x1 NOR2x1 OAI22x1 BUFx2 TIELOx1}
}                                          ;# one list a row, south to north
set spare_clock_net clk                    ;# spare registers join the core tree at its root
set spare_pclk_net pclk                    ;# and the groups nearest the APB side have one on pclk
set spare_pclk_groups 4
set spare_pclk_near {u_apb_*}

# CLOCK TREE TRIAL
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL

# CLOCK TREE
# Trunks run on M5 to M7, where the wire estimate of the tree is priced.
set cts_trunk_layers M5-M7
set cts_max_skew 40                        ;# ps, leaves 20 ps of the 60 ps budget to routing
set hold_margin 15                         ;# ps
set setup_margin 15                        ;# ps, kept in hand by the repairs after the tree
set slvt_limit 0.35

# ROUTING
# Usage stays under 30% on every layer and the one hot spot lies on the south
# edge by the bank channels. Flat and heavier derates routed alike.
set route_layer_adjustment {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set route_threads 8
set route_wns_floor -30                    ;# ps at global route, below which detailed routing does not start

# FILL
# Each threshold flavour needs fill of its own implant next to it.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}

# ============================================================================
# config.tcl: flow settings of the Alabama-LDP chip, by stage
# ============================================================================

set design_name  alabama_ldp
set thread_count 4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_dir  $kit_ref/sg13g2_stdcell
set io_dir       $kit_ref/sg13g2_io
set sram_dir     $kit_ref/sg13g2_sram

set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set tech_lef     $stdcell_dir/lef/sg13g2_tech.lef
set cell_lefs    [list $stdcell_dir/lef/sg13g2_stdcell.lef $io_dir/lef/sg13g2_io.lef]
foreach master $macro_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
}

# Corners: name, stdcell, IO and SRAM Liberty suffixes
set corners {slow fast}
set corner_lib(slow) [list \
  $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_lib(fast) [list \
  $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]

# OpenSTA takes no limit that Liberty gives as a quoted number, and the
# SRAM views give their input pins' max_transition so ("0.5952"): on run
# closure_eco_q sign-off read 0.70 ns on write data pins that no repair of
# the flow had seen over a limit. Each stage reads a copy of the SRAM views
# with those numbers unquoted, written into the build folder (see
# sram_view); the kit's files are not changed.
proc sram_view {path} {
  if {![info exists ::env(BUILD_DIR)]} {
    error "config: BUILD_DIR is not set, so the SRAM views have no folder"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {(max_transition|max_capacitance)(\s*):(\s*)"([0-9.eE+-]+)"} $text {\1\2:\3\4} text
  set folder $::env(BUILD_DIR)/sram_views
  set copy   $folder/[file tail $path]
  if {[file exists $copy]} {
    set handle [open $copy]
    set old [read $handle]
    close $handle
    if {$old eq $text} {
      return $copy
    }
  }
  file mkdir $folder
  set temporary $copy.[pid]
  set handle [open $temporary w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $temporary $copy
  return $copy
}
foreach master $macro_masters {
  lappend corner_lib(slow) [sram_view $sram_dir/lib/${master}_slow_1p08V_125C.lib]
  lappend corner_lib(fast) [sram_view $sram_dir/lib/${master}_fast_1p32V_m55C.lib]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps  8510
set abc_driver_cell  sg13g2_buf_4
set abc_load_ff      6.0

set scan_flop_cell   sg13g2_sdfrbpq_1
set clock_gate_cell  sg13g2_slgcp_1
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}

# sg13g2_dfrbpq_1 is the only flop left to mapping, so every register gets
# the flop whose scan twin the scan stage swaps in. Pads stay out too, or ABC
# takes input pads for buffers.
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
  sg13g2_dlygate4sd*
}

# ----------------------------------------------------------------------------
# Floorplan: pad ring
# ----------------------------------------------------------------------------

set pad_width        80.0
set pad_depth        180.0
set pad_corner_cell  sg13g2_Corner
set seal_offset      48.0
set die_grid         10.0
set io_filler_cells  {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_pad_gap   1.0

# Ring order per edge: north and south from the west end, west and east from
# the south end. Supply names stand for the next unused pad of that kind.
set pad_order(west) {
  VSS VDD IOVSS IOVDD
  sns_data_0 sns_data_1 sns_data_2 sns_data_3 sns_data_4
  sns_data_5 sns_data_6 sns_data_7 sns_data_8 sns_data_9
  sns_valid sns_clk
  sns_data_10 sns_data_11 sns_data_12 sns_data_13 sns_data_14
  sns_data_15 sns_data_16 sns_data_17 sns_data_18 sns_data_19
  VDD VSS
}
set pad_order(north) {
  VDD VSS rst_n apb_presetn VDD VSS clk_core apb_pclk VDD VSS
  test_mode scan_en VDD VSS mbist_start mbist_done mbist_fail IOVDD IOVSS
}
set pad_order(south) {
  IOVSS IOVDD
  apb_paddr_0 apb_paddr_1 apb_paddr_2 apb_paddr_3
  apb_paddr_4 apb_paddr_5 apb_paddr_6 apb_paddr_7
  apb_psel apb_penable apb_pwrite
  apb_pwdata_0 apb_pwdata_1 apb_pwdata_2 apb_pwdata_3
  apb_pwdata_4 apb_pwdata_5 apb_pwdata_6 apb_pwdata_7
  apb_pready apb_pslverr
  apb_prdata_0 apb_prdata_1 apb_prdata_2 apb_prdata_3
  apb_prdata_4 apb_prdata_5 apb_prdata_6 apb_prdata_7
  irq
}
set pad_order(east) {
  IOVSS IOVDD res_data_0 res_data_1 res_data_2 res_data_3
  res_sof res_clk res_valid res_data_4 res_data_5 res_data_6 res_data_7
}
set supply_pad_master(VDD)   sg13g2_IOPadVdd
set supply_pad_master(VSS)   sg13g2_IOPadVss
set supply_pad_master(IOVDD) sg13g2_IOPadIOVdd
set supply_pad_master(IOVSS) sg13g2_IOPadIOVss

# ----------------------------------------------------------------------------
# Floorplan: core and macros
# ----------------------------------------------------------------------------

# The core rectangle is fixed at RTL freeze. The floorplan must start at
# 53% utilization within the tolerance.
set core_width        2346.72
set core_height       2026.08
set start_utilization           0.53
set start_utilization_tolerance 0.01
set site_name         CoreSite
set row_height        3.78
set site_width        0.48

# Macro field west to east: sensor strip, two bank columns, correlator strip
set west_strip        300.0
set column_gap        40.0
set bank_channel      150.0
set back_gap          15.0
set map_channel       80.0
set pin_keepout       7.56

# Rows stop this far above and below each macro, so that no row's Metal1
# rail or N-well ends on a macro edge (M1.b, NW.b)
set row_halo          1.0

# Row pairs from the north; each pair holds one facing pair per column
set bank_rows {
  {fine 0 1 2 3}
  {fine 4 5 6 7}
  {coarse 0 1 2 3}
}

# Routing tracks on the cell grid
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ring_width        20.0
set ring_spacing      5.0
set ring_core_offset  30.0
set rail_width        0.44
set pad_strap_width   20.0

set tm1_width         10.0
set tm1_pitch         100.0
set tm2_width         10.0
set tm2_pitch         100.0
set m5_width          1.2
set m5_pitch          52.92
set macro_m5_width    2.0
set macro_m5_pitch    30.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density             0.60
set placed_utilization_limit  0.60
set tie_separation            2.0
set tie_fanout                8
set tie_share_span            30.0
set timing_derate             0.05
set setup_margin              0.0

# Cells that global placement leaves in a back gap can only leave across a
# macro, so legalization may move a cell 300 um up or down.
set max_displacement          {500 300}

# Layer RC for estimates, from the platform's correlation of the kit. The
# fitted Metal1 capacitance is negative, so a token value stands in for it.
set layer_rc {
  Metal1 8.54576E-03 1.0E-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set via_rc {
  Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3
}
set signal_wire_rc {2.07259E-03 1.73072E-04}
set clock_wire_rc  {2.48603E-03 1.44812E-04}
# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set backend_thread_count     7

# Liberty allows a fanout of 8 on every net, clock nets included, so the
# leaf clusters hold at most 8 sinks
set clock_buffers            {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer        sg13g2_buf_16
set clock_cluster_size       8
set clock_cluster_diameter   60
set clock_buffer_distance    600
set clock_wire_limit         600

# Buffered clk_core trunk (see clock_trunk.tcl): spine in the gap between
# the macro columns (x 1,321 to 1,361 um) with a buffer in each channel
# between macro rows (coarse, fine 4 and 5, fine 0 and 1, gate map), and
# taps in the west strip, over the west column, in the gap, over the east
# column and in the east region
set clock_trunk              1
set trunk_spine_x            1341.0
set trunk_channel_y          {699.0 1307.0 1916.0 2252.0}
# The spine starts in the fine 0 and 1 channel, 660 um from the pad
set trunk_entry_y            1916.0
set trunk_rib_x              {486.0 980.0 1341.0 1704.0 2365.0}
set trunk_column_x_min       636.0
set trunk_column_x_max       2047.0
# Taps are brought to the latest tap's mean register arrival, within
# the tolerance, by at most trunk_delay_limit delay cells each
set trunk_delay_cells        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
set trunk_delay_limit        4
set trunk_balance_tolerance  0.06
# The SRAM tap hangs on the spine buffer of the fine 4 and 5 channel, the
# channel nearest the SRAM leaves' centre (about 1,550 um)
set trunk_sram_channel       1

# Buffer beside the clk_core pad that drives the pad's loads (see cts.tcl)
set clock_feed_buffer        sg13g2_buf_16

# The gate allocator's registers behind the peak picker's clock gate get a
# path of their own from the gate (see cts.tcl)
set alloc_clock_gate         u_core/u_clock_gate_pick/u_cell
set alloc_register_pattern   u_core/u_gate_alloc/*
# Widest group of the allocator's leaves under one buffer (um)
set alloc_group_span         200

# Clock nets route on Metal3 to Metal5, and the tree is built for the
# mean resistance and capacitance of Metal4 and Metal5 (Metal3 has the
# same thickness). On the stock layers the trees came to 4.5 to 7.4 ns of
# insertion at the slow corner with a repeater every 200 um; on these a
# buffer drives 600 um. On Metal4 and Metal5 alone the global routes of
# run closure_eco_q's tree took leaves in the gate map's channel, where
# Metal4 is full, over the gate map SRAM and back (2,246 um of route for
# 292 um of pins on the worst leaf, 2,088 um on the peak picker's gated
# tree), and those registers came 1.2 ns after the banks. With Metal3 as
# well, the same placement routes those nets in 396 and 389 um, the
# clock nets in 3% less wire, and global routing ends without overflow
# (47 gcells before).
set clock_route_layers       Metal3-Metal5
set clock_tree_wire_rc       {6.577E-04 1.261E-04}

# The SRAM clock pins run this far ahead of the bank registers at the slow
# corner, through their own branch
set macro_clock_lead         0.6
set macro_leaf_buffer        sg13g2_buf_8
set macro_root_buffer        sg13g2_buf_16
set macro_group_distance     150.0
set macro_tap_distance       500.0

# The clock tree stage sets the lead with at most macro_delay_limit delay
# cells between the SRAM tap and the branch root, and the first routed ECO
# round moves the root's input along the trunk (see eco.tcl). The clock
# report fails where the routed lead is outside macro_lead_tolerance.
set macro_delay_limit        4
set macro_lead_tolerance     0.12

# Delay cell ahead of each result output pad (see eco.tcl)
set macro_delay_cell         sg13g2_dlygate4sd3_1

# Delay cells ahead of each result output pad (see eco.tcl)
set result_delay_count       2

set hold_margin              0.08
set hold_buffer_limit        0.10

# Targets per clock at the slow corner, from the specification: the
# largest insertion and the skew over every register and SRAM clock pin
set clock_targets {
  clk_core  5.0  1.5
  clk_res   7.0  0.3
  clk_sns   2.0  0.3
  clk_apb   4.0  0.6
}
set clock_slew_limit         0.150

# Corners of the clock report, each read in a session of its own
set report_corner_lib(slow) $corner_lib(slow)
set report_corner_lib(fast) $corner_lib(fast)
set report_corner_lib(typ) [list \
  $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $macro_masters {
  lappend report_corner_lib(typ) [sram_view $sram_dir/lib/${master}_typ_1p20V_25C.lib]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_layers             Metal1-Metal5

# Capacity held back from global routing on each layer. Nothing vertical
# crosses a macro, so the column gap and the strips carry every vertical
# run of the field, and Metal2 cannot be held back as far as on an open
# core. Nets that must pass a macro are buffered in the nearest gap
# between macros (up to gap_width_limit wide) or just beside the macro.
set route_adjustment {
  Metal2 0.30
  Metal3 0.30
  Metal4 0.15
  Metal5 0.15
}
# Metal2 and Metal4 are blocked over every macro (see groute.tcl), Metal2
# short of the pin edge by this much
set macro_blocked_layers     {Metal2 Metal4}
set pin_edge_clearance       1.0

set route_congestion_passes  30
set gap_width_limit          100.0
set detour_buffer            sg13g2_buf_4
set detour_offset            20.0

# Passes of the detailed router after its first one. The routed ECO
# reroutes only the nets that it touched: on the first routed chip its
# markers stood at 396, 386 and 386 after passes 7 to 9, so it stops at 10.
set route_passes             12
set eco_route_passes         10

# Diodes go in at global route with a wide margin, because each round after
# detailed routing reroutes its nets and left about 500 more markers on the
# first routed chip (48 antenna violations after six passes at a margin of
# 10%). No round follows the detailed route: on run h one took 12 more
# passes and raised the markers from 293 to about 550, and the diodes put
# in ahead of the ECO's route on run k left a route that never converged.
set antenna_diode            sg13g2_antennanp
set antenna_iterations       5
set antenna_margin           30
set antenna_rounds           0

# The ECO's route is followed by one round, once its markers are few
set eco_antenna_rounds       1

# Plain fill only, since decap cells next to signal wires can break M1.b
set fill_cells               {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set rcx_rules                $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Extracted wire capacitance per corner, scaled as sign-off scales it
set wire_cap_scale {
  slow  1.12
  typ   1.00
  fast  0.88
}

# ----------------------------------------------------------------------------
# Routed grid
# ----------------------------------------------------------------------------

# Grid stripe widths after the IR ECO on the routed chip. TopMetal1 stays at
# the grid's width, because over the Metal5 signal wires a wider stripe cost
# 30 ps of setup on run p.
set tm1_eco_width            10.0
set tm2_eco_width            25.0

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# A clock leaf whose pins see more than this at the slow corner gets a
# buffer among them: the typical limit times 1.19, the ratio of the two on
# run k's worst pin
set clock_leaf_slew_slow     0.160
set clock_leaf_buffer        sg13g2_buf_8

# Setup is repaired on the routed ECO to this margin. The nets that a round
# changes are estimated from Steiner trees and routed after it, and sign-off
# read 0.118 ns less than round 2's estimates on run closure_eco_q (+0.010
# against -0.108 ns) and 0.160 ns less on run p's round-2 test.
set eco_setup_margin         0.15

# The routed ECO repairs slews with this margin (percent). Sign-off read
# 1.041 ns against 1.0 ns on run t's final database on a net that round
# 2's estimates had within the limit.
set eco_slew_margin          10

# Buffer in front of a gate pin that the antenna round leaves over the
# ratio: its input gate is 0.7254 um2, 6.6 times a delay cell's and 2.3
# times a sg13g2_buf_4's, the pins left over on run closure_w (eco_route.tcl)
set antenna_buffer           sg13g2_buf_8

# Driver of a routed net still over its limits after repair_design
set long_net_buffer          sg13g2_buf_8
# SRAM pins get that driver within this share of their limits, which are
# the SRAM Liberty's at the slow corner (ns, pF)
set macro_pin_margin         0.15
set macro_pin_slew_limit     0.5952
set macro_pin_cap_limit      0.064
# ----------------------------------------------------------------------------
# Final ECO
# ----------------------------------------------------------------------------

# The last round (eco_final.tcl) starts from the extraction of round 2's
# route and changes few nets, so its estimates need less allowance than
# the rounds before: setup to this margin on the flow's own timing, which
# read 0.27 ns less than sign-off on run closure_x's worst path (-0.278
# against -0.004 ns on fine_bank[7]'s SRAM write data)
set final_eco_setup_margin   0.05

# Cells that the last round does not use: its wire repeaters drive routed
# lengths, and on run closure_x two sg13g2_buf_1 repeaters of round 2
# (wire28333, wire28334), each with two antenna diodes on its net, put 12
# pins at 1.006 to 1.07 ns of slew at the slow corner
set final_eco_dont_use       {sg13g2_buf_1}

# Hold buffers that still sit on a path short of the setup margin are
# stepped down this ladder, as far as their hold slack allows: on run
# closure_alloc2, hold25936 (sg13g2_dlygate4sd3_1, 0.65 ns at the slow
# corner) on fine_bank[7]'s B_DIN[13] left setup at -0.308 ns on the
# flow's own timing while its hold slack read 0.73 ns at the fast corner
set final_eco_hold_ladder    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# A logic gate on a path short of eco_setup_margin whose stage takes
# longer than final_eco_weak_delay after the first pass gets a buffer of
# its own for its net, on the worst final_eco_weak_paths endpoints
# (eco_final.tcl). The figure lies below the 0.55 ns of the fastest of
# the three stages that closure_r15's final round left on its worst path.
set final_eco_weak_delay     0.40
set final_eco_weak_paths     50
set final_eco_weak_buffer    sg13g2_buf_4

# Clock nets are left alone by repair_design. A clock buffer whose net
# reads a load slew over this figure at any corner gets a second, larger
# buffer beside it for the loads over it (see eco_final.tcl). The figure is
# the SDC's clock-path limit of 0.5 ns less 10%, the margin of
# eco_slew_margin: routed clock nets beside the gate map have come out at
# 1,943 to 2,246 um for 292 to 500 um of pins.
set final_eco_clock_slew     0.45

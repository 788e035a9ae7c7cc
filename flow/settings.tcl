# PLATFORM
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set threads $::env(THREADS)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64}
set macro_lefs [lmap name $macro_masters { file join $::env(MACRO_LEF_DIR) $name.lef }]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE_ INVBUF_ AO_ OA_} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [lmap name $macro_masters { file join $platform lib NLDM $name.lib }]

# The kit has a second SIMPLE_RVT view at the fast corner, so the other
# corners name each file's date, as sign-off does.
foreach {corner tag} {fast FF typical TT} {
  set ${corner}_libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      lappend ${corner}_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
  }
}

set netlist $::env(SYNTH_NETLIST)
set func_sdc constraints/func.sdc
# No scan twin for DFFHQx4 or the negative-edge flops, no latches, clock gates
# stay the wrapper's ICGx1, and the xp33 cells are too weak to drive the long
# wires of this outline.
set dont_use {*xp33_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# FLOORPLAN
# The outline was frozen with the RTL. The floorplan keeps these figures and
# stops on a netlist that no longer fits them at the starting utilization.
set utilization 0.54
# The specification gives the starting utilization to the whole percent, so a
# netlist fits the frozen core up to 54.5%.
set utilization_limit 0.545
set aspect 4.0
set core_width 489.024
set core_height 122.040
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set halo 2.0
set bank_channel 14.0
set stage_inset 3.24
set stage_gap 6.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_h M4
set pin_layer_v M5

# SCAN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set unscanned {^u_core_rst_sync\. ^u_core_flush_sync\. ^u_fabric_flush_sync\. ^u_fabric_rst_sync\.}
set core_chains 7
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_en_fanout 24

# PLACEMENT
set place_density 0.62
set place_seed 1
set setup_margin 0.0

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 24
set clock_cluster_diameter 30
set macro_clock_pins {clk wclk rclk}
set macro_clock_driver BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_span 60   ;# um of wire per buffer on the way to a macro clock pin
set hold_margin 10

# ROUTING
set layer_adjustments {M2 0.3 M3 0.3 M4 0.3}
set route_hold_margin 5

# FINISH
set decap_cells [concat {*}[lmap vt {R L SL} { lmap size {10 6 4 2 1} { string cat DECAPx${size}_ASAP7_75t_ $vt } }]]
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set cell_gds [lmap vt {R L SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_allow_empty {fake.*}

# SPARES
# One group for each cell of a 14 by 5 grid over the core. The kinds follow
# the base netlist's most used functions and the distance check's gate list,
# at drive strengths that can take a wire to the next group. Each group holds
# a core_clk flop, and the groups nearest the fabric_clk registers a
# fabric_clk flop too, in proportion to the registers of each clock but at
# least as many as the distance check's flops.
set spare_columns 14
set spare_rows 5
set spare_rows_per_group 3
set spare_margin 1.0   ;# um per group row, for the taps that it may straddle
set spare_gates {
  INVx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 1
  AO21x2_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 AOI22xp5_ASAP7_75t_R 1 OAI22xp5_ASAP7_75t_R 1
  AO22x2_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 OA211x2_ASAP7_75t_R 1 MAJx2_ASAP7_75t_R 2
  MAJIxp5_ASAP7_75t_R 2 AO222x2_ASAP7_75t_R 1
}
set spare_fabric_least 8
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 36
set spare_reach 50.0   ;# um from any register to a spare flop of its clock
set spare_rounds 50    ;# at most, k-means rounds that place the groups by register density

# Reserve for the pending distance check, in three parts at each copy-engine
# context: the flag's part at the full adder that gives the carry into bit
# 11 of the source-address subtraction, the code's part at the queue head's
# code and kind bits, and the PREPARE cut's part at the issue state. Gates
# and buffers are SLVT, and x2 where the general groups have x1; the flag's
# flop stays RVT, like every spare flop. Each part holds the kinds that the
# context needing the most of them takes.
set spare_reserve_contexts 8
set spare_reserve_parts {
  flag {
    MAJx2_ASAP7_75t_SL 2 MAJIxp5_ASAP7_75t_SL 2 NAND2x2_ASAP7_75t_SL 1 OA211x2_ASAP7_75t_SL 1
    OR2x2_ASAP7_75t_SL 2 AO21x2_ASAP7_75t_SL 1 OA21x2_ASAP7_75t_SL 1 OAI22x1_ASAP7_75t_SL 1
    OAI21x1_ASAP7_75t_SL 1 AO222x2_ASAP7_75t_SL 1 BUFx4_ASAP7_75t_SL 1 INVx2_ASAP7_75t_SL 1
  }
  code {
    NOR2x2_ASAP7_75t_SL 3 OR2x2_ASAP7_75t_SL 3 NAND2x2_ASAP7_75t_SL 2 AND2x2_ASAP7_75t_SL 1
    OA21x2_ASAP7_75t_SL 1 OAI21x1_ASAP7_75t_SL 1 BUFx4_ASAP7_75t_SL 1 INVx2_ASAP7_75t_SL 1
  }
  prepare {
    AND2x2_ASAP7_75t_SL 1 NAND2x2_ASAP7_75t_SL 1 INVx2_ASAP7_75t_SL 1
  }
}
set spare_reserve_code_bits {32 33 34 35 44}

# Layout-only margin for the pending change at the copy-issue endpoints
# where the check joins; sign-off, the views and the own checks never read it
set margin_sdc flow/margin.sdc

# POWER GRID
set rail_width 0.018
# straps as width, spacing, pitch and offset in um
set m5_strap {0.120 0.072 5.400 0.300}
set m6_strap {0.288 0.096 5.400 0.513}
set m7_strap {0.544 0.352 10.800 1.000}
set m8_strap {1.600 1.000 21.600 4.000}
set m9_strap {1.600 1.000 21.600 4.000}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

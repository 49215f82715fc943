# INPUTS
# The environment may point a trial run at another netlist or build folder.
set design_top zfw
set netlist_file [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/zfw.synth.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func_1106.sdc"}]
set results_dir [expr {[info exists ::env(LAYOUT_RESULTS)] ? $::env(LAYOUT_RESULTS) : "build/pnr"}]
set reports_dir $results_dir/reports

# THREADS
# Pinned, so that placement and routing repeat exactly.
set layout_threads 6

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_master fakeram7_128x64
set sram_lef $platform_dir/lef/$sram_master.lef
set site asap7sc7p5t
set manufacturing_grid 0.001

# LVT carries the flops, clock cells and most logic, SLVT the critical paths.
set vt_flavors {L LVT SL SLVT}

# The slow corner (SS) times setup and hold, the fast one (FF) hold. The SRAM
# has one typical view, which serves both.
set cell_lefs {}
set cell_gds_files {}
set liberty_files {}
set fast_liberty_files {}
foreach {flavor vt} $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
        lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
        lappend fast_liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt _SS_ _FF_] $group]
    }
}
lappend liberty_files $platform_dir/lib/NLDM/$sram_master.lib
lappend fast_liberty_files $platform_dir/lib/NLDM/$sram_master.lib

# Fractional drives congest the pins. Flops, latches and clock gates are only
# placed on purpose, though repair may size a scan flop.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFF* SDFL* DHL* DLL* ICG*}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# OUTLINE
# Fixed at RTL freeze. The core holds the logic after the scan swap plus the
# six SRAMs at 56 % utilization, and the die is 1.4 times as high as wide.
#   logic from synthesis      6,754 um2   42,947 cells
#   scan swap growth            813 um2   11,156 flops, DFFHQNx1 0.2916 to SDFHx1 0.3645 um2
#   six SRAMs                 2,167 um2   16.72 x 21.6 um each
#   sum                       9,735 um2   over 0.56 gives a core of 17,383 um2
# Synthesis reports 8,818 um2 in all because it counts each SRAM at its
# Liberty area of 344 um2. With margins of 1.08 um the die comes to 113.3 um
# by 158.6 um. The width is rounded to 112.32 um, which is 2,080 sites and
# 52 times 2.16 um, the step on which rows, M4 tracks and macro pins
# coincide. The core top is on that step too, so the north-east SRAMs sit
# flush with it with their pins on track. The core of 110.16 um by 154.44 um
# then starts near 57 %.
set target_utilization 56.0
set utilization_tolerance 2.0
set die_width 112.32
set die_height 157.248
set core_area {1.08 1.08 111.24 155.52}

# FORWARDING CHANNEL
# West and east pins and the forwarding flops share this band. The AXI and
# control logic sit below it, the estimate banks above it.
set forward_channel {17.28 38.88}

# MACROS
set estimate_bank_pattern {^u_bank_switch[./]u_bank_([0-9]+)[./]}
set weight_bank_pattern {^u_weight_out[./]u_weight_bank_([0-9]+)[./]}
set pin_side_halo 5.0

# The lowest pin of an SRAM lies 48 nm above its edge, too near the M4
# obstruction of an SRAM stacked flush below it for the router to reach.
# Stacked SRAMs stand one 2.16 um step apart, which keeps the pins on track.
set sram_stack_gap 2.16
set macro_row_halo 1.08

# ROWS AND TAPS
# Taps in alternate rows every 25 um keep every cell within 12.5 um of one,
# well inside the kit's 30 um rule.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_row_width 14.0

# PINS
set west_pin_layer M4
set west_pin_pitch 0.288
set north_pin_layer M5
set north_pin_pitch 0.384
set north_pin_end 86.4
set south_pin_layer M5
set south_pin_pitch 0.768
set pin_length 0.192
set clock_pin_window 10.0

set west_pin_order {west_data west_valid west_start west_carrier}
set north_pin_order {north_data north_valid north_ready north_last north_exponent north_group}
set south_west_pin_order {
    s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
}
set south_middle_pin_order {core_rst_n core_clk scan_en axi_clk axi_rst_n}
set south_east_pin_order {
    s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}

# POWER GRID
# Vertical straps repeat at pitches that divide the die width (18 on M5, 39
# on M7, 18 on M9), so abutted copies continue one pattern. Each pitch is also
# a whole number of its layer's tracks. M9 carries the supply pins.
# The chip's grid continues every M9 strap at its north and south ends and
# feeds the block only there, so most of the drop builds up along M9. M8 and
# M9 are therefore at their 2 um maximum width with the 1 um spacing that the
# deck wants beside long edges, and M7 and M6 at their widest table width.
set rail_width 0.018
set m5_strap {width 0.6 pitch 6.24 offset 0.54}
set m6_strap {width 0.544 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 pitch 2.88 offset 2.16}
set m8_strap {width 2.0 pitch 6.24 offset 4.68}
set m9_strap {width 2.0 pitch 6.24 offset 4.68}
set sram_strap {width 0.408 pitch 2.16 offset 0.54}
set sram_grid_halo 1.0

# The kit's deck wants 45 nm between V6 cuts and more room between V8 cuts
# than the default arrays give.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# SCAN
set scan_chains 8
set scan_enable_port scan_en
set synchronizer_pattern {^u_(core|axi)_reset_sync[./]u_(first|second)$}
set synchronizer_master DFFASRHQNx1_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_lane_width 3.0

# PLACEMENT
# Timing-driven global placement left less slack and more wire than
# placement for wire length and routes alone, with the same repairs after it.
set place_density 0.66
set place_timing_driven 0

# SPARE CELLS
# Clusters stand on a 21.6 um grid over the standard-cell area, less the
# points under an SRAM or its pin-side halo, and five more beside the register
# interface on the south edge, 10.8 um apart. Each is packed around its point
# in two rows. The spare flop's clock is the named port's tree.
set spare_clusters {
    {g0_0 12.96 13.5 core_clk} {g1_0 34.56 13.5 core_clk} {g2_0 56.16 13.5 core_clk}
    {g3_0 77.76 13.5 core_clk} {g4_0 99.36 13.5 core_clk}
    {g0_1 12.96 35.1 core_clk} {g1_1 34.56 35.1 core_clk} {g2_1 56.16 35.1 core_clk}
    {g3_1 77.76 35.1 core_clk} {g4_1 99.36 35.1 core_clk}
    {g1_2 34.56 56.7 core_clk} {g2_2 56.16 56.7 core_clk} {g3_2 77.76 56.7 core_clk} {g4_2 99.36 56.7 core_clk}
    {g1_3 34.56 78.3 core_clk} {g2_3 56.16 78.3 core_clk} {g3_3 77.76 78.3 core_clk} {g4_3 99.36 78.3 core_clk}
    {g1_4 34.56 99.9 core_clk} {g2_4 56.16 99.9 core_clk} {g3_4 77.76 99.9 core_clk} {g4_4 99.36 99.9 core_clk}
    {g1_5 34.56 121.5 core_clk} {g2_5 56.16 121.5 core_clk} {g3_5 77.76 121.5 core_clk}
    {g0_6 12.96 143.1 core_clk} {g1_6 34.56 143.1 core_clk} {g2_6 56.16 143.1 core_clk} {g3_6 77.76 143.1 core_clk}
    {s0 45.36 3.78 axi_clk} {s1 66.96 3.78 axi_clk} {s2 56.16 3.78 axi_clk} {s3 34.56 3.78 axi_clk}
    {s4 77.76 3.78 axi_clk}
}

# Role and master of each cell of a cluster, all LVT. AO22 with one of the
# inverters on the select makes the 2-input mux, which the kit lacks.
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_L  nor2 NOR2x1_ASAP7_75t_L  inv0 INVx1_ASAP7_75t_L  inv1 INVx1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L  oai22 OAI22x1_ASAP7_75t_L  xor2 XOR2x1_ASAP7_75t_L  ao22 AO22x1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L  hold1 HB1xp67_ASAP7_75t_L  hold4 HB4xp67_ASAP7_75t_L  flop SDFHx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L  tielo TIELOx1_ASAP7_75t_L
}

# Every cell of a cluster lies within this distance of its point (um).
set spare_reach 4.0

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 at 19. LVT buffers of the x12 class build it. The skew bound keeps the
# builder from spending skew on data paths. The forwarding ranks, the SRAM
# clock pins and the AXI root get branches built by hand from the same cell.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set branch_buffer BUFx12f_ASAP7_75t_L
set forward_max_spread 10.0
set sram_clock_pin clk
set sram_gate_cell ICGx4_ASAP7_75t_L

# Hold repair alone may use the kit's hold buffers, which the pattern for
# fractional drives bars elsewhere. Setup repair took them as the smallest
# buffers and put them on output ports, whose slew the Liberty views then
# could not follow within 10 ps.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Setup repair on global routes aims this far beyond zero, so that the
# slack that the step to extracted wires and the recovery stage leave stays
# above release 1.0's margin (ps).
set setup_repair_margin 60

# Hold is repaired with 10 ps in hand at both corners, against the step from
# estimated to extracted wires.
set hold_margin 10

# The SRAM has a typical view only, and its 50 ps hold check takes no
# derate. Hold repair and recovery therefore see the SRAM clock pins with
# this hold uncertainty, which replaces the clocks' own 8 ps there. Of the
# 10 ps more, 5 are the 10% derate of the SRAM's delays applied to the check
# and 5 cover the step from estimated to extracted wires at those pins (ps).
set sram_hold_uncertainty 18

# Hold cells come off the forwarding ports only where FF hold keeps this
# much beyond the margin on global routes.
set forward_hold_guard 5

# After routing, a hold cell comes off where its paths keep this much beyond
# the margin at both corners on extracted wires, for the rerouted nets, and
# its driver's setup paths this much beyond the recovery floor (ps).
set hold_trim_guard 2
set hold_trim_setup_guard 10

# RECOVERY
# After routing, SLVT cells go to LVT where their paths keep this much setup
# slack at SS, and hold slack at their pins does not fall below the floor
# (ps, extracted wires). The setup floor is 6.1% of the core period, the
# share that 62 ps was of release 1.0's period.
set recover_setup_slack 55
set recover_hold_slack 15

# A trial may leave recovery out (LAYOUT_RECOVER=off): the stage then only
# extracts the wires and saves the database.
set recover_enabled [expr {!([info exists ::env(LAYOUT_RECOVER)] && $::env(LAYOUT_RECOVER) eq "off")}]

# ROUTING
# Clock trunks stay on M5 and above, as the tree's estimate assumes. The
# global router keeps a quarter of every layer for the detailed router.
set clock_routing_layers M5-M7
set global_route_adjustment 0.25
set fill_cells {}
foreach {flavor vt} $vt_flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# GDS
# The platform's technology file holds the layer map for DEF and LEF shapes.
set layout_technology $platform_dir/KLayout/asap7.lyt
set sram_pin_rail_spacing 0.040

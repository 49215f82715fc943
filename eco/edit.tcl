source [file join [file dirname [info script]] base.tcl]

# WRITE SIDE
# The group error clear request loads fire & index 12 & wstrb[0] & wdata[0]
# out of AXI reset in one AND4. Its inputs are checked against that
# function, and all but the data term are reused for the class clears.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set write_address($bit) [port_net s_axi_awaddr\[$bit\]]
}
set write_ready [register {u_axi_regs.write_ready$*}]
set net(write_fire) [gate_on AND3* [list [gate_on INV* [list [pin_net $write_ready QN]]] \
    [port_net s_axi_awvalid] [port_net s_axi_wvalid]]]
set net(write_high_zero) [gate_on NOR2* [list [gate_on INV* [list $net(write_fire)]] \
    [gate_on OR4* [lmap bit {6 7 8 9} {set write_address($bit)}]]]]
set net(write_strobe_index) [gate_on AND5* [list [gate_on NOR2* [list $write_address(10) $write_address(11)]] \
    [gate_on INV* [list $write_address(2)]] $write_address(4) $write_address(5) [port_net {s_axi_wstrb[0]}]]]
set net(write_a3_zero) [gate_on INV* [list $write_address(3)]]

set axi_running ""
foreach candidate [output_nets [register {u_axi_reset_sync.rst_n_out$*}] 1] {
    if {![catch {gate_on AND2* [list $candidate [port_net {s_axi_wdata[0]}]]} found]} {
        set axi_running $candidate
        set net(write_data0) $found
    }
}
if {$axi_running eq ""} {
    error "no AND2 of the AXI reset and s_axi_wdata\[0\]"
}

# awready and wready are write_ready & rst_n from one AND2. The write fire
# already holds write_ready, so that net brings the AXI reset in without a
# tap on the reset tree, whose reroute moved the hold of the noise registers.
set net(write_ready_running) [gate_on AND2* [list [gate_on INV* [list [pin_net $write_ready QN]]] $axi_running]]
set awready_buffer [[[driver_of [[$block findBTerm s_axi_awready] getNet]] getInst] getName]
if {[lsearch -exact [lmap iterm [input_loads $net(write_ready_running)] {[$iterm getInst] getName}] $awready_buffer] < 0} {
    error "the AND2 of write_ready and the AXI reset does not drive s_axi_awready"
}

set clear_request [register {u_axi_regs.clear_request$*}]
set request_next [pin_net $clear_request D]
while {[is_repeater [set cell [[driver_of $request_next] getInst]]]} {
    set request_next [pin_net $cell A]
}
if {$request_next ne [gate_on AND4* [list $net(write_high_zero) $net(write_strobe_index) $net(write_a3_zero) \
        $net(write_data0)]]} {
    error "clear_request does not load fire & index 12 & wstrb\[0\] & wdata\[0\]"
}

# The noise registers take each data bit through an AND2 with the AXI reset.
# The clears tap those short nets, not the port nets, whose long runs along
# the south edge couple to the other data inputs.
foreach bit {1 2 3 4} {
    set net(write_data$bit) [gate_on AND2* [list $axi_running [port_net s_axi_wdata\[$bit\]]]]
}

# READ SIDE
# Index 12 of the read address is the AND of two decodes that the read mux
# already has. Each data bit joins its flag behind the hold cells that
# repair its D pin, so that the long mux outputs keep their wires and the
# only old net that changes is the short one into D.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set read_address($bit) [port_net s_axi_araddr\[$bit\]]
}
set net(read_middle) [gate_on AND4* [list \
    [gate_on INV* [list [gate_on OR2* [list $read_address(10) $read_address(11)]]]] \
    $read_address(4) $read_address(5) \
    [gate_on INV* [list [gate_on OR2* [list $read_address(2) $read_address(3)]]]]]]
set net(read_upper_zero) [gate_on INV* [list [gate_on OR4* [lmap bit {6 7 8 9} {set read_address($bit)}]]]]
set net(read_upper_any) [gate_on INV* [list $net(read_upper_zero)]]
set net(read_middle_n) [gate_on INV* [list $net(read_middle)]]

set placeholders [dict create]
foreach bit {1 2 3 4} {
    set read_data [register "u_axi_regs.s_axi_rdata\\\[$bit\\\]\$*"]
    set net(read_mux$bit) [pin_net $read_data D]
    if {![is_repeater [[driver_of $net(read_mux$bit)] getInst]]} {
        error "s_axi_rdata\[$bit\] has no hold cell ahead of its D"
    }
    dict set placeholders READ_DATA$bit $read_data
}

# CORE SIDE
# The four pulses into the event OR that sets the group error flag: three
# event registers through an inverter each, and the clamp term
# done & (tag clamped | weight saturated) as an AOI21 of their outputs.
foreach class {no_bank aborted late} {
    set net(${class}_event) [gate_on INV* [list [pin_net [register "u_ingress.ev_$class\$*"] QN]]]
}
set done_n [pin_net [register {u_expansion.wb_done$*}] QN]
set net(clamped_event) [gate_on AOI21* [list [pin_net [register {u_expansion.tag_clamped$*}] QN] \
    [pin_net [register {u_expansion.weight_saturated$*}] QN] $done_n]]
if {[pin_net [driven_by $net(clamped_event) AOI21*] B] ne $done_n} {
    error "the clamp term's AOI21 does not take wb_done on B"
}
set event_or [gate_on OR4* [lmap class {no_bank aborted late clamped} {set net(${class}_event)}]]
set group_error [register {u_control.group_error$*}]
set error_next [[[driver_of [pin_net $group_error D]] getInst] getName]
if {[lsearch -exact [lmap iterm [input_loads $event_or] {[$iterm getInst] getName}] $error_next] < 0} {
    error "the event OR does not feed the group error flag's next state"
}

# The core reset is taken once, from the branch of its tree beside g2_0 with
# the fewest loads, and a spare buffer carries it to the five new flops.
# A tap on a larger branch reroutes it and moves the hold of its old loads.
set core_sync [register {u_core_reset_sync.rst_n_out$*}]
set net(core_running) [quiet_net [output_nets $core_sync 1] g2_0 10.0]

# SPARE FLOPS
# Release 4.0's south clusters hold the axi_clk flops, and the grid clusters
# nearest the register interface the core_clk flops.
set flops {
    s3 strobe   s2 data1   s4 data2   s0 data3   s1 data4
    g2_0 copy   g2_1 flag1 g3_0 flag2 g1_0 flag3 g3_1 flag4
}
foreach {cluster role} $flops {
    set net(${role}_n) [pin_net [inst spare_${cluster}_flop] QN]
    set cluster_of($role) $cluster
    dict set placeholders [string toupper $role]_FLOP [inst spare_${cluster}_flop]
}

# The s3 flop's chain net ran for 12 um beside this net, and its new route
# does not. The lost coupling cost fill_nv[5] 1.6 ps of hold at FF, which a
# spare input in s0 gives back.
set net(noise5_to_core) [gate_on INV* [list [pin_net [register {u_axi_regs.g_noise_byte\[0\].value\[5\]$*}] QN]]]

# CHANGE LIST
# Each row connects one pin to a function net. A name in net() is an existing
# net, any other is a new net driven by the one output pin that the list
# connects to it. Tied pairs make the two-input gate named in the reason,
# a pair left on the low tie drops out of an AO22 or AOI22, and a NOR2 with
# one input left there is an inverter.
set changes {
    {spare_s0_ao22   A1 write_high_zero    "write fire to index bits 9:6 = 0, bits 11:10, 2 = 0, 5:4 = 3 and wstrb[0] (AND2)"}
    {spare_s0_ao22   A2 write_strobe_index ""}
    {spare_s0_ao22   Y  write_index        ""}
    {spare_s0_oai22  A1 write_index        "class clear write, inverted: index bit 1 zero too (NAND2)"}
    {spare_s0_oai22  A2 write_index        ""}
    {spare_s0_oai22  B1 write_a3_zero      ""}
    {spare_s0_oai22  B2 write_a3_zero      ""}
    {spare_s0_oai22  Y  class_write_n      ""}
    {spare_s0_inv0   A  class_write_n      "class clear write: fire & index 12 & wstrb[0]"}
    {spare_s0_inv0   Y  class_write        ""}
    {spare_s0_nand2  A  class_write        "strobe next state, inverted: with write_ready out of AXI reset (NAND2)"}
    {spare_s0_nand2  B  write_ready_running ""}
    {spare_s0_nand2  Y  strobe_d_n         ""}
    {spare_s0_inv1   A  strobe_d_n         "strobe next state"}
    {spare_s0_inv1   Y  strobe_d           ""}
    {spare_s0_aoi22  A1 class_write        "clear of bit 1, inverted (NAND2 on one pair): wdata[1] out of AXI reset"}
    {spare_s0_aoi22  A2 write_data1        ""}
    {spare_s0_aoi22  Y  data1_d_n          ""}
    {spare_s0_nor2   A  data1_d_n          "clear of bit 1 (NOR2 with B on the low tie, an inverter)"}
    {spare_s0_nor2   Y  data1_d            ""}
    {spare_s3_oai22  A1 class_write        "clear of bit 2, inverted (NAND2): wdata[2] out of AXI reset"}
    {spare_s3_oai22  A2 class_write        ""}
    {spare_s3_oai22  B1 write_data2        ""}
    {spare_s3_oai22  B2 write_data2        ""}
    {spare_s3_oai22  Y  data2_d_n          ""}
    {spare_s3_inv1   A  data2_d_n          "clear of bit 2"}
    {spare_s3_inv1   Y  data2_d            ""}
    {spare_s3_ao22   A1 class_write        "clear of bit 3 (AND2): wdata[3] out of AXI reset"}
    {spare_s3_ao22   A2 write_data3        ""}
    {spare_s3_ao22   Y  data3_d            ""}
    {spare_s3_nand2  A  class_write        "clear of bit 4, inverted (NAND2): wdata[4] out of AXI reset"}
    {spare_s3_nand2  B  write_data4        ""}
    {spare_s3_nand2  Y  data4_d_n          ""}
    {spare_s3_inv0   A  data4_d_n          "clear of bit 4"}
    {spare_s3_inv0   Y  data4_d            ""}
    {STROBE_FLOP     D  strobe_d_late      "class clear strobe on axi_clk"}
    {DATA1_FLOP      D  data1_d_late       "clear of bit 1 on axi_clk"}
    {DATA2_FLOP      D  data2_d_late       "clear of bit 2 on axi_clk"}
    {DATA3_FLOP      D  data3_d_late       "clear of bit 3 on axi_clk"}
    {DATA4_FLOP      D  data4_d_late       "clear of bit 4 on axi_clk"}
    {spare_s0_buf    A  noise5_to_core     "load on the crossing from noise bit 5, which the s3 flop's rerouted chain net no longer runs beside"}
    {spare_g2_0_buf  A  core_running       "core reset to the five core_clk flops, out of reset high"}
    {spare_g2_0_buf  Y  core_running_local ""}
    {spare_g2_0_inv0 A  strobe_n_late      "strobe, true polarity"}
    {spare_g2_0_inv0 Y  strobe             ""}
    {spare_g2_0_ao22 A1 core_running_local "copy of the strobe out of core reset (AND2)"}
    {spare_g2_0_ao22 A2 strobe             ""}
    {spare_g2_0_ao22 Y  copy_d             ""}
    {spare_g2_0_flop D  copy_d             "copy of the strobe on core_clk"}
    {spare_g2_0_nand2 A strobe             "first core edge of the strobe, inverted (NAND2)"}
    {spare_g2_0_nand2 B copy_n             ""}
    {spare_g2_0_nand2 Y first_n            ""}
}
foreach {bit class cluster} {1 no_bank g2_1 2 aborted g3_0 3 late g1_0 4 clamped g3_1} {
    lappend changes \
        [list spare_${cluster}_nor2 A first_n "clear of flag $bit on the strobe's first core edge (NOR2)"] \
        [list spare_${cluster}_nor2 B data${bit}_n_late ""] \
        [list spare_${cluster}_nor2 Y clear$bit ""] \
        [list spare_${cluster}_aoi22 A1 flag${bit}_n "flag $bit kept: set and not cleared (NOR2)"] \
        [list spare_${cluster}_aoi22 A2 flag${bit}_n ""] \
        [list spare_${cluster}_aoi22 B1 clear$bit ""] \
        [list spare_${cluster}_aoi22 B2 clear$bit ""] \
        [list spare_${cluster}_aoi22 Y keep$bit ""] \
        [list spare_${cluster}_ao22 A1 core_running_local "flag $bit next state: out of core reset and its event or kept (AO22)"] \
        [list spare_${cluster}_ao22 A2 ${class}_event ""] \
        [list spare_${cluster}_ao22 B1 core_running_local ""] \
        [list spare_${cluster}_ao22 B2 keep$bit ""] \
        [list spare_${cluster}_ao22 Y flag${bit}_d ""] \
        [list spare_${cluster}_flop D flag${bit}_d "flag $bit on core_clk"]
}
lappend changes \
    {spare_s1_nor2 A read_middle_n  "read index 12: bits 11:10, 1:0 zero and 3:2 one, and bits 9:6 zero (NOR2)"} \
    {spare_s1_nor2 B read_upper_any ""} \
    {spare_s1_nor2 Y read_index     ""} \
    {spare_s1_inv1 A read_index     "read index 12, inverted"} \
    {spare_s1_inv1 Y read_index_n   ""}
foreach {bit cluster} {1 s1 2 s4} {
    lappend changes \
        [list spare_${cluster}_inv0 A read_mux$bit "read data bit $bit, inverted"] \
        [list spare_${cluster}_inv0 Y read_mux${bit}_n ""] \
        [list spare_${cluster}_oai22 A1 read_index_n "read data bit $bit with flag $bit at index 12 (OAI22)"] \
        [list spare_${cluster}_oai22 A2 flag${bit}_n_late ""] \
        [list spare_${cluster}_oai22 B1 read_mux${bit}_n ""] \
        [list spare_${cluster}_oai22 B2 read_mux${bit}_n ""] \
        [list spare_${cluster}_oai22 Y read_data$bit ""] \
        [list READ_DATA$bit D read_data$bit "s_axi_rdata\[$bit\] now loads the OAI22"]
}
foreach {bit cluster flag_cluster} {3 s4 g1_0 4 s1 g3_1} {
    lappend changes \
        [list spare_${flag_cluster}_inv0 A flag${bit}_n "flag $bit, true polarity"] \
        [list spare_${flag_cluster}_inv0 Y flag$bit ""] \
        [list spare_${cluster}_ao22 A1 read_mux$bit "read data bit $bit with flag $bit at index 12 (AO22)"] \
        [list spare_${cluster}_ao22 A2 read_mux$bit ""] \
        [list spare_${cluster}_ao22 B1 read_index ""] \
        [list spare_${cluster}_ao22 B2 flag${bit}_late ""] \
        [list spare_${cluster}_ao22 Y read_data$bit ""] \
        [list READ_DATA$bit D read_data$bit "s_axi_rdata\[$bit\] now loads the AO22"]
}

# HOLD POINTS
# Hold cells go between a source net and the pins that the change list
# connects to its late net. Each point tries its chains in order, judged on
# the paths through its late net to its end pins, and takes the first that
# keeps the trial margin at both corners.
set trial_margin [expr {$hold_margin + 8}]
set hold_points {}
foreach role {strobe data1 data2 data3 data4} {
    set cluster $cluster_of($role)
    lappend hold_points [list ${role}_d ${role}_d_late \
        [list {} spare_${cluster}_hold1 spare_${cluster}_hold4 [list spare_${cluster}_hold4 spare_${cluster}_hold1]] \
        [list spare_${cluster}_flop/D] "hold from the write ports into the $role flop"]
}
lappend hold_points {strobe_n strobe_n_late {{spare_s1_buf} {spare_s1_buf spare_g2_0_hold4}
    {spare_s1_buf spare_g2_0_hold4 spare_g2_0_hold1}}
    {spare_g2_0_flop/D spare_g2_1_flop/D spare_g3_0_flop/D spare_g1_0_flop/D spare_g3_1_flop/D}
    "strobe taken beside s1, where the s3 flop's chain net ends, and its crossing from axi_clk to core_clk"}
foreach {bit cluster chains} {
    1 g2_1 {{} spare_g2_1_hold1 {spare_g2_1_hold1 spare_g1_1_hold4}}
    2 g3_0 {{} spare_g3_0_hold4 {spare_g3_0_hold4 spare_g4_0_hold1}}
    3 g1_0 {{} spare_g1_0_hold4 {spare_g1_0_hold4 spare_g0_0_hold1}}
    4 g3_1 {{} spare_g3_1_hold1 {spare_g3_1_hold1 spare_g4_1_hold4}}
} {
    lappend hold_points [list data${bit}_n data${bit}_n_late $chains [list spare_${cluster}_flop/D] \
        "hold on the crossing of the clear of bit $bit from axi_clk to core_clk"]
}
foreach {bit source chains} {
    1 flag1_n {{} spare_g2_1_hold4 {spare_g2_1_hold4 spare_g2_0_hold1}}
    2 flag2_n {{} spare_g3_0_hold1 {spare_g3_0_hold1 spare_g4_0_hold4}}
    3 flag3   {{} spare_g1_0_hold1 {spare_g1_0_hold1 spare_g0_0_hold4}}
    4 flag4   {{} spare_g3_1_hold4 {spare_g3_1_hold4 spare_g4_1_hold1}}
} {
    set read_data [[register "u_axi_regs.s_axi_rdata\\\[$bit\\\]\$*"] getName]/D
    lappend hold_points [list $source ${source}_late $chains [list $read_data] \
        "hold on the crossing of flag $bit from core_clk to the read data"]
}

# END PINS
set end_pins {}
foreach cluster {s0 s1 s2 s3 s4 g1_0 g2_0 g3_0 g2_1 g3_1} {
    lappend end_pins spare_${cluster}_flop/D
}
foreach bit {1 2 3 4} {
    lappend end_pins [[register "u_axi_regs.s_axi_rdata\\\[$bit\\\]\$*"] getName]/D
}

set net_prefix eco_
source [file join [file dirname [info script]] change.tcl]

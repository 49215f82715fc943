source [file join [file dirname [info script]] .. base.tcl]

# GROUP STATE
# The open group's flags, tag and timer in u_ingress, each checked against
# the function that the change relies on.
set filling [register {u_ingress.filling$*}]
set net(filling_n) [pin_net $filling QN]
set net(filling) [gate_on INV* [list $net(filling_n)]]
set net(discarding_n) [pin_net [register {u_ingress.discarding$*}] QN]

# Each tag bit is compared with the captured carrier in one AO32, as
# (carrier & tag) | (~carrier & ~tag).
foreach bit {0 1} {
    set tag_n [pin_net [register "u_ingress.tag\\\[$bit\\\]\$*"] QN]
    set carrier_n [pin_net [register "u_forward.cap_carrier\\\[$bit\\\]\$*"] QN]
    set carrier [gate_on INV* [list $carrier_n]]
    set net(tag_equal$bit) [gate_on AO32* [list $carrier [gate_on INV* [list $tag_n]] $carrier_n $tag_n]]
    set cell [driven_by $net(tag_equal$bit) AO32*]
    if {[pin_net $cell A1] ne $carrier || [lsort [list [[pin_net $cell B1] getName] [[pin_net $cell B2] getName]]] ne \
            [lsort [list [$carrier_n getName] [$tag_n getName]]]} {
        error "tag bit $bit is not compared as an XNOR in [$cell getName]"
    }
}

set net(valid_n) [pin_net [register {u_forward.cap_valid$*}] QN]
set net(start_n) [pin_net [register {u_forward.cap_start$*}] QN]

# ev_start loads start & rst_n from one AND2, whose start input is a buffer
# of the AND5 of the start decode.
set net(running_start) [pin_net [register {u_ingress.ev_start$*}] D]
set cell [driven_by $net(running_start) AND2*]
set running ""
foreach pin {A B} {
    set input [pin_net $cell $pin]
    if {[is_repeater [set driver [[driver_of $input] getInst]]] && [string match AND5* [master_of \
            [[driver_of [pin_net $driver A]] getInst]]]} {
        set start [pin_net $driver A]
    } else {
        set running $input
    }
}
if {$running eq "" || ![info exists start]} {
    error "ev_start's next state is not rst_n & start"
}
set decode [driven_by $start AND5*]
set decode_inputs {}
foreach pin {A B C D E} {
    lappend decode_inputs [[pin_net $decode $pin] getName]
}
foreach wanted [list [gate_on INV* [list $net(valid_n)]] [gate_on INV* [list $net(start_n)]]] {
    if {[lsearch -exact $decode_inputs [$wanted getName]] < 0} {
        error "the start decode [$decode getName] does not take [$wanted getName]"
    }
}

# rst_n & ~start comes from an AND2 on one of the inverters of start.
foreach iterm [input_loads $start] {
    if {[string match INV* [master_of [$iterm getInst]]] && \
            ![catch {gate_on AND2* [list $running [pin_net [$iterm getInst] Y]]} found]} {
        set net(running_no_start) $found
    }
}
if {![info exists net(running_no_start)]} {
    error "no AND2 of rst_n and ~start"
}

# ev_late loads rst_n & late as a NOR2 of the reset's inverse and
# ~late = timer != 0 | ~filling, an OR2. ev_aborted loads
# filling & (rst_n & start) & timer != 0.
set late_cell [driven_by [pin_net [register {u_ingress.ev_late$*}] D] NOR2*]
foreach pin {A B} {
    set input [pin_net $late_cell $pin]
    if {[string match OR2* [master_of [[driver_of $input] getInst]]]} {
        set net(late_n) $input
    }
}
if {![info exists net(late_n)]} {
    error "ev_late's next state takes no OR2"
}
set late_or [driven_by $net(late_n) OR2*]
foreach pin {A B} {
    if {[pin_net $late_or $pin] ne $net(filling_n)} {
        set net(timer_nonzero) [pin_net $late_or $pin]
    }
}
if {[lsearch -exact [list [pin_net $late_or A] [pin_net $late_or B]] $net(filling_n)] < 0} {
    error "~late is not an OR2 with ~filling"
}
set aborted_next [driven_by [pin_net [register {u_ingress.ev_aborted$*}] D] AND3*]
set aborted_inputs [lsort [lmap pin {A B C} {[pin_net $aborted_next $pin] getName}]]
if {$aborted_inputs ne [lsort [lmap name {filling running_start timer_nonzero} {$net($name) getName}]]} {
    error "ev_aborted's next state is not filling & rst_n & start & timer != 0"
}

# NEXT-STATE TERMS
# Every next-state term that holds ~late keeps the group open, and the change
# makes it hold ~late & ~(filling & tag start) in its place. The pin of each
# is found by its net.
proc pin_on {cell net} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "[$cell getName] takes no [$net getName]"
}

set filling_hold [driven_by [pin_net $filling D] AO32*]
set filling_keep [driven_by [pin_net $filling_hold B1] AND3*]
if {[pin_net $filling_hold B2] ne $net(filling)} {
    error "filling's next state does not hold filling on B2 of [$filling_hold getName]"
}
set discarding_next [driven_by [pin_net [driven_by [pin_net [register {u_ingress.discarding$*}] D] INV*] A] AO331*]
set spare_next [driven_by [pin_net [register {u_ingress.spare$*}] D] AOI21*]

# ev_ignored takes ~discarding in an AND4 with rst_n, enable and ~filling,
# behind the AND5 of the beat terms and a hold cell.
set ignored_next [pin_net [register {u_ingress.ev_ignored$*}] D]
while {[is_repeater [set cell [[driver_of $ignored_next] getInst]]]} {
    set ignored_next [pin_net $cell A]
}
set ignored_beat [driven_by $ignored_next AND5*]
set ignored_term ""
foreach iterm [$ignored_beat getITerms] {
    if {[$iterm isInputSignal] && ![catch {driven_by [$iterm getNet] AND4*} cell]} {
        set ignored_term $cell
    }
}
if {$ignored_term eq ""} {
    error "no AND4 term ahead of ev_ignored"
}
pin_on $ignored_term $net(filling_n)

set placeholders [dict create FILLING_KEEP $filling_keep DISCARDING_NEXT $discarding_next SPARE_NEXT $spare_next \
    ABORTED_NEXT $aborted_next IGNORED_TERM $ignored_term]

# CHANGE LIST
# The rows take the format of release 4.1's list. Tied pairs make the
# two-input gate named in the reason, and a pair left on the low tie drops
# out of an AOI22.
set changes {
    {spare_g1_1_nand2 A  tag_equal0       "captured carrier differs from the open group's tag (NAND2)"}
    {spare_g1_1_nand2 B  tag_equal1       ""}
    {spare_g1_1_nand2 Y  tag_differs      ""}
    {spare_g1_1_ao22  A1 valid_n          "no start beat: valid or start low (OR2)"}
    {spare_g1_1_ao22  A2 valid_n          ""}
    {spare_g1_1_ao22  B1 start_n          ""}
    {spare_g1_1_ao22  B2 start_n          ""}
    {spare_g1_1_ao22  Y  no_start_beat    ""}
    {spare_g1_1_nor2  A  tag_differs      "start beat with the open group's tag (NOR2)"}
    {spare_g1_1_nor2  B  no_start_beat    ""}
    {spare_g1_1_nor2  Y  tag_start        ""}
    {spare_g1_1_inv0  A  tag_start        "tag start, inverted"}
    {spare_g1_1_inv0  Y  tag_start_n      ""}
    {spare_g1_1_oai22 A1 tag_start_n      "tag start or timer at zero (NAND2)"}
    {spare_g1_1_oai22 A2 tag_start_n      ""}
    {spare_g1_1_oai22 B1 timer_nonzero    ""}
    {spare_g1_1_oai22 B2 timer_nonzero    ""}
    {spare_g1_1_oai22 Y  group_ends       ""}
    {spare_g2_1_nand2 A  filling          "group stays open: not late and no tag start (NAND2)"}
    {spare_g2_1_nand2 B  group_ends       ""}
    {spare_g2_1_nand2 Y  group_stays      ""}
    {spare_g2_1_oai22 A1 running_start    "abort event term, inverted: rst_n & (start | tag start) (OAI22)"}
    {spare_g2_1_oai22 A2 running_no_start ""}
    {spare_g2_1_oai22 B1 running_start    ""}
    {spare_g2_1_oai22 B2 tag_start        ""}
    {spare_g2_1_oai22 Y  abort_term_n     ""}
    {spare_g2_1_inv0  A  abort_term_n     "abort event term"}
    {spare_g2_1_inv0  Y  abort_term       ""}
    {spare_g2_1_inv1  A  discarding_n     "discarding, true polarity"}
    {spare_g2_1_inv1  Y  discarding       ""}
    {spare_g1_1_inv1  A  tag_differs      "captured carrier equals the tag"}
    {spare_g1_1_inv1  Y  tag_equal        ""}
    {spare_g1_1_aoi22 A1 discarding       "beat not of the dropped group's tag (NAND2)"}
    {spare_g1_1_aoi22 A2 tag_equal        ""}
    {spare_g1_1_aoi22 Y  not_discarded    ""}
}
# ~late loses three pins to the new term, and its lighter route cost the
# hold of ev_late 3.2 ps at FF. Two spare inputs in g2_1 give the load back.
lappend changes \
    {spare_g2_1_buf   A  late_n           "load on ~late, which gives three pins to the new term"} \
    {spare_g2_1_xor2  A  late_n           "second load on ~late, with B on the low tie"}
lappend changes \
    [list FILLING_KEEP [pin_on $filling_keep $net(late_n)] group_stays "filling held only while the group stays open"] \
    [list DISCARDING_NEXT [pin_on $discarding_next $net(late_n)] group_stays "discarding set when the group ends"] \
    [list SPARE_NEXT [pin_on $spare_next $net(late_n)] group_stays "bank kept when the group ends"] \
    [list ABORTED_NEXT [pin_on $aborted_next $net(running_start)] abort_term "abort event on a start or a tag start"] \
    [list IGNORED_TERM [pin_on $ignored_term $net(discarding_n)] not_discarded \
        "a loose beat is ignored unless it has the dropped group's tag"]

# No crossing or short path is added, so no hold point is needed.
set hold_points {}

# END PINS
set end_pins {}
foreach name {filling discarding spare ev_aborted ev_ignored} {
    lappend end_pins [[register "u_ingress.$name\$*"] getName]/D
}

set net_prefix framing_
source [file join [file dirname [info script]] .. change.tcl]

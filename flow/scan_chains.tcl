# CHAIN MEMBERSHIP
# Chains differ by one flop at most. The largest domain fills the first
# chains, and a chain that runs out of one domain goes on in the next one
# behind a lockup latch. Returns {chain {{domain count} ...}}.
proc chain_segments {domains chains} {
    set total 0
    set sizes {}
    dict for {domain flops} $domains {
        incr total [llength $flops]
        lappend sizes [list $domain [llength $flops]]
    }
    set base [expr {$total / $chains}]
    set extra [expr {$total % $chains}]

    set segments [dict create]
    set chain 0
    set room [expr {$base + ($chain < $extra)}]
    foreach entry [lsort -integer -decreasing -index 1 $sizes] {
        lassign $entry domain count
        while {$count > 0} {
            set taken [expr {min($count, $room)}]
            dict lappend segments $chain [list $domain $taken]
            incr count -$taken
            incr room -$taken
            if {$room == 0 && $chain < $chains - 1} {
                incr chain
                set room [expr {$base + ($chain < $extra)}]
            }
        }
    }
    return $segments
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

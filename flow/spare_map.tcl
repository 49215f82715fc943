if {[info procs open_stage] eq ""} {
    source [file join [file dirname [info script]] load.tcl]
}

# A stage or test that sources this file with its database open gets the map
# of that database. Standalone, SPARE_STAGE names the stage to open.
foreach name {SPARE_CHAINS SPARE_MAP} {
    if {![info exists ::env($name)]} {
        error "spare map: $name is not set"
    }
}
if {[[ord::get_db] getChip] eq "NULL"} {
    if {![info exists ::env(SPARE_STAGE)]} {
        error "spare map: no database open and SPARE_STAGE is not set"
    }
    open_stage $::env(SPARE_STAGE)
}
set block [ord::get_db_block]

# CHAIN POSITIONS
set chain_file [open $::env(SPARE_CHAINS)]
set chain_of [dict create]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) flop (\d+) (\S+) (\S+)$} $line -> chain position name domain]} {
        dict set chain_of $name [list $chain $position]
    } elseif {[string trim $line] ne "" && ![regexp {^chain \d+ (lockup|length) } $line]} {
        error "spare map: unreadable line in $::env(SPARE_CHAINS): $line"
    }
}
close $chain_file

# CLOCK PORTS
# Clock gates pass the clock from CLK, buffers and inverters from A.
proc clock_port {net} {
    for {set hop 0} {$hop < 64} {incr hop} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

proc supply_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare map: [$inst getName] has no $pin pin"
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# SPARES
set missing {}
foreach cluster $spare_clusters {
    dict for {role master} $spare_cells {
        set name spare_[lindex $cluster 0]_$role
        if {[$block findInst $name] eq "NULL"} {
            lappend missing $name
        }
    }
}
if {[llength $missing]} {
    error "spare map: [llength $missing] spares missing: [lrange $missing 0 9]"
}

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set lines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set clock -
    set chain -
    set position -
    if {[$inst findITerm CLK] ne "NULL"} {
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {[dict exists $chain_of $name]} {
            lassign [dict get $chain_of $name] chain position
        }
    }
    lappend lines [format "%s %s %.3f %.3f %s %s %s %s %s %s" $name $master [to_microns $x] [to_microns $y] \
        [dict get $def_orient [$inst getOrient]] $clock $chain $position \
        [supply_net $inst VDD] [supply_net $inst VSS]]
}

file mkdir [file dirname $::env(SPARE_MAP)]
set map [open $::env(SPARE_MAP).next w]
puts $map "cell master x_um y_um orient clock chain position vdd vss"
foreach line [lsort $lines] {
    puts $map $line
}
close $map
file rename -force $::env(SPARE_MAP).next $::env(SPARE_MAP)
puts "spare map: [llength $lines] cells in $::env(SPARE_MAP)"

# registers far from their clock gate copy
# The tree stage copies each clock gate until a copy drives at most
# CTS_GATE_SINKS registers near it, by halving the registers' box by count,
# and keeps a group whose estimated load stays under CTS_LEAF_LOAD whatever
# its spread. A halving can leave two registers 200 um apart on one copy, and
# the copy then drives 50 fF of wire: run 17's u_correct.u_gate_stage5
# copy3 gave its two registers 0.50 ns where its neighbours gave 0.32, the
# latest unscheduled sink of the routed block and 0.6 ns above the earliest.
# Each round moves a register that lies more than ECO_GATE_REACH um from its
# copy to the nearest other copy of the same gate, where that copy lies
# within ECO_GATE_REACH and half the distance, has the same enable and test
# enable (traced back through buffers), and stays within the tree's sink
# count and leaf load. A copy left without registers is removed; the gate
# of the RTL's name keeps at least one. Registers of a schedule row or a
# read capture stay where the tree put them, as do gates with any other
# sink. Only the gates' output nets and the leaf nets of removed copies
# change, and the round routes them again with the other changed nets.

# the driver of a net through buffers, as a name
proc enable_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq {}} {
            return "net [$net getName]"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
            return [pin_name $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return "open [[$driver getInst] getName]"
        }
    }
    error "enable_root: more than 32 buffers ahead of [pin_name $iterm]"
}

proc manhattan_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {[um [expr {abs($ax - $bx) + abs($ay - $by)}]]}]
}

proc regroup_gate_sinks {reach} {
    set block [ord::get_db_block]
    set held [dict create]
    foreach pair [read_capture_registers] {
        dict set held [[[lindex $pair 0] getInst] getName] 1
    }
    set gates [dict create]
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {![regexp {^(.*)_copy[0-9]+$} $name -> base]} {
            set base $name
        }
        dict lappend gates $base $inst
    }
    set moved 0
    set removed 0
    set kept 0
    dict for {base copies} $gates {
        if {[llength $copies] < 2} {
            continue
        }
        # every sink a register that no row or capture holds
        set sinks [dict create]
        set usable 1
        foreach copy $copies {
            set net [[$copy findITerm GCLK] getNet]
            if {$net eq "NULL"} {
                set usable 0
                break
            }
            set registers [input_iterms $net]
            foreach iterm $registers {
                set inst [$iterm getInst]
                if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [is_scheduled $iterm]
                        || [dict exists $held [$inst getName]]} {
                    set usable 0
                }
            }
            dict set sinks [$copy getName] $registers
        }
        if {!$usable} {
            continue
        }
        set key [dict create]
        set place [dict create]
        foreach copy $copies {
            dict set key [$copy getName] "[enable_root [$copy findITerm GATE]] [enable_root [$copy findITerm SCE]]"
            dict set place [$copy getName] [location [$copy findITerm GCLK]]
        }
        foreach copy $copies {
            set name [$copy getName]
            foreach iterm [dict get $sinks $name] {
                set here [location $iterm]
                set distance [manhattan_um $here [dict get $place $name]]
                if {$distance <= $reach} {
                    continue
                }
                # the original gate keeps one register
                if {$name eq $base && [llength [dict get $sinks $name]] == 1} {
                    continue
                }
                set best {}
                set best_distance [expr {min($reach, $distance / 2.0)}]
                foreach other $copies {
                    set other_name [$other getName]
                    if {$other_name eq $name || [dict get $key $other_name] ne [dict get $key $name]} {
                        continue
                    }
                    set group [dict get $sinks $other_name]
                    if {![llength $group] || [llength $group] >= $::gate_sinks + 2
                            || [net_load [concat $group [list $iterm]]] > $::leaf_load_ff} {
                        continue
                    }
                    set other_distance [manhattan_um $here [dict get $place $other_name]]
                    if {$other_distance <= $best_distance} {
                        set best $other
                        set best_distance $other_distance
                    }
                }
                if {$best eq {}} {
                    incr kept
                    puts [format "gate regroup: %s stays on %s at %.0f um, no copy of its gate near" \
                        [pin_name $iterm] $name $distance]
                    continue
                }
                set target [[$best findITerm GCLK] getNet]
                $iterm disconnect
                $iterm connect $target
                dict set sinks $name [lsearch -all -inline -not -exact [dict get $sinks $name] $iterm]
                dict lappend sinks [$best getName] $iterm
                incr moved
                puts [format "gate regroup: %s from %s (%.0f um) to %s (%.0f um)" [pin_name $iterm] $name \
                    $distance [$best getName] $best_distance]
            }
        }
        foreach copy $copies {
            set name [$copy getName]
            if {$name eq $base || [llength [dict get $sinks $name]]} {
                continue
            }
            set output [[$copy findITerm GCLK] getNet]
            foreach iterm [$copy getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
            odb::dbNet_destroy $output
            odb::dbInst_destroy $copy
            incr removed
            puts "gate regroup: $name removed, no register left"
        }
    }
    puts "gate regroup: $moved registers moved, $removed copies removed, $kept far registers kept"
    return $moved
}

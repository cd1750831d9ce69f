# slew on nets routed round a macro
# The resizer buffers a net along a Steiner tree of its pins, which runs
# straight across a macro, and it judges the wire by the per-micron figures
# of one layer, so on extracted parasitics it can see the slew of a long net
# that detailed routing took round a macro or along met1 but it does not
# mend it (run 6: 150 pins on about 25 nets left after a round, the worst at
# 1.04 ns on a 1.9 mm route between pins 0.7 mm apart). Each such net of at
# least ECO_DETOUR_LENGTH gets a buffer half-way along its global route,
# which drives the loads beyond that point.

# slew violators as the checks report them: {pin slew limit} each
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend found [list $pin $slew $limit]
        }
    }
    return $found
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# how far a point lies outside a box
proc box_gap {box x y} {
    set gx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set gy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    return [expr {$gx + $gy}]
}

# the guide nearest a point, within a gcell, or -1
proc nearest_guide {boxes x y} {
    set best -1
    set gap Inf
    set i 0
    foreach box $boxes {
        set g [box_gap $box $x $y]
        if {$g <= [dbu 7.0] && ($gap eq "Inf" || $g < $gap)} {
            set best $i
            set gap $g
        }
        incr i
    }
    return $best
}

# distances along the net's guides from the guide that holds the driver,
# by the centres of touching guides on the same or neighbouring layers
proc guide_distances {guides x y} {
    set count [llength $guides]
    set boxes {}
    set levels {}
    foreach guide $guides {
        lappend boxes [$guide getBox]
        lappend levels [[$guide getLayer] getRoutingLevel]
    }
    set distance [lrepeat $count Inf]
    set start [nearest_guide $boxes $x $y]
    if {$start < 0} {
        return {}
    }
    lset distance $start 0.0
    set done [lrepeat $count 0]
    while {1} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $distance $i] ne "Inf"
                && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        if {$best < 0} {
            break
        }
        lset done $best 1
        set a [lindex $boxes $best]
        lassign [box_center $a] ax ay
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i] || abs([lindex $levels $i] - [lindex $levels $best]) > 1} {
                continue
            }
            set b [lindex $boxes $i]
            if {[$a xMax] < [$b xMin] || [$b xMax] < [$a xMin] || [$a yMax] < [$b yMin] || [$b yMax] < [$a yMin]} {
                continue
            }
            lassign [box_center $b] bx by
            set d [expr {[lindex $distance $best] + abs($bx - $ax) + abs($by - $ay)}]
            if {[lindex $distance $i] eq "Inf" || $d < [lindex $distance $i]} {
                lset distance $i $d
            }
        }
    }
    return [list $boxes $distance]
}

# the centre of the guide whose distance from the driver is nearest to the
# given one
proc guide_point_at {boxes distance target} {
    set point {}
    set gap Inf
    foreach box $boxes value $distance {
        if {$value ne "Inf" && ($gap eq "Inf" || abs($value - $target) < $gap)} {
            set gap [expr {abs($value - $target)}]
            set point [box_center $box]
        }
    }
    return $point
}

proc buffer_detours {round} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach violator [slew_violators] {
        lassign $violator name slew limit
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set nets [[$iterm getNet] getName] 1
    }
    set count 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        # Clock nets keep their trees, except the roots of the macro
        # branches: each drives one macro port's trim and its capture gate
        # from the registers' side of the macro rows, round a macro, and a
        # repeater there delays the macro pin and its capture registers
        # together (run 7: clock_macro_root_404 and 408 at 0.55 and 0.60 ns
        # at ss). The spine would take every clk_core sink later, and the
        # latest is within 50 ps of the insertion limit. From release 1.1
        # the top buffers of the core tree sit at their hubs and drive their
        # trunks and loads themselves, so a top buffer's net that breaks the
        # limit gets a repeater too, which delays its group alone.
        # From the third attempt of release 1.1 no clock net takes a
        # repeater here: the one on clock_core_tree_267 took its leaf group
        # from 3.014 to 3.241 ns (run 12), and the tree stage sets the drive.
        set clock 0
        if {!$clock && ([$net getSigType] ne "SIGNAL" || [string match clk_* $name] || [string match clock_* $name])
            || [llength [$net getBTerms]]} {
            continue
        }
        lassign [net_pins $net] driver loads
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || ![llength $loads]} {
            continue
        }
        set guides [$net getGuides]
        lassign [location $driver] dx dy
        set result [guide_distances $guides $dx $dy]
        if {![llength $result]} {
            puts "detour: no guide at the driver of $name"
            continue
        }
        lassign $result boxes distance
        # each load at the distance of the nearest guide that holds it
        set reach {}
        set farthest 0.0
        set manhattan 0.0
        foreach load $loads {
            lassign [location $load] lx ly
            set nearest [nearest_guide $boxes $lx $ly]
            set d [expr {$nearest < 0 ? "Inf" : [lindex $distance $nearest]}]
            if {$d eq "Inf"} {
                set reach {}
                break
            }
            lappend reach [list $load $d]
            set farthest [expr {max($farthest, $d)}]
            set manhattan [expr {max($manhattan, abs($lx - $dx) + abs($ly - $dy))}]
        }
        if {![llength $reach]} {
            puts "detour: a load of $name lies off its guides"
            continue
        }
        # a short net is the resizer's to mend, by sizing its driver
        if {[um $farthest] < $::env(ECO_DETOUR_LENGTH)} {
            continue
        }
        set half [expr {$farthest / 2}]
        set point [guide_point_at $boxes $distance $half]
        set far [lmap entry $reach {
            if {[lindex $entry 1] < $half} continue
            sta_pin [lindex $entry 0]
        }]
        lassign $point px py
        incr count
        if {$clock} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $far \
                -location [list [um $px] [um $py]] -buffer_name clock_detour_${round}_$count \
                -net_name clock_detour_${round}_${count}_clk
            # the tool may append a number to the names it is given: the
            # net is found from a load that moved to it
            set moved [[sta::sta_to_db_pin [lindex $far 0]] getNet]
            if {$moved eq "NULL" || [$moved getName] eq $name} {
                error "no repeater net on $name"
            }
            $moved setSigType CLOCK
            puts "clock repeater: [[[net_driver $moved] getInst] getName] on [$moved getName]"
        } else {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far \
                -location [list [um $px] [um $py]] -buffer_name detour_${round}_$count -net_name detour_${round}_$count
        }
        puts [format "detour: %s routed %.0f um for %.0f um, buffer at (%.0f, %.0f) for %d of %d loads" \
            $name [um $farthest] [um $manhattan] [um $px] [um $py] [llength $far] [llength $loads]]
    }
    puts "detour buffers: $count"
}

# Short signal nets that break the slew limit on the extracted parasitics
# get a buffer beside their driver, which then drives only that buffer. The
# slew repair judges such a net again on placement estimates and leaves it
# (run 7: six 2-pin nets of 120 to 140 um behind o211ai_4, a211oi_4,
# o22ai_4 and a31oi_4 at 0.50 to 0.54 ns after three rounds, and three
# SRAM data inputs behind buf_2 and buf_4 at up to 0.55 ns).
proc buffer_slow_drivers {round} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach violator [slew_violators] {
        set iterm [$block findITerm [lindex $violator 0]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string match clk_* [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
    }
    set count 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        lassign [location $driver] dx dy
        incr count
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $name -location [list [um $dx] [um $dy]] \
            -buffer_name slew_driver_${round}_$count -net_name slew_driver_${round}_$count
        puts "slow driver: [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) on $name gets a buffer"
    }
    puts "slow driver buffers: $count"
}

# clock slew at every input of a clock net, the clk_cfg trunks included, in
# the mode whose constraints the session holds; shared by the clock check
# (functional mode, in its own session) and scripts/clock_slew_shift.tcl
# (shift mode, in a session of its own).

# With CLOCK_DAMAGE_SLEW set, a copy in memory has the clock driver with the
# most loads among the clkbuf_16 made a clkbuf_1, which the slew verdicts
# must fail. The choice depends on the database alone, so that both modes'
# sessions damage the same cell.
proc damage_clock_driver {} {
    if {![info exists ::env(CLOCK_DAMAGE_SLEW)] || $::env(CLOCK_DAMAGE_SLEW) eq ""} {
        return
    }
    set victim {}
    set most 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver ne {} && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16" && $loads > $most} {
            set most $loads
            set victim [$driver getInst]
        }
    }
    if {$victim eq {}} {
        error "no clkbuf_16 clock driver to damage"
    }
    $victim swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
    puts "damaged copy: [$victim getName] ($most loads) made a clkbuf_1"
}

# {count worst worst_pin over unread}: over holds {pin slew net} for every
# sink above the margin, unread the sinks that the timer gives no slew.
# A sink that no clock of the mode reaches (the functional clocks' tree in
# the shift mode is reached by clk_scan through the muxes, and the clk_scan
# branch idles in the functional mode) reads a slew too, from its driver.
proc clock_slew_reading {margin} {
    set over {}
    set unread {}
    set worst 0.0
    set worst_pin ""
    set count 0
    # every delay computed first: a slew read without it can be stale
    # after an edit (the tree stage's drive step read 0.000 ns so)
    sta::find_delays
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta_pin $iterm]
            if {$pin eq ""} {
                lappend unread "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timing graph"
                continue
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                lappend unread "no slew at [get_full_name $pin]"
                continue
            }
            incr count
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $margin} {
                lappend over [list [get_full_name $pin] $slew [$net getName]]
            }
        }
    }
    return [list $count $worst $worst_pin [lsort -decreasing -real -index 1 $over] $unread]
}

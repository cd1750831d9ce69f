# offset sinks of the skew schedule, shared by the tree stage and its check

package require csv

# A row holds the sink, its planned offset and the reason, and may add a
# fourth field, built: "yes" (the default) or "no" for a row that is
# planned but not built. The tree and the flow build the rows that
# read_schedule returns; read_unbuilt_rows gives the others, which the
# clock check counts as misses of the schedule.
proc schedule_rows {file} {
    set rows {}
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [::csv::split $line]
        if {[llength $fields] == 3} {
            lappend fields yes
        }
        if {[llength $fields] != 4 || [lindex $fields 3] ni {yes no}} {
            error "schedule row with [llength $fields] fields or a built field other than yes or no: $line"
        }
        lappend rows $fields
    }
    close $channel
    return $rows
}

proc read_schedule {file {built yes}} {
    set entries {}
    foreach row [schedule_rows $file] {
        if {[lindex $row 3] eq $built} {
            lappend entries [lrange $row 0 2]
        }
    }
    return $entries
}

proc read_unbuilt_rows {file} {
    return [read_schedule $file no]
}

# odb names keep the escapes of bus brackets, the table does not
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc find_instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

# the clock pins of the registers and macros behind a net, through buffers
proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|dlybuf4s\d+|inv|clkinv)_} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks_below [$out getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# late clock arrival at the slow corner
proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# the tree stage copies clock gates under the original name with a suffix
proc gate_and_copies {gate} {
    set found [list $gate]
    set prefix "[$gate getName]_copy"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# every sink of the table: {name planned reason {iterm ...}}
# A row names a clock gate's GCLK (every register behind the gate and its
# copies), a register's CLK or a macro's clock pin.
proc schedule_sinks {entries} {
    set found {}
    foreach entry $entries {
        lassign $entry name planned reason
        set pin_name [lindex [split $name /] end]
        set inst_name [string range $name 0 end-[expr {[string length $pin_name] + 1}]]
        set inst [find_instance $inst_name]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "schedule row $name: no pin $pin_name on $inst_name"
        }
        if {$pin_name eq "GCLK"} {
            set sinks {}
            foreach copy [gate_and_copies $inst] {
                lappend sinks {*}[clock_sinks_below [[$copy findITerm GCLK] getNet]]
            }
        } else {
            set sinks [list $iterm]
        }
        if {[llength $sinks] == 0} {
            error "schedule row $name has no sinks"
        }
        lappend found [list $name $planned $reason $sinks]
    }
    return $found
}

# Read-capture registers: the first registers after every used dout pin,
# found through buffers and inverters, which repair adds and which cost no
# logic level, and through at most two levels of other logic, the bank mux
# ahead of u_tables.average_word (two nand2 levels after synthesis). A
# register counts once for each macro port that reaches it: {register_clk
# macro_clk}.
proc read_capture_registers {} {
    set found {}
    foreach macro [sram_instances] {
        set registers [dict create]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
                    || ![regexp {^dout(\d)} [[$iterm getMTerm] getName] -> port]} {
                continue
            }
            foreach register [capture_search [$iterm getNet] 0] {
                dict set registers "$port [$register getName]" [list $register $port]
            }
        }
        foreach {key entry} $registers {
            lassign $entry register port
            lappend found [list [$register findITerm CLK] [$macro findITerm clk$port]]
        }
    }
    return $found
}

proc capture_search {net levels} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getMTerm] eq "NULL"} {
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[$inst findITerm CLK] ne "NULL" || [string match *dlclkp* $name] || [string match *__dl* $name]} {
            # a register, a clock gate or a latch ends the search; only a
            # register's D pin counts
            if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL" && ![string match *dlclkp* $name]} {
                lappend found $inst
            }
            continue
        }
        set next $levels
        if {![regexp {__(clk)?(buf|inv|dlygate\d+sd\d+|dlymetal\d+s\d+|clkdlybuf4s\d+)_} $name]} {
            incr next
        }
        if {$next > 2} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[capture_search [$out getNet] $next]
            }
        }
    }
    return $found
}

# clk_core register clock pins that carry no offset
proc unscheduled_sinks {scheduled} {
    array set skip {}
    foreach iterm $scheduled {
        set skip([[$iterm getInst] getName]) 1
    }
    set found {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[info exists skip([$inst getName])] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend found $iterm
    }
    return $found
}

# the sinks of the table, which every balance step and mean leaves out, and
# the planned offset of each
set scheduled_names [dict create]
set planned_pins [dict create]
proc note_scheduled {schedule} {
    set ::scheduled_names [dict create]
    set ::planned_pins [dict create]
    foreach entry $schedule {
        foreach iterm [lindex $entry 3] {
            dict set ::scheduled_names [[$iterm getInst] getName] [lindex $entry 1]
            dict set ::planned_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [lindex $entry 1]
        }
    }
}

proc is_scheduled {iterm} {
    return [dict exists $::scheduled_names [[$iterm getInst] getName]]
}

# a sink's planned offset, or the default where no row names it
proc planned_offset {iterm default} {
    set key [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $::planned_pins $key]} {
        return [dict get $::planned_pins $key]
    }
    return $default
}

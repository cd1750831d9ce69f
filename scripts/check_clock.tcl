source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow schedule.tcl]

source [file join [file dirname [info script]] clock_session.tcl]
set parasitics [open_clock_session slow $::env(CLOCK_DB) [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]
set stage $::env(CLOCK_STAGE)
set limit $::env(CTS_INSERTION_LIMIT)
puts "clock check on $::env(CLOCK_DB), $parasitics, slow corner, no derates"

set failures 0
proc verdict {name passed detail} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# reference arrival
set schedule [schedule_sinks [read_schedule $::env(SCHEDULE_FILE)]]
set scheduled {}
foreach entry $schedule {
    lappend scheduled {*}[lindex $entry 3]
}
set unscheduled [unscheduled_sinks $scheduled]
set values [lmap iterm $unscheduled {arrival $iterm}]
if {[llength $unscheduled] == 0 || "" in $values} {
    puts "FAIL no clk_core sinks found, or an unclocked sink"
    exit 1
}
set reference [mean $values]

# insertion delay at every clk_core sink
set all_values [lmap pin [all_registers -clock clk_core -clock_pins] {get_property $pin arrival_max_rise}]
set worst [tcl::mathfunc::max {*}$all_values]
verdict insertion [expr {$worst <= $limit}] \
    [format "max %.3f ns, mean of unscheduled %.3f ns, over %d sinks, limit %.1f" $worst $reference [llength $all_values] $limit]

# tree targets of release 1.1: the mean unscheduled insertion within the
# clock budget's 3.0 ns and the latest unscheduled sink 0.1 ns under the
# 3.35 ns ceiling of a scheduled sink, so that late rows fit under it
set latest_unscheduled [tcl::mathfunc::max {*}$values]
verdict tree_mean [expr {$reference <= 3.0}] [format "mean unscheduled insertion %.3f ns, target 3.0" $reference]
verdict tree_latest [expr {$latest_unscheduled <= 3.25}] \
    [format "latest unscheduled sink %.3f ns, target 3.25" $latest_unscheduled]

# skew among unscheduled registers
set skew [spread $values]
verdict skew [expr {$skew <= 0.6}] [format "%.3f ns over %d registers, limit 0.6" $skew [llength $values]]

# configuration tree against the mean clk_core arrival
set cfg_values [lmap pin [all_registers -clock clk_cfg -clock_pins] {get_property $pin arrival_max_rise}]
set cfg_offset [expr {[mean $cfg_values] - $reference}]
verdict cfg_balance [expr {abs($cfg_offset) <= 0.3}] \
    [format "clk_cfg mean %.3f ns, %+.3f ns from clk_core, limit 0.3" [mean $cfg_values] $cfg_offset]

# clock slew at every sink of a clock net, the clk_cfg trunks included
# (functional mode): at global route, the gate before detailed routing,
# 0.40 ns, since the post-route rounds add no clock cell and a pin over
# the limit after routing has no step left to mend it (29 pins in run 12);
# on a routed extraction, the 0.5 ns limit. With CLOCK_DAMAGE_SLEW set, a
# copy in memory has the clock driver with the most loads made a clkbuf_1,
# which the verdict must fail.
set slew_limit [expr {$stage eq "global_route" ? 0.40 : 0.5}]
if {[info exists ::env(CLOCK_DAMAGE_SLEW)] && $::env(CLOCK_DAMAGE_SLEW) ne ""} {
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
        puts "FAIL no clkbuf_16 clock driver to damage"
        exit 1
    }
    $victim swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
    puts "damaged copy: [$victim getName] ($most loads) made a clkbuf_1"
}
set slew_over {}
set slew_worst 0.0
set slew_count 0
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
            verdict clock_slew 0 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timing graph"
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            verdict clock_slew 0 "no slew at [get_full_name $pin]"
            continue
        }
        incr slew_count
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            lappend slew_over [format "%s %.3f (net %s)" [get_full_name $pin] $slew [$net getName]]
        }
    }
}
if {$slew_count == 0} {
    verdict clock_slew 0 "no clock sinks read"
} else {
    verdict clock_slew [expr {[llength $slew_over] == 0}] \
        [format "%d clock sinks, worst %.3f ns at %s, %d over %.2f ns" $slew_count $slew_worst $slew_worst_pin \
            [llength $slew_over] $slew_limit]
}
foreach line [lrange [lsort -decreasing -real -index 1 $slew_over] 0 5] {
    puts "    $line"
}

# scheduled sinks against their plan
# At global route, the gate before detailed routing, each row's mean is held
# to 0.08 ns of its plan as well (each sink to 150 ps as after routing).
set row_gate [expr {$stage eq "global_route" ? 0.08 : {}}]
note_scheduled $schedule
file mkdir $::env(REPORT_DIR)
set table [open $::env(REPORT_DIR)/schedule_$stage.csv w]
puts $table "sink,reason,planned_ns,${stage}_ns,${stage}_min_ns,${stage}_max_ns"
set missed {}
set scheduled_latest 0.0
foreach entry $schedule {
    lassign $entry name planned reason sinks
    if {[llength $sinks] == 0 || ![string is double -strict $planned]} {
        lappend missed "$name has no sinks or no plan"
        continue
    }
    set offsets [lmap iterm $sinks {expr {[arrival $iterm] - $reference}}]
    puts $table [format "%s,\"%s\",%.3f,%.3f,%.3f,%.3f" $name $reason $planned [mean $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    if {$row_gate ne {} && abs([mean $offsets] - $planned) > $row_gate} {
        lappend missed [format "%s row mean %+.3f planned %+.3f, more than %.2f ns off" $name [mean $offsets] $planned $row_gate]
    }
    foreach iterm $sinks offset $offsets {
        set sink_arrival [expr {$reference + $offset}]
        set scheduled_latest [expr {max($scheduled_latest, $sink_arrival)}]
        if {abs($offset - $planned) > 0.15 || $sink_arrival > $limit - 0.15} {
            lappend missed [format "%s/%s %+.3f planned %+.3f, at %.3f ns" [plain_name [[$iterm getInst] getName]] \
                [[$iterm getMTerm] getName] $offset $planned $sink_arrival]
        }
    }
}
close $table
# a scheduled sink keeps the 150 ps tolerance under the insertion limit
verdict schedule [expr {[llength $missed] == 0}] \
    [format "%d entries, %d sinks more than 150 ps off their plan or above %.2f ns, latest scheduled sink %.3f ns" \
        [llength $schedule] [llength $missed] [expr {$limit - 0.15}] $scheduled_latest]
foreach line [lrange $missed 0 5] {
    puts "    $line"
}

# read-capture registers within their macro's window (R3)
# With CLOCK_DAMAGE_CAPTURE set, a copy in memory has one capture register
# moved out of its window by delay cells ahead of its clock pin, which the
# verdict must fail.
set outside {}
set pairs [read_capture_registers]
if {[info exists ::env(CLOCK_DAMAGE_CAPTURE)] && $::env(CLOCK_DAMAGE_CAPTURE) ne ""} {
    set victim [lindex $pairs 0 0]
    set victim_name "[[$victim getInst] getName]/CLK"
    foreach k {1 2 3} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -load_pins [get_pins $victim_name] \
            -buffer_name damage_$k -net_name damage_$k
    }
    puts "damaged copy: three clkdlybuf4s50_2 ahead of [plain_name $victim_name]"
}
# every capture register of the synthesized netlist is found again
set expected {}
if {[file exists $::env(REPORT_DIR)/floorplan.rpt]} {
    set channel [open $::env(REPORT_DIR)/floorplan.rpt]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "capture_pairs"} {
            set expected [lindex $line 1]
        }
    }
    close $channel
}
if {![string is integer -strict $expected]} {
    verdict capture_count 0 "no capture_pairs figure in $::env(REPORT_DIR)/floorplan.rpt"
} else {
    verdict capture_count [expr {[llength $pairs] >= $expected}] \
        [format "%d read-capture pairs found, %d in the synthesized netlist" [llength $pairs] $expected]
}
set differences {}
foreach pair $pairs {
    lassign $pair register macro_pin
    set difference [expr {[arrival $register] - [arrival $macro_pin]}]
    lappend differences $difference
    if {$difference < -0.2 || $difference > 0.3} {
        lappend outside [format "%s %+.3f" [plain_name [[$register getInst] getName]] $difference]
    }
}
if {[llength $pairs] == 0} {
    verdict capture 0 "no read-capture registers found"
} else {
    verdict capture [expr {[llength $outside] == 0}] [format "%d registers at %+.3f to %+.3f ns from their macro, window -0.2 to +0.3" \
        [llength $pairs] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
foreach line [lrange $outside 0 5] {
    puts "    $line"
}

# each port's capture minus pin against its planned difference: the mean
# planned offset of its capture registers less the pin's plan, or +0.05 ns
# where the pin has no row (the tree stage's target). At global route this
# is a verdict of the gate before detailed routing (0.08 ns); elsewhere it
# is printed.
set by_port [dict create]
foreach pair $pairs {
    lassign $pair register macro_pin
    dict lappend by_port [plain_name [[$macro_pin getInst] getName]]/[[$macro_pin getMTerm] getName] [list $register $macro_pin]
}
set port_misses {}
set port_lines {}
dict for {port entries} $by_port {
    set macro_pin [lindex $entries 0 1]
    set registers [lmap entry $entries {lindex $entry 0}]
    set pin_arrival [arrival $macro_pin]
    set difference [expr {[mean [lmap register $registers {arrival $register}]] - $pin_arrival}]
    set pin_plan [planned_offset $macro_pin {}]
    set planned [expr {$pin_plan eq {} ? 0.05 : [mean [lmap register $registers {planned_offset $register 0.0}]] - $pin_plan}]
    set line [format "%s capture minus pin %+.3f ns, planned %+.3f" $port $difference $planned]
    lappend port_lines $line
    if {abs($difference - $planned) > 0.08} {
        lappend port_misses $line
    }
}
if {$stage eq "global_route"} {
    verdict port_capture [expr {[dict size $by_port] > 0 && [llength $port_misses] == 0}] \
        [format "%d ports, %d more than 0.08 ns off their planned capture minus pin" [dict size $by_port] [llength $port_misses]]
    foreach line $port_misses {
        puts "    $line"
    }
}
foreach line $port_lines {
    puts "port $line"
}

# the sign-off's reading beside it: the same clock with the constraints'
# OCV derates (late 1.05); the targets above are read without them
read_sdc $::env(SDC_FILE)
set derated [lmap iterm $unscheduled {arrival $iterm}]
set derated_all [lmap pin [all_registers -clock clk_core -clock_pins] {get_property $pin arrival_max_rise}]
puts [format "derated (the sign-off's reading, not the targets'): mean unscheduled %.3f ns, latest unscheduled %.3f ns, latest sink %.3f ns" \
    [mean $derated] [tcl::mathfunc::max {*}$derated] [tcl::mathfunc::max {*}$derated_all]]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# hold buffers against the standard-cell area
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_area [expr {$share < 8.0}] \
    [format "%d hold buffers, %.0f um2, %.2f%% of %.0f um2 of standard cells, limit 8%%" $hold_count $hold_area $share $cell_area]

# the hand-off table: planned, post-tree and routed offsets side by side
set tree_table $::env(REPORT_DIR)/schedule_cts.csv
set route_table $::env(REPORT_DIR)/schedule_route.csv
if {[file exists $tree_table] && [file exists $route_table]} {
    proc read_rows {file} {
        set rows [dict create]
        set channel [open $file]
        gets $channel
        while {[gets $channel line] >= 0} {
            set fields [::csv::split $line]
            dict set rows [lindex $fields 0] $fields
        }
        close $channel
        return $rows
    }
    package require csv
    set tree [read_rows $tree_table]
    set routed [read_rows $route_table]
    set channel [open $::env(REPORT_DIR)/schedule.csv w]
    puts $channel "sink,reason,planned_ns,post_tree_ns,routed_ns"
    dict for {name fields} $tree {
        if {![dict exists $routed $name]} {
            error "$name is in the post-tree table but not in the routed one"
        }
        puts $channel [::csv::join [list $name [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] \
            [lindex [dict get $routed $name] 3]]]
    }
    close $channel
    puts "schedule table: $::env(REPORT_DIR)/schedule.csv"
}

exit [expr {$failures > 0}]

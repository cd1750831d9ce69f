source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow schedule.tcl]

source [file join [file dirname [info script]] clock_session.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
set parasitics [open_clock_session slow $::env(CLOCK_DB) [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]
set stage $::env(CLOCK_STAGE)
set limit $::env(CTS_INSERTION_LIMIT)
puts "clock check on $::env(CLOCK_DB), $parasitics, slow corner, no derates"

# The verdicts hold the targets at every stage. The margins that earlier
# gates stopped on (rows and ports 0.08 ns, clock slew 0.40 ns, latest
# unscheduled sink 3.25 ns and scheduled sinks 3.35 ns at global route) are
# printed as warnings, so that a run record gives each one's move from the
# global route to the routed database.
set failures 0
set warnings 0
set global_stage [string match global_route* $stage]
proc verdict {name passed detail} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}
proc margin {name kept detail} {
    if {!$kept} {
        incr ::warnings
    }
    puts [format "%s %-14s %s" [expr {$kept ? "MARGIN" : "WARN"}] $name $detail]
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
# On the global route the latest unscheduled sink is a margin: the gate
# stops on the insertion limit itself.
set latest_unscheduled [tcl::mathfunc::max {*}$values]
verdict tree_mean [expr {$reference <= 3.0}] [format "mean unscheduled insertion %.3f ns, target 3.0" $reference]
[expr {$global_stage ? "margin" : "verdict"}] tree_latest [expr {$latest_unscheduled <= 3.25}] \
    [format "latest unscheduled sink %.3f ns, target 3.25" $latest_unscheduled]

# skew among unscheduled registers
set skew [spread $values]
verdict skew [expr {$skew <= 0.6}] [format "%.3f ns over %d registers, limit 0.6" $skew [llength $values]]

# configuration tree against the mean clk_core arrival
set cfg_values [lmap pin [all_registers -clock clk_cfg -clock_pins] {get_property $pin arrival_max_rise}]
set cfg_offset [expr {[mean $cfg_values] - $reference}]
verdict cfg_balance [expr {abs($cfg_offset) <= 0.3}] \
    [format "clk_cfg mean %.3f ns, %+.3f ns from clk_core, limit 0.3" [mean $cfg_values] $cfg_offset]

# clock slew at every sink of a clock net, the clk_cfg trunks included, in
# the functional mode here and in the shift mode in a session of its own
# (scripts/clock_slew_shift.tcl), since the sign-off's electrical check
# judges both: every sink within the 0.5 ns limit at every stage, the post-
# route rounds adding no clock cell, and 0.40 ns printed as the margin.
# With CLOCK_DAMAGE_SLEW set, both sessions make the clkbuf_16 clock driver
# with the most loads a clkbuf_1 in memory, which the verdicts must fail.
set slew_limit 0.5
set slew_margin 0.40
damage_clock_driver
proc slew_verdicts {mode reading} {
    lassign $reading count worst worst_pin over unread
    set name [expr {$mode eq "func" ? "clock_slew" : "clock_slew_$mode"}]
    foreach line $unread {
        verdict $name 0 "$mode mode: $line"
    }
    if {$count == 0} {
        verdict $name 0 "$mode mode: no clock sinks read"
        return
    }
    set beyond {}
    foreach entry $over {
        if {[lindex $entry 1] > $::slew_limit} {
            lappend beyond $entry
        }
    }
    set summary [format "%s mode: %d clock sinks, worst %.3f ns at %s" $mode $count $worst $worst_pin]
    verdict $name [expr {[llength $beyond] == 0 && [llength $unread] == 0}] \
        [format "%s, %d over %.2f ns" $summary [llength $beyond] $::slew_limit]
    margin $name [expr {[llength $over] == 0}] [format "%s, %d over %.2f ns" $summary [llength $over] $::slew_margin]
    foreach entry [lrange $over 0 5] {
        lassign $entry pin slew net
        puts [format "    %s %.3f (net %s)" $pin $slew $net]
    }
}
slew_verdicts func [clock_slew_reading $slew_margin]
set shift_log [file join $::env(REPORT_DIR) clock_slew_shift_$stage.log]
file mkdir $::env(REPORT_DIR)
set shift_failed [catch {exec env CLOCK_SLEW_MARGIN=$slew_margin openroad -no_init -no_splash -exit -threads 4 \
    [file join [file dirname [info script]] clock_slew_shift.tcl] >& $shift_log}]
set channel [open $shift_log]
set shift_text [read $channel]
close $channel
set shift_over {}
set shift_unread {}
set shift_reading {}
foreach line [split $shift_text "\n"] {
    if {[string match "damaged copy:*" $line]} {
        puts "shift mode: $line"
    } elseif {[regexp {^(over|unread|reading) } $line -> kind]} {
        switch -- $kind {
            over { lappend shift_over [lrange $line 1 3] }
            unread { lappend shift_unread [lrange $line 1 end] }
            reading { set shift_reading [lrange $line 1 3] }
        }
    }
}
if {$shift_failed || [llength $shift_reading] != 3} {
    verdict clock_slew_shift 0 "the shift mode's slew session gave no reading, see $shift_log"
} else {
    lassign $shift_reading count worst worst_pin
    slew_verdicts shift [list $count $worst $worst_pin $shift_over $shift_unread]
}

# scheduled sinks against their plan: every sink within 150 ps of it at
# every stage, and at 3.35 ns or less so that the row's tolerance stays
# under the insertion limit (a margin on the global route, where the gate
# stops on the limit itself); each row's mean within 0.08 ns of its plan is
# the margin. A row that the table plans but does not build is a miss.
note_scheduled $schedule
file mkdir $::env(REPORT_DIR)
set table [open $::env(REPORT_DIR)/schedule_$stage.csv w]
puts $table "sink,reason,planned_ns,${stage}_ns,${stage}_min_ns,${stage}_max_ns"
set missed {}
set row_lines {}
set high_sinks {}
set row_margins {}
set scheduled_latest 0.0
# rows that the table plans and the flow does not build: a miss of the
# schedule, under a verdict of its own, which the route stage's gate does
# not stop on (such a row is built by no stage, so no later step mends it)
set unbuilt [read_unbuilt_rows $::env(SCHEDULE_FILE)]
verdict schedule_built [expr {[llength $unbuilt] == 0}] \
    [format "%d rows planned, %d of them not built" [expr {[llength $schedule] + [llength $unbuilt]}] [llength $unbuilt]]
foreach entry $unbuilt {
    lassign $entry name planned reason
    puts [format "    %s planned %+.3f, not built" $name $planned]
}
foreach entry $schedule {
    lassign $entry name planned reason sinks
    if {[llength $sinks] == 0 || ![string is double -strict $planned]} {
        lappend missed "$name has no sinks or no plan"
        continue
    }
    set offsets [lmap iterm $sinks {expr {[arrival $iterm] - $reference}}]
    puts $table [format "%s,\"%s\",%.3f,%.3f,%.3f,%.3f" $name $reason $planned [mean $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    set row_line [format "%s row mean %+.3f planned %+.3f" $name [mean $offsets] $planned]
    lappend row_lines $row_line
    if {abs([mean $offsets] - $planned) > 0.15} {
        lappend missed "$row_line, more than 0.15 ns off"
    } elseif {abs([mean $offsets] - $planned) > 0.08} {
        lappend row_margins "$row_line, more than 0.08 ns off"
    }
    foreach iterm $sinks offset $offsets {
        set sink_arrival [expr {$reference + $offset}]
        set scheduled_latest [expr {max($scheduled_latest, $sink_arrival)}]
        set line [format "%s/%s %+.3f planned %+.3f, at %.3f ns" [plain_name [[$iterm getInst] getName]] \
            [[$iterm getMTerm] getName] $offset $planned $sink_arrival]
        if {abs($offset - $planned) > 0.15} {
            lappend missed $line
        } elseif {$sink_arrival > $limit - 0.15} {
            lappend high_sinks $line
        }
    }
}
close $table
# a scheduled sink keeps the 150 ps tolerance under the insertion limit
if {!$global_stage} {
    set missed [concat $missed $high_sinks]
}
verdict schedule [expr {[llength $missed] == 0}] \
    [format "%d rows built, %d misses (a row or sink more than 150 ps off its plan%s), latest scheduled sink %.3f ns" \
        [llength $schedule] [llength $missed] \
        [expr {$global_stage ? "" : [format " or above %.2f ns" [expr {$limit - 0.15}]]}] $scheduled_latest]
foreach line [lrange $missed 0 5] {
    puts "    $line"
}
if {$global_stage} {
    margin schedule_high [expr {[llength $high_sinks] == 0}] \
        [format "%d scheduled sinks above %.2f ns, latest %.3f ns" [llength $high_sinks] [expr {$limit - 0.15}] $scheduled_latest]
    foreach line [lrange $high_sinks 0 5] {
        puts "    $line"
    }
}
margin rows [expr {[llength $row_margins] == 0}] \
    [format "%d rows, %d more than 0.08 ns from their plan" [llength $schedule] [llength $row_margins]]
foreach line $row_margins {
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
# where the pin has no row (the tree stage's target). On the global route
# and the routed database each port within 0.15 ns of its planned
# difference is a verdict (the row's tolerance; the planned difference lies
# at least 0.15 ns inside the capture window), 0.08 ns the margin; after
# the tree it is printed.
set by_port [dict create]
foreach pair $pairs {
    lassign $pair register macro_pin
    dict lappend by_port [plain_name [[$macro_pin getInst] getName]]/[[$macro_pin getMTerm] getName] [list $register $macro_pin]
}
set port_misses {}
set port_margins {}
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
    if {abs($difference - $planned) > 0.15} {
        lappend port_misses $line
    } elseif {abs($difference - $planned) > 0.08} {
        lappend port_margins $line
    }
}
if {$global_stage || $stage eq "route"} {
    verdict port_capture [expr {[dict size $by_port] > 0 && [llength $port_misses] == 0}] \
        [format "%d ports, %d more than 0.15 ns off their planned capture minus pin" [dict size $by_port] [llength $port_misses]]
    foreach line $port_misses {
        puts "    $line"
    }
}
margin ports [expr {[llength $port_misses] + [llength $port_margins] == 0}] \
    [format "%d ports, %d more than 0.08 ns off their planned capture minus pin" [dict size $by_port] \
        [expr {[llength $port_misses] + [llength $port_margins]}]]
foreach line $port_margins {
    puts "    $line"
}
foreach line $port_lines {
    puts "port $line"
}
foreach line $row_lines {
    puts "row $line"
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

puts [format "clock check: %d verdicts failed, %d margins warned" $failures $warnings]
exit [expr {$failures > 0}]

# post-route stage, repair session of one round: repair on extracted
# parasitics up to global routing, written for the routing session

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] schedule.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] eco_detour.tcl]
source [file join [file dirname [info script]] eco_clock_drive.tcl]
source [file join [file dirname [info script]] eco_gate_regroup.tcl]

set round $::env(ECO_ROUND)
eco_setup $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set schedule [schedule_sinks [read_schedule $::env(SCHEDULE_FILE)]]
note_scheduled $schedule

# clock nets renamed as in the final stage
# A SPEF names internal nodes net:index, which reads as a pin of the clock
# buffer that has the net's name, so the extracted clock nets would be lost.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_clk"
    }
}

# The trunks that keep the tree's non-default rule (double width and
# spacing: the clk_cfg trunks and the clk_core spine) lose it here, with
# their wires, and are routed again on the default rule from their global
# route. The post-route router moves wires of nets that the repair never
# touched, and such trunks came out of it open: 20 clk_cfg trunks read back
# from a first round's database had no or partial parasitics at sign-off,
# while the router's own check had passed them (run 6). With the rule taken
# off and the double wires kept, one trunk was still open, at a met4 piece
# under the minimum area (run 7). At about 1 mm and a clkbuf_16, single
# width adds about 15 ps to a trunk. The wires go only after the repair,
# which times the trunks on their extracted parasitics.
set ndr_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        lappend ndr_nets [$net getName]
    }
}
puts "nets taken off the non-default rule: [llength $ndr_nets]"

set input_copy $parasitics/eco_input_$round.odb
write_db $input_copy
read_extracted $input_copy eco_input_$round

# hold endpoints of the shift mode, timed in a session of its own
set shift_result $parasitics/eco_shift_$round.txt
set ::env(ECO_SHIFT_ODB) $input_copy
set ::env(ECO_SHIFT_SPEF_PREFIX) $parasitics/eco_input_$round
set ::env(ECO_SHIFT_RESULT) $shift_result
set ::env(ECO_SHIFT_MARGIN) 0.05
if {[catch {exec openroad -no_init -no_splash -exit -threads 1 [file join [file dirname [info script]] eco_shift.tcl] \
        >& $parasitics/eco_shift_$round.log}]} {
    error "shift-mode timing failed, see $parasitics/eco_shift_$round.log"
}
file delete $input_copy
set channel [open $shift_result]
set shift_misses [split [string trim [read $channel]] "\n"]
close $channel
puts "shift-mode hold endpoints below 0.05 ns: [llength $shift_misses]"
report_stage_timing eco_start_$round
violations
# slew violators on the extracted parasitics, for the clock drives
set start_violators [slew_violators]

# clock tree tuned again on the extracted parasitics
# The tree stage padded and trimmed on placement estimates, and global
# routing moves the leaves by up to 0.25 ns against each other and the macro
# branches against the registers (run 5). Only the masters of the existing
# pads and trims change here, so every net keeps the parasitics that it was
# extracted with: early leaf drivers step their pads up towards the late
# ones and late padded ones step down, within ECO_BALANCE_WINDOW of the
# latest, and the macro branches' trims follow the registers' mean as after the
# tree. Hold and setup repair follow in the same round.
proc estimate_clock_parasitics {} {}
set no_new_clock_cells 1

proc retune_clock_tree {report} {
    # cells that a round adds are numbered from a base of its own: a second
    # round that counted from the first one's base met that round's new
    # trim's name and stopped (run 7)
    set ::clock_count [expr {1000000 * $::env(ECO_ROUND)}]
    set branches [find_branches]
    set branch_registers {}
    foreach branch $branches {
        lappend branch_registers {*}[lindex $branch 3]
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set pads [existing_pads]
    for {set step_round 1} {$step_round <= 8} {incr step_round} {
        set arrivals [dict create]
        foreach iterm [unscheduled_registers clk_core $branch_registers] {
            dict lappend arrivals [[net_driver [$iterm getNet]] getInst] [sta_arrival $iterm]
        }
        # the latest unpadded driver sets the target, so that a pad that
        # overshoots steps back instead of raising it: run 12's second round
        # took the latest driver from 3.241 to 3.390 ns so
        set latest 0.0
        set latest_all 0.0
        dict for {driver values} $arrivals {
            dict set arrivals $driver [mean $values]
            set latest_all [expr {max($latest_all, [mean $values])}]
            if {![dict exists $pads [$driver getName]]} {
                set latest [expr {max($latest, [mean $values])}]
            }
        }
        if {$latest == 0.0} {
            set latest $latest_all
        }
        set target [expr {$latest - $::env(ECO_BALANCE_WINDOW)}]
        set steps 0
        dict for {driver value} $arrivals {
            if {![dict exists $pads [$driver getName]]} {
                continue
            }
            set direction [expr {$value < $target - 0.1 ? 1 : ($value > $target + 0.15 ? -1 : 0)}]
            if {$direction} {
                incr steps [step_delay [dict get $pads [$driver getName]] $direction]
            }
        }
        puts [format "pad round %d: latest driver mean %.3f, target %.3f, %d pads stepped" $step_round $latest $target $steps]
        if {!$steps} {
            break
        }
    }
    set free_rows [rows_off_branches $::schedule $branch_registers]
    if {[llength $free_rows]} {
        tune_schedule $free_rows
    }
    tune_branch $branches
    retune_cfg
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    report_figures $report [find_branches]
}

# The tree stage brought the clk_cfg mean to the clk_core mean on placement
# estimates; routing and the pad steps above take clk_core later while
# clk_cfg stays (run 7: -0.291 ns after three rounds; run 9: -0.328 ns after
# five, against the 0.3 ns limit of the clock check). The trim cell ahead of
# the configuration tree's delay buffer takes the steps again, on the
# extracted parasitics of the unchanged nets, as the tree stage's tune did.
proc retune_cfg {} {
    set delay {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_cfg_delay_* [$inst getName]]} {
            lappend delay $inst
        }
    }
    if {[llength $delay] != 1} {
        error "cfg tune: [llength $delay] configuration delay buffers, expected one"
    }
    set trim [[net_driver [[[lindex $delay 0] findITerm A] getNet]] getInst]
    if {[lsearch $::delay_ladder [[$trim getMaster] getName]] < 0} {
        error "cfg tune: [$trim getName] ahead of the configuration delay buffer is no trim cell"
    }
    for {set step_round 1} {$step_round <= 6} {incr step_round} {
        set reference [lindex [arrival_stats [unscheduled_registers clk_core {}]] 1]
        set cfg [lindex [arrival_stats [unscheduled_registers clk_cfg {}]] 1]
        puts [format "cfg round %d: clk_cfg mean %.3f against %.3f (%+.3f), trim %s %s" $step_round $cfg $reference \
            [expr {$cfg - $reference}] [$trim getName] [[$trim getMaster] getName]]
        lassign [trim $trim [expr {$cfg - $reference}] 0.1] trim changed
        if {!$changed} {
            break
        }
    }
}

# clock pins over ECO_CLOCK_SLEW at ss (run 5: 0.275 ns at ss on a pin
# that sign-off read at 161 ps at tt, a ratio of 1.71), named for the tree
# stage
proc report_slow_clock_pins {} {
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $::env(ECO_CLOCK_SLEW)} {
            incr count
            puts [format "clock pin %s at %.3f ns at ss, left to the tree stage" [get_full_name $pin] $slew]
        }
    }
    puts "clock pins over $::env(ECO_CLOCK_SLEW) ns at ss: $count"
}

# abutting cells that break npc.2, found from the kit's cell shapes
proc npc_conflicts {file} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || ![string match CORE* [$master getType]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] $inst]
    }
    set pairs {}
    set channel [open $file w]
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 1} {$i < [llength $cells]} {incr i} {
            lassign [lindex $cells [expr {$i - 1}]] lx lend left
            lassign [lindex $cells $i] rx rend right
            if {$lend != $rx} {
                continue
            }
            set line [list [[$left getMaster] getName] [$left getOrient] [um [[$left getMaster] getWidth]] \
                [[$right getMaster] getName] [$right getOrient] [um [[$right getMaster] getWidth]]]
            dict lappend pairs $line [list $left $right]
        }
    }
    dict for {line instances} $pairs {
        puts $channel $line
    }
    close $channel
    set conflicts [exec $::env(PYTHON_EXE) $::env(NPC_SCRIPT) --gds $::env(NPC_GDS) $file 2>@stderr]
    set found {}
    foreach line [split $conflicts "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        foreach pair [dict get $pairs [list {*}$line]] {
            lappend found $pair
        }
    }
    return $found
}

# repair
set start_ends {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_ends [$net getName] [net_ends $net]
    }
}
set start_masters [instance_masters]

# Nets that the repair creates or changes are estimated from placement, and
# every other net keeps its extracted parasitics. With no source set, the
# resizer falls back to wire load models and sizes repeaters as if the wire
# were free.
est::set_parasitics_src placement

remove_fillers
global_route -start_incremental
# registers far from their gate copy first, so that the pad steps below see
# their new arrivals
regroup_gate_sinks $::env(ECO_GATE_REACH)
retune_clock_tree $reports/eco_clock_$round.rpt
# The rounds put no cell on a clock net: only the masters of existing pads
# and trims step above. A clock pin over the limit here is a fault of the
# tree stage's drive and is named, not mended (run 12's rounds put
# repeaters on three clock nets and moved the latest leaf group 0.23 ns).
report_slow_clock_pins

# sram outputs near their load limit
# Each gets a buffer beside the macro pin, which then drives the wire and the
# antenna diodes in place of the macro. Most of such a load is wire, routed
# around the macro edge, so removing the diodes would not be enough. They stay
# where they are, because a gap in the ANTENNA_ numbering crashes a later
# repair_antennas.
set sram_buffers 0
foreach macro [sram_instances] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        sta::redirect_string_begin
        report_check_types -max_capacitance -net [$net getName] -verbose -digits 5
        set check [sta::redirect_string_end]
        if {![regexp {max capacitance\s+([0-9.]+).*Slack\s+(-?[0-9.]+)} $check -> limit slack]} {
            error "no capacitance check on [$net getName]"
        }
        if {$slack > 0.2 * $limit} {
            continue
        }
        incr sram_buffers
        set pin [$iterm getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
            -location [list [um [$pin xCenter]] [um [$pin yCenter]]] \
            -buffer_name sram_output_${round}_$sram_buffers -net_name sram_output_${round}_$sram_buffers
    }
}
puts "sram outputs buffered: $sram_buffers"

# setup misses and the clock
# No step moves a clock for setup unless the schedule plans it: a scheduled
# leaf has been brought to its planned offset above, and a miss behind any
# other leaf is left to the repair and named here, since moving its clock
# needs a row in the schedule first.
proc setup_skew {} {
    set drivers [scheduled_drivers $::schedule]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        set clock_pin [[$iterm getInst] findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            puts [format "setup miss: %s at %.3f ns, no clock pin" $name $slack]
            continue
        }
        set leaf [[[net_driver [$clock_pin getNet]] getInst] getName]
        if {[dict exists $drivers $leaf]} {
            puts [format "setup miss: %s at %.3f ns, capture leaf %s held at its plan (%s)" $name $slack $leaf \
                [dict get $drivers $leaf]]
        } else {
            puts [format "setup miss: %s at %.3f ns, capture leaf %s has no schedule row, left to the repair" \
                $name $slack $leaf]
        }
    }
}
setup_skew

# Nets routed round a macro get their half-way buffer first, while they
# still break the limit: run after the slew repair, the step missed the
# worst net of run 5 (place42499/A, 1.08 ns), which the repair had changed
# without mending and which then counted no longer as a violator.
buffer_detours $round
# from the second round on, when the first round's repair has left them
if {$round >= 2} {
    buffer_slow_drivers $round
}
# Repair with a margin: the repair judges new wires on placement estimates,
# which draw a wire round a macro straight across it.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# sram inputs on nets that the repair changed
# Each gets a buffer beside the pin. The view gives an input 0.06 um2 of gate
# area, and a new wire of a millimetre into it breaks the antenna rule by more
# than diodes after detailed routing can make up.
set input_buffers 0
foreach macro [sram_instances] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$net getName]
        if {[dict exists $start_ends $name] && [dict get $start_ends $name] eq [net_ends $net]} {
            continue
        }
        incr input_buffers
        set pin [$iterm getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
            -load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]] \
            -location [list [um [$pin xCenter]] [um [$pin yCenter]]] \
            -buffer_name sram_input_${round}_$input_buffers -net_name sram_input_${round}_$input_buffers
    }
}
puts "sram inputs buffered: $input_buffers"

# Buffer removal stays off: timing repair stopped with GRT-0703 when it came
# to remove a buffer that the slew repair had just added, whose nets had no
# global route yet (run 6).
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# hold misses that repair_timing leaves (RSZ-0064)
# A delay cell goes ahead of the endpoint where its setup slack can carry it.
# The endpoints are collected first, because an inserted cell invalidates the
# paths found.
proc delay_ahead {pin slack prefix} {
    if {$pin eq ""} {
        error "$prefix: no pin for a hold miss of $slack ns"
    }
    if {[sta::Pin_is_top_level_port $pin] || [get_property $pin slack_max] < 2.0} {
        puts "$prefix: hold miss left at [get_full_name $pin]: $slack"
        return 0
    }
    set name ${prefix}_[incr ::delay_count]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin -buffer_name $name -net_name $name
    puts "$prefix: delay cell ahead of [get_full_name $pin], $slack ns"
    return 1
}
set delay_count 0

set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend misses [get_property $path endpoint] [get_property $path slack]
}
set delay_cells 0
foreach {pin slack} $misses {
    incr delay_cells [delay_ahead $pin $slack hold_delay_$round]
}
puts "hold delay cells: $delay_cells"

# hold misses of the shift mode
# A capture path between the two trees, which clk_scan drives together, can
# miss hold at ff where the functional mode does not time it. Each endpoint
# gets a delay cell where its functional setup slack can carry it.
set shift_cells 0
foreach line $shift_misses {
    lassign $line name slack
    # an output port is the tester budget's
    if {[get_ports -quiet $name] ne ""} {
        puts "shift_delay_$round: hold miss left at port $name: $slack"
        continue
    }
    incr shift_cells [delay_ahead [get_pins -quiet $name] $slack shift_delay_$round]
}
puts "shift-mode delay cells: $shift_cells"

# clock nets over the slew limit are named, not buffered
foreach violator $start_violators {
    set iterm [$block findITerm [lindex $violator 0]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        puts [format "clock slew: %s at %.3f ns on %s, left to the tree stage" [lindex $violator 0] [lindex $violator 1] \
            [[$iterm getNet] getName]]
    }
}

# legalization of new and resized cells only, and of one cell of each
# abutting pair that breaks npc.2, which gets a site of padding each side
set npc_free {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set conflicts [npc_conflicts $reports/eco_npc_pairs_${round}_$attempt.txt]
    set added 0
    foreach pair $conflicts {
        lassign $pair left right
        if {[lsearch -exact $npc_free [$left getName]] >= 0 || [lsearch -exact $npc_free [$right getName]] >= 0} {
            continue
        }
        # the narrower one moves, unless it is part of the clock tree
        set move [expr {[[$left getMaster] getWidth] <= [[$right getMaster] getWidth] ? $left : $right}]
        set other [expr {$move eq $left ? $right : $left}]
        if {[string match clock_* [$move getName]] || [$move getPlacementStatus] ne "PLACED"} {
            set move $other
        }
        if {[string match clock_* [$move getName]] || [$move getPlacementStatus] ne "PLACED"} {
            error "npc.2: neither [$left getName] nor [$right getName] may move"
        }
        lappend npc_free [$move getName]
        incr added
        puts "npc.2: [$left getName] ([[$left getMaster] getName]) abuts [$right getName] ([[$right getMaster] getName]), [$move getName] moves"
    }
    if {$attempt > 1 && !$added} {
        break
    }
    if {[llength $npc_free]} {
        set_placement_padding -instances $npc_free -left 1 -right 1
    }
    if {[catch {with_unchanged_locked $start_masters detailed_placement $npc_free} error]} {
        write_db $::env(DB_DIR)/eco_failed.odb
        error $error
    }
}
if {[llength [npc_conflicts $reports/eco_npc_pairs_${round}_left.txt]]} {
    error "abutting cells that break npc.2 remain after legalization"
}
puts "npc.2: [llength $npc_free] cells moved apart"

# wires of nets whose pins changed or moved, and of the trunks that had the
# non-default rule
set rerouted 0
foreach name $ndr_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {![dict exists $start_ends $name] || [dict get $start_ends $name] ne [net_ends $net]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets to reroute: $rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
clock_drive_guides
write_db $::env(ECO_OUTPUT_ODB)

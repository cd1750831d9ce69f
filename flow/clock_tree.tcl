# clock tree construction, shared by the tree stage

set clock_cell sky130_fd_sc_hd__clkbuf_16
set gate_sinks $::env(CTS_GATE_SINKS)
set leaf_sinks $::env(CTS_LEAF_SINKS)
set net_load_ff $::env(CTS_NET_LOAD)
set leaf_load_ff $::env(CTS_LEAF_LOAD)
set clock_count 0

# slowest last
set delay_ladder {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc place_buffer {master_name prefix x y} {
    set name clock_${prefix}_[incr ::clock_count]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc input_iterms {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

# groups of nearly equal size by recursive cuts across the wider spread
proc partition {iterms groups} {
    if {$groups <= 1 || [llength $iterms] <= 1} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $keyed]
    set left_groups [expr {$groups / 2}]
    set count [expr {round(double([llength $iterms]) * $left_groups / $groups)}]
    set left [lmap entry [lrange $sorted 0 [expr {$count - 1}]] {lindex $entry 2}]
    set right [lmap entry [lrange $sorted $count end] {lindex $entry 2}]
    return [concat [partition $left $left_groups] [partition $right [expr {$groups - $left_groups}]]]
}

proc cluster {iterms size} {
    return [partition $iterms [expr {int(ceil(double([llength $iterms]) / $size))}]]
}

# estimated load of a net driven from the middle of its pins: pins at 5 fF
# and 0.2 fF per um of wire, the wire taken as 0.7 of a star
proc net_load {iterms} {
    lassign [centroid $iterms] x y
    set star 0.0
    foreach iterm $iterms {
        lassign [location $iterm] ix iy
        set star [expr {$star + abs($ix - $x) + abs($iy - $y)}]
    }
    return [expr {5.0 * [llength $iterms] + 0.2 * 0.7 * [um $star]}]
}

# groups whose nets stay under the load limit
proc split_by_load {iterms {limit {}}} {
    if {$limit eq {}} {
        set limit $::net_load_ff
    }
    if {[llength $iterms] <= 1 || [net_load $iterms] <= $limit} {
        return [list $iterms]
    }
    set found {}
    foreach half [partition $iterms 2] {
        lappend found {*}[split_by_load $half $limit]
    }
    return $found
}

# leaf groups of at most a count of sinks and a load
proc leaf_groups {iterms size} {
    set found {}
    foreach group [cluster $iterms $size] {
        lappend found {*}[split_by_load $group $::leaf_load_ff]
    }
    return $found
}

# a buffer at the middle of its loads, driving them on a new net
proc drive {master_name prefix loads} {
    lassign [centroid $loads] x y
    set buffer [place_buffer $master_name $prefix $x $y]
    set net [odb::dbNet_create [ord::get_db_block] [$buffer getName]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# Every gate is copied until each copy drives at most GATE_SINKS registers
# near it, so the gates are the leaves of the tree.
proc build_gate_leaves {gate prefix} {
    set net [[$gate findITerm GCLK] getNet]
    set groups [leaf_groups [input_iterms $net] $::gate_sinks]
    set copies [list [$gate findITerm CLK]]
    lassign [centroid [lindex $groups 0]] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    foreach group [lrange $groups 1 end] {
        lassign [centroid $group] x y
        set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] \
            "[$gate getName]_copy[llength $copies]"]
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {GATE SCE CLK} && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create [ord::get_db_block] "[$copy getName]_clk"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend copies [$copy findITerm CLK]
    }
    set ::gate_copies([$gate getName]) [lmap iterm $copies {$iterm getInst}]
    return $copies
}

# gates and registers on a root net, down to the leaves
proc build_leaves {root_net prefix} {
    set top {}
    set ungated {}
    foreach iterm [input_iterms $root_net] {
        set inst [$iterm getInst]
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend top {*}[build_gate_leaves $inst $prefix]
        } else {
            lappend ungated $iterm
        }
    }
    foreach group [leaf_groups $ungated $::leaf_sinks] {
        set leaf [drive $::clock_cell ${prefix}_leaf $group]
        lappend top [$leaf findITerm A]
    }
    foreach iterm $top {
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $root_net
        }
    }
    return $top
}

# Levels are added from the leaves up while nets stay under the load limit.
# The buffers left at the top each get a root beside the mux that drives
# them over a trunk of their own. The configuration roots hang on a delay
# cell that brings clk_cfg to the clk_core arrival.
proc build_upper {iterms root_net prefix with_delay} {
    set limit $::net_load_ff
    while {[llength $iterms] > $::env(CTS_TRUNKS)} {
        set groups [split_by_load $iterms]
        if {[llength $groups] == [llength $iterms]} {
            set limit [expr {$limit * 1.5}]
            set ::net_load_ff $limit
            continue
        }
        set next {}
        foreach group $groups {
            set buffer [drive $::clock_cell ${prefix}_tree $group]
            lappend next [$buffer findITerm A]
        }
        set iterms $next
    }
    set ::net_load_ff $::env(CTS_NET_LOAD)
    lassign [location [net_driver $root_net]] x y
    set roots {}
    foreach iterm $iterms {
        set root [build_trunk $iterm $root_net $prefix]
        lappend roots [$root findITerm A]
    }
    set trunks [lmap iterm $roots {[[$iterm getInst] findITerm X] getNet}]
    if {!$with_delay} {
        foreach iterm $roots {
            $iterm connect $root_net
        }
        return [list {} $trunks]
    }
    set delay [drive $::clock_cell ${prefix}_delay $roots]
    $delay setLocation [expr {round($x)}] [expr {round($y)}]
    [$delay findITerm A] connect $root_net
    return [list $delay $trunks]
}

# a root beside the mux for one load, with a repeater half-way where the
# trunk is long
proc build_trunk {load root_net prefix} {
    lassign [location [net_driver $root_net]] x y
    lassign [location $load] load_x load_y
    set length [um [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    if {$length > $::env(CTS_TRUNK_REPEAT)} {
        set repeater [drive $::clock_cell ${prefix}_repeater [list $load]]
        $repeater setLocation [expr {round(($x + $load_x) / 2)}] [expr {round(($y + $load_y) / 2)}]
        set load [$repeater findITerm A]
    }
    set root [drive $::clock_cell ${prefix}_root [list $load]]
    $root setLocation [expr {round($x)}] [expr {round($y)}]
    return $root
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# The macros' own branch: a root beside the mux for each macro clock pin,
# driving the pin's driver cell and the gates of the registers that capture
# that port, over a tap among them where their load is too large for the
# root alone. The roots hang on a delay cell that sets the
# offset of the whole branch.
proc build_early {macro_pins capture_gates root_net} {
    set by_port [dict create]
    foreach iterm $macro_pins {
        set driver [drive $::clock_cell early_driver [list $iterm]]
        dict lappend by_port "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$driver findITerm A]
    }
    foreach gate $capture_gates {
        lassign [capture_macro $gate] macro port
        foreach copy $::gate_copies([$gate getName]) {
            dict lappend by_port "[$macro getName]/clk$port" [$copy findITerm CLK]
        }
    }
    lassign [location [net_driver $root_net]] x y
    set trunks {}
    set roots {}
    dict for {port loads} $by_port {
        set load [lindex $loads 0]
        if {[llength $loads] > 1} {
            if {[net_load $loads] > $::net_load_ff} {
                set load [[drive $::clock_cell early_tap $loads] findITerm A]
            } else {
                set root [drive $::clock_cell early_root $loads]
                $root setLocation [expr {round($x)}] [expr {round($y)}]
                lappend roots [$root findITerm A]
                lappend trunks [[$root findITerm X] getNet]
                continue
            }
        }
        set root [build_trunk $load $root_net early]
        lappend roots [$root findITerm A]
        lappend trunks [[$root findITerm X] getNet]
    }
    set delay [drive $::clock_cell early_delay $roots]
    $delay setLocation [expr {round($x)}] [expr {round($y)}]
    [$delay findITerm A] connect $root_net
    return [list $delay $trunks]
}

# the macro and port whose output a gate's registers capture
proc capture_macro {gate} {
    foreach register [capture_registers [list $gate]] {
        set d [[[$register getInst] findITerm D] getNet]
        foreach iterm [$d getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                regexp {dout(\d)} [[$iterm getMTerm] getName] -> port
                return [list [$iterm getInst] $port]
            }
        }
    }
    error "no macro output reaches the registers of [$gate getName]"
}

# register clock pins below a set of gates, through leaves and copies
proc capture_registers {gates} {
    set found {}
    foreach gate $gates {
        foreach copy $::gate_copies([$gate getName]) {
            lappend found {*}[clock_sinks_below [[$copy findITerm GCLK] getNet]]
        }
    }
    return $found
}

proc sta_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc unscheduled_registers {domain skip} {
    array set skipped {}
    foreach iterm $skip {
        set skipped([[$iterm getInst] getName]) 1
    }
    return [lmap pin [all_registers -clock $domain -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[info exists skipped([[$iterm getInst] getName])] || [[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }]
}

# a delay cell between a root net and what it drives, swapped along the
# ladder by later rounds
proc insert_delay {net prefix} {
    set loads [input_iterms $net]
    set delay [drive [lindex $::delay_ladder 2] $prefix $loads]
    lassign [location [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]] x y
    $delay setLocation [expr {round($x)}] [expr {round($y)}]
    [$delay findITerm A] connect $net
    return $delay
}

proc step_delay {cell direction {steps 1}} {
    set step [lsearch $::delay_ladder [[$cell getMaster] getName]]
    set next [expr {$step + $direction * $steps}]
    set next [expr {min(max($next, 0), [llength $::delay_ladder] - 1)}]
    if {$next == $step} {
        return 0
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder $next]]
    return 1
}

# Arrivals are tuned without the OCV derates, which the constraints restore
# afterwards. Each macro clock pin is moved to just before the mean of its
# port's capture registers by its driver cell. The delay cell ahead of the
# early roots then sets the branch at its planned offset from the mean
# unscheduled arrival, and the one ahead of the configuration roots brings
# clk_cfg to that mean.
proc tune_schedule {macro_pins capture_gates early_delay cfg_delay planned} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set captured [dict create]
    set all_captured {}
    foreach gate $capture_gates {
        lassign [capture_macro $gate] macro port
        set registers [capture_registers [list $gate]]
        dict lappend captured "[$macro getName]/clk$port" {*}$registers
        lappend all_captured {*}$registers
    }
    for {set round 1} {$round <= 12} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set fallback [mean [lmap iterm $all_captured {sta_arrival $iterm}]]
        foreach pin $macro_pins {
            set port "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            set registers $fallback
            if {[dict exists $captured $port]} {
                set registers [mean [lmap iterm [dict get $captured $port] {sta_arrival $iterm}]]
            }
            set error [expr {[sta_arrival $pin] - ($registers - 0.05)}]
            set driver [[net_driver [$pin getNet]] getInst]
            set steps [expr {max(1, int(abs($error) / 0.2))}]
            if {$error < -0.1} {
                incr changed [step_delay $driver 1 $steps]
            } elseif {$error > 0.1} {
                incr changed [step_delay $driver -1 $steps]
            }
        }
        if {!$changed} {
            break
        }
    }
    puts "macro drivers settled after $round rounds"

    set early [concat $macro_pins $all_captured]
    for {set round 1} {$round <= 10} {incr round} {
        estimate_parasitics -placement
        lassign [arrival_stats [unscheduled_registers clk_core $early]] low reference high
        set offset [expr {[mean [lmap iterm $early {sta_arrival $iterm}]] - $reference}]
        puts [format "round %d: unscheduled mean %.3f max %.3f, early offset %.3f" $round $reference $high $offset]
        if {$offset < $planned - 0.05} {
            if {![step_delay $early_delay 1]} {
                set early_delay [insert_delay [[$early_delay findITerm A] getNet] early_delay]
            }
        } elseif {$offset > $planned + 0.05} {
            if {![step_delay $early_delay -1]} {
                break
            }
        } else {
            break
        }
    }

    for {set round 1} {$round <= 10} {incr round} {
        estimate_parasitics -placement
        set reference [lindex [arrival_stats [unscheduled_registers clk_core $early]] 1]
        set cfg [lindex [arrival_stats [unscheduled_registers clk_cfg {}]] 1]
        puts [format "round %d: clk_cfg mean %.3f against %.3f" $round $cfg $reference]
        set steps [expr {max(1, int(abs($cfg - $reference) / 0.25))}]
        if {$cfg < $reference - 0.15} {
            if {![step_delay $cfg_delay 1 $steps]} {
                set extra [insert_delay [[$cfg_delay findITerm A] getNet] cfg_delay]
                set cfg_delay $extra
            }
        } elseif {$cfg > $reference + 0.15} {
            if {![step_delay $cfg_delay -1 $steps]} {
                break
            }
        } else {
            break
        }
    }
}

# a delay cell in front of one pin
proc delay_pin {iterm prefix} {
    set net [$iterm getNet]
    lassign [location $iterm] x y
    set cell [place_buffer [lindex $::delay_ladder 3] $prefix $x $y]
    set output [odb::dbNet_create [ord::get_db_block] [$cell getName]]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$cell findITerm X] connect $output
    [$cell findITerm A] connect $net
    return $cell
}

# Leaf drivers whose registers come early are padded towards the late ones
# by a delay cell in front of their clock pin. The late ones set the target,
# so insertion does not grow, and the skew left is the spread of the late
# group.
proc balance_leaves {early} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    array set padded {}
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set by_driver [dict create]
        foreach iterm [unscheduled_registers clk_core $early] {
            dict lappend by_driver [[net_driver [$iterm getNet]] getInst] [sta_arrival $iterm]
        }
        set means [dict create]
        dict for {driver values} $by_driver {
            dict set means $driver [mean $values]
        }
        set sorted [lsort -real [dict values $means]]
        set target [expr {[lindex $sorted end] - $::env(CTS_BALANCE_WINDOW)}]
        puts [format "balance round %d: driver means %.3f to %.3f, target %.3f" $round [lindex $sorted 0] [lindex $sorted end] $target]
        set changed 0
        dict for {driver value} $means {
            set name [$driver getName]
            if {$value < $target - 0.1} {
                if {![info exists padded($name)]} {
                    set pin [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
                    set padded($name) [delay_pin $pin balance]
                    incr changed
                } else {
                    incr changed [step_delay $padded($name) 1]
                }
            } elseif {$value > $target + 0.15 && [info exists padded($name)]} {
                incr changed [step_delay $padded($name) -1]
            }
        }
        if {!$changed} {
            break
        }
    }
    puts "balance: [array size padded] leaf drivers padded"
}

proc arrival_stats {iterms} {
    set values [lmap iterm $iterms {sta_arrival $iterm}]
    return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc report_figures {file macro_pins capture_gates} {
    set channel [open $file w]
    set early [concat $macro_pins [capture_registers $capture_gates]]
    set unscheduled [unscheduled_registers clk_core $early]
    lassign [arrival_stats $unscheduled] low reference high count
    report_figure $channel clk_core_unscheduled_sinks $count
    report_figure $channel clk_core_unscheduled_min_ns [format %.3f $low]
    report_figure $channel clk_core_unscheduled_mean_ns [format %.3f $reference]
    report_figure $channel clk_core_unscheduled_max_ns [format %.3f $high]
    report_figure $channel clk_core_unscheduled_skew_ns [format %.3f [expr {$high - $low}]]
    lassign [arrival_stats [unscheduled_registers clk_cfg {}]] low mean high count
    report_figure $channel clk_cfg_sinks $count
    report_figure $channel clk_cfg_mean_ns [format %.3f $mean]
    report_figure $channel clk_cfg_mean_offset_ns [format %.3f [expr {$mean - $reference}]]
    lassign [arrival_stats $early] low mean high count
    report_figure $channel early_sinks $count
    report_figure $channel early_min_offset_ns [format %.3f [expr {$low - $reference}]]
    report_figure $channel early_mean_offset_ns [format %.3f [expr {$mean - $reference}]]
    report_figure $channel early_max_offset_ns [format %.3f [expr {$high - $reference}]]
    report_figure $channel clk_core_max_ns [format %.3f [expr {max($high, [lindex [arrival_stats $unscheduled] 2])}]]
    foreach pin $macro_pins {
        report_figure $channel "[plain_name [[$pin getInst] getName]]/[[$pin getMTerm] getName]" \
            [format %.3f [expr {[sta_arrival $pin] - $reference}]]
    }
    foreach gate $capture_gates {
        lassign [arrival_stats [capture_registers [list $gate]]] low mean high count
        report_figure $channel "[plain_name [$gate getName]] registers" \
            [format "%.3f %.3f %.3f" [expr {$low - $reference}] [expr {$mean - $reference}] [expr {$high - $reference}]]
    }
    close $channel
}

proc report_hold_buffers {file before} {
    array set existed {}
    foreach name $before {
        set existed($name) 1
    }
    set hold_count 0
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {![info exists existed([$inst getName])] && [string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set channel [open $file w]
    report_figure $channel hold_buffers $hold_count
    report_figure $channel hold_buffer_area_um2 [format %.1f $hold_area]
    report_figure $channel cell_area_um2 [format %.1f $cell_area]
    report_figure $channel hold_buffer_share_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
    close $channel
}

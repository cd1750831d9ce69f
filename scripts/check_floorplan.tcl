set failures 0

proc check {name body} {
    if {[catch {uplevel 1 $body} result]} {
        set result [list 0 $result]
    }
    lassign $result pass detail
    puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr ::failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow setting $name is missing"
    }
    return $::env($name)
}

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc near {a b {tolerance 0.005}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set database [setting CHECK_DB]
if {![file exists $database]} {
    puts "FAIL database              $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# plan targets
set target_utilization 45.0
set utilization_tolerance 2.0
set channel_minimum 40.0
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
# gcell pitch; every macro's top edge lies on a gcell line, so that no gcell
# that holds its top pins is covered in part by the macro (the plan's
# floorplan section)
set macro_grid 6.9
set macro_grid_window {0.0 0.0}
set chains_target 8
set north_order {}
for {set bit 0} {$bit < 48} {incr bit} {lappend north_order "smp_data\[$bit\]"}
for {set bit 0} {$bit < 3} {incr bit} {lappend north_order "smp_tag\[$bit\]"}
lappend north_order smp_valid smp_turn beam_dump
foreach bus {res_phase res_charge} {
    for {set bit 0} {$bit < 16} {incr bit} {lappend north_order "$bus\[$bit\]"}
}
for {set bit 0} {$bit < 9} {incr bit} {lappend north_order "res_bucket\[$bit\]"}
lappend north_order res_valid

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc macro_named {name} {
    foreach inst $::macros {
        if {[string match *$name* [$inst getName]]} {
            return $inst
        }
    }
    error "no macro $name"
}

# utilization
check utilization {
    set property [odb::dbDoubleProperty_find $block utilization_after_scan_pct]
    if {$property eq "NULL"} {
        error "no utilization figure from scan insertion in the database"
    }
    set value [$property getValue]
    set setting [setting CORE_UTILIZATION]
    list [expr {abs($value - $target_utilization) <= $utilization_tolerance && $setting == $target_utilization}] \
        [format "%.2f%% after scan insertion, setting %s%%, target %.0f +/- %.0f" $value $setting $target_utilization $utilization_tolerance]
}

# outline
check outline {
    set ratio [expr {$core_width / $core_height}]
    list [expr {$core_width > $core_height && $ratio >= 1.4 && $ratio <= 1.7}] \
        [format "core %.2f x %.2f um, %.2f:1 with the long side north" $core_width $core_height $ratio]
}
check outline_width {
    set macro_width [um [[[ord::get_db] findMaster $macro_master] getWidth]]
    set row_s [expr {4 * $macro_width + 5 * $channel_minimum}]
    list [expr {$core_width >= $row_s && $core_width <= $row_s + 10}] \
        [format "core width %.2f um against row S %.2f um" $core_width $row_s]
}
check die {
    list [expr {[$die xMin] <= [$core xMin] && [$die yMin] <= [$core yMin]
                && [$die xMax] >= [$core xMax] && [$die yMax] >= [$core yMax]}] \
        [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
}

# macros
check macro_count {
    list [expr {[llength $macros] == 7}] "[llength $macros] of $macro_master"
}
check macro_orientation {
    set turned {}
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MX}} {
            lappend turned "[$inst getName] [$inst getOrient]"
        }
    }
    list [expr {![llength $turned]}] [expr {[llength $turned] ? [join $turned ", "] : "all R0 or MX"}]
}
check macro_rows {
    set south [lmap name {u_hist0 u_hist1 u_hist2 u_hist3} {macro_box [macro_named $name]}]
    set middle [lmap name {u_avg0 u_avg1 u_base} {macro_box [macro_named $name]}]
    set pass 1
    foreach box [lrange $south 1 end] {
        if {![near [lindex $box 1] [lindex $south 0 1]]} {set pass 0}
    }
    foreach box [lrange $middle 1 end] {
        if {![near [lindex $box 1] [lindex $middle 0 1]]} {set pass 0}
    }
    foreach row [list $south $middle] {
        for {set i 1} {$i < [llength $row]} {incr i} {
            if {[lindex $row $i 0] <= [lindex $row [expr {$i - 1}] 0]} {set pass 0}
        }
    }
    if {[lindex $middle 0 1] <= [lindex $south 0 3]} {set pass 0}
    set lowest [tcl::mathfunc::min {*}[lmap inst $macros {lindex [macro_box $inst] 1}]]
    if {![near [lindex $south 0 1] $lowest]} {set pass 0}
    list $pass [format "row S at y %.2f (u_hist0..3 west to east), row M at y %.2f (u_avg0, u_avg1, u_base east)" \
        [lindex $south 0 1] [lindex $middle 0 1]]
}
check macro_grid {
    set off {}
    set offsets {}
    foreach inst $macros {
        set top [lindex [macro_box $inst] 3]
        set rest [expr {$top - round($top / $macro_grid) * $macro_grid}]
        lappend offsets [format %.2f $rest]
        if {$rest < [lindex $macro_grid_window 0] - 0.005 || $rest > [lindex $macro_grid_window 1] + 0.005} {
            lappend off [format "%s top %.2f, %.2f above a gcell line" [$inst getName] $top $rest]
        }
    }
    list [expr {![llength $off]}] [expr {[llength $off] ? [join $off ", "] \
        : "top edges at 6.9 k + [join [lsort -unique $offsets] {, }] um, on the gcell lines"}]
}

# keep-outs
check macro_channels {
    set narrowest 1e9
    set where ""
    set boxes [lmap inst $macros {macro_box $inst}]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        foreach {gap edge} [list [expr {$x0 - [um [$core xMin]]}] west [expr {[um [$core xMax]] - $x1}] east \
                [expr {$y0 - [um [$core yMin]]}] south [expr {[um [$core yMax]] - $y1}] north] {
            if {$gap < $narrowest} {set narrowest $gap; set where "$edge core edge"}
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] u0 v0 u1 v1
            if {$y0 < $v1 && $v0 < $y1} {
                set gap [expr {max($u0 - $x1, $x0 - $u1)}]
            } elseif {$x0 < $u1 && $u0 < $x1} {
                set gap [expr {max($v0 - $y1, $y0 - $v1)}]
            } else {
                continue
            }
            if {$gap < $narrowest} {set narrowest $gap; set where "between macros"}
        }
    }
    list [expr {$narrowest >= $channel_minimum}] [format "narrowest %.2f um (%s), at least %.0f" $narrowest $where $channel_minimum]
}
check soft_blockages {
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    # a channel is the space between a macro and its neighbour or the core edge, when narrower than two channels
    set boxes [lmap inst $macros {macro_box $inst}]
    set channels {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set candidates [list \
            [list [um [$core xMin]] $y0 $x0 $y1] [list $x1 $y0 [um [$core xMax]] $y1] \
            [list $x0 [um [$core yMin]] $x1 $y0] [list $x0 $y1 $x1 [um [$core yMax]]]]
        foreach other $boxes {
            lassign $other u0 v0 u1 v1
            if {$u0 >= $x1 && $v0 < $y1 && $y0 < $v1} {
                lappend candidates [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
            }
            if {$v0 >= $y1 && $u0 < $x1 && $x0 < $u1} {
                lappend candidates [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
            }
        }
        foreach region $candidates {
            lassign $region a0 b0 a1 b1
            if {min($a1 - $a0, $b1 - $b0) >= 2 * $channel_minimum} continue
            set blocked 0
            foreach other $boxes {
                lassign $other u0 v0 u1 v1
                if {$u0 < $a1 - 0.005 && $a0 + 0.005 < $u1 && $v0 < $b1 - 0.005 && $b0 + 0.005 < $v1} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend channels $region
            }
        }
    }
    set open {}
    foreach region [lsort -unique $channels] {
        lassign $region a0 b0 a1 b1
        set covered 0
        foreach box $soft {
            lassign $box c0 d0 c1 d1
            if {$c0 <= $a0 + 0.005 && $d0 <= $b0 + 0.005 && $c1 >= $a1 - 0.005 && $d1 >= $b1 - 0.005} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open [format "%.2f,%.2f..%.2f,%.2f" $a0 $b0 $a1 $b1]
        }
    }
    set count [llength [lsort -unique $channels]]
    list [expr {$count && ![llength $open]}] \
        [expr {[llength $open] ? "channels open: [join [lrange $open 0 3] {, }]" : "[llength $soft] soft blockages cover all $count macro channels"}]
}
check macro_halo {
    set halo [setting MACRO_HALO]
    set intruding 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach inst $macros {
            lassign [macro_box $inst] x0 y0 x1 y1
            if {[um [$box xMin]] < $x1 + $halo - 0.005 && [um [$box xMax]] > $x0 - $halo + 0.005
                    && [um [$box yMin]] < $y1 + $halo - 0.005 && [um [$box yMax]] > $y0 - $halo + 0.005} {
                incr intruding
            }
        }
    }
    list [expr {$halo > 0 && !$intruding}] "$intruding rows within the $halo um halo"
}

# pins
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} {return north}
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box xMin] == [$die xMin]} {return west}
    if {[$box xMax] == [$die xMax]} {return east}
    return inside
}
set signal_pins [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]
check pins_placed {
    set unplaced [lmap bterm $signal_pins {
        set bpins [$bterm getBPins]
        if {[llength $bpins] && [[lindex $bpins 0] getPlacementStatus] ne "NONE"} continue
        $bterm getName
    }]
    list [expr {![llength $unplaced]}] "[llength $signal_pins] signal pins, [llength $unplaced] unplaced"
}
check pins_north_order {
    set north {}
    foreach bterm $signal_pins {
        if {[pin_side $bterm] eq "north"} {
            lappend north [list [um [[$bterm getBBox] xMin]] [$bterm getName]]
        }
    }
    set names [lmap pin [lsort -real -index 0 $north] {lindex $pin 1}]
    set first_difference ""
    for {set i 0} {$i < max([llength $names], [llength $north_order])} {incr i} {
        if {[lindex $names $i] ne [lindex $north_order $i]} {
            set first_difference ", position $i holds '[lindex $names $i]' for '[lindex $north_order $i]'"
            break
        }
    }
    list [expr {$names eq $north_order}] "[llength $names] north pins west to east$first_difference"
}
check pins_north_pitch {
    set xs [lsort -real [lmap bterm $signal_pins {
        if {[pin_side $bterm] ne "north"} continue
        set box [$bterm getBBox]
        expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}
    }]]
    set pitches [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {expr {$b - $a}}]
    set spread [expr {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches]}]
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set offset [expr {$middle - ([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
    set pitch [lindex $pitches 0]
    list [expr {$spread < 0.005 && abs($offset) <= $pitch / 2.0}] \
        [format "pitch %.2f um (spread %.3f), group centre %+.2f um from the die centre" $pitch $spread $offset]
}
check pins_sides {
    set wrong {}
    foreach bterm $signal_pins {
        set name [$bterm getName]
        if {[regexp {^(cfg_.*|clk_cfg|rst_cfg_n)$} $name]} {
            set side west
        } elseif {[regexp {^(clk_core|rst_core_n|clk_scan|scan_.*)$} $name]} {
            set side south
        } elseif {$name in $north_order} {
            set side north
        } else {
            set side "none planned"
        }
        if {[pin_side $bterm] ne $side} {
            lappend wrong "$name [pin_side $bterm] for $side"
        }
    }
    list [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "AXI, clk_cfg, rst_cfg_n west; clk_core, rst_core_n, scan south"}]
}

# scan
check scan_chains {
    set property [odb::dbIntProperty_find $block scan_chains_planned]
    if {$property eq "NULL"} {
        error "no planned chain count from scan insertion in the database"
    }
    set planned [$property getValue]
    set setting [setting SCAN_CHAINS]
    list [expr {$planned == $chains_target && $setting == $chains_target}] "$planned planned, setting $setting, target $chains_target"
}
# chains are stitched after placement, so a placed database has none yet
check scan_stitched {
    set property [odb::dbIntProperty_find $block scan_chains_stitched]
    if {$property eq "NULL"} {
        list 1 "not stitched yet (placed database)"
    } else {
        set unstitched 0
        foreach inst [$block getInsts] {
            set sce [$inst findITerm SCE]
            if {[string match *__sdf* [[$inst getMaster] getName]] && ([$inst findITerm SCD] eq "NULL"
                    || [[$inst findITerm SCD] getNet] eq "NULL" || [$sce getNet] eq "NULL")} {
                incr unstitched
            }
        }
        set stitched [$property getValue]
        list [expr {$stitched == $chains_target && !$unstitched}] "$stitched chains stitched, $unstitched scan flops left out"
    }
}
check scan_flops {
    set plain {}
    set scan 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *__sdf* $master]} {
            incr scan
        } elseif {[string match *__df* $master] && ![string match u_reset_sync* [$inst getName]]} {
            lappend plain [$inst getName]
        }
    }
    list [expr {$scan && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops outside the reset synchronizers"
}

# routing layers
check routing_settings {
    set layers "[setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
    set top [setting PDN_TOP_LAYER]
    list [expr {$layers eq "met1-met4" && $top eq "met5"}] "signals $layers, supply top $top"
}
check signal_pin_layers {
    set wrong {}
    foreach bterm $signal_pins {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {met1 met2 met3 met4}} {
                    lappend wrong "[$bterm getName] $layer"
                }
            }
        }
    }
    list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "all on met1 to met4"}]
}
check met5_supply_only {
    set supply_met5 0
    set wrong {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                if {$supply} {incr supply_met5} else {lappend wrong [$net getName]}
            }
        }
        set wire [$net getWire]
        if {!$supply && $wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set layer [[[$decoder getTechVia] getTopLayer] getName]
                } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                    set layer [[[$decoder getVia] getTopLayer] getName]
                } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set layer [[$decoder getLayer] getName]
                } else {
                    continue
                }
                if {$layer eq "met5"} {
                    lappend wrong [$net getName]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} {
                    lappend wrong "[$bterm getName] pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    list [expr {$supply_met5 && ![llength [lsort -unique $wrong]]}] \
        [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 4] ", "] : "$supply_met5 met5 shapes, all supply; supply pins on met5"}]
}

puts [expr {$failures ? "checks failed: $failures" : "all checks passed"}]
exit [expr {$failures ? 1 : 0}]

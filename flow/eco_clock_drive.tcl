# slew on the two long clock drives that the tree stage routes round the
# macro rows. Both steps run after the round's timing repair, just before
# legalization, since their new nets have only placement estimates in this
# session, which draw a route round a macro straight across it; the next
# round times them on their extracted parasitics and tunes the tree again.

# The clk_core spine runs from the tree mux at the south edge round the east
# end of a macro of the upper row to the root drivers above that row, about
# 1.8 mm on met3 and met4 and 0.31 pF, half of it coupling (run 8). One
# clkbuf_16 drives it at 0.51 ns at ss and the root drivers see 0.55 ns. A
# clkbuf_16 half-way along would take every sink below the spine about
# 0.19 ns later at ss (pi models of the halves on run 8's database), past the
# 3.5 ns insertion limit and the clk_cfg balance. Two clkinv_16 drive the
# halves instead, the first beside the spine buffer, the second half-way
# along the route; an inverter is one stage where a buffer is two. The
# spine buffer becomes a clkbuf_8 that drives only the first inverter, which
# puts back the delay the pair saves: on the same models the root drivers'
# inputs come to 0.18 ns and their outputs within 2 ps of the single drive,
# and the macro branches, which the mux drives beside the spine, within
# 20 ps.
proc split_spine {round violators} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clock_core_spine_* [$inst getName]] || [string match clock_core_spine_*_* [$inst getName]]
            || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set pins [lmap iterm [$net getITerms] {
            expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
        }]
        set slow [lmap violator $violators {
            if {[lindex $violator 0] ni $pins} continue
            lindex $violator 0
        }]
        if {![llength $slow]} {
            continue
        }
        lassign [location [$inst findITerm X]] dx dy
        set result [guide_distances [$net getGuides] $dx $dy]
        if {![llength $result]} {
            error "spine: no guide at the driver of [$net getName]"
        }
        lassign $result boxes distance
        set farthest 0.0
        foreach value $distance {
            if {$value ne "Inf"} {
                set farthest [expr {max($farthest, $value)}]
            }
        }
        set half [expr {$farthest / 2}]
        set point [guide_point_at $boxes $distance $half]
        lassign $point px py

        set db [ord::get_db]
        set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_8]
        set head [odb::dbInst_create $block $inverter clock_core_spine_head_$round]
        set mid [odb::dbInst_create $block $inverter clock_core_spine_mid_$round]
        $head setLocation [expr {round($dx)}] [expr {round($dy)}]
        $mid setLocation [expr {round($px)}] [expr {round($py)}]
        foreach cell [list $head $mid] {
            $cell setPlacementStatus PLACED
        }
        set first [odb::dbNet_create $block clock_core_spine_${round}_a]
        set second [odb::dbNet_create $block clock_core_spine_head_${round}_clk]
        foreach new [list $first $second] {
            $new setSigType CLOCK
        }
        [$inst findITerm X] disconnect
        [$inst findITerm X] connect $first
        [$head findITerm A] connect $first
        [$head findITerm Y] connect $second
        [$mid findITerm A] connect $second
        [$mid findITerm Y] connect $net
        lappend ::clock_drive_nets [$first getName] [$second getName] [$net getName]
        incr count
        puts [format "spine: %s routed %.0f um (%s over the slew limit), clkinv_16 pair at (%.0f, %.0f) and (%.0f, %.0f)" \
            [$net getName] [um $farthest] [join $slow {, }] [um $dx] [um $dy] [um $px] [um $py]]
    }
    puts "spine splits: $count"
}

# The clk_scan branch to the clk_cfg tree mux was built as a signal net, so
# global routing kept it off the clock layers: 737 um of met1 and 607 um of
# met2 from its clkbuf_16 to the mux, 2.3 kohm, and 0.53 ns at the mux at ss
# (run 8). As a clock net it is routed on met3 and met4. That alone takes
# the clk_cfg registers about 0.18 ns earlier at ss and 0.12 ns at ff in the
# shift mode, where the tree already arrives 0.43 ns before the clk_scan
# mean at ss and the shift-mode output hold of cfg_arready has 18 ps at ff.
# A clkdlybuf4s18_1 ahead of the mux input puts the delay back: on pi models
# the clk_cfg registers come about 0.18 ns later at ss, towards the mean,
# and within 10 ps at ff.
proc scan_branch_on_clock_layers {round violators} {
    set block [ord::get_db_block]
    set mux [$block findInst u_clock_mux_cfg.u_cell]
    if {$mux eq "NULL"} {
        error "no clk_cfg tree mux"
    }
    set input [$mux findITerm A1]
    set net [$input getNet]
    set name "[$mux getName]/A1"
    if {$name ni [lmap violator $violators {lindex $violator 0}]} {
        puts "clk_scan branch: $name within the slew limit"
        return
    }
    if {[$net getSigType] ne "SIGNAL"} {
        error "clk_scan branch [$net getName] is already a [$net getSigType] net"
    }
    lassign [location $input] x y
    set delay_name clock_scan_cfg_delay_$round
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s18_1 -load_pins [get_pins $name] \
        -location [list [um $x] [um $y]] -buffer_name $delay_name -net_name ${delay_name}_clk
    set moved [$input getNet]
    if {$moved eq "NULL" || [$moved getName] eq [$net getName]} {
        error "no delay net ahead of $name"
    }
    $net setSigType CLOCK
    $moved setSigType CLOCK
    lappend ::clock_drive_nets [$net getName] [$moved getName]
    puts "clk_scan branch: [$net getName] set as a clock net, [[[net_driver $moved] getInst] getName] ahead of $name"
}

# The incremental global route keeps neither the clock layer range nor a
# region's capacity on a net: the spine's second half came out on met1 and
# met2, 1.45 kohm where the first half on met3 and met4 had 0.27 kohm, and
# took every clk_core sink about 0.12 ns later (run 9, first attempt at its
# fifth round). The guides of the new clock drives are moved up two layers,
# met1 to met3 and met2 to met4, which keeps each guide's direction and each
# pair of touching guides on neighbouring layers; each pin's gcell (a guide
# on li1 or one marked as meeting a pin) keeps its stack from li1 to met3,
# so that detailed routing reaches the pins. Without the stack at a pin
# that the global route met on met1, the router stopped with DRT-0218.
set ::clock_drive_nets {}
proc clock_drive_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set up [dict create met1 met3 met2 met4 met3 met3 met4 met4]
    set moved 0
    foreach name $::clock_drive_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "clock drive $name is not in the design"
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            error "clock drive $name has no global route"
        }
        set records {}
        set pins {}
        foreach guide $guides {
            set layer [[$guide getLayer] getName]
            set via [[$guide getViaLayer] getName]
            set box [$guide getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend records [list $layer $via $rect [$guide isConnectedToTerm] [$guide isCongested]]
            if {$layer eq "li1" || [$guide isConnectedToTerm]} {
                lappend pins $rect
            }
        }
        foreach guide $guides {
            odb::dbGuide_destroy $guide
        }
        set made {}
        foreach record $records {
            lassign $record layer via rect term congested
            if {$layer eq "li1"} {
                lappend made $record
                continue
            }
            # a guide that meets a pin stays as well
            if {$term} {
                lappend made $record
            }
            if {![dict exists $up $layer] || ![dict exists $up $via]} {
                error "clock drive $name has a guide on $layer to $via"
            }
            set layer [dict get $up $layer]
            set via [dict get $up $via]
            if {[[$tech findLayer $via] getRoutingLevel] < [[$tech findLayer $layer] getRoutingLevel]} {
                lassign [list $via $layer] layer via
            }
            lappend made [list $layer $via $rect 0 $congested]
        }
        foreach rect [lsort -unique $pins] {
            lappend made [list met1 met2 $rect 0 0] [list met2 met3 $rect 0 0]
        }
        foreach record [lsort -unique $made] {
            lassign $record layer via rect term congested
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect {*}$rect] $congested]
            if {$term} {
                $guide setIsConnectedToTerm 1
            }
        }
        incr moved
        puts "clock drive guides: $name on met3 and met4, [llength [lsort -unique $made]] guides"
    }
    puts "clock drives moved up: $moved"
}

# procedures shared by the sessions of the post-route stage

source [file join [file dirname [info script]] common.tcl]

proc eco_setup {stage_odb} {
    read_libraries
    read_db $stage_odb
    set_dont_use $::env(DONT_USE_CELLS)
    set ::clock_tree_built 1
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_thread_count $::env(THREADS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# extraction as at sign-off, one session for each corner
# extract_parasitics rewrites the wires it reads and drops the router's
# patches, so it runs on a written copy and never on the database in hand.
set parasitics [file join [file dirname $::env(DB_DIR)] parasitics]
file mkdir $parasitics
set extraction {
    if {[catch {
        read_db @odb
        foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file @rules
        write_spef @spef
    } error]} {
        puts $error
        exit 1
    }
    exit
}

proc read_extracted {odb name} {
    set sessions {}
    foreach {corner rc} {slow max fast min} {
        set spef $::parasitics/${name}_$corner.spef
        set log $::parasitics/${name}_$corner.log
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        set session [open "|openroad -no_init -no_splash -threads 1 >& $log" w]
        puts $session [string map [list @odb $odb @rules $rules @spef $spef] $::extraction]
        lappend sessions $session $log
    }
    foreach {session log} $sessions {
        if {[catch {close $session}]} {
            error "extraction failed, see $log"
        }
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::parasitics/${name}_$corner.spef
    }

    # the port budgets follow the extracted clock arrival
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set ::scan_en_free 1
}

# pins and places of every net, to find the wires the repair invalidates
proc net_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $ends]
}

# runs a command with every cell locked that was placed with the same master
# at the start, except those named in free, so that only new, resized and
# freed cells move
proc with_unchanged_locked {start_masters command {free {}}} {
    set freed [dict create]
    foreach name $free {
        dict set freed $name 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_masters $name]
            && [dict get $start_masters $name] eq [[$inst getMaster] getName] && ![dict exists $freed $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    catch {uplevel 1 $command} result options
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return -options $options $result
}

proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# violators and worst slacks on the parasitics in hand
proc violations {} {
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    # in seconds
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "left: %d slew and %d capacitance violators, worst setup %.3f ns, worst hold %.3f ns" \
        $slew $capacitance $setup $hold]
    return [expr {$slew + $capacitance + ($setup < 0) + ($hold < 0)}]
}

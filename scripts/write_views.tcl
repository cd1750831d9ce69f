source [file join [file dirname [info script]] .. flow common.tcl]

set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out_dir

proc corner_label {corner} {
    set cell_lib [lindex $::env([string toupper $corner]_LIB_FILES) 0]
    if {![regexp {__([^/]+)\.lib$} $cell_lib -> label]} {
        error "no corner name in $cell_lib"
    }
    return $label
}

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# the core clock mux drives hundreds of sinks before clock tree synthesis
# and only the root buffer after it
proc has_clock_tree {} {
    set mux [[ord::get_db_block] findInst u_clock_mux_core.u_cell]
    if {$mux eq "NULL"} {
        error "no core clock mux"
    }
    return [expr {[llength [[[$mux findITerm X] getNet] getITerms]] <= 16}]
}

proc read_constraints {file} {
    set ::clock_tree_built [has_clock_tree]
    puts "clock tree: [expr {$::clock_tree_built ? {built, propagated clocks} : {none, ideal clocks}}]"
    read_sdc $file
}

proc read_parasitics {label} {
    if {[is_routed]} {
        read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$label.spef
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        puts "no routing: placement parasitics"
    }
}

switch $view {
    abstract {
        read_db $::env(HANDOFF_DB)
        set block [ord::get_db_block]

        # signals stop at met4 and met5 holds nothing but the supply straps,
        # so the obstruction that the tool puts over met5 is dropped to let
        # the chip grid join the straps inside the outline
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"
                            && [$net getSigType] ni {POWER GROUND}} {
                        error "met5 shape on [$net getName]"
                    }
                }
            }
        }
        set raw $out_dir/$design.raw.lef
        write_abstract_lef -bloat_occupied_layers $raw

        set die [$block getDieArea]
        set outline "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
        set input [open $raw]
        set text [read $input]
        close $input
        if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
            error "no obstruction section in $raw"
        }
        set layers [regexp -all -inline {LAYER (\S+) ;} $obstructions]
        set kept {}
        foreach {match layer} $layers {
            if {$layer eq "met5"} continue
            append kept "    LAYER $layer ;\n     RECT  $outline ;\n"
        }
        foreach layer {met1 met2 met3 met4} {
            if {[lsearch -exact $layers $layer] < 0} {
                error "$layer is not obstructed in $raw"
            }
        }
        regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[string trimright $kept]\n  END\n" text

        set pins [regexp -all {\n  PIN } $text]
        set ports [llength [$block getBTerms]]
        if {$pins != $ports} {
            error "$pins pins in the abstract, $ports ports in the database"
        }
        set output [open $out_dir/$design.lef w]
        puts -nonewline $output $text
        close $output
        file delete $raw
        puts "abstract: $pins pins, obstructed [lmap {match layer} $layers {if {$layer eq {met5}} continue; set layer}]"
    }

    netlist {
        read_db $::env(HANDOFF_DB)

        # cells without signal pins (taps, fill, decaps) stay out of the
        # timing netlist
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals [lmap mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set mterm
                }]
                if {![llength $signals]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out_dir/$design.v
        write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
    }

    sdc {
        # one mode at one corner, with the port budgets counted from the clock
        # arrival at each reference pin that this corner's extracted layout gives
        set mode $::env(HANDOFF_MODE)
        set corner $::env(HANDOFF_CORNER)
        set label [corner_label $corner]
        set source $::env([dict get {func SDC_FILE shift SHIFT_SDC_FILE} $mode])
        set ::env(CORNERS) $corner
        read_libraries
        read_db $::env(HANDOFF_DB)
        read_constraints $source
        if {!$::clock_tree_built} {
            error "$::env(HANDOFF_DB) has no clock tree, so no clock has a reference pin"
        }
        source [file join [file dirname [info script]] standalone_sdc.tcl]

        # the source constraints pick their reference pins while they are
        # read, before the parasitics, so at_mean_arrival is asked again now
        # to get the same pins as any session that reads them that way
        set references {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set words [at_mean_arrival $name]
            set index [lsearch -exact $words -reference_pin]
            if {$index < 0} {
                error "at_mean_arrival gave no reference pin for $name: $words"
            }
            dict set references $name [lindex $words $index+1]
        }

        # read after the constraints, whose loads would otherwise be timed
        # without the parasitics
        read_parasitics $label
        set arrivals {}
        dict for {name pin} $references {
            set late [reference_arrival $pin $name max]
            set early [reference_arrival $pin $name min]
            dict set arrivals $name [list [get_full_name $pin] $late $early]
            puts [format "%s at %s: reference pin %s, late %.4f ns, early %.4f ns" $name $label \
                [get_full_name $pin] $late $early]
        }

        set title [dict get {func "functional mode" shift "scan mode"} $mode]
        write_standalone_sdc $source $out_dir/${design}_${mode}_$label.sdc $arrivals $label \
            "$design constraints, $title, $label"
    }

    liberty {
        # one corner per session, as a model written with several corners
        # loaded takes the slow delays whichever corner it is named for
        set corner $::env(HANDOFF_CORNER)
        set label [corner_label $corner]
        set ::env(CORNERS) $corner
        read_libraries
        read_db $::env(HANDOFF_DB)
        source [file join [file dirname [info script]] standalone_sdc.tcl]
        read_model_constraints $out_dir/${design}_func_$label.sdc $out_dir/${design}_func_${label}_model.sdc
        read_parasitics $label
        set model $out_dir/${design}_$label.lib
        write_timing_model -library_name ${design}_$label -cell_name $design $model

        set channel [open $model]
        set text [read $channel]
        close $channel
        if {![regsub {comment\s*:\s*"";} $text \
                "comment : \"generated by scripts/write_views.tcl (make handoff-lib) from the routed database\";" text]} {
            error "no comment attribute in $model"
        }
        set channel [open $model w]
        puts -nonewline $channel $text
        close $channel
    }

    spef {
        read_db $::env(HANDOFF_DB)
        if {![is_routed]} {
            error "$::env(HANDOFF_DB) has no routing"
        }

        # one corner a session, extracted as the sign-off command extracts
        # it: the kit's OpenRCX rules of that corner (max for the slow, min
        # for the fast) and the kit's cut resistances. The platform's single
        # nominal rule set gave every corner the same figures; on run 5's
        # routed database it read the core clock mean 0.11 ns earlier and the
        # skew 0.08 ns smaller than the slow rules (3.000 against 3.110 ns,
        # 0.669 against 0.751 ns, in the project's clock check).
        set corner $::env(HANDOFF_CORNER)
        set rc [dict get {slow max fast min} $corner]
        foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        write_spef $out_dir/${design}_[corner_label $corner].spef
    }

    default {
        error "unknown view $view"
    }
}

proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_stage {stage} {
    read_libraries
    read_db $::env(DB_DIR)/$stage.odb
    set_dont_use $::env(DONT_USE_CELLS)
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
            lappend found $inst
        }
    }
    return $found
}

proc find_sram {pattern} {
    set found {}
    foreach inst [sram_instances] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_figure {file name value} {
    puts [format "%-28s %s" $name $value]
    puts $file "$name $value"
}

# setup at ss, hold at ff and the summary of a stage
proc report_stage_timing {stage} {
    set reports $::env(REPORT_DIR)
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin net} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin net} -digits 3 > $reports/${stage}_hold.rpt
    set summary $reports/${stage}_summary.rpt
    tee -file $summary {report_tns -digits 3}
    tee -append -file $summary {report_wns -digits 3}
    tee -append -file $summary {report_worst_slack -max -digits 3}
    tee -append -file $summary {report_worst_slack -min -digits 3}
    tee -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -append -file $summary {report_design_area}
}

# one corner loaded, without the OCV derates, as the clock checks time it:
# libraries, database, functional constraints with the tree built, and the
# extracted parasitics when a SPEF is given, else the placement estimate.
# Returns a description of the parasitics.
proc open_clock_session {corner db spef} {
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_db $db
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    source $::env(PLATFORM_DIR)/setRC.tcl
    # the global route's parasitics, from the guides in the database
    if {$spef eq "global_routing"} {
        estimate_parasitics -global_routing
        return "global-route estimate"
    }
    if {$spef ne ""} {
        read_spef $spef
        return "extracted ($spef)"
    }
    estimate_parasitics -placement
    return "placement estimate"
}

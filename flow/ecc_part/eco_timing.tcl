# ecc_part ECO helpers

# Return hold at each corner with the test controls free, so that shift paths count too
proc hold_figures {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set figures {}
    foreach corner {slow fast} {
        dict set figures hold_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return $figures
}

# Return the endpoints that miss setup
proc setup_misses {} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_full_name [$path_end pin]]
    }
    return [lsort -unique $pins]
}

# Return the signal nets that have no wires
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

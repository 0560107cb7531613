# ecc_part ECO timing figures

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

# Partition abstract

# Run once per corner (ABSTRACT_CORNER = slow, typical or fast). With
# several corners loaded, every view gets the slow clock-to-output, which
# hides hold misses at the top.
source [file join [file dirname [info script]] lib common.tcl]
set design_step "$design abstract:"

set corner $::env(ABSTRACT_CORNER)
set tag [dict get $kit_corners $corner]
set source_db $build_dir/place.odb
if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set source_db [file normalize $::env(ABSTRACT_SOURCE)]
}
set view_dir $build_dir/views
file mkdir $view_dir
set sdc_file $flow_root/constraints/$design/func.sdc

# Read the placed partition at one corner
# The macros ship a typical view only, which serves every corner.
# The partition's ECO may place SLVT cells, so their views are read too.
read_db $source_db
foreach lib [concat [kit_liberty $corner [concat $kit_vts SLVT]] [kit_macro_liberty]] {
    read_liberty $lib
}
step "read $source_db at the $corner corner"

# Write the constraints for the model
# The driving cell would be counted into every arc, the top applies its own
# design-wide derate to the model, and case analysis would drop the arcs of
# the other modes, so those three are left out.
set in [open $sdc_file]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set model_sdc $view_dir/${design}_model.sdc
set out [open $model_sdc w]
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]
        || [regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$} $line]} {
        incr dropped
        continue
    }
    if {[regexp {^\s*(source|read_sdc)\s+(.+)$} $line -> command path] && ![string match /opt/signoff/* $path]} {
        fail "$sdc_file reads $path, which the filter cannot see into"
    }
    puts $out $line
}
close $out
if {$dropped == 0} {
    fail "no driving cell, case analysis or derate found in $sdc_file"
}

# Read the extracted wires of a routed source around the constraints, or
# estimate those of a placed one
# The routed partition has its tree, so its clock is propagated and the
# arcs carry the insertion delay that the top balances against. The
# budgets measure the tree from the first read, and the second read times
# the loads that the constraints set.
# A database from the clock stage on has its tree, so its clock is
# propagated as well, with estimated wires.
set stage [file rootname [file tail $source_db]]
set routed [expr {$stage eq "final"}]
if {$stage in {clock groute route eco final}} {
    set ::clock_tree_built 1
}
if {$routed} {
    set spef_file [file dirname $source_db]/${design}_$tag.spef
    if {![file exists $spef_file]} {
        fail "no $spef_file for the routed $source_db"
    }
    read_spef $spef_file
}
read_sdc $model_sdc
step "read $sdc_file without $dropped lines"
if {$routed} {
    read_spef $spef_file
    step "read [file tail $spef_file] with the clock propagated"
} else {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
}

# Write the timing model
# Synthesis keeps the partition's bus ports, so the model's pins come in
# bus groups that match the RTL's ports at the top.
set lib_file $view_dir/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $lib_file
set in [open $lib_file]
set buses [regexp -all {\n\s*bus\s*\(} [read $in]]
close $in
if {$buses == 0} {
    fail "$lib_file has no bus group, so the top cannot connect its bus ports"
}
step "wrote $lib_file with $buses buses"

# Write the layout abstract once, from the slow session
if {$corner eq "slow"} {
    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    step "wrote $lef_file"
}

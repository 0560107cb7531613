# Darwen-ECC timing ECO round

source [file join [file dirname [info script]] corners.tcl]
set design_step "$design eco:"

# Read the routed top with the sign-off parasitics
# ECO_SPEF_DIR holds one SPEF per corner, named after the kit's corner (SS.spef, FF.spef).
set spef_dir [file normalize $::env(ECO_SPEF_DIR)]
set block [open_stage $build_dir/route.odb]
remove_fillers
set_wire_parasitics
read_mode func 1

# Estimate from placement first, then read the extracted wires over it
# The repair estimates each net that it changes from the placement. The
# fill goes first, since a change after the estimate stops the repair
# (EST-0104).
estimate_parasitics -placement
foreach corner $timing_corners {
    set spef $spef_dir/[dict get $kit_corners $corner].spef
    if {![file exists $spef]} {
        fail "no $corner parasitics at $spef"
    }
    read_spef -corner $corner $spef
}
set before [corner_slacks]
step "before: SS WNS [dict get $before slow wns] ps, TNS [dict get $before slow tns] ps, hold SS [dict get $before slow hold] ps, FF [dict get $before fast hold] ps"

# Record every cell's master and the pins of every net
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set old_masters {}
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
proc net_guides {net} {
    return [lsort [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
}
set old_pins {}
set old_guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set old_pins [$net getName] [net_pins $net]
        dict set old_guides [$net getName] [net_guides $net]
    }
}

# Repair against the extracted wires
# The global router must be set up first, since every change calls back
# into it and crashes it otherwise (signal 11 in addDirtyNet). Its
# incremental mode holds no routes for a database read from disk, so the
# repair neither rebuffers, which stopped on RSZ-0074 building trees from
# those routes, nor removes buffers, which crashed in Resizer::stitchTrees.
# The test controls stay free, as in the clock stage.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 10
step "[adopt_fence_cells $block] new cells inside the west fence joined it"

# Find the new and resized cells and every net whose pins changed
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        dict set changed_cells $name 1
    }
}
set changed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] == 0} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        lappend changed_nets $net
    }
}
step "[dict size $changed_cells] new or resized cells, [llength $changed_nets] nets to route again"

# Rip up the changed nets
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Legalize with the unchanged cells held
# Only new and resized cells may move, so that the routed wires of the
# rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {20 180}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Rip up the nets that the global router gave new guides
# A net that the repair touched and then restored keeps its pins, but the
# router routes it again, and the detailed route joined the new guides to
# the old wire and left pieces unreached (DRT-0206).
set ripped [llength $changed_nets]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $old_guides $name] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[dict get $old_guides $name] ne [net_guides $net]} {
        odb::dbWire_destroy [$net getWire]
        lappend changed_nets $net
    }
}
step "[expr {[llength $changed_nets] - $ripped}] more nets with new guides ripped up"

# Fill the rows again
# The fill goes in ahead of the detailed route, as in the routing stage.
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $kit_vts {
        lappend fillers [kit_cell $cell $vt]
    }
}
filler_placement $fillers

# Route the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set drc_count [count_markers $report_dir/eco_drc.rpt]

# Connect and check the supplies
global_connect
check_supply_pins $block
check_placement

# Check the fuse keep-out
write_def $build_dir/eco.def
set intruders [keepout_intruders $block $build_dir/eco.def]
if {[llength $intruders]} {
    fail "[llength $intruders] objects enter the fuse keep-out, for example:\n[join [lrange $intruders 0 9] \n]"
}
step "router left $drc_count markers, nothing enters the fuse keep-out"

write_figures $build_dir/eco.txt [dict create changed_cells [dict size $changed_cells] rerouted_nets [llength $changed_nets] \
    router_markers $drc_count before_wns_ps [dict get $before slow wns] before_hold_fast_ps [dict get $before fast hold]]
save_stage eco

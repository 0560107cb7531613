# ecc_part threshold swaps after the ECO route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]

set swap_script [file normalize [info script]]
set reports $build_dir/reports
file mkdir $reports
set swap_vt SLVT
set swap_list $build_dir/eco_swaps.txt

# Apply the chosen swaps to the rerouted round and stop
# The swaps are chosen in a session with the global router's callback,
# which removes the wires of every net on a swapped cell (186 nets in run
# E6). This session has no router, so odb keeps the wires.
if {[info exists ::env(ECO_SWAP_APPLY)]} {
    step "applying the swaps to eco_routed.odb"
    read_db $build_dir/eco_routed.odb
    read_lef -library [kit_cell_lefs $swap_vt]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set in [open $swap_list]
    set applied 0
    foreach line [split [string trim [read $in]] \n] {
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            fail "cannot swap $name to $master_name"
        }
        $inst swapMaster $master
        incr applied
    }
    close $in

    # Check that every signal net still has its wires
    set unrouted [unrouted_nets $block]
    if {[llength $unrouted]} {
        fail "[llength $unrouted] nets lost their wires in the swaps, for example [lrange $unrouted 0 4]"
    }
    step "swapped $applied cells with every wire kept"
    save_stage eco
    exit 0
}

# Open the rerouted round with SLVT cells available
# The flow builds in LVT and RVT only. A swap to the SLVT twin keeps every
# pin and wire in place, so the extracted wires of eco_routed.odb stay
# valid and nothing is rerouted.
open_stage eco_routed {slow fast}
read_lef -library [kit_cell_lefs $swap_vt]
foreach corner {slow fast} {
    foreach lib [kit_liberty $corner $swap_vt] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1

# Read the extracted wires around the constraints
# The constraints measure the mean clock arrival for the port budgets when
# they are read, so the wires come first. Read after the constraints only,
# the tree was measured without them and the input ports had 21 ps more
# than in the final stage (run E6).
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_routed.spef
}
read_constraints func
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_routed.spef
}
set_dont_use [get_lib_cells $kit_dont_use]
set block [ord::get_db_block]

# Time the rerouted round
set routed [dict merge [slack_figures] [hold_figures]]
set routed_misses [setup_misses]
step "after the ECO route: $routed, [llength $routed_misses] endpoints miss setup"
set in [open $build_dir/eco_misses_before.txt]
set misses_before [split [string trim [read $in]] \n]
close $in

# Swap the cells of setup misses to their faster twins
# Routing about 1,400 nets again moves slack by a few ps, which took an
# endpoint that met timing before the round to -0.2 ps in run E5, where
# only LVT was left to swap to.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The global router must take the swaps in incremental mode, or its
# callback crashes (signal 11 in addDirtyNet). Nothing is rerouted.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_last_gasp
set swapped 0
set slvt 0
set cells 0
set out [open $swap_list w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
        puts $out [list [$inst getName] $master]
        incr swapped
    }
    if {[$inst isCore] && ![string match {*TAPCELL*} $master] && ![string match {*FILLER*} $master] && ![string match {*DECAP*} $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
close $out
set after [dict merge [slack_figures] [hold_figures]]
set misses_after [setup_misses]
set new_misses {}
foreach pin $misses_after {
    if {$pin ni $misses_before} {
        lappend new_misses $pin
    }
}
step "after $swapped swaps: $after, [llength $misses_after] endpoints miss setup, $slvt of $cells cells are SLVT"
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.txt

# Write the figures before and after
set figures $after
foreach {key value} $routed {
    dict set figures routed_$key $value
}
foreach {key value} [read_figures $build_dir/eco_routed.figures] {
    if {[regexp {^(before_|eco_|drc_)} $key]} {
        dict set figures $key $value
    }
}
dict set figures setup_misses_before [llength $misses_before]
dict set figures routed_setup_misses [llength $routed_misses]
dict set figures setup_misses [llength $misses_after]
dict set figures new_setup_misses [llength $new_misses]
dict set figures vt_swapped_cells $swapped
dict set figures slvt_cells $slvt
write_figures $build_dir/eco.figures $figures

# Stop on hold misses and on endpoints that the round pushed below zero
foreach corner {slow fast} {
    if {[dict get $after hold_${corner}_ps] < 0} {
        fail "hold at $corner is [dict get $after hold_${corner}_ps] ps after the swaps"
    }
}
if {[llength $new_misses]} {
    fail "[llength $new_misses] endpoints miss setup after the ECO and did not before, for example [lrange $new_misses 0 4]"
}

# Save the swaps on the rerouted round in a session of its own
if {[catch {exec env ECO_SWAP_APPLY=1 openroad -no_init -threads [thread_count] -exit $swap_script >@ stdout 2>@ stderr} message]} {
    fail "applying the swaps stopped: $message"
}

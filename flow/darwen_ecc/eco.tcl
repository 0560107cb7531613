# Darwen-ECC ECO round

source [file join [file dirname [info script]] corners.tcl]
set design_step "$design eco:"
set eco_script [file normalize [info script]]

# Extract one saved stage and stop
# This part runs in a session of its own, because extraction rewrites the
# wire of every net in the database. The partition's run E1 routed a
# database that it had extracted and found broken nets all over the die.
if {[info exists ::env(ECO_EXTRACT)]} {
    set stage $::env(ECO_EXTRACT)
    open_stage $build_dir/$stage.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    file delete $build_dir/$stage.spef
    write_spef $build_dir/$stage.spef
    if {![file exists $build_dir/$stage.spef]} {
        fail "extraction of $stage.odb wrote no SPEF"
    }
    step "wrote $stage.spef"
    exit 0
}

# Extract a saved stage in a second session
proc extract_stage {stage} {
    step "extracting $stage.odb in a second session"
    if {[catch {exec env ECO_EXTRACT=$stage openroad -no_init -threads [thread_count] -exit $::eco_script >@ stdout 2>@ stderr} message]} {
        fail "extraction of $stage.odb stopped: $message"
    }
    return $::build_dir/$stage.spef
}

# Read one SPEF at both corners
# One read annotates only the first corner, so each corner reads it.
proc read_extracted {spef} {
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
}

# Return the clk arrival at a pin in ps, midway between early and late
proc clock_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk]} {
        fail "no clk arrival at $pin_name"
    }
    set arrival {}
    dict for {corner time} [dict get $times clk] {
        dict set arrival $corner [expr {1e12 * $time}]
    }
    return $arrival
}

# Return each partition's clock pin and its driver, west to east
proc partition_clocks {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        lappend found [list [lindex [$inst getLocation] 0] [$inst getName]/clk $driver]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lrange $entry 1 2}]
}

# Return the FF hold slack of each DFI read-valid input at its partition pin
proc read_valid_holds {} {
    set holds {}
    foreach port [get_ports dfi*_rddata_valid] {
        set path [lindex [find_timing_paths -from $port -path_delay min -scenes fast] 0]
        dict set holds [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]
    }
    return $holds
}

# Return the figures that the round works on
proc round_figures {clocks} {
    set figures {}
    dict for {corner slacks} [corner_slacks] {
        dict for {kind value} $slacks {
            dict set figures ${corner}_${kind}_ps $value
        }
    }
    dict set figures slew_misses [sta::max_slew_violation_count]
    lassign [::clock_arrival::measure clk] name latencies means
    dict for {corner time} $means {
        dict set figures register_mean_clock_${corner}_ps [format %.1f [expr {1e12 * $time}]]
    }
    dict for {pin slack} [read_valid_holds] {
        dict set figures [lindex [split $pin /] 0]_rddata_valid_hold_fast_ps [format %.1f $slack]
    }
    foreach clock $clocks {
        set pin [lindex $clock 0]
        dict for {corner time} [clock_arrival $pin] {
            dict set figures [lindex [split $pin /] 0]_clock_${corner}_ps [format %.1f $time]
        }
    }
    return $figures
}

# Return the spread of the partition clock pins at one corner
proc clock_spread {figures clocks corner} {
    set times [lmap clock $clocks {dict get $figures [lindex [split [lindex $clock 0] /] 0]_clock_${corner}_ps}]
    return [list $times [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
}

# Print the partition clock pins at both corners
proc report_arrivals {label figures clocks} {
    foreach corner $::timing_corners {
        lassign [clock_spread $figures $clocks $corner] times spread
        step "$label: partition clock pins at $corner [join $times {, }] ps, spread $spread ps"
    }
}

# Return a net's global route guides
proc net_guides {net} {
    return [lsort [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
}

# Return the signal nets that have no wires
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Stop on figures that miss the round's aims
# The partition clock pins must lie within 5 ps of each other at SS, and
# no slew or hold miss may be left.
proc check_round {figures clocks} {
    set spread [lindex [clock_spread $figures $clocks slow] 1]
    if {$spread > 5.0} {
        fail "the partition clock pins still spread over $spread ps at SS"
    }
    if {[dict get $figures slew_misses] > 0} {
        fail "[dict get $figures slew_misses] slew misses are left, see $::report_dir/eco_electrical_after.rpt"
    }
    foreach corner $::timing_corners {
        if {[dict get $figures ${corner}_hold_ps] < 0} {
            fail "hold misses by [dict get $figures ${corner}_hold_ps] ps at $corner, see $::report_dir/eco_hold_after.rpt"
        }
    }
}

# Return a master's name without its flavour
# Every R cell of the kit has an L twin of the same layout.
proc footprint {master_name} {
    return [regsub {_[A-Z]+$} $master_name ""]
}

# Open the routed top on its own extracted wires
# Nets that the round changes take the placement estimate, so the estimate
# goes in first and the extracted wires over it. The fill is removed ahead
# of the estimate, since a change after it stops the repair (EST-0104).
# The constraints take the mean clock arrival of the top's registers for
# the port budgets when they are read, so they follow the wires, and the
# wires are read once more for the loads that the constraints set.
set route_spef [extract_stage route]
set block [open_stage $build_dir/route.odb]
remove_fillers
set_wire_parasitics
estimate_parasitics -placement
read_extracted $route_spef
read_mode func 1
read_extracted $route_spef
set clocks [partition_clocks $block]
if {[llength $clocks] != $partition_count} {
    fail "found [llength $clocks] partition clock pins, expected $partition_count"
}
set dbu [$block getDbUnitsPerMicron]

# Record the routed figures
set before [round_figures $clocks]
report_arrivals routed $before $clocks
step "routed: SS WNS [dict get $before slow_wns_ps] ps, hold FF [dict get $before fast_hold_ps] ps, [dict get $before slew_misses] slew misses"
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $report_dir/eco_hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.rpt

# Note every cell's place and master and every net's guides
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set guides_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set guides_before [$net getName] [net_guides $net]
    }
}

# Open the routing to incremental changes
# The global router follows every change through call-backs, so it must be
# set up before the first one.
global_route -start_incremental

# Find the latest partition clock pin
set latest ""
foreach clock $clocks {
    set arrival [clock_arrival [lindex $clock 0]]
    if {$latest eq "" || [dict get $arrival slow] > [dict get $target slow]} {
        set latest [lindex $clock 0]
        set target $arrival
    }
}

# Put a delay cell ahead of the early pin drivers
# The delay goes behind the leaf and ahead of the pin's own driver, so the
# leaf's root and the top's taps keep their clock, and the partition pin
# keeps the slew of its driver. The driver's RVT twin alone adds about
# 6.5 ps at SS and the smallest delay cell about 16 ps, so only a pin more
# than 11.5 ps early, halfway between, gets a cell. With the threshold at
# 9 ps, T34's pins 9 to 11 ps early took cells and ended 8.7 ps apart. Every cell
# goes in before the first swap below, since a swap leaves its nets marked
# for an update that stops the insertion (EST-0104).
set delay_cells {}
foreach base {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
    foreach vt $kit_vts {
        lappend delay_cells [kit_cell $base $vt]
    }
}
set delays {}
set pin_nets {}
foreach clock $clocks {
    lassign $clock pin driver
    dict set pin_nets $pin {}
    if {[dict get $target slow] - [dict get [clock_arrival $pin] slow] < 11.5} {
        continue
    }
    set driver_name [$driver getName]
    set input_net [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    set delay_name [regsub {^clk_pin_} $driver_name clk_pin_delay_]
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $driver_name/A] \
        -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
        -buffer_name $delay_name -net_name ${delay_name}_out

    # Give the cell and its net plain names and the trunk's rule
    set delay_net [[$driver findITerm A] getNet]
    [[$delay_net getFirstOutput] getInst] rename $delay_name
    $delay_net rename ${delay_name}_out
    $delay_net setSigType CLOCK
    $delay_net setNonDefaultRule [$input_net getNonDefaultRule]
    dict set delays $pin $delay_name
    dict set pin_nets $pin [list [$input_net getName] [$delay_net getName]]
}

# Time every delay cell with either flavour of driver
# The one nearest the latest pin is kept, with the SS error weighted twice
# the FF error. A pin moved past the latest one widens the spread by all of
# its lateness, so lateness counts double. With both errors counted alike,
# T35 moved two pins from about 3 ps early to 3.6 ps late and ended 5.8 ps
# apart, where keeping them would have left 4.5 ps.
proc balance_error {pin target nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets $net]
    }
    set arrival [clock_arrival $pin]
    set slow [expr {[dict get $target slow] - [dict get $arrival slow]}]
    set fast [expr {[dict get $target fast] - [dict get $arrival fast]}]
    set cost [expr {($slow < 0 ? -2.0 * $slow : $slow) + 0.5 * ($fast < 0 ? -2.0 * $fast : $fast)}]
    return [list $cost $slow $fast]
}
foreach clock $clocks {
    lassign $clock pin driver
    if {$pin eq $latest} {
        continue
    }
    set driver_name [$driver getName]
    set twins [lmap vt $kit_vts {format %s_%s [footprint [[$driver getMaster] getName]] [string map {VT ""} $vt]}]
    set best ""
    foreach cell [expr {[dict exists $delays $pin] ? $delay_cells : "none"}] {
        if {$cell ne "none"} {
            replace_cell [dict get $delays $pin] $cell
        }
        foreach twin $twins {
            replace_cell $driver_name $twin
            set error [balance_error $pin $target [dict get $pin_nets $pin]]
            if {$best eq "" || [lindex $error 0] < [lindex $best 0]} {
                set best [list {*}$error $cell $twin]
            }
        }
    }
    lassign $best cost slow fast cell twin
    if {$cell ne "none"} {
        replace_cell [dict get $delays $pin] $cell
    }
    replace_cell $driver_name $twin
    step [format "%s: delay cell %s, driver %s, %.1f ps early at SS and %.1f ps at FF" $pin $cell $twin $slow $fast]
}

# Estimate the whole design again
# Only a full estimate clears the marks that the swaps left. The extracted
# wires go over it, and the nets that the balance changed take the estimate
# once more. Until then the SPEF names drivers that left those nets, and
# each such pin draws a warning (STA-1651).
estimate_parasitics -placement
suppress_message STA 1651
read_extracted $route_spef
unsuppress_message STA 1651
foreach net [concat {*}[dict values $pin_nets]] {
    est::estimate_parasitic_net [get_nets $net]
}
report_arrivals "balanced, estimate" [round_figures $clocks] $clocks

# Keep the trunk out of the repairs
# The trunk is every clk_ buffer that drives a net of its own name with
# _out, as the clock stage builds it, and the delay cells.
set trunk [dict values $delays]
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[string match clk_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$output getNet] getName] eq "[$inst getName]_out"} {
        lappend trunk [$inst getName]
    }
}
set trunk [lsort -unique $trunk]
set trunk_nets [lmap name $trunk {[[[$block findInst $name] findITerm Y] getNet] getName}]
set_dont_touch [get_cells $trunk]
set_dont_touch [get_nets $trunk_nets]
step "[llength $trunk] trunk cells kept out of the repairs"

# Repair slew on the extracted wires
step "repairing [sta::max_slew_violation_count] slew misses"
repair_design -slew_margin 10

# Repair setup, then hold
# The router holds no routes for a database read from disk, so the repair
# neither rebuffers, which stopped on RSZ-0074 building trees from those
# routes, nor removes buffers, which crashed in Resizer::stitchTrees. The
# test controls stay free, as in the clock stage.
step "repairing setup"
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -skip_last_gasp
step "repairing hold"
repair_timing -hold -hold_margin 10

# Delay the DFI read-valid inputs further
# Flat timing of M1's layouts (run FT32) read these inputs 10.0 ps short at
# FF where the top with the partition's abstract read them met by 1.4 ps,
# and the hold repair leaves them alone. Each gets a buffer on the top's
# feed to its partition pin until the top reads 15 ps.
set feed_buffers 0
foreach round {1 2 3} {
    dict for {pin slack} [read_valid_holds] {
        if {$slack >= 15.0} {
            continue
        }
        lassign [[[[[$block findITerm $pin] getNet] getFirstOutput] getInst] getLocation] x y
        set name read_valid_delay_[lindex [split $pin /] 0]_$round
        insert_buffer -buffer_cell [kit_cell BUFx2 RVT] -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_out
        set net [[$block findITerm $pin] getNet]
        [[$net getFirstOutput] getInst] rename $name
        $net rename ${name}_out
        incr feed_buffers
    }
}
step "$feed_buffers buffers on the read-valid feeds"
unset_dont_touch [get_cells $trunk]
unset_dont_touch [get_nets $trunk_nets]
step "[adopt_fence_cells $block] new cells inside the west fence joined it"

# Legalize only the new and resized cells
# Every other cell is locked, so that the routed wires of the rest stay
# valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] x y master
    if {[list $x $y] eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {20 180}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net on a new, moved or resized cell
# A cell swapped for its twin keeps its wires.
set changed {}
set new_cells 0
set resized_cells 0
set twin_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] x y old_master
        if {[list $x $y] eq [$inst getLocation] && [footprint $old_master] eq [footprint $master]} {
            if {$old_master ne $master} {
                incr twin_swaps
            }
            continue
        }
        incr resized_cells
    } else {
        incr new_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
step "$new_cells new cells, $resized_cells resized or moved, $twin_swaps twin swaps, [dict size $changed] nets to route again"

# Remove the wires that are cut on a pin at a gcell line
# The router saves a wire that crossed the edge of one of its windows as
# two paths that meet on the edge. Routing incrementally, it counts a pin
# under such a cut in the window beyond the edge, where the pin may have no
# access point, and stops on DRT-1231, as the partition's run E2 did.
set grid [$block getGCellGrid]
set grid_lines {}
foreach x [$grid getGridX] {
    dict set grid_lines x$x 1
}
foreach y [$grid getGridY] {
    dict set grid_lines y$y 1
}
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set cut_on_pin {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }

    # Collect the path ends that lie on a gcell line
    set cuts {}
    odb::dbWirePathItr_begin $path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
        set points [list [odb::dbWirePath_point_get $path]]
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            lappend points [odb::dbWirePathShape_point_get $path_shape]
        }
        foreach point $points {
            set x [$point getX]
            set y [$point getY]
            if {[dict exists $grid_lines x$x] || [dict exists $grid_lines y$y]} {
                lappend cuts $x $y
            }
        }
    }
    if {![llength $cuts]} {
        continue
    }

    # Keep the net when no cut lies on one of its pins
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
        foreach {x y} $cuts {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                dict set cut_on_pin [$net getName] $net
            }
        }
    }
}
dict for {name net} $cut_on_pin {
    odb::dbWire_destroy [$net getWire]
}
step "[dict size $cut_on_pin] more nets whose wires are cut on a pin"

# Route the changes globally
global_route -end_incremental

# Remove the wires of the nets that got new guides
# A net that the repair changed and then restored keeps its pins, but the
# global router routes it again. In run T20 the detailed route joined the
# new guides to the old wire and left pieces unreached (DRT-0206).
set new_guides 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ![dict exists $guides_before $name]} {
        continue
    }
    if {[net_guides $net] ne [dict get $guides_before $name]} {
        odb::dbWire_destroy [$net getWire]
        incr new_guides
    }
}
step "$new_guides more nets with new guides"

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
# DETAIL_ROUTE_ITERATIONS sets the limit on passes, ten unless given.
set iterations 10
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)]} {
    set iterations $::env(DETAIL_ROUTE_ITERATIONS)
}
file delete $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $iterations -verbose 1
set drc_count [count_markers $report_dir/eco_drc.rpt]
step "detailed route left $drc_count markers"

# Check the route, the supplies and the fuse keep-out
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
    fail "[llength $unrouted] nets have no wires after the route, for example [lrange $unrouted 0 4]"
}
if {$drc_count > 0} {
    fail "the route left $drc_count markers, see $report_dir/eco_drc.rpt"
}
global_connect
check_supply_pins $block
check_placement
write_def $build_dir/eco.def
set intruders [keepout_intruders $block $build_dir/eco.def]
if {[llength $intruders]} {
    fail "[llength $intruders] objects enter the fuse keep-out, for example:\n[join [lrange $intruders 0 9] \n]"
}
step "every net is routed, the supplies are whole and nothing enters the fuse keep-out"

# Time the routed round on its own extracted wires
write_db $build_dir/eco_routed.odb
read_extracted [extract_stage eco_routed]
set after [round_figures $clocks]
report_arrivals "after the round" $after $clocks
step "after the round: SS WNS [dict get $after slow_wns_ps] ps, hold FF [dict get $after fast_hold_ps] ps, [dict get $after slew_misses] slew misses"
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $report_dir/eco_hold_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_after.rpt

# Write the figures before and after
set figures {}
dict for {key value} $before {
    dict set figures before_$key $value
}
set figures [dict merge $figures $after]
dict set figures before_clock_spread_slow_ps [lindex [clock_spread $before $clocks slow] 1]
dict set figures clock_spread_slow_ps [lindex [clock_spread $after $clocks slow] 1]
dict set figures new_cells $new_cells
dict set figures resized_cells $resized_cells
dict set figures twin_swaps $twin_swaps
dict set figures rerouted_nets [expr {[dict size $changed] + [dict size $cut_on_pin] + $new_guides}]
dict set figures read_valid_feed_buffers $feed_buffers
dict set figures router_markers $drc_count
write_figures $build_dir/eco.txt $figures

# Save the round when it met its aims
check_round $after $clocks
save_stage eco
file delete $build_dir/eco_routed.odb

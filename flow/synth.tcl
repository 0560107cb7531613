# Synthesis for any level

yosys -import
source [file join [file dirname [info script]] lib common.tcl]

set design_json $flow_root/designs/$design.json
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json [file join $flow_root $::env(DESIGN_JSON)]
}
set out_dir $build_dir/synth
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    set out_dir $build_dir/$::env(FLOW_VARIANT)/synth
}
file mkdir $out_dir

# Read the source list from the design description
set sources [exec python3 -c {
import json, sys
d = json.load(open(sys.argv[1]))
print(d["top"])
print(" ".join(d["files"]))
print(" ".join(d.get("inc", [])))
print(d["clocks"][0]["period_ns"])
} $design_json]
lassign [split $sources \n] top files includes period_ns
if {$top ne $design} {
    fail "$design_json describes $top, not $design"
}

# Read the cells and macros as black boxes
# The slow corner maps the logic, and the first flavour gives the flops.
set liberty [kit_liberty slow]
set flop_liberty [lsearch -inline -all $liberty *SEQ_[lindex $kit_vts 0]_*]
set macro_liberty [kit_macro_liberty]
foreach lib [concat $liberty $macro_liberty] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
step "reading [llength $files] source files"
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach dir $includes {
    lappend slang_args -I $flow_root/$dir
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend slang_args -G $setting
    }
}
foreach file $files {
    lappend slang_args $flow_root/$file
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top

# Map generic logic, with no adder map and no early ABC pass
step "generic synthesis"
synth -top $top -noabc
opt -purge

# Name each flop after the register it holds, so that reports and
# equivalence checks can follow it
yosys rename -wire {t:$_*DFF*}

# Map flops to the first flavour
set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
step "mapping flops"
dfflibmap -liberty [lindex $flop_liberty 0] {*}$dont_use_args
opt

# Map the logic for delay against the first clock's period
set period_ps [expr {int(round(1000 * $period_ns))}]
set liberty_args {}
foreach lib $liberty {
    lappend liberty_args -liberty $lib
}
set constraint_file $out_dir/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell [kit_cell BUFx2]"
puts $out "set_load 3.9"
close $out
setundef -zero
step "mapping logic at $period_ps ps"
abc -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Split buses into bits, keeping the top's ports as buses
# Split top ports are written as escaped bit names, which the gate-level
# simulations, power and IR analysis cannot link under the RTL's ports.
splitnets -ports A:top %n
splitnets

# Tie constants and buffer feedthroughs
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1] H -locell [kit_cell TIELOx1] L
insbuf -buf [kit_cell BUFx2] A Y
opt_clean -purge

# Stop on anything left unmapped
tee -o $out_dir/check.txt check -mapped -assert
tee -o $out_dir/stat.txt stat -top $top {*}$liberty_args -liberty [lindex $macro_liberty 0] -liberty [lindex $macro_liberty 1]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
step "wrote $out_dir/$design.v"

# Count cells by unit
# The count reads the written netlist back and flattens it, so every cell
# is charged to the instance on the top level that holds it.
design -reset
foreach lib [concat $liberty $macro_liberty] {
    read_liberty -lib $lib
}
read_verilog $out_dir/$design.v
hierarchy -top $top
flatten
set units {}
foreach cell [split [string trim [tee -q -s result.string select -list $top/c:*]] \n] {
    set name [lindex [split $cell /] end]
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\.} $name -> unit]} {
        dict incr units $unit
    } else {
        dict incr units (top)
    }
}
set flops [llength [split [string trim [tee -q -s result.string select -list $top/t:DFF* $top/t:SDF*]] \n]]
set clock_gates [llength [split [string trim [tee -q -s result.string select -list $top/t:ICG*]] \n]]
set slvt [llength [split [string trim [tee -q -s result.string select -list $top/t:*_ASAP7_75t_SL]] \n]]
set total 0
set out [open $out_dir/units.txt w]
foreach unit [lsort [dict keys $units]] {
    puts $out [format "%-24s %8d" $unit [dict get $units $unit]]
    incr total [dict get $units $unit]
}
puts $out [format "%-24s %8d" total $total]
puts $out [format "%-24s %8d" flops $flops]
puts $out [format "%-24s %8d" clock_gates $clock_gates]
puts $out [format "%-24s %8.1f" slvt_percent [expr {100.0 * $slvt / max($total, 1)}]]
close $out
step "cells by unit in $out_dir/units.txt"
puts [exec cat $out_dir/units.txt]

# Top-level synthesis

# The partitions are hardened apart, so ecc_part is kept as a black box and
# only the top's own logic is mapped here.
yosys -import
source [file join [file dirname [info script]] .. lib common.tcl]

set design_json $flow_root/designs/$design.json
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json [file join $flow_root $::env(DESIGN_JSON)]
}
set partition ecc_part
set out_dir $build_dir/synth
file mkdir $out_dir

# Read the source lists of the top and of the partition
proc design_sources {path} {
    return [exec python3 -c {
import json, sys
d = json.load(open(sys.argv[1]))
print(d["top"])
print(" ".join(d["files"]))
print(" ".join(d.get("inc", [])))
} $path]
}
lassign [split [design_sources $design_json] \n] top files includes
if {$top ne $design} {
    fail "$design_json describes $top, not $design"
}
set partition_json $flow_root/designs/$partition.json
if {[info exists ::env(PARTITION_JSON)]} {
    set partition_json [file join $flow_root $::env(PARTITION_JSON)]
}
lassign [split [design_sources $partition_json] \n] partition_top partition_files
if {$partition_top ne $partition} {
    fail "$partition_json describes $partition_top, not $partition"
}

# Read the cells as black boxes
set liberty [kit_liberty slow]
set flop_liberty [lsearch -inline -all $liberty *SEQ_[lindex $kit_vts 0]_*]
foreach lib [concat $liberty [kit_macro_liberty]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the partition and keep only its ports
step "reading $partition from [llength $partition_files] files"
set slang_args [list --top $partition --ignore-assertions]
foreach file $partition_files {
    lappend slang_args $flow_root/$file
}
read_slang {*}$slang_args
blackbox $partition

# Elaborate the top without the partition's own source
# The top is flattened here, so cell names keep the instance path.
set top_files {}
foreach file $files {
    set in [open $flow_root/$file]
    set text [read $in]
    close $in
    if {![regexp -line "^\\s*module\\s+$partition\\M" $text]} {
        lappend top_files $file
    }
}
step "reading [llength $top_files] top-level files"
set slang_args [list --top $top --ignore-assertions]
foreach dir $includes {
    lappend slang_args -I $flow_root/$dir
}
foreach file $top_files {
    lappend slang_args $flow_root/$file
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top
set instances [llength [split [string trim [tee -q -s result.string select -list $top/t:$partition]] \n]]
if {$instances != 8} {
    fail "expected 8 instances of $partition, found $instances"
}

# Keep the reset stages of the bus apart from the top's delay line
# Both shift the synchronized core reset, so opt_merge folded the stage
# registers into the delay line by the west zone, and partitions 6 and 7
# took their reset from 900 um away. Either register of a pair with keep
# would still absorb the other, so both get it.
yosys proc
setattr -set keep 1 w:stage_rst_n %ci1 c:* %i
setattr -set keep 1 w:core_rst_delay_n %ci1 c:* %i

# Map generic logic, with no adder map and no early ABC pass
step "generic synthesis"
synth -top $top -noabc
opt -purge

# Name each flop after its output
splitnets
yosys rename -wire t:*DFF*

# Map flops to the first flavour
set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
step "mapping flops"
dfflibmap -liberty [lindex $flop_liberty 0] {*}$dont_use_args
opt

# Map the logic for delay against the core period
set period_ps [expr {int(1000 * $::env(SYNTH_PERIOD_NS))}]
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
tee -o $out_dir/stat.txt stat -top $top {*}$liberty_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
step "wrote $out_dir/$design.v"

# Count the top's own cells
# Flattening names most cells after top-level nets, so no split by unit is
# attempted. The partitions are not counted.
set cells [llength [split [string trim [tee -q -s result.string select -list $top/t:* $top/t:$partition %d]] \n]]
set flops [llength [split [string trim [tee -q -s result.string select -list $top/t:DFF* $top/t:SDF*]] \n]]
set buffers [llength [split [string trim [tee -q -s result.string select -list $top/t:BUF* $top/t:TIE*]] \n]]
set figures [dict create cells $cells logic_cells [expr {$cells - $buffers}] flops $flops partitions $instances]
write_figures $out_dir/figures.txt $figures
step "top cells $cells, of which $flops flops and $buffers buffers or ties"

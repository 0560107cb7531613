# Flow common setup

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set design $::env(DESIGN)
set build_dir $flow_root/build/$design
file mkdir $build_dir

source $flow_root/flow/lib/kit.tcl

set design_step "$design:"

# Print a progress line with the time of day
proc step {text} {
    puts "\[[clock format [clock seconds] -format %H:%M:%S -gmt 1]\] $::design_step $text"
    flush stdout
}

# Stop the run with a reason
proc fail {text} {
    puts "FAIL $::design_step $text"
    flush stdout
    exit 1
}

# Write a small key and value table for the checks and the run records
proc write_figures {path figures} {
    set out [open $path w]
    dict for {key value} $figures {
        puts $out "$key $value"
    }
    close $out
}

proc read_figures {path} {
    set in [open $path]
    set figures {}
    foreach line [split [read $in] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $in
    return $figures
}

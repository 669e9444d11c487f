# Worst slack at sampled ports, flat or through the timing model

set top $env(FLOW_TOP)
set corner $env(VIEW_CORNER)
set work $env(VIEW_CHECK_DIR)
set design $env(VIEW_CHECK_DESIGN)

# Read the routed layout with its wires, or the model in a parent
if {$design eq "flat"} {
    source [file join [file dirname [info script]] views_setup.tcl]
    read_corner $corner
    read_db $database
    read_spef $env(VIEW_SPEF)
    read_sdc $work/flat.sdc
} else {
    read_liberty $env(VIEW_MODEL)
    read_verilog $work/wrapper.v
    link_design ${top}_model
    read_sdc $work/model.sdc
}

# Time each port's worst path, late and early
set handle [open $work/sample.txt]
set sample [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $work/$design.txt w]
set timed 0
foreach line $sample {
    lassign $line name kind
    set port [get_ports $name]
    foreach {check delay} {setup max hold min} {
        if {$kind eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        set slack none
        foreach path $paths {
            set value [get_property $path slack]
            if {$value ne "" && $value ne "INF" && ($slack eq "none" || $value < $slack)} {
                set slack $value
            }
        }
        if {$slack ne "none"} {
            incr timed
        }
        puts $handle "$name $kind $check $slack"
    }
}
close $handle
puts "port_timing: $corner: $design: $timed port checks timed"

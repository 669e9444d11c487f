# Clock insertion delay and skew at one corner

source [file join [file dirname [info script]] settings.tcl]
set corner $env(FLOW_CLOCK_CORNER)

# Take tighter limits from the command line, as in "insertion 1.0 skew 0.1"
set limits [dict create insertion $clock_insertion_limit skew $clock_skew_limit]
if {[info exists env(FLOW_CLOCK_LIMITS)] && $env(FLOW_CLOCK_LIMITS) ne ""} {
    set limits [dict merge $limits $env(FLOW_CLOCK_LIMITS)]
}

# Read the layout, this corner's views and its wires
set check clock_check
source [file join [file dirname [info script]] check_layout.tcl]

# Collect every register and macro clock pin of clk
set sinks [get_pins -quiet [all_registers -clock clk -clock_pins]]
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory || ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]
set macro_count 0
foreach pin $macro_pins {
    if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
    }
    incr macro_count
}
if {[llength $sinks] == 0} {
    error "clock_check: no clock pins of clk found"
}

# Measure the rising edge at each pin
set latest 0.0
set earliest 1e9
set latest_pin ""
set earliest_pin ""
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock_check: no clock arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
set skew [expr {$latest - $earliest}]

# Split the arrivals by kind of leaf, to show how the gated branches stand
set gated {}
foreach gate [get_cells -quiet -filter "ref_name =~ *lclkp*" *] {
    set nets [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match *__clk* [get_property $cell ref_name]] || [string match *__buf* [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                dict set gated [get_full_name $pin] 1
            }
        }
        set nets $next
    }
}
foreach kind {gated free macro} {
    set range($kind) {}
}
foreach pin $sinks {
    set name [get_full_name $pin]
    set kind [expr {[dict exists $gated $name] ? "gated" : "free"}]
    if {[lsearch -exact $macro_pins $pin] >= 0} {
        set kind macro
    }
    lappend range($kind) [get_property $pin arrival_max_rise]
}
foreach kind {gated free macro} {
    if {[llength $range($kind)]} {
        puts [format "clock_check: %s: %d %s leaves from %.3f to %.3f ns" $corner [llength $range($kind)] $kind \
            [tcl::mathfunc::min {*}$range($kind)] [tcl::mathfunc::max {*}$range($kind)]]
    }
}

# Judge against the limits
puts [format "clock_check: %s: %d clock pins, %d of them on macros" $corner [llength $sinks] $macro_count]
puts [format "clock_check: %s: latest %.3f ns at %s" $corner $latest $latest_pin]
puts [format "clock_check: %s: earliest %.3f ns at %s" $corner $earliest $earliest_pin]
set failed 0
foreach {figure value} [list insertion $latest skew $skew] {
    set limit [dict get $limits $figure]
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    puts [format "clock_check: %s: %s %.3f ns, limit %.3f ns: %s" $corner $figure $value $limit $verdict]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
if {$failed} {
    error "clock_check: $corner over its limits"
}

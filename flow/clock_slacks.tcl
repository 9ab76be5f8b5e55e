# SLACKS BY CLOCK
# A port's worst slack hides its arcs to the other clock, so the judged
# runs also write each port's worst setup and hold slack against each
# clock on its own: to the clock's registers for an input, from them for an
# output.
proc write_clock_slacks {path} {
    set file [open $path w]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        foreach clock [all_clocks] {
            if {[get_full_name $port] in [get_full_name [get_property $clock sources]]} {
                continue
            }
            set row {}
            foreach delay {max min} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -from $port -to $clock -path_delay $delay]
                } else {
                    set paths [find_timing_paths -from $clock -to $port -path_delay $delay]
                }
                # One path comes back for each path group, the asynchronous
                # checks among them, so the worst is taken over all of them.
                set slack INF
                foreach path $paths {
                    set value [get_property $path slack]
                    if {[string is double -strict $value] && abs($value) < 1e20
                        && ($slack eq "INF" || $value < $slack)} {
                        set slack $value
                    }
                }
                lappend row $slack
            }
            puts $file [join [list [get_full_name $port] [get_name $clock] {*}$row] \t]
        }
    }
    close $file
}

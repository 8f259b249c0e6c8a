source flow/config.tcl
set views $::env(TRIAL_VIEWS)
set out   $::env(TRIAL_OUT)
set spef  $::env(TRIAL_SPEF)

# BASE TIMING
# Functional mode, the slow corner's setup and the fast corner's hold, on
# the base's own extraction.
set layout_def $::env(TRIAL_BASE)
source eco/open_def.tcl
foreach corner {slow fast} {
    read_spef -corner $corner ${spef}_$corner.spef
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# CANDIDATES
# Each line of the candidates names a net and its load pins. The slack of a
# net is the worst over its load pins.
set source [open $out/candidates.txt]
set target [open $out/slack.txt w]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [llength $line] < 4} {
        continue
    }
    set net [lindex $line 0]
    set setup ""
    set hold ""
    foreach load [lrange $line 3 end] {
        set pin [get_pins $load]
        foreach {corner side name} {slow max setup fast min hold} {
            set path [find_timing_paths -through $pin -path_delay $side -corner $corner]
            if {[llength $path] == 0} {
                set slack inf
            } else {
                set slack [get_property $path slack]
            }
            if {[set $name] eq "" || ($slack ne "inf" && ([set $name] eq "inf" || $slack < [set $name]))} {
                set $name $slack
            }
        }
    }
    puts $target "$net $setup $hold"
}
close $source
close $target

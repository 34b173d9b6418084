# Stand-alone read of a hand-off SDC

source [file join [file dirname [info script]] .. flow lib gate_liberty.tcl]

# Value of a required setting
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sdc: environment variable $name is not set"
    }
    return $::env($name)
}

# Run a read command and return the warnings that it printed
proc warnings_of {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "sdc: [lindex $command 0] failed: $message"
    }
    return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

# Check the inputs
# The check runs in plain sta and reads only the files named here, as a chip-level timing run would.
set design [setting SDC_CHECK_DESIGN]
set libs [setting SDC_CHECK_LIBS]
set netlist [setting SDC_CHECK_NETLIST]
set spef [setting SDC_CHECK_SPEF]
set sdc [setting SDC_CHECK_SDC]
set flow_summary [setting SDC_CHECK_FLOW_SUMMARY]
set report [setting SDC_CHECK_REPORT]
set inputs [concat $libs $netlist $sdc $flow_summary]
if {$spef ne "none"} {
    lappend inputs $spef
}
set missing {}
foreach file $inputs {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "sdc: missing [join $missing]"
}
puts "sdc: $design, $sdc"

# Check that the SDC sources nothing
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M} $text]} {
    error "sdc: $sdc sources another file"
}


# Read the Liberty
# The kit's own warnings are counted and reported, and fail nothing.
set folder [file rootname $report]_liberty
file mkdir $folder
set lib_warnings {}
set mended 0
foreach lib $libs {
    set timer_lib [timer_liberty $lib $folder]
    if {$timer_lib ne $lib} {
        incr mended
    }
    lappend lib_warnings {*}[warnings_of [list read_liberty $timer_lib]]
}
file delete -force $folder
set ids {}
foreach line $lib_warnings {
    regexp {^\S+ (\d+)} $line -> id
    dict incr ids $id
}
puts "sdc: [llength $libs] Liberty files, clock gates mended in $mended, [llength $lib_warnings] warnings by ID: $ids"

# Read the netlist, the SPEF and the SDC, and stop on any warning
set read_warnings [warnings_of [list read_verilog $netlist]]
lappend read_warnings {*}[warnings_of [list link_design $design]]
if {$spef eq "none"} {
    puts "sdc: no SPEF, wires ideal, for a test only"
} else {
    lappend read_warnings {*}[warnings_of [list read_spef $spef]]
}
lappend read_warnings {*}[warnings_of [list read_sdc $sdc]]
foreach line $read_warnings {
    puts "sdc:   $line"
}
if {[llength $read_warnings]} {
    error "sdc: [llength $read_warnings] warnings while the netlist, the SPEF and the SDC were read"
}
puts "sdc: netlist, SPEF and SDC read without warnings"

# Check that every clock is propagated
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "sdc: clock [get_name $clock] is ideal"
    }
}
puts "sdc: clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated"

# Check for unconstrained endpoints, unclocked registers and ports without delay
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set findings [regexp -all -inline -line {^Warning.*$} $setup_text]
foreach line $findings {
    puts "sdc:   check_setup: $line"
}
if {[llength $findings]} {
    error "sdc: check_setup found [llength $findings] problems, listed in full by check_setup -verbose"
}
puts "sdc: check_setup clean"

# Report the worst paths
sta::redirect_string_begin
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set paths_text [sta::redirect_string_end]

# Compare the worst slack with the flow's figure at SS
set handle [open $flow_summary]
set summary [read $handle]
close $handle
set lines {}
foreach {side label} {max setup min hold} {
    if {![regexp -line "^${label}_wns_SS\\s+(\\S+) ps" $summary -> flow]} {
        error "sdc: $flow_summary gives no ${label}_wns_SS"
    }
    set slack [worst_slack -$side]
    if {$slack > 1e30} {
        error "sdc: no $label path is timed"
    }
    lappend lines [format "sdc: worst %s slack at SS %.1f ps, the flow's %.1f ps, difference %+.1f ps" \
        $label $slack $flow [expr {$slack - $flow}]]
}
puts [join $lines "\n"]

# Write the report
set handle [open $report w]
puts $handle "# Stand-alone timing of $sdc"
puts $handle "# Liberty: [join $libs { }]"
puts $handle "# Netlist: $netlist, SPEF: $spef"
puts $handle [join $lines "\n"]
puts $handle "\n# check_setup\n$setup_text\n$paths_text"
close $handle
puts "sdc: wrote $report"

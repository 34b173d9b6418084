# Clock tree insertion delay and skew

set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "clock: pass $name: $detail"
    } else {
        incr failed
        puts "clock: FAIL $name: $detail"
    }
    return $ok
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "environment variable $name is not set"
    }
    return $default
}

# Internal clock latency of a hardened block, from the min and max clock_tree_path arcs of its Liberty
proc block_latency {liberty pin} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "$liberty: time unit is not 1ps"
    }
    # Braces as \u007b and \u007d keep the procedure body balanced
    # Cut the pin's group out by string search: one regular expression over the whole file took minutes.
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin)" $text]
    }
    if {$start < 0} {
        error "$liberty: no pin $pin"
    }
    set end [string first "\n    \u007d" $text $start]
    if {$end < 0} {
        error "$liberty: pin $pin has no end"
    }
    set body [string range $text $start $end]
    set latency {}
    foreach side {min max} {
        set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \u007b\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
        if {![regexp $pattern $body -> value]} {
            error "$liberty: pin $pin has no scalar ${side}_clock_tree_path rise arc"
        }
        dict set latency $side $value
    }
    return $latency
}

proc measure {} {
    set level [setting CLOCK_LEVEL]
    set database [setting CLOCK_DB]
    set sdc [setting CLOCK_SDC]
    set corner [setting CORNER]
    set clock_name [setting CLOCK_NAME clk]
    set limit_latency [setting CLOCK_MAX_LATENCY_PS]
    set limit_skew [setting CLOCK_MAX_SKEW_PS]
    set spef [setting CLOCK_SPEF]
    set macro_libs [expr {[info exists ::env(CLOCK_MACRO_LIBS)] ? $::env(CLOCK_MACRO_LIBS) : ""}]
    puts "clock: $level at $corner, $database"

    # Check the inputs
    set missing {}
    foreach file [concat $database $sdc $spef $macro_libs] {
        if {![file exists $file]} {
            lappend missing $file
        }
    }
    if {![result inputs [expr {![llength $missing]}] \
            [expr {[llength $missing] ? "missing [join $missing]" : "[llength [concat $database $sdc $spef $macro_libs]] files"}]]} {
        return
    }

    # Read the kit's cells of this corner, the blocks' models and the database
    set ::env(FLOW_DIR) [setting FLOW_DIR flow]
    set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
    set ::env(KIT_LIB_DIR) [setting KIT_LIB_DIR build/kit/asap7/lib]
    uplevel #0 [list source $::env(FLOW_DIR)/lib/kit.tcl]
    uplevel #0 [list source $::platform_dir/liberty_suppressions.tcl]
    foreach vt {LVT SLVT RVT} {
        foreach file [kit_liberty $corner $vt] {
            read_liberty $file
        }
    }
    foreach file $macro_libs {
        read_liberty $file
    }
    read_db $database
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc

    # Time the tree without derates. The latency counts from the clock port, so it includes the delay of the
    # SDC's driving cell there (about 10 ps at SS), which OpenSTA cannot remove once it is set.
    set clock [get_clocks $clock_name]
    set source [lindex [get_property $clock sources] 0]
    set_propagated_clock [all_clocks]
    uplevel #0 [list source $::platform_dir/setRC.tcl]
    read_spef $spef
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    puts "clock: $clock_name from port [get_full_name $source], no derate, parasitics from $spef"

    # Clock gates with a constant enable pass no edge in OpenSTA: leave the enable unknown instead
    foreach inst [get_cells -quiet *] {
        if {![string match ICG* [get_property $inst ref_name]]} continue
        set enable [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
        if {[sta::pin_sim_logic_value $enable] eq "1"} {
            suppress_message STA 1521
            set_logic_dc $enable
        }
    }

    # Flop sinks: latency of the rising edge at each clock pin
    set block [ord::get_db_block]
    set block_masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend block_masters [[$inst getMaster] getName]
        }
    }
    set sinks {}
    set unclocked {}
    set others {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $block_masters} continue
        if {![regexp {^(SDFH|DFFH|DFFASRHQN)} $cell]} {
            lappend others "[get_full_name $pin] ($cell)"
            continue
        }
        set clocks {}
        foreach clock_object [get_property $pin clocks] {
            lappend clocks [get_property $clock_object full_name]
        }
        if {$clock_name ni $clocks} {
            if {![llength $clocks]} {
                lappend unclocked [get_full_name $pin]
            }
            continue
        }
        lappend sinks [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set flops [llength $sinks]

    # Block sinks: latency at the block's clock pin and inside it
    set blocks 0
    set pin_latencies {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set pin [get_pins -quiet "[$inst getName]/$clock_name"]
        if {![llength $pin]} {
            lappend others "[$inst getName] ([$master getName]) has no pin $clock_name"
            continue
        }
        set libs [lsearch -all -inline $macro_libs "*[$master getName]*"]
        if {[llength $libs] != 1} {
            lappend others "[$inst getName] ([$master getName]) has no single Liberty file among CLOCK_MACRO_LIBS"
            continue
        }
        set internal [block_latency [lindex $libs 0] $clock_name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend pin_latencies $late
        lappend sinks [list "[get_full_name $pin] (first flop)" [expr {$early + [dict get $internal min]}] \
            [expr {$late + [dict get $internal min]}]]
        lappend sinks [list "[get_full_name $pin] (last flop)" [expr {$early + [dict get $internal max]}] \
            [expr {$late + [dict get $internal max]}]]
        incr blocks
    }

    set detail "$flops flops, $blocks blocks"
    if {[llength $unclocked]} {
        append detail "; [llength $unclocked] unclocked: [lrange $unclocked 0 4]"
    }
    if {[llength $others]} {
        append detail "; [llength $others] not measured: [lrange $others 0 4]"
    }
    if {![result sinks [expr {[llength $sinks] && ![llength $unclocked] && ![llength $others]}] $detail]} {
        return
    }
    if {[llength $pin_latencies]} {
        puts [format "clock: block clock pins from %.1f to %.1f ps" \
            [tcl::mathfunc::min {*}$pin_latencies] [tcl::mathfunc::max {*}$pin_latencies]]
    }

    # Insertion delay and skew over every sink
    set early_order [lsort -real -index 1 $sinks]
    set late_order [lsort -real -decreasing -index 2 $sinks]
    lassign [lindex $early_order 0] first_name first_latency
    lassign [lindex $late_order 0] last_name - last_latency
    foreach entry [lrange $late_order 0 2] {
        puts [format "clock:   latest  %7.1f ps %s" [lindex $entry 2] [lindex $entry 0]]
    }
    foreach entry [lrange $early_order 0 2] {
        puts [format "clock:   earliest %6.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
    }
    set skew [expr {$last_latency - $first_latency}]
    result insertion [expr {$last_latency <= $limit_latency && $first_latency >= 0}] \
        [format "min %.1f ps, max %.1f ps at %s, limit %s ps" $first_latency $last_latency $last_name $limit_latency]
    result skew [expr {$skew <= $limit_skew}] [format "%.1f ps, limit %s ps" $skew $limit_skew]
}

if {[catch measure message]} {
    result run 0 $message
}
finish

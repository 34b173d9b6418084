# Flat timing against the tile models

set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "flat: pass $name: $detail"
    } else {
        incr failed
        puts "flat: FAIL $name: $detail"
    }
    return $ok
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

# Constraints of the mode and propagated clocks
# OpenSTA passes no rising edge through a clock gate whose enable is tied high, so such an enable is marked
# unknown and the registers behind the gate are timed.
# The SDC places its port budgets at the registers' mean clock arrival, which it measures only once the tree is
# declared built and the wires are read: without that, ports were timed against an ideal clock, and the model view
# read every port path about 440 ps off (-445.3 ps setup, -420.4 ps hold at SS).
proc constrain {sdc} {
    set ::clock_tree_built 1
    trace add execution source leave fix_references
    set failed [catch {read_sdc $sdc} message]
    trace remove execution source leave fix_references
    if {$failed} {
        error $message
    }
    set_propagated_clock [all_clocks]
    suppress_msg 1521
    foreach inst [get_cells -hierarchical *] {
        if {![string match ICG* [get_property $inst ref_name]]} continue
        set enable [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
        if {[sta::pin_sim_logic_value $enable] eq "1"} {
            set_logic_dc $enable
        }
    }
}

# The port budgets' reference registers
# The SDC places each clock's port budgets at the register nearest its registers' mean clock arrival
# (at_mean_arrival). Through the models, only the top's registers and the tiles' clock pins count into that mean;
# flat, every register inside the tiles counts too, so the flat view chose another register, whose clock came 24 ps
# later at SS on the tenth top, and every path between a port and a tile pin (the scan chains' ends) read that much
# apart although the tile model was not at fault. So the model view records the registers that it chose, and the
# flat view is held to the same ones (fixed_references): each path is then timed against the same constraint in both
# views. A clock that the model view did not record, or a register that the flat view lacks, stops the run.
proc record_references {path} {
    set handle [open $path w]
    set count 0
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        puts $handle "$clock\t[sta::get_full_name $::clock_arrival::chosen($key)]"
        incr count
    }
    close $handle
    if {!$count} {
        error "the model view chose no reference register"
    }
    puts "flat: model view, $count reference registers recorded in $path"
}

proc read_references {path} {
    set handle [open $path]
    set number 0
    set ::fixed_references {}
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 2 || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} {
            close $handle
            error "$path:$number: unparsed line: [string range $line 0 79]"
        }
        dict set ::fixed_references {*}$fields
    }
    close $handle
    if {![dict size $::fixed_references]} {
        error "$path: no reference register"
    }
}

# After the SDC sources the sign-off helpers, replace at_mean_arrival by the recorded registers in the flat view
proc fix_references {args} {
    if {![info exists ::fixed_references] || [info procs ::at_mean_arrival] eq ""} {
        return
    }
    if {[info procs ::flat_own_mean_arrival] ne ""} {
        rename ::flat_own_mean_arrival ""
    }
    rename ::at_mean_arrival ::flat_own_mean_arrival
    proc ::at_mean_arrival {clock} {
        if {![dict exists $::fixed_references $clock]} {
            error "flat view: no recorded reference register for clock $clock"
        }
        set name [dict get $::fixed_references $clock]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "flat view: reference register $name of clock $clock not found"
        }
        set own [lindex [::flat_own_mean_arrival $clock] end]
        puts "flat: flat view, port budgets of $clock at $name, as in the model view\
            (the flat view's own mean arrival would give [sta::get_full_name $own])"
        return [list -clock $clock -reference_pin $pin]
    }
}

# Worst setup and hold slack through each tile data pin, as {pin {setup hold}}
# Slack is read from the worst timing path through each pin, never from the pins' slack property, which read up
# to 230 ps too high inside the tile once its SPEF was read (and 29 ps high, 27 ps low for setup and 72 ps high for
# hold at tile 2's pins on the second routed top). A pin with no path reads INF.
#
# Each path search costs about as much as timing the whole design (2 s at 330,703 cells), so pins are searched
# together: pins whose timing endpoints are disjoint go into one group, and one search through all of a group's
# pins returns the worst path to each endpoint. An endpoint is reached from one pin of its group only, so its path
# runs through that pin, and a pin's worst slack is the worst over its endpoints' paths. A pin without an endpoint
# in its fanout is searched alone.
proc boundary_slacks {tiles view} {
    set start [clock seconds]
    set entries {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects [get_cells $tile]] {
            set name [get_full_name $pin]
            if {[get_property $pin name] in [list $::clock_pin VDD VSS]} continue
            if {$view eq "model"} {
                set points [list $pin]
            } else {
                set points [far_side $pin $tile]
            }
            if {![llength $points]} {
                error "no leaf pin behind $name"
            }
            lappend entries $name $points
        }
    }

    # Group the pins by disjoint endpoints, first fit, at most 400 pins a group
    set groups {}
    set alone {}
    foreach {name points} $entries {
        set ends [lsort -unique [lmap end [get_fanout -from $points -endpoints_only -flat] {get_full_name $end}]]
        if {![llength $ends]} {
            lappend alone $name $points
            continue
        }
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            upvar 0 group_ends_$index group_ends
            if {[llength [dict get [lindex $groups $index] members]] >= 400} continue
            set free 1
            foreach end $ends {
                if {[info exists group_ends($end)]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            foreach end $ends {
                set group_ends($end) $name
            }
            set group [lindex $groups $index]
            dict lappend group members $name
            dict set group points [concat [dict get $group points] $points]
            lset groups $index $group
            set placed 1
            break
        }
        if {!$placed} {
            set index [llength $groups]
            upvar 0 group_ends_$index group_ends
            foreach end $ends {
                set group_ends($end) $name
            }
            lappend groups [dict create members [list $name] points $points]
        }
    }
    puts [format "flat: %s view, %d pins in %d groups, %d searched alone, grouped in %d s" $view \
        [expr {[llength $entries] / 2}] [llength $groups] [expr {[llength $alone] / 2}] \
        [expr {[clock seconds] - $start}]]

    set slacks {}
    foreach {name points} $entries {
        dict set worst $name {max INF min INF}
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
        upvar 0 group_ends_$index group_ends
        set group [lindex $groups $index]
        set paths [find_timing_paths -through [dict get $group points] -path_delay min_max \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach path $paths {
            set end [get_full_name [get_property $path endpoint]]
            if {![info exists group_ends($end)]} {
                error "a path through group $index ends at $end, outside its pins' fanout"
            }
            set name $group_ends($end)
            set delay [$path min_max]
            set slack [get_property $path slack]
            set old [dict get $worst $name $delay]
            if {$old eq "INF" || $slack < $old} {
                dict set worst $name $delay $slack
            }
        }
        if {($index + 1) % 20 == 0} {
            puts "flat: $view view, [expr {$index + 1}] groups in [expr {[clock seconds] - $start}] s"
        }
    }
    foreach {name points} $alone {
        foreach path [find_timing_paths -through $points -path_delay min_max] {
            set delay [$path min_max]
            set slack [get_property $path slack]
            set old [dict get $worst $name $delay]
            if {$old eq "INF" || $slack < $old} {
                dict set worst $name $delay $slack
            }
        }
    }
    foreach {name points} $entries {
        dict set slacks $name [list [dict get $worst $name max] [dict get $worst $name min]]
    }
    puts "flat: $view view, [expr {[llength $entries] / 2}] pins in [expr {[clock seconds] - $start}] s"
    return $slacks
}

# Leaf pins just inside a tile pin: the loads of an input, the driver of an output
# The flow buffers every port, so these pins carry exactly the paths through the tile pin.
proc far_side {pin tile} {
    set direction [get_property $pin direction]
    set net [get_nets -quiet "[get_full_name [get_cells $tile]]/[get_property $pin name]"]
    if {![llength $net]} {
        return {}
    }
    set found {}
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf is_hierarchical]} continue
        if {[get_property $leaf direction] eq $direction} {
            lappend found $leaf
        }
    }
    return $found
}

proc compare {model flat kind index limit} {
    set differences {}
    set untimed 0
    set one_sided {}
    dict for {pin pair} $model {
        set model_slack [lindex $pair $index]
        set flat_slack [lindex [dict get $flat $pin] $index]
        if {$model_slack eq "INF" && $flat_slack eq "INF"} {
            incr untimed
        } elseif {$model_slack eq "INF" || $flat_slack eq "INF"} {
            lappend one_sided "$pin (model $model_slack, flat $flat_slack)"
        } else {
            lappend differences [list $pin $model_slack $flat_slack [expr {$flat_slack - $model_slack}]]
        }
    }
    set differences [lsort -real -decreasing -index 4 [lmap entry $differences {
        linsert $entry end [expr {abs([lindex $entry 3])}]}]]
    foreach entry [lrange $differences 0 9] {
        lassign $entry pin model_slack flat_slack difference
        puts [format "flat:   %-5s %-44s model %8.1f  flat %8.1f  flat-model %+7.1f ps" $kind $pin $model_slack \
            $flat_slack $difference]
    }
    set over 0
    foreach entry $differences {
        if {[lindex $entry 4] > $limit} {
            incr over
        }
    }
    set worst [expr {[llength $differences] ? [lindex $differences 0 4] : 0}]
    set detail [format "%d pins timed, %d untimed in both, worst difference %.1f ps, %d over %s ps" \
        [llength $differences] $untimed $worst $over $limit]
    if {[llength $one_sided]} {
        append detail ", [llength $one_sided] timed in one view only: [lrange $one_sided 0 3]"
    }
    result $kind [expr {[llength $differences] && !$over && ![llength $one_sided]}] $detail
}

proc read_cells {corner {tile_lib ""}} {
    set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
    set ::env(KIT_LIB_DIR) [setting KIT_LIB_DIR build/kit/asap7/lib]
    uplevel #0 [list source [setting FLOW_DIR flow]/lib/kit.tcl]
    suppress_msg 1212 198
    foreach vt {LVT SLVT RVT} {
        foreach file [kit_liberty $corner $vt] {
            read_liberty $file
        }
    }
    if {$tile_lib ne ""} {
        read_liberty $tile_lib
    }
}

proc tile_instances {cell} {
    return [lmap inst [get_cells -filter "ref_name == $cell" *] {get_full_name $inst}]
}

# Tiles whose pins are compared: every tile, or those matching FLAT_ONLY_TILES in a partial run
proc compared_tiles {tiles} {
    set pattern [setting FLAT_ONLY_TILES *]
    return [lsearch -all -inline -glob $tiles $pattern]
}

# Model view, in a session of its own: the top through the tile's Liberty, slacks into a table
proc model_view {} {
    set ::clock_pin [setting FLAT_TILE_CLOCK clk]
    read_cells [setting CORNER] [setting FLAT_TILE_LIB]
    set ::env(SIGNOFF_MODE) [setting FLAT_MODE func]
    read_verilog [setting FLAT_TOP_NETLIST]
    link_design [setting FLAT_TOP vdiv_array]
    set tiles [tile_instances [setting FLAT_TILE_CELL vdiv_tile]]
    if {[setting FLAT_NO_SPEF 0] eq "0"} {
        read_spef [setting FLAT_TOP_SPEF]
    }
    constrain [setting FLAT_SDC]
    record_references [file rootname [setting FLAT_TABLE]]_references.tsv
    puts "flat: model view, [llength [get_cells *]] top cells, [llength $tiles] tiles"
    set model [boundary_slacks [compared_tiles $tiles] model]
    puts [format "flat: model view worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
    set handle [open [setting FLAT_TABLE] w]
    dict for {pin pair} $model {
        puts $handle "$pin\t[join $pair \t]"
    }
    close $handle
}

proc read_table {path} {
    set table {}
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![regexp -nocase {^(INF|-?[0-9.eE+-]+)$} [lindex $fields 1]]
                || ![regexp -nocase {^(INF|-?[0-9.eE+-]+)$} [lindex $fields 2]]} {
            close $handle
            error "$path:$number: unparsed line: [string range $line 0 79]"
        }
        dict set table [lindex $fields 0] [lmap value [lrange $fields 1 2] {string toupper $value}]
    }
    close $handle
    if {![dict size $table]} {
        error "$path: no pin"
    }
    return $table
}

proc measure {} {
    set corner [setting CORNER]
    set mode [setting FLAT_MODE func]
    set sdc [setting FLAT_SDC]
    set limit [setting FLAT_MAX_DIFF_PS]
    set top [setting FLAT_TOP vdiv_array]
    set ::clock_pin [setting FLAT_TILE_CLOCK clk]
    set top_netlist [setting FLAT_TOP_NETLIST]
    set tile_netlist [setting FLAT_TILE_NETLIST]
    set no_spef [setting FLAT_NO_SPEF 0]
    set top_spef [setting FLAT_TOP_SPEF none]
    set tile_spef [setting FLAT_TILE_SPEF none]
    set tile_lib [setting FLAT_TILE_LIB]
    set table [setting FLAT_TABLE]
    puts "flat: $top at $corner in mode $mode"

    # Check the inputs
    set missing {}
    set files [list "top netlist" $top_netlist "tile netlist" $tile_netlist "tile Liberty" $tile_lib \
        constraints $sdc]
    if {$no_spef eq "0"} {
        lappend files "top SPEF" $top_spef
    }
    if {$no_spef in {0 top}} {
        lappend files "tile SPEF" $tile_spef
    }
    foreach {what file} $files {
        if {![file exists $file]} {
            lappend missing "$what $file"
        }
    }
    if {![result inputs [expr {![llength $missing]}] \
            [expr {[llength $missing] ? "missing [join $missing {, }]" : "[expr {[llength $files] / 2}] files"}]]} {
        return
    }

    # Count a run on some tiles only as a miss
    if {[setting FLAT_ONLY_TILES *] ne "*"} {
        result tiles 0 "FLAT_ONLY_TILES=[setting FLAT_ONLY_TILES], so the other tiles' pins go unchecked"
    }

    # Count a run without every parasitic file as a miss
    # FLAT_NO_SPEF=top leaves out the top's wires in both views, and all leaves out the tile's as well.
    if {$no_spef ne "0"} {
        result parasitics 0 "FLAT_NO_SPEF=$no_spef, so the wires left out count in neither view"
    }

    # Time the top through the tile's model in a separate session
    file delete -force $table [file rootname $table]_references.tsv
    file mkdir [file dirname $table]
    if {[catch {exec env FLAT_VIEW=model [info nameofexecutable] -no_init -no_splash -exit [info script] \
            >@ stdout 2>@ stderr} message]} {
        return [result "model view" 0 $message]
    }
    if {![result "model view" [file exists $table] $table]} {
        return
    }
    set model [read_table $table]

    # Time the same netlist flat, with each tile's own parasitics
    read_cells $corner
    set ::env(SIGNOFF_MODE) $mode
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design $top
    set tiles [tile_instances [setting FLAT_TILE_CELL vdiv_tile]]
    if {$no_spef eq "0"} {
        read_spef $top_spef
    }
    if {$no_spef in {0 top}} {
        foreach tile $tiles {
            read_spef -path $tile $tile_spef
        }
        report_parasitic_annotation
    }
    read_references [file rootname $table]_references.tsv
    constrain $sdc
    puts "flat: flat view, [llength [get_cells -hierarchical *]] cells, [llength $tiles] tiles"
    set flat [boundary_slacks [compared_tiles $tiles] flat]
    puts [format "flat: flat view worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
    set handle [open [file rootname $table]_flat.tsv w]
    dict for {pin pair} $flat {
        puts $handle "$pin\t[join $pair \t]"
    }
    close $handle
    set model_only [lmap pin [dict keys $model] {expr {[dict exists $flat $pin] ? [continue] : $pin}}]
    set flat_only [lmap pin [dict keys $flat] {expr {[dict exists $model $pin] ? [continue] : $pin}}]
    if {[llength $model_only] || [llength $flat_only]} {
        return [result pins 0 "[llength $model_only] only in the model view ([lrange $model_only 0 3]),\
            [llength $flat_only] only in the flat view ([lrange $flat_only 0 3])"]
    }
    result pins 1 "[dict size $model] tile data pins in both views"

    compare $model $flat setup 0 $limit
    compare $model $flat hold 1 $limit
}

if {[info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) eq "model"} {
    if {[catch model_view message]} {
        puts "flat: model view failed: $message"
        exit 1
    }
    exit 0
}
if {[catch measure message]} {
    result run 0 $message
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

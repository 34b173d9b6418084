# Abstract views of a block, one corner a session

source $::env(FLOW_DIR)/lib/stages.tcl
set corner $::env(CORNER)

# Read the constraints without driving cells and derates: write_timing_model would count a driving cell into
# every arc, and the parent applies its own derate to the model's delay arcs. The check margins below take the
# derates on again. With the tree built, the clock is propagated, so that every arc includes the clock's insertion
# delay.
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
load_stage $::env(STAGE_IN) $corner
set views $out/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}

# Take the extracted wires, or for CI's early views of a placed block the placement estimate
if {[info exists ::env(ABSTRACT_PARASITICS)] && $::env(ABSTRACT_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    puts "abstract: placement parasitics, for early views only"
} else {
    read_spef $out/$::env(STAGE_IN)_$corner.spef
}

# Timing model of this corner, whose arcs flow/scripts/view_tables.py then fills with the tables below
set arcs $views/${design}_$corner.arcs.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $arcs
puts "abstract: wrote $arcs"

# Slews at the parent's pins in ps, the clock pin's and the data pins'
# The final top gives its tile clock pins 22 to 45 ps and its data pins up to 454 ps, from FF to SS. A margin moves by
# about 0.1 ps a ps of data slew and 0.2 ps a ps of clock slew, so no scalar taken at an ideal slew fits.
set clock_slews {10 25 40 60}
set data_slews {5 20 40 80 160 320 640}
set data_inputs [all_inputs -no_clocks]
set clock_ports [lmap port [all_inputs] {expr {$port in $data_inputs ? [continue] : $port}}]
set tables $views/${design}_$corner.tables
set handle [open $tables w]
puts $handle "# kind\tport\tedge\tside\tclock_slew\tdata_slew\tps"

proc ps {time} {
    return [sta::time_sta_ui $time]
}

# Record the least and the greatest load of each input
# write_timing_model gives the greatest alone, which delayed the parent's early paths into a pin (10 ps at
# in_valid of tile 7, a pin on a long wire at SS).
foreach port [all_inputs] {
    set net [get_nets [get_full_name $port]]
    foreach side {min max} {
        set load [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_scene] $side]]
        puts $handle [join [list load [get_full_name $port] - $side - - [format %.5f $load]] \t]
    }
}

# Record the earliest and latest arrival at each clocked output, underated, since the parent derates the whole arc
# write_timing_model gives both the latest arrival, which made every hold check on an output too late by the spread
# between the two (29 ps at scan_out[3] at SS).
set reference_slew 0
foreach clock_slew [concat $reference_slew $clock_slews] {
    set_input_transition $clock_slew $clock_ports
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            foreach side {min max} {
                foreach path [find_timing_paths -${edge}_to $port -path_delay $side -endpoint_path_count 10] {
                    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} continue
                    puts $handle [join [list output [get_full_name $port] $edge $side $clock_slew - \
                        [format %.5f [ps [$path data_arrival_time]]]] \t]
                    break
                }
            }
        }
    }
}
puts "abstract: clocked outputs at [llength $clock_slews] clock slews"

# Record the earliest and latest delay from an input straight to an output, underated, at each data slew
set_input_transition $reference_slew $clock_ports
foreach data_slew [concat $reference_slew $data_slews] {
    set_input_transition $data_slew $data_inputs
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set starts {}
                foreach path [find_timing_paths -${edge}_to $port -path_delay $side -endpoint_path_count 10] {
                    set start [get_full_name [get_property $path startpoint]]
                    if {![llength [get_ports -quiet $start]] || $start in $starts} continue
                    lappend starts $start
                    set delay [expr {[ps [$path data_arrival_time]] - [ps [[[$path path] start_path] arrival]]}]
                    puts $handle [join [list through $start>[get_full_name $port] $edge $side - $data_slew \
                        [format %.5f $delay]] \t]
                }
            }
        }
    }
}
puts "abstract: paths through at [llength $data_slews] data slews"

# Take the worst margin of a port and edge, over the few worst paths of each group
# A pass-through output is in the clock's group too, and was the one worst path of scan_en_in at TT.
proc check_margins {port edge} {
    set margins {setup "" hold ""}
    foreach path [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 5 -endpoint_path_count 1] {
        if {[$path is_output_delay] || [$path is_unconstrained]} continue
        set data [expr {[ps [$path data_arrival_time]] - [ps [[[$path path] start_path] arrival]]}]
        set clock [ps [$path target_clk_delay]]
        if {[$path min_max] eq "max"} {
            set side setup
            set margin [expr {$data - $clock + [ps [$path margin]]}]
        } else {
            set side hold
            set margin [expr {$clock - $data + [ps [$path margin]]}]
        }
        if {[dict get $margins $side] eq "" || $margin > [dict get $margins $side]} {
            dict set margins $side $margin
        }
    }
    return $margins
}

# Record the margins as write_timing_model takes them, underated at ideal slews, for view_tables.py to compare
set_input_transition $reference_slew [concat $clock_ports $data_inputs]
foreach port $data_inputs {
    foreach edge {rise fall} {
        dict for {side margin} [check_margins $port $edge] {
            if {$margin eq ""} continue
            puts $handle [join [list underated [get_full_name $port] $edge $side $reference_slew $reference_slew \
                [format %.5f $margin]] \t]
        }
    }
}

# Check margins with the parent's derates
# The parent derates the model's delay arcs but no check arc, so each margin carries the derates of the paths inside
# it: late data and early clock for setup, early data and late clock for hold. The parent's SDC sets 5% early and late,
# which sign-off requires of every level.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set start [clock seconds]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        foreach port $data_inputs {
            foreach edge {rise fall} {
                dict for {side margin} [check_margins $port $edge] {
                    if {$margin eq ""} continue
                    puts $handle [join [list check [get_full_name $port] $edge $side $clock_slew $data_slew \
                        [format %.5f $margin]] \t]
                }
            }
        }
        puts "abstract: check margins at clock slew $clock_slew ps, data slew $data_slew ps, [expr {[clock seconds] - $start}] s"
    }
}
close $handle
puts "abstract: wrote $tables"

# LEF and pin order, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Clip the obstructions to the outline
    # The writer extends each layer's obstruction 23 nm past the block's edge, over its own edge pins, and the top's
    # detailed router then found no access point for some of them (DRT-0073, kill_in of the tile).
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set handle [open $views/$design.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set clipped 0
    set in_obstruction 0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
            set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
            if {$box ne [list $x0 $y0 $x1 $y1]} {
                incr clipped
            }
            set line "$lead[join $box { }] ;"
        }
        lappend result $line
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle [join $result "\n"]
    close $handle
    puts "abstract: wrote $views/$design.lef, $clipped obstructions clipped to the outline"

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    lappend pins [list strap $y $name $direction $layer $x $y]
                    continue
                }
                if {[$box xMax] >= [$die xMax]} {
                    lappend pins [list east $y $name $direction $layer $x $y]
                } elseif {[$box xMin] <= [$die xMin]} {
                    lappend pins [list west $y $name $direction $layer $x $y]
                } elseif {[$box yMax] >= [$die yMax]} {
                    lappend pins [list north $x $name $direction $layer $x $y]
                } else {
                    lappend pins [list south $x $name $direction $layer $x $y]
                }
            }
        }
    }
    set handle [open $views/$design.pins w]
    puts $handle "# Generated by flow/scripts/abstract.tcl: edge, pin, direction, layer, x and y of its centre in um"
    puts $handle "# Pins are listed along each edge from its south or west end, and supply straps from the south."
    foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin edge position name direction layer x y
        puts $handle [format "%-6s %-16s %-6s %-3s %9.3f %9.3f" $edge $name $direction $layer $x $y]
    }
    close $handle
    puts "abstract: wrote $views/$design.pins"
}

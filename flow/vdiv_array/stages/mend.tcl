# Top route mending stage: the nets of the detailed route's last markers, drawn again away from the tiles' edges
#
# Every top route has left a few markers where a net runs on M7 a track or two inside a tile's east edge and drops to
# M6 there, into the tile's M6 obstruction (runs/array-17-third-top.rst, runs/array-18-fourth-top.rst): the tile's
# abstract obstructs M1 to M6 and leaves M7 free. This stage takes the wires off the nets that the route's report
# names, bars M7 across the tile edge at each marker there while the router draws those nets again on their own
# guides, and takes the bars off again. Every other net keeps its wire and loses its guides, so that the router
# leaves it as it is. The database is read as routed, never after extraction (extract.tcl).

source $::env(BLOCK_DIR)/stages/common.tcl
source $::env(BLOCK_DIR)/stages/edge_bars.tcl
read_cell_views SS
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "5_route"}]
# MEND_OUT names the stage that this round writes (5_1_mend by default), so that a second round can mend the first
set stage_out [expr {[info exists ::env(MEND_OUT)] && $::env(MEND_OUT) ne "" ? $::env(MEND_OUT) : "5_1_mend"}]
read_db $out/$stage_in.odb
set block [ord::get_db_block]

# Nets of the route's markers
# The router writes no report when it ends clean; its summary must then say so
set report $out/reports/${stage_in}_drc.rpt
set text ""
if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
} else {
    set handle [open $out/reports/${stage_in}_summary.txt]
    set summary [read $handle]
    close $handle
    if {![regexp -line {^router_violations\s+0$} $summary]} {
        error "mend: no report $report of the detailed route, and its summary does not read 0 violations"
    }
}
set markers [regexp -all -line {^violation type} $text]

# Markers of the router's checker between a signal net and a supply net, run afresh over the whole die
# The router's passes end clean while the checker, run again on the saved database, can find a signal wire too close
# to a supply via: on the tenth top, an M4 corner spacing between iss_a[783] and a VSS via stack at the south edge
# (146.669, 0.504 um), sign-off's one routing marker there (runs/array-26-tenth-top.rst). The checker over the whole
# die of that top read 779 markers, of which that one alone named a supply net; the others lay on the checker's own
# tile edges (end-of-line keep-outs, end-of-line and metal spacing), which sign-off leaves out as false. Returns the
# report's text of the markers that name a supply net.
proc supply_markers {block path} {
    file delete -force $path
    set start [clock seconds]
    drt::check_drc -output_file $path
    set text ""
    if {[file exists $path]} {
        set handle [open $path]
        set text [read $handle]
        close $handle
    }
    set all [regexp -all -line {^violation type} $text]
    set found ""
    foreach marker [regexp -all -inline {violation type[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "mend: no net $name of the checker's markers"
            }
            if {[$net getSigType] in {POWER GROUND}} {
                append found $marker "\n"
                break
            }
        }
    }
    if {[regexp -all {violation type} $text] != [llength [regexp -all -inline {violation type[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]]} {
        error "mend: a marker of the checker's report $path did not parse"
    }
    puts "mend: the checker read $all markers over the die in [expr {[clock seconds] - $start}] s,\
        [regexp -all {violation type} $found] of them with a supply net"
    return $found
}
set supply_text ""
set supply_check [expr {[info exists ::env(MEND_SUPPLY_CHECK)] && $::env(MEND_SUPPLY_CHECK) eq "1"}]
if {$supply_check} {
    set supply_text [supply_markers $block $out/reports/${stage_out}_check_before.rpt]
    puts -nonewline $supply_text
    append text $supply_text
    set markers [regexp -all -line {^violation type} $text]
}
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
}
# With MEND_ONE_NET=1, only one signal net of each marker between signal nets is drawn again, the one whose pins
# span the larger box, and the other keeps its wire. On the trial ECO of the seventh top, the M3 short at tile 0's
# south-east corner stayed through rounds that drew both nets again: the short local net takes the first track
# outside the tile there each time, and the other net met it (runs/array-24-mended-top.rst). A longer net has room
# to take another track or way.
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "mend: net [$net getName] has no pin with a place"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
if {[info exists ::env(MEND_ONE_NET)] && $::env(MEND_ONE_NET) eq "1"} {
    set names {}
    foreach block_text [regexp -all -inline {violation type[^\n]*\n[^\n]*srcs:[^\n]*} $text] {
        set signal {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $block_text] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "mend: no net $name of the route's markers"
            }
            if {![$net isSpecial]} {
                lappend signal $net
            }
        }
        if {[llength $signal] < 2} {
            foreach net $signal {
                lappend names [$net getName]
            }
            continue
        }
        set longest [lindex $signal 0]
        foreach net [lrange $signal 1 end] {
            if {[pin_span $net] > [pin_span $longest]} {
                set longest $net
            }
        }
        puts "mend: of [llength $signal] nets at a marker, [$longest getName] ([expr {[pin_span $longest] / 1000.0}] um\
            of pin span) is drawn again"
        lappend names [$longest getName]
    }
}
# A database routed by the ECO holds guides only on the nets that the ECO changed. A marker net without guides takes
# those of the first global route from the detailed route's database (GUIDES_FROM, 5_route by default), since the
# router cannot draw a net without guides.
set guide_source NULL
# The net of that name in a stage's database, read once
proc own_guide_net {own name} {
    global own_sources out
    if {![info exists own_sources($own)]} {
        set own_sources($own) [odb::dbDatabase_create]
        if {[catch {odb::read_db $own_sources($own) $out/$own.odb} message]} {
            error "mend: cannot read $out/$own.odb for guides: $message"
        }
        puts "mend: guides of the ECO's own nets from $out/$own.odb"
    }
    return [[[$own_sources($own) getChip] getBlock] findNet $name]
}
proc copy_guides {net} {
    global guide_source out
    if {$guide_source eq "NULL"} {
        set from [expr {[info exists ::env(GUIDES_FROM)] ? $::env(GUIDES_FROM) : "5_route"}]
        set guide_source [odb::dbDatabase_create]
        if {[catch {odb::read_db $guide_source $out/$from.odb} message]} {
            error "mend: cannot read $out/$from.odb for guides: $message"
        }
        puts "mend: guides from $out/$from.odb"
    }
    set tech [[ord::get_db] getTech]
    set source [[[$guide_source getChip] getBlock] findNet [$net getName]]
    set source_name "the first global route"
    # A net that the ECO made or changed, whose guides a round below cleared, takes them from the ECO's route
    # (5_1_eco), which holds guides on those nets alone, ahead of the first global route, whose guides may miss the
    # ECO's new pins; then from the database as it was read
    global stage_in
    set owns [expr {$stage_in eq "5_1_eco" ? "5_1_eco" : [list 5_1_eco $stage_in]}]
    if {$stage_in ne "5_1_eco"} {
        set eco_source [own_guide_net 5_1_eco [$net getName]]
        if {$eco_source ne "NULL" && [llength [$eco_source getGuides]]} {
            set source $eco_source
            set source_name "the ECO's route"
        }
    }
    foreach own $owns {
        if {$source ne "NULL" && [llength [$source getGuides]]} break
        set source [own_guide_net $own [$net getName]]
        set source_name $own
    }
    if {$source eq "NULL"} {
        error "mend: no net [$net getName] in the guides' databases"
    }
    set count 0
    foreach guide [$source getGuides] {
        set layer [$tech findLayer [[$guide getLayer] getName]]
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL"} {
            set via_layer [$tech findLayer [$via_layer getName]]
        }
        set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        incr count
    }
    puts "mend: [$net getName] takes $count guides of $source_name"
    return $count
}
set mended {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "mend: no net $name of the route's markers"
    }
    if {[$net isSpecial]} {
        puts "mend: $name is a supply net and keeps its wires"
        continue
    }
    if {![llength [$net getGuides]] && ![copy_guides $net]} {
        error "mend: net $name of the route's markers has no guide"
    }
    lappend mended $net
}
puts "mend: $markers markers in the route's report, [llength $mended] nets to draw again"

# Bars at the markers near a tile edge; the nets with wires under them are drawn again too, on their own guides, so
# that no kept wire meets a bar
set windows [edge_bar_windows $block $text]
# With MEND_NET_PINS=1, also at every tile pin on an edge of the nets that have a marker at a tile's edge
if {[info exists ::env(MEND_NET_PINS)] && $::env(MEND_NET_PINS) eq "1"} {
    set edge_nets {}
    set at_bars [nets_in_edge_windows $block $windows {}]
    foreach net $mended {
        if {$net in $at_bars} {
            lappend edge_nets $net
        }
    }
    foreach window [net_edge_pin_windows $block $edge_nets] {
        if {$window ni $windows} {
            lappend windows $window
        }
    }
    puts "mend: [llength $edge_nets] nets with a marker at a tile's edge, [llength $windows] bar windows"
}
set marked_names {}
foreach net $mended {
    lappend marked_names [$net getName]
}
# (a kept net of an ECO route has no guide either, and takes those of the first global route too)
foreach net [nets_in_edge_windows $block $windows $marked_names] {
    if {![llength [$net getGuides]] && ![copy_guides $net]} {
        error "mend: net [$net getName] with a wire at a bar has no guide"
    }
    lappend mended $net
    puts "mend: [$net getName] has a wire at a bar and is drawn again"
}

# With MEND_KEEPOUTS=1, a keep-out on the layer of each marker away from the tiles' edges (edge_bars.tcl); the nets
# with wires at a keep-out are drawn again too
set keepouts {}
# With MEND_SUPPLY_CHECK=1, a keep-out at each of the checker's supply markers in any case, so that the net drawn again
# does not take the same way past the supply via
set keepout_text [expr {[info exists ::env(MEND_KEEPOUTS)] && $::env(MEND_KEEPOUTS) eq "1" ? $text : $supply_text}]
if {$keepout_text ne ""} {
    set keepouts [report_keepouts $block $keepout_text]
    set drawn_names {}
    foreach net $mended {
        lappend drawn_names [$net getName]
    }
    foreach net [nets_in_keepouts $block $keepouts $drawn_names] {
        if {![llength [$net getGuides]] && ![copy_guides $net]} {
            error "mend: net [$net getName] with a wire at a keep-out has no guide"
        }
        lappend mended $net
        puts "mend: [$net getName] has a wire at a keep-out and is drawn again"
    }
    puts "mend: [llength $keepouts] keep-outs at markers away from the tiles' edges"
}

# With MEND_WINDOW_UM, every signal net with a wire or via on any layer within that many um of a marker is drawn
# again too, so that the router can give the tracks there out anew rather than fit the marker nets between kept wires.
# On the eleventh top, the ECO route and two mending rounds that drew the marker nets alone left 5, 9 and then 3
# markers at tile 0's south-east corner (runs/array-27-eleventh-top.rst). As a third round on the second's result,
# 1.5 um (207 nets more, guides of the first global route) stood at 15 markers after pass 10 and 9 after pass 14;
# with MEND_REGUIDE=1 below and 1.0 um (140 nets more) at 63 after pass 5, spread from x = 83 to 104 um. The corner
# overflows in the first global route itself (runs/array-28-corner-trials.rst), so both stay off by default.
set window_nets 0
if {[info exists ::env(MEND_WINDOW_UM)] && $::env(MEND_WINDOW_UM) ne ""} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($::env(MEND_WINDOW_UM) * $dbu)}]
    set routing_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing_layers [$layer getName]
        }
    }
    set areas {}
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {[llength $boxes] / 5 != $markers} {
        error "mend: [expr {[llength $boxes] / 5}] marker boxes read for $markers markers"
    }
    foreach {match x0 y0 x1 y1} $boxes {
        foreach layer $routing_layers {
            lappend areas [list $layer [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}] window]
        }
    }
    set drawn_names {}
    foreach net $mended {
        lappend drawn_names [$net getName]
    }
    set near [nets_in_keepouts $block $areas $drawn_names]
    if {[info exists ::env(MEND_REGUIDE)] && $::env(MEND_REGUIDE) eq "1"} {
        # With MEND_REGUIDE=1, the marker nets and every net with a wire in a window lose their wires and take new
        # guides from one global route, which counts the wires of the nets kept as obstacles and in which the windows
        # keep a fifth of their room on every layer, the rest left to the nets with a pin in them
        foreach net [concat $mended $near] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
        set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
        set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
        foreach {match x0 y0 x1 y1} $boxes {
            set region [list [expr {$x0 - $::env(MEND_WINDOW_UM)}] [expr {$y0 - $::env(MEND_WINDOW_UM)}] \
                [expr {$x1 + $::env(MEND_WINDOW_UM)}] [expr {$y1 + $::env(MEND_WINDOW_UM)}]]
            foreach layer $routing_layers {
                set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
                if {$level < 2 || $level > $top_level} continue
                set_global_routing_region_adjustment $region -layer $layer -adjustment 0.8
            }
        }
        global_route -congestion_iterations 5 -allow_congestion -verbose
        # The nets without a wire that the route gave guides as well, those joined by the tiles' abutment alone, take
        # no guides into the detailed route
        set drawn [concat $mended $near]
        set unwired 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] ne "NULL" || $net in $drawn} continue
            if {[llength [$net getGuides]]} {
                $net clearGuides
                incr unwired
            }
        }
        puts "mend: guides taken off $unwired nets without a wire that are not drawn again"
        set outside 0
        foreach net $drawn {
            if {![llength [$net getGuides]]} {
                error "mend: the global route gave net [$net getName] no guide"
            }
        }
        foreach net $near {
            set inside 0
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                foreach area $areas {
                    lassign $area layer ax0 ay0 ax1 ay1
                    if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
                        set inside 1
                        break
                    }
                }
                if {$inside} break
            }
            if {!$inside} {
                incr outside
            }
            lappend mended $net
            incr window_nets
        }
        puts "mend: new guides from one global route for [llength $mended] nets; $window_nets nets with a wire within\
            $::env(MEND_WINDOW_UM) um of a marker are drawn again, $outside of them now out of every window"
    } else {
        foreach net $near {
            if {![llength [$net getGuides]] && ![copy_guides $net]} {
                error "mend: net [$net getName] with a wire near a marker has no guide"
            }
            lappend mended $net
            incr window_nets
        }
        puts "mend: $window_nets more nets with a wire within $::env(MEND_WINDOW_UM) um of a marker are drawn again"
    }
}

set lines [list [format "%-22s %d" route_markers $markers] \
    [format "%-22s %d" supply_markers [regexp -all {violation type} $supply_text]] \
    [format "%-22s %d" edge_windows [llength $windows]] \
    [format "%-22s %d" keepouts [llength $keepouts]] [format "%-22s %d" window_nets $window_nets] \
    [format "%-22s %d" nets_drawn_again [llength $mended]]]
# MEND_PASSES, where given, stops the route after that many passes, before the router's wider rip-up passes. On the
# wire ECO of the seventh top the mending route stood at 5 markers from pass 5 to 11 and at 167 from pass 12 on;
# rounds that barred the new markers' edges and drew their nets again went from 5 to 14 and 19 markers
# (runs/array-23-wire-eco.rst).
set pass_limit [expr {[info exists ::env(MEND_PASSES)] && $::env(MEND_PASSES) ne "" ? \
    [list -droute_end_iter $::env(MEND_PASSES)] : {}}]
if {[llength $mended]} {
    foreach net $mended {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        }
    }

    add_edge_bars $block $windows
    add_keepouts $block $keepouts

    file delete -force $out/reports/${stage_out}_drc.rpt
    set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
    detailed_route -output_drc $out/reports/${stage_out}_drc.rpt -output_maze $out/logs/${stage_out}_maze.log \
        -drc_report_iter_step 5 {*}$pass_limit -verbose 1
    remove_edge_bars $block $windows
    remove_keepouts $block $keepouts
    global_connect
    set after 0
    if {[file exists $out/reports/${stage_out}_drc.rpt]} {
        set handle [open $out/reports/${stage_out}_drc.rpt]
        set after [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    lappend lines [format "%-22s %d" router_violations $after]
    if {$supply_check} {
        set left [supply_markers $block $out/reports/${stage_out}_check_after.rpt]
        puts -nonewline $left
        lappend lines [format "%-22s %d" supply_markers_after [regexp -all {violation type} $left]]
    }
} else {
    # Keep the route as it is, with its markers, so that a second round reads its count
    lappend lines [format "%-22s %d" router_violations $markers]
}
set handle [open $out/reports/${stage_out}_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage $stage_out

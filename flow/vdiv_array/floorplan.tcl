# vdiv_array floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Smallest value at or above position that lies on a grid of this pitch and offset
proc snap_up {position pitch offset} {
    set steps [expr {ceil(($position - $offset) / $pitch - 1e-6)}]
    return [expr {$offset + $steps * $pitch}]
}

# Track grid of a layer as the platform script sets it: {x_offset x_pitch y_offset y_pitch}
proc platform_tracks {layer} {
    global platform_dir
    set handle [open $platform_dir/openRoad/make_tracks.tcl]
    set text [read $handle]
    close $handle
    set pattern "make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)"
    if {![regexp -line $pattern $text -> x_offset x_pitch y_offset y_pitch]} {
        error "floorplan: no tracks for $layer in the platform"
    }
    return [list $x_offset $x_pitch $y_offset $y_pitch]
}

# Tile and rows
set tile [$db findMaster $tile_master]
if {$tile eq "NULL"} {
    error "floorplan: no LEF view of $tile_master"
}
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set site_name asap7sc7p5t
set site NULL
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set row_height [microns [$site getHeight]]

# An even row count puts the same rail on both tile edges, so abutted tiles share it
set tile_rows [expr {$tile_height / $row_height}]
if {abs($tile_rows - round($tile_rows)) > 1e-6 || round($tile_rows) % 2} {
    error "floorplan: tile height $tile_height um is not an even number of $row_height um rows"
}
set rail_pitch [expr {2 * $row_height}]
puts [format "floorplan: tile %.3f x %.3f um, %d rows" $tile_width $tile_height [expr {round($tile_rows)}]]

# Tiles by index, from their instance names
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "floorplan: no tile index in [$inst getName]"
    }
    dict set tiles $index $inst
}
set tile_count [dict size $tiles]
if {$tile_count != 2 * $tiles_per_column} {
    error "floorplan: $tile_count tiles, the floorplan holds [expr {2 * $tiles_per_column}]"
}

# Spine-edge inputs of one tile, the clock aside
set spine_inputs 0
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq $clock_port} continue
    if {[[$mterm getBBox] xMax] == [$tile getWidth]} {
        incr spine_inputs
    }
}

# Spine width: all tiles' inputs pass its foot, on the vertical layers from M3 to the top layer,
# of which the top layer also carries the power straps
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set tracks_per_um 0.0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
    set level [$layer getRoutingLevel]
    if {$level < 3 || $level > $top_level} continue
    set share [expr {$level == $top_level ? 1.0 - $spine_power_share : 1.0}]
    set tracks_per_um [expr {$tracks_per_um + $share / [microns [$layer getPitch]]}]
}
set foot_wires [expr {$tile_count * $spine_inputs}]
set spine_width [expr {$foot_wires / ($spine_track_use * $tracks_per_um)}]
puts [format "floorplan: %d wires at the spine foot, %.1f tracks per um, spine %.2f um" \
    $foot_wires $tracks_per_um $spine_width]

# Chain pins on tracks: the west column in R0 and the east column in MY put the same pin on their tracks
set chain_mterm [$tile findMTerm $chain_pin]
set chain_box [$chain_mterm getBBox]
set chain_x [microns [expr {([$chain_box xMin] + [$chain_box xMax]) / 2}]]
set chain_layer [[lindex [[lindex [$chain_mterm getMPins] 0] getGeometry] 0] getTechLayer]
lassign [platform_tracks [$chain_layer getName]] track_offset track_pitch
set west_x [snap_up $channel_width $track_pitch [expr {$track_offset - $chain_x}]]
set east_x [snap_up [expr {$west_x + $tile_width + $spine_width}] $track_pitch \
    [expr {$track_offset + $chain_x - $tile_width}]]
set spine_width [expr {$east_x - $west_x - $tile_width}]
set die_width [expr {$east_x + $tile_width + $channel_width}]

# Spine-edge pins on tracks, and the tile rails on the top's rails
set spine_mterm [$tile findMTerm $clock_port]
set spine_layer [[lindex [[lindex [$spine_mterm getMPins] 0] getGeometry] 0] getTechLayer]
lassign [platform_tracks [$spine_layer getName]] - - track_offset track_pitch
set spine_box [$spine_mterm getBBox]
set spine_pin_y [microns [expr {([$spine_box yMin] + [$spine_box yMax]) / 2}]]
set column_y $south_band_height
proc off_grid {position pitch} {
    set phase [expr {fmod($position + 1e-6, $pitch)}]
    return [expr {$phase > 2e-6}]
}
if {[off_grid $column_y $rail_pitch] || [off_grid [expr {$column_y + $spine_pin_y - $track_offset}] $track_pitch]} {
    error "floorplan: a south band of $column_y um puts the tiles off the rails or the [$spine_layer getName] tracks"
}

# Die height: the south band, a column, the pocket and keep-out row, the north channel
set column_top [expr {$column_y + $tiles_per_column * $tile_height}]
set pocket_top [expr {$column_top + $tile_height / 2}]
set die_height [expr {$pocket_top + $channel_width}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set rows [llength [$block getRows]]
if {$rows % 2} {
    error "floorplan: $rows rows; an odd count puts VDD on the north edge"
}

# Tiles: west column in R0, east column mirrored so that its data pins face the spine
dict for {index inst} $tiles {
    set column [expr {$index / $tiles_per_column}]
    set y [expr {$column_y + ($index % $tiles_per_column) * $tile_height}]
    if {$column == 0} {
        $inst setOrient R0
        $inst setLocation [dbu $west_x] [dbu $y]
    } else {
        $inst setOrient MY
        $inst setLocation [dbu $east_x] [dbu $y]
    }
    $inst setPlacementStatus FIRM
}

# Areas of the plan
set spine_x0 [expr {$west_x + $tile_width}]
set spine_x1 $east_x
set keepout [list $east_x [expr {$die_height - $tile_height / 2}] [expr {$east_x + $tile_width}] $die_height]
set areas [dict create \
    south_band [list 0 0 $die_width $column_y] \
    spine [list $spine_x0 $column_y $spine_x1 [expr {$die_height - $spine_head_height}]] \
    spine_head [list $spine_x0 [expr {$die_height - $spine_head_height}] $spine_x1 $die_height] \
    pocket [list $west_x $column_top [expr {$west_x + $tile_width}] $pocket_top]]
dict for {name box} $areas {
    lassign $box x0 y0 x1 y1
    puts [format "floorplan: %-10s %7.2f %7.2f %7.2f %7.2f  (%.2f x %.2f um)" $name $x0 $y0 $x1 $y1 \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Take the rows out of a box, keeping each row's parts to its west and east
proc cut_rows {x0 y0 x1 y1} {
    global block site
    set site_width [$site getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [dbu $y0] || [$box yMin] >= [dbu $y1]} continue
        if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} continue
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {([dbu $x0] - $row_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x0 [expr {$row_x + (([dbu $x1] - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_end - $east_x0) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x0 $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

# Keep-out: no rows, so that no cell can be placed there, and no signal wire on any routing layer, while the
# supply grid may cross it. A placement blockage would add nothing to the missing rows, and the global placer
# counts a die's blockages into the free area of every region (GPL-0301 in the spine head).
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
cut_rows {*}$keepout

# Side channels: no rows beside the columns either. No layer crosses a tile sideways, so a cell placed there
# could reach the spine only through the south band or the pocket, and global route overflowed over the tiles.
cut_rows 0 $column_y $west_x $column_top
cut_rows [expr {$east_x + $tile_width}] $column_y $die_width $die_height

foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set obstruction [odb::dbObstruction_create $block $layer [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]]
    $obstruction setExceptPGNetsObstruction
}

# Placement regions, each with the register groups of its units
proc unit_cells {prefixes {except {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set inside 0
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set inside 1
            }
        }
        foreach prefix $except {
            if {[string first $prefix $name] == 0} {
                set inside 0
            }
        }
        if {$inside} {
            lappend found $inst
        }
    }
    return $found
}

set members [dict create \
    south_band [unit_cells $south_band_units $pocket_units] \
    spine_head [unit_cells $spine_head_units] \
    pocket [unit_cells $pocket_units $spine_head_units]]
dict for {name cells} $members {
    if {![llength $cells]} {
        error "floorplan: no cell of the units of $name"
    }
    lassign [dict get $areas $name] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType $region_type
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
}

# Take unnamed gates into the regions, pass by pass, so that each unit's logic lands beside its registers:
#   - a gate that drives a port joins the region at that port's edge,
#   - a gate whose loads all lie in one region joins it, the pocket and the spine head counting as one north area,
#   - a gate whose drivers all lie in the south band, or all in the north area, joins that area, unless it drives
#     a tile: the operand register's output inverters stay free to stand in the spine on the way to the tiles.
# Logic that would otherwise sit between the areas settles half-way up the empty spine, so that a signal crossing
# between the south band and the pocket runs the spine twice.
set south [$block findGroup south_band]
set north [$block findGroup pocket]
set head [$block findGroup spine_head]
proc area_of {group} {
    global south
    if {$group eq "NULL"} {
        return ""
    }
    return [expr {$group eq $south ? "south" : "north"}]
}
proc port_area {bterm} {
    global north_ports
    foreach pattern $north_ports {
        if {[string match $pattern [$bterm getName]]} {
            return north
        }
    }
    return south
}
proc free_gate {inst} {
    set master [$inst getMaster]
    return [expr {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}
foreach inst [$block getInsts] {
    if {![free_gate $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            [expr {[port_area $bterm] eq "north" ? $head : $south}] addInst $inst
            break
        }
    }
}
set joined 1
while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
        if {![free_gate $inst]} continue
        set load_groups {}
        set load_areas {}
        set driver_areas {}
        set to_tile 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[[[$load getInst] getMaster] isBlock]} {
                        set to_tile 1
                    }
                    set group [[$load getInst] getGroup]
                    lappend load_groups $group
                    lappend load_areas [area_of $group]
                }
            } elseif {[$iterm isInputSignal]} {
                foreach bterm [$net getBTerms] {
                    lappend driver_areas [port_area $bterm]
                }
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend driver_areas [area_of [[$driver getInst] getGroup]]
                    }
                }
            }
        }
        set load_groups [lsort -unique $load_groups]
        set load_areas [lsort -unique $load_areas]
        set driver_areas [lsort -unique $driver_areas]
        if {[llength $load_groups] == 1 && $load_groups ne "NULL"} {
            set target $load_groups
        } elseif {$load_areas eq "north"} {
            set target $north
        } elseif {$to_tile} {
            continue
        } elseif {$driver_areas eq "south"} {
            set target $south
        } elseif {$driver_areas eq "north"} {
            set target $north
        } else {
            continue
        }
        $target addInst $inst
        incr joined
    }
}
foreach group [$block getGroups] {
    puts [format "floorplan: region %-10s %5d cells" [$group getName] [llength [$group getInsts]]]
}

# Pin slots on an edge between two positions, nearest the first position first: every step-th track of each layer
# in the list {layer step ...}, less the M7 tracks under a power strap
proc edge_slots {edge layers from to} {
    global m7_strap_width m7_strap_pitch m7_strap_offset
    set tech [ord::get_db_tech]
    set slots {}
    foreach {layer every} $layers {
        if {$edge in {south north}} {
            lassign [platform_tracks $layer] offset pitch
        } else {
            lassign [platform_tracks $layer] - - offset pitch
        }
        set step [expr {$every * $pitch}]
        set low [expr {min($from, $to)}]
        set high [expr {max($from, $to)}]
        for {set position [snap_up $low $step $offset]} {$position <= $high} {set position [expr {$position + $step}]} {
            if {$layer eq "M7"} {
                set half [expr {$m7_strap_pitch / 2}]
                set phase [expr {fmod(fmod($position - $m7_strap_offset, $half) + $half, $half)}]
                if {$phase < $m7_strap_width + 0.2 || $phase > $half - 0.2} continue
            }
            lappend slots [list [expr {abs($position - $from)}] $position $layer]
        }
    }
    return [lsort -real -index 0 $slots]
}

# Place pins in order on the slots of an edge; an empty name leaves a slot free. Returns the last position used.
proc place_edge_pins {names edge layers from to} {
    global die_width die_height
    set slots [edge_slots $edge $layers $from $to]
    if {[llength $slots] < [llength $names]} {
        error "floorplan: [llength $names] pins on the $edge edge between $from and $to um, [llength $slots] slots"
    }
    set tech [ord::get_db_tech]
    set last $from
    foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
        lassign $slot - position layer
        set last $position
        if {$name eq ""} continue
        set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
        switch $edge {
            south { set location [list $position 0.06]; set size [list $width 0.12] }
            north { set location [list $position [expr {$die_height - 0.06}]]; set size [list $width 0.12] }
            west { set location [list 0.06 $position]; set size [list 0.12 $width] }
            east { set location [list [expr {$die_width - 0.06}] $position]; set size [list 0.12 $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    return $last
}

proc bus_bits {name} {
    set block [ord::get_db_block]
    set bits {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    if {![llength $bits]} {
        error "floorplan: no port $name"
    }
    return $bits
}

proc tile_bits {bus tile} {
    set bits {}
    foreach bit [lrange [bus_bits $bus] [expr {64 * $tile}] [expr {64 * $tile + 63}]] {
        lappend bits $bit
    }
    return $bits
}

# Clock at the spine foot
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
set clock_x [lindex [lindex [edge_slots south {M7 1} $spine_centre [expr {$spine_centre + 2}]] 0] 1]
place_pin -pin_name $clock_port -layer M7 -location [list $clock_x 0.06] -pin_size {0.032 0.12} -force_to_die_boundary

# Operands on the south edge, each column on its side of the spine centre; the mask and the bits of the
# farthest tiles nearest the centre
set mask [bus_bits iss_mask]
set half [expr {[llength $mask] / 2}]
set operand_west [lrange $mask 0 [expr {$half - 1}]]
set operand_east [lrange $mask $half end]
for {set row [expr {$tiles_per_column - 1}]} {$row >= 0} {incr row -1} {
    foreach {side tile} [list west $row east [expr {$row + $tiles_per_column}]] {
        foreach a [tile_bits iss_a $tile] b [tile_bits iss_b $tile] {
            lappend operand_$side $a $b
        }
    }
}
# Every second M5 track and every free M7 track spread each side over about 47 um, so that the operand register
# and the delay cells of its inputs stand under the pins; every track of both gave 32 um, and the register and its
# hold delay crowded the corners of the spine foot (runs/array-11-route.rst).
set gap 1.0
set west_end [place_edge_pins $operand_west south {M5 2 M7 1} [expr {$spine_centre - $gap}] 0]
set east_end [place_edge_pins $operand_east south {M5 2 M7 1} [expr {$spine_centre + $gap}] $die_width]
puts [format "floorplan: operand pins from %.2f to %.2f um, %.1f and %.1f um from the spine centre" \
    $west_end $east_end [expr {$spine_centre - $west_end}] [expr {$east_end - $spine_centre}]]

# Results on the north edge over the spine head, the bits of the lowest tiles nearest the centre
set result_west [concat res_valid res_ready [bus_bits res_tag]]
set result_east [bus_bits res_flags]
for {set row 0} {$row < $tiles_per_column} {incr row} {
    lappend result_west {*}[tile_bits res_data $row]
    lappend result_east {*}[tile_bits res_data [expr {$row + $tiles_per_column}]]
}
set west_end [place_edge_pins $result_west north {M5 2 M7 2} $spine_centre $spine_x0]
set east_end [place_edge_pins $result_east north {M5 2 M7 2} [expr {$spine_centre + 0.05}] $spine_x1]
puts [format "floorplan: result pins from %.2f to %.2f um, spine head %.2f to %.2f um" \
    $west_end $east_end $spine_x0 $spine_x1]

# West edge: controls, register port and test pins beside the south band, the column tops' scan outputs
# beside the pocket
set west_band [concat rst_n iss_valid iss_ready iss_op [bus_bits iss_fmt] [bus_bits iss_rm] [bus_bits iss_tag] \
    iss_kill reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr] [bus_bits reg_wdata] reg_ack \
    [bus_bits reg_rdata] scan_en test_mode [bus_bits scan_in] [lrange [bus_bits scan_out] 8 end]]
place_edge_pins $west_band west {M4 2} 0.5 [expr {$column_y - 0.5}]
place_edge_pins [lrange [bus_bits scan_out] 0 7] west {M4 2} [expr {$column_top + 1.0}] [expr {$pocket_top - 1.0}]

# Every signal port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

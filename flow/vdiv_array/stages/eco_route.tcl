# Top timing ECO route stage: the changed nets only
#
# eco.tcl leaves guides only on the nets that it changed, and wires only on the others, so the router draws the
# changed nets among the routed wires. Started on a database saved after extraction, the same route began with
# 875,651 violations at 20% of its first pass (extract.tcl).

source $::env(BLOCK_DIR)/stages/common.tcl
source $::env(BLOCK_DIR)/stages/edge_bars.tcl
read_cell_views SS
read_db $out/5_1_eco_place.odb
# The M7 bars that eco.tcl put at the route's markers near the tiles' edges
set bar_windows {}
set handle [open $out/reports/5_1_eco_bars.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
        lappend bar_windows $line
    }
}
close $handle
# The keep-outs at sign-off's markers
set keepouts {}
set handle [open $out/reports/5_1_eco_keepouts.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
        lappend keepouts $line
    }
}
close $handle

# ECO_ROUTE_PASSES, where given, stops the route after that many passes, before the router's wider rip-up passes: on
# the seventh top's ECO with the tile output buffers (740 nets to route) the route stood at 9 to 12 violations from
# pass 6 to 19, then 82 at pass 20 and 217 at pass 42, and a run with a keep-out at the M4 marker went the same way
# (runs/array-23-wire-eco.rst). The mending stage (mend.tcl) draws the nets of the markers left again.
set pass_limit [expr {[info exists ::env(ECO_ROUTE_PASSES)] && $::env(ECO_ROUTE_PASSES) ne "" ? \
    [list -droute_end_iter $::env(ECO_ROUTE_PASSES)] : {}}]
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
detailed_route -output_drc $out/reports/5_1_eco_drc.rpt -output_maze $out/logs/5_1_eco_maze.log \
    -drc_report_iter_step 5 {*}$pass_limit -verbose 1
remove_edge_bars [ord::get_db_block] $bar_windows
remove_keepouts [ord::get_db_block] $keepouts
global_connect

# Count antenna violations and router markers
set antennas [check_antennas -report_file $out/reports/5_1_eco_antennas.txt]
set markers 0
if {[file exists $out/reports/5_1_eco_drc.rpt]} {
    set handle [open $out/reports/5_1_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set lines [list [format "%-22s %d" antenna_violations $antennas] [format "%-22s %d" router_violations $markers]]
set handle [open $out/reports/5_1_eco_summary.txt a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage 5_1_eco

# Hand-off SDC of one mode

source $::env(FLOW_DIR)/lib/stages.tcl
source $::env(FLOW_DIR)/lib/gate_liberty.tcl
set mode $::env(MODE)
set stage $::env(STAGE_IN)
puts "sdc: $design in mode $mode from $stage"

# Read the Liberty of every corner before the database, the tile's at the top
# VIEW_VTS names the flavours in the database: the top's hold swaps use RVT.
set folder [file rootname $::env(SDC_OUT)]_liberty
file mkdir $folder
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt $::env(VIEW_VTS) {
        foreach file [kit_liberty $corner $vt] {
            read_liberty -corner $corner [timer_liberty $file $folder]
        }
    }
    if {[llength [info procs macro_liberty]]} {
        foreach file [macro_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
}
file delete -force $folder
puts "sdc: Liberty of $corners read, with the clock gates mended"
read_db $out/$stage.odb

# Read the extracted wires of each corner, or for a test on an unrouted stage the placement estimate
# The wires only move the clock arrivals from which the constraints pick their reference register.
if {[info exists ::env(SDC_PARASITICS)] && $::env(SDC_PARASITICS) eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "sdc: placement parasitics, for a test only"
} else {
    foreach corner $corners {
        read_spef -corner $corner $out/${stage}_$corner.spef
    }
}

# Read the constraints in this mode with the tree built
# Sign-off sets SIGNOFF_MODE and ::clock_tree_built, so the constraints propagate the clocks and give each port
# delay the clock pin of the register nearest the mean arrival as its reference.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(MODE_SDC)

# Propagate every clock, as sign-off does
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
puts "sdc: clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated"

# Write the constraints
set sdc_file $::env(SDC_OUT)
write_sdc -no_timestamp $sdc_file
puts "sdc: wrote $sdc_file"

# Check that the port delays name a reference register
set handle [open $sdc_file]
set text [read $handle]
close $handle
set references {}
foreach {- pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    lappend references $pin
}
set references [lsort -unique $references]
if {![llength $references]} {
    error "sdc: $sdc_file gives no port delay a reference register"
}
puts "sdc: reference pins [join $references {, }]"

# Loading a top database that may hold the RVT cells of the ECO's hold swaps (eco.tcl)
#
# As load_top_corners (backend.tcl), with the RVT Liberty of every corner read too, before the database: RVT
# Liberty read after the database left the swapped cells untimed, so that the paths through them vanished (hold at
# FF read +6.0 ps on the fifth top's swapped route, where it is -7.7 ps).
proc load_top_corners_rvt {stage} {
    global out place_vts corners
    puts "flow: loading $stage at [join $corners {, }], RVT included"
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt [concat $place_vts RVT] {
            foreach file [kit_liberty $corner $vt] {
                read_liberty -corner $corner $file
            }
        }
        foreach file [macro_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db $out/$stage.odb
    read_constraints
    set_place_dont_use
}

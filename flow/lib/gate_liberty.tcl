# Clock gate arcs for OpenSTA

# Copy a Liberty file with the clock gates' conditional falling arc made plain
# A clock gate held open by its test enable, as in shift mode, passes no rising edge in OpenSTA: the condition of its
# falling arc then holds and disables the default arcs, so every register behind a gate goes untimed and the
# constraints find no reference register. Sign-off times with that condition removed, and so do the hand-off scripts.
proc timer_liberty {file folder} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
        return $file
    }
    set copy $folder/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}

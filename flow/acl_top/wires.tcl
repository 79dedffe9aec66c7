# Extracted wires of the top for every scene, with the capacitance of its own
# corner: sign-off reads the kit's rules 12% over nominal at the slow corner
# and 12% under at the fast one. Timed on the nominal file, the routed top
# met setup by 0.188 ns and missed it by 0.280 ns at sign-off's slow wires.
proc read_scene_wires {spef} {
    foreach scene $::top_scenes {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene [corner_spef $spef $corner]
    }
}

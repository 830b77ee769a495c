# ============================================================================
# corners.tcl  Two-corner session of the backend stages
# ============================================================================

# Clock tree and later stages time setup at SS and hold at SS and FF. The
# macros have a typical view only, which stands at both corners.
proc open_stage_corners {odb} {
    set_thread_count $::num_cores
    suppress_message STA 1212
    define_corners slow fast
    foreach lib [concat [stdcell_libs $::main_vt SS] [stdcell_libs SL SS] $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [stdcell_libs $::main_vt FF] [stdcell_libs SL FF] $::macro_libs] {
        read_liberty -corner fast $lib
    }
    read_db $odb
    set_layer_parasitics
}

# PARASITICS FROM THE ROUTES
# The timer takes the coupling capacitance only through a SPEF file: the
# extraction handed over directly carries about a tenth of the load. The
# rules are nominal, and sign-off scales their capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one, so each corner reads its own copy.
proc read_corner_parasitics { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach scene [sta::scenes] {
    set name [$scene name]
    set factor 1.0
    if { [string match *slow* $name] } {
      set factor $::env(SLOW_CAP_SCALE)
    } elseif { [string match *fast* $name] } {
      set factor $::env(FAST_CAP_SCALE)
    }
    set copy $::env(RESULTS_DIR)/${stem}_$name.spef
    exec python3 $::env(FLOW_SOURCE)/scale_spef.py $::env(RESULTS_DIR)/$stem.spef $factor $copy
    read_spef -corner $name $copy
  }
}

# one layout stage: LAYOUT_STAGE names its script, LAYOUT_CHECKS the end checks of laypnr's run record that it must pass
if {[info exists ::env(LAYOUT_CHECKS)] && $::env(LAYOUT_CHECKS) ne ""} {
  check_run $::env(LAYOUT_CHECKS)
}
# the post-route repair of the stage eco: laypnr repairs setup, hold and slew on extracted parasitics and
# routes each round again in place
proc repair_routed_layout {setup_margin hold_margin rules route_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_options
}

source $::env(LAYOUT_STAGE)

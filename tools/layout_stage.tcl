# one layout stage: LAYOUT_STAGE names its script, LAYOUT_CHECKS the end checks of laypnr's run record that it must pass
if {[info exists ::env(LAYOUT_CHECKS)] && $::env(LAYOUT_CHECKS) ne ""} {
  check_run $::env(LAYOUT_CHECKS)
}
source $::env(LAYOUT_STAGE)

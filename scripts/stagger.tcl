set min_step $::env(FLAT_MIN_STEP)

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] flat_clocks.tcl]

set arrivals [register_arrivals]
set failures {}
if {[llength $unclocked]} {
  puts "registers without a rising clock arrival: [llength $unclocked], first [lrange $unclocked 0 9]"
  lappend failures "[llength $unclocked] registers without a clock arrival"
}

set early {}
set late {}
set middle {}
dict for {pin entry} $arrivals {
  lassign $entry clock first last
  if {$clock ne "clk_test"} {
    lappend failures "[get_full_name $pin] on $clock"
    continue
  }
  set group [register_group $pin]
  dict lappend early $group $first
  dict lappend late $group $last
  dict lappend middle $group [expr {($first + $last) / 2}]
}

# The step takes the earlier group's late edge against the later group's early edge. The delay line up to
# the earlier group's tap is common to both edges and cannot be early and late at once, so its derate is
# taken out again, as the timer does for a common clock path. The step with it left in is printed too.
set summary {}
set previous ""
foreach group {u_link0 u_link1 top u_link2 u_link3} {
  if {![dict exists $late $group]} {
    lappend failures "no register in group $group"
    set previous ""
    continue
  }
  set low [tcl::mathfunc::min {*}[dict get $early $group]]
  set high [tcl::mathfunc::max {*}[dict get $late $group]]
  lassign [statistics [dict get $middle $group]] - mean -
  if {$previous ne ""} {
    set step [expr {$low - $previous + $shared}]
    lappend summary [format "step %.3f ns (%.3f ns with the shared line's derate)" $step [expr {$step - $shared}]]
    if {$step < $min_step} {
      lappend failures [format "step to %s %.3f ns under %.1f" $group $step $min_step]
    }
  }
  lappend summary [format "%s %d registers %.3f / %.3f / %.3f ns" \
    $group [llength [dict get $late $group]] $low $mean $high]
  set previous $high
  set tap [get_pins u_test_clocks.u_[string map {u_ ""} $group]_mux.u_cell/A1]
  set shared [expr {[get_property $tap arrival_max_rise] - [get_property $tap arrival_min_rise]}]
}

set result [expr {[llength $failures] ? "FAIL ([join [lrange $failures 0 9] {, }])" : "PASS"}]
puts "stagger $mode $corner: $result: [join $summary {; }]"
exit [expr {[llength $failures] > 0}]

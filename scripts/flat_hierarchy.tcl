# The flat session writes its slacks to FLAT_SLACKS. The session with FLAT_LINK_VIEWS reads them back and
# fails where the views' slack is above the flat one by more than FLAT_MAX_OPTIMISM.
set table $::env(FLAT_SLACKS)
set links [expr {[info exists ::env(FLAT_THROUGH_LINKS)] ? $::env(FLAT_THROUGH_LINKS) : {0 1 2 3}}]

source [file join [file dirname [info script]] flat_design.tcl]

# clk_core and clk_reg have no common period, which every search below would repeat
suppress_msg 1010

# A key's slack, and whether the worst path to it so far is bound by a path delay. Every path delay of
# the top's constraints ignores clock latency.
proc keep {key slack {path_delay 0}} {
  global slacks bounds
  if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
    dict set slacks $key $slack
    dict set bounds $key $path_delay
  }
}

# the worst slack of the path ends, and whether its path is bound by a path delay
proc worst_of {path_ends} {
  set worst ""
  set path_delay 0
  foreach end $path_ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path_delay [$end is_path_delay]
    }
  }
  return [list $worst $path_delay]
}

# A partition pin has paths on a side only where a driver of the top's net has them: a driver held
# constant by case analysis has no slack. The test is the same flat and with the views, so that both
# sessions leave out the same pins, and a search that would find nothing is not run.
proc driven_with_paths {pin property} {
  foreach net [get_nets -of_objects $pin] {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      return 1
    }
    foreach driver $drivers {
      if {[get_property $driver is_hierarchical] || [get_property $driver $property] ne "INF"} {
        return 1
      }
    }
  }
  return 0
}

set slacks [dict create]
set bounds [dict create]

# Paths into a partition end inside it when flat and at its pin in the view, so they are compared by the
# input pin they pass, on the side that binds at this corner. Flat, the vertex slack of a pin is no bound
# for the paths through it, since its clock reconvergence credit is that of another path, so each pin's
# paths are searched.
set side [dict get {slow max typ max fast min} $corner]
set slack_property [dict get {max slack_max min slack_min} $side]
set idle 0
foreach index $links {
  foreach pin [get_pins u_link$index/*] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [string match */clk $name]} continue
    if {![driven_with_paths $pin $slack_property]} {
      incr idle
      continue
    }
    # a search frees the path ends of the one before, so each is read at once
    set searches [list -through]
    if {$hierarchical} {
      lappend searches -to
    }
    foreach search $searches {
      lassign [worst_of [find_timing_paths -path_delay $side $search $pin -group_path_count 1 -endpoint_path_count 1]] \
        worst path_delay
      if {$worst ne ""} {
        keep "$side $name" $worst $path_delay
      }
    }
  }
}
puts "partition inputs without $side paths at the top's drivers: $idle"

# every endpoint of the top
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [[$end vertex] pin]]
    if {![string match u_link* $pin]} {
      keep "$side $pin" [sta::time_sta_ui [$end slack]]
    }
  }
}

if {!$hierarchical} {
  set channel [open $table w]
  dict for {key slack} $slacks {
    puts $channel "$key $slack [dict get $bounds $key]"
  }
  close $channel
  puts "flat hierarchy $mode $corner: PASS: [dict size $slacks] slacks in $table"
  exit 0
}

# the views against the flat slacks
set margin $::env(FLAT_MAX_OPTIMISM)
set flat [dict create]
set latency_free [dict create]
set channel [open $table r]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 4 || [lindex $line 3] ni {0 1}} {
    puts "flat hierarchy $mode $corner: FAIL: unread line in $table: $line"
    exit 1
  }
  lassign $line path_side pin slack path_delay
  dict set flat "$path_side $pin" $slack
  if {$path_delay && [string match u_link*/* $pin]} {
    dict set latency_free "$path_side $pin" 1
  }
}
close $channel

set failures {}
set unmatched {}
set free_bounds {}
set compared 0
set worst [dict create max {} min {}]
dict for {key slack} $slacks {
  if {![dict exists $flat $key]} {
    lappend unmatched $key
    continue
  }
  set optimism [expr {$slack - [dict get $flat $key]}]
  # A path into a partition under a bound that ignores clock latency has no counterpart in a view, whose
  # arcs count from its clock pin and take the partition's clock insertion in: the view is then
  # optimistic by that insertion. Flat timing alone bounds these paths, and they are listed, not compared.
  if {[dict exists $latency_free $key]} {
    lappend free_bounds [format "%s %s %.4f ns over flat %.4f ns" [lindex $key 0] [lindex $key 1] $slack [dict get $flat $key]]
    continue
  }
  incr compared
  set path_side [lindex $key 0]
  if {[dict get $worst $path_side] eq "" || $optimism > [lindex [dict get $worst $path_side] 0]} {
    dict set worst $path_side [list $optimism [lindex $key 1] $slack [dict get $flat $key]]
  }
  if {$optimism > $margin} {
    lappend failures [format "%s %s %.4f ns over flat %.4f ns" $path_side [lindex $key 1] $slack [dict get $flat $key]]
  }
}
dict for {key slack} $flat {
  if {![dict exists $slacks $key]} {
    lappend unmatched $key
  }
}

set summary {}
foreach {path_side check} {max setup min hold} {
  if {[dict get $worst $path_side] eq ""} continue
  lassign [dict get $worst $path_side] optimism pin slack flat_slack
  lappend summary [format "%s %+.4f ns at %s (views %.4f, flat %.4f)" $check $optimism $pin $slack $flat_slack]
}
foreach line [lrange $failures 0 19] {
  puts "optimistic: $line"
}
foreach key [lrange $unmatched 0 19] {
  puts "unmatched: $key"
}
foreach line $free_bounds {
  puts "latency-free bound, not compared: $line"
}
set verdict [expr {[llength $failures] || [llength $unmatched] ? "FAIL" : "PASS"}]
puts [format "flat hierarchy %s %s: %s (margin %s ns): %d compared, %d optimistic, %d unmatched, %d latency-free; %s" \
  $mode $corner $verdict $margin $compared [llength $failures] \
  [llength $unmatched] [llength $free_bounds] [join $summary {; }]]
exit [expr {$verdict ne "PASS"}]

source [file join [file dirname [info script]] settings_backend.tcl]
source [file join [file dirname [info script]] regions.tcl]

open_corners cts
read_built_constraints
file delete -force $build_dir/global_route.timing.rpt

# room for the router: Metal2 carries the cells' pins, so it gives up most
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
report_corners global_route routed

# Repairs on the global routes, whose nets are routed again at the end of each round. Later rounds take up
# the slew and load that legalizing and routing the earlier rounds' cells left on long nets of the strip.
foreach round {1 2 3} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  join_regions
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners global_route "repaired, round $round"
}
report_tree_balance global_route
report_shift_balance global_route
report_hold_area

# The partition's abstract states no gate area on its inputs, so neither the router nor antenna repair sees
# the gates behind them. Each input gets a diode in the nearest row beside its pin: the strip's east edge
# for the west pins, the port column for the east ones. They come after the repairs, whose buffers would
# otherwise leave a diode on the driver's side of a pin's net.
global_route -start_incremental
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]
set row_pitch [to_dbu $row_height]
set core_bottom [[$block getCoreArea] yMin]
lassign [row_extents] strip_right column_left
set pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {[$box xMin] < $centre ? $strip_right - $diode_width : $column_left}]
    set row [expr {int((([$box yMin] + [$box yMax]) / 2 - $core_bottom) / $row_pitch)}]
    set diode [odb::dbInst_create $block $diode_master partition_diode_[llength $pins]]
    $diode setLocation $x [expr {$core_bottom + $row * $row_pitch}]
    $diode setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend pins $iterm
  }
}
join_regions
global_connect
detailed_placement

# a diode is one more load for the fanout limit, which a driver of eight then breaks
repair_design
join_regions
detailed_placement
global_route -end_incremental
check_placement -verbose

puts "antennas: [llength $pins] diodes at the partitions' inputs"

# Routing around the diodes lengthens a few long nets of the strip past their slew and load limits. One
# more repair takes them up, and leaves the partitions' input nets and their diodes as they are.
set pin_nets [get_nets [lsort -unique [lmap iterm $pins { [$iterm getNet] getName }]]]
set_dont_touch $pin_nets
global_route -start_incremental
repair_design
join_regions
detailed_placement
global_route -end_incremental
unset_dont_touch $pin_nets

# antennas of the top's own nets: diodes where a bridge to a higher layer cannot cure the net
repair_antennas $antenna_cell -ratio_margin $antenna_margin
join_regions
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/global_route.antenna.rpt]
puts "antennas: $antennas nets left on the global routes"

estimate_parasitics -global_routing
report_corners global_route final
report_corner_paths global_route
report_design_area

save_stage global_route

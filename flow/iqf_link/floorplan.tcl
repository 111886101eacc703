source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
read_kit
read_verilog $netlist
link_design $design
read_constraints

# outline: two SRAM rows with their halos and the band between, on the fixed outline
set block [ord::get_db_block]
set db [ord::get_db]
set srams [get_cells -hier -filter "ref_name == $sram_master"]
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / 1e3}]
set sram_height [expr {[$sram getHeight] / 1e3}]
set bank0_x [snap_up $sram_halo $site_width]
set bank1_x [snap_up [expr {$bank0_x + $sram_width + $sram_gap}] $site_width]
lassign $die_size die_width die_height
set banks_width [snap_up [expr {$bank1_x + $sram_width + $sram_halo}] $site_width]
if {abs($banks_width - $die_width) > 0.001} {
  error "floorplan: the SRAM banks need a width of $banks_width um, the outline is $die_width um"
}
set sram_zone [snap_up [expr {$sram_height + $sram_halo}] $row_height]
set band_height [expr {$die_height - 2 * $sram_zone}]
if {$band_height < $min_band_height || abs($band_height / $row_height - round($band_height / $row_height)) > 1e-6} {
  error "floorplan: a band of $band_height um is no whole number of rows of at least $min_band_height um"
}
set band_bottom $sram_zone
set band_top [expr {$sram_zone + $band_height}]
puts [format "floorplan: die %.2f x %.2f um, band %.2f um high from y %.2f" \
  $die_width $die_height $band_height $band_bottom]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $band_bottom $die_width $band_top]
make_kit_tracks

# the banks lie outside the rows, so odb places them
# transmit banks along the north edge with pins facing south, receive banks along the south edge facing north
foreach cell $srams {
  set name [get_full_name $cell]
  if {![regexp {(tx|rx)_bank([01])} $name -> direction index]} {
    error "floorplan: no bank position for SRAM $name"
  }
  set inst [$block findInst $name]
  set x [to_dbu [expr {$index == 0 ? $bank0_x : $bank1_x}]]
  if {$direction eq "tx"} {
    $inst setOrient R0
    $inst setLocation $x [to_dbu [expr {$die_height - $sram_height}]]
  } else {
    $inst setOrient MX
    $inst setLocation $x 0
  }
  $inst setPlacementStatus FIRM
}
if {[llength $srams] != 4} {
  error "floorplan: expected four SRAM banks, found [llength $srams]"
}

# Pins on the band's west and east edges, where release 1.1 placed them, so that the top's floorplan
# and routing stay as they were. The table holds every signal port.
source [file join [file dirname [info script]] pins.tcl]
set block [ord::get_db_block]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $frozen_pins] != $signal_ports} {
  error "floorplan: the pin table holds [llength $frozen_pins] pins for $signal_ports signal ports"
}
foreach pin $frozen_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

foreach pin $frozen_pins {
  lassign $pin name layer x y width height
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set centre [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
  if {[lindex $centre 0] != 2 * [to_dbu $x] || [lindex $centre 1] != 2 * [to_dbu $y]} {
    error "floorplan: pin $name is not where the table puts it"
  }
}

save_stage floorplan

# delays of a final netlist at one corner, partitions linked as modules with their own parasitics
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(SDF_CORNER)
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner($corner).lib

foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDF_TOP)

read_spef $::env(SDF_SPEF)
foreach instance $::env(SDF_PARTITIONS) {
  read_spef -path $instance $::env(SDF_PARTITION_SPEF)
}

set derated [expr {[info exists ::env(SDF_DERATE)] && $::env(SDF_DERATE)}]
if {!$derated} {
  write_sdf -divider . -digits 4 $::env(SDF_OUT)
  exit
}

# The timer's derates of the constraints, early 0.95 and late 1.05 on cells and nets, are applied here
# to the written delays, since write_sdf leaves set_timing_derate out. Each IOPATH and INTERCONNECT
# triple takes the early factor on its min value and the late one on its max value, and timing check
# limits stay as they are.
set early 0.95
set late 1.05

proc derate_triples {line early late} {
  set result ""
  set start 0
  while {[regexp -start $start -indices {\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)} $line whole min typ max]} {
    append result [string range $line $start [expr {[lindex $whole 0] - 1}]]
    set values {}
    foreach range [list $min $typ $max] factor [list $early 1.0 $late] {
      set value [string range $line {*}$range]
      if {$value eq "" || $factor == 1.0} {
        lappend values $value
      } else {
        lappend values [format %.4f [expr {$value * $factor}]]
      }
    }
    append result "([join $values :])"
    set start [expr {[lindex $whole 1] + 1}]
  }
  append result [string range $line $start end]
}

write_sdf -divider . -digits 4 $::env(SDF_OUT).raw
set raw [open $::env(SDF_OUT).raw r]
set out [open $::env(SDF_OUT) w]
set scaled 0
while {[gets $raw line] >= 0} {
  if {[string match {*(IOPATH *} $line] || [string match {*(INTERCONNECT *} $line]} {
    set line [derate_triples $line $early $late]
    incr scaled
  }
  puts $out $line
}
close $raw
close $out
file delete $::env(SDF_OUT).raw
puts "derates early $early late $late on $scaled IOPATH and INTERCONNECT lines"
exit

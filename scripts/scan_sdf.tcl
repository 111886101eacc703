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

# SDF_DERATE: 0 writes the delays as they are; uniform takes the timer's early derate on every min value
# and its late one on every max value; split takes the late derate on the clock network's min values and
# the early one on every other min value, and the reverse on max values, so that a min-delay run sees
# late clocks against early data, the case that hold with on-chip variation stands for.
set derate [expr {[info exists ::env(SDF_DERATE)] ? $::env(SDF_DERATE) : 0}]
if {$derate ni {0 uniform split}} {
  error "scan_sdf: SDF_DERATE is 0, uniform or split, not $derate"
}
if {$derate eq "0"} {
  write_sdf -divider . -digits 4 $::env(SDF_OUT)
  exit
}

# The timer's derates of the constraints, early 0.95 and late 1.05 on cells and nets, are applied here
# to the written delays, since write_sdf leaves set_timing_derate out. Timing check limits stay as
# they are.
set early 0.95
set late 1.05

proc derate_triples {line min_factor max_factor} {
  set result ""
  set start 0
  while {[regexp -start $start -indices {\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)} $line whole min typ max]} {
    append result [string range $line $start [expr {[lindex $whole 0] - 1}]]
    set values {}
    foreach range [list $min $typ $max] factor [list $min_factor 1.0 $max_factor] {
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

# An SDF path: a backslash escapes the next character, and an unescaped divider separates levels. The
# timer's names carry no escapes and separate levels with '/'.
proc sdf_to_sta {path} {
  set name ""
  set escaped 0
  foreach char [split $path ""] {
    if {$escaped} {
      append name $char
      set escaped 0
    } elseif {$char eq "\\"} {
      set escaped 1
    } elseif {$char eq "."} {
      append name /
    } else {
      append name $char
    }
  }
  return $name
}

# Clock network instances and ports, from the shift constraints with propagated clocks: every cell with an
# output on a clock's network, and every clock source port.
set clock_instances [dict create]
set clock_ports [dict create]
if {$derate eq "split"} {
  source $::env(SDF_SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay min > /dev/null
  foreach instance [get_cells -hierarchical *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        dict set clock_instances [get_full_name $instance] 0
        break
      }
    }
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [sta::is_clock [sta::get_port_pin_error port $port]]} {
      dict set clock_ports [get_full_name $port] 1
    }
  }
  if {![dict size $clock_instances] || ![dict size $clock_ports]} {
    error "scan_sdf: [dict size $clock_instances] clock instances and [dict size $clock_ports] clock ports found"
  }
}

write_sdf -divider . -digits 4 $::env(SDF_OUT).raw
set raw [open $::env(SDF_OUT).raw r]
set out [open $::env(SDF_OUT) w]
set scaled 0
set clock_lines 0
set instance ""
while {[gets $raw line] >= 0} {
  if {[regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> name]} {
    set instance [sdf_to_sta [string trim $name]]
  }
  set iopath [string match {*(IOPATH *} $line]
  set interconnect [string match {*(INTERCONNECT *} $line]
  if {$iopath || $interconnect} {
    set clock 0
    if {$derate eq "split"} {
      if {$iopath} {
        set clock [dict exists $clock_instances $instance]
        if {$clock} {
          dict set clock_instances $instance 1
        }
      } else {
        # an interconnect belongs to its driver: an instance's pin, or a port
        set driver [sdf_to_sta [lindex [regexp -inline {\(INTERCONNECT\s+(\S+)} $line] 1]]
        set slash [string last / $driver]
        if {$slash < 0} {
          set clock [dict exists $clock_ports $driver]
        } else {
          set clock [dict exists $clock_instances [string range $driver 0 [expr {$slash - 1}]]]
        }
      }
    }
    if {$clock} {
      set line [derate_triples $line $late $early]
      incr clock_lines
    } else {
      set line [derate_triples $line $early $late]
    }
    incr scaled
  }
  puts $out $line
}
close $raw
close $out
file delete $::env(SDF_OUT).raw
if {$derate eq "split"} {
  # every clock instance must have been met in the delays, or its name was not understood
  set unmatched [dict keys [dict filter $clock_instances value 0]]
  if {[llength $unmatched]} {
    error "scan_sdf: [llength $unmatched] clock instances without delays, as [lrange $unmatched 0 4]"
  }
  puts "derates split: late $late on the min and early $early on the max values of $clock_lines lines of\
    [dict size $clock_instances] clock instances and [dict size $clock_ports] clock ports, the reverse on\
    [expr {$scaled - $clock_lines}] other IOPATH and INTERCONNECT lines"
} else {
  puts "derates early $early late $late on $scaled IOPATH and INTERCONNECT lines"
}
exit

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set flat_failures {}
sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]

# Runs a reading step and fails the session on any warning or error it prints, so that a name that
# matches nothing or a net without parasitics never passes unnoticed.
proc read_step {label script} {
  global flat_failures
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} error]
  set text [sta::redirect_string_end]
  if {$code} {
    lappend flat_failures "$label: $error"
  }
  set messages [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $messages]} {
    puts [join [lrange $messages 0 19] \n]
    lappend flat_failures "$label: [llength $messages] warning or error lines"
  }
}

proc require_file {path} {
  global flat_failures
  if {![file readable $path] || [file size $path] == 0} {
    lappend flat_failures "missing input: $path"
  }
}

# corner views: cells, memory, parasitics
set views {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $views $corner] cell_view memory_view rc_view
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_view.lib]
# FLAT_LINK_VIEWS names a folder of the partition's timing views, which then stand in for its netlist
# and parasitics, as in the top's sign-off run
set hierarchical [expr {[info exists ::env(FLAT_LINK_VIEWS)] && $::env(FLAT_LINK_VIEWS) ne ""}]
set top_spef $::env(FLAT_TOP_RC)/$rc_view.spef
set sdc flow/sdc/iqf_top_$mode.sdc
if {$hierarchical} {
  set link_view $::env(FLAT_LINK_VIEWS)/iqf_link_$corner.lib
  set link_inputs [list $link_view]
} else {
  set link_spef $::env(FLAT_LINK_RC)/$rc_view.spef
  set link_inputs [list $::env(FLAT_LINK_NETLIST) $link_spef]
}
foreach path [concat $liberty $link_inputs [list $::env(FLAT_TOP_NETLIST) $top_spef $sdc]] {
  require_file $path
}
if {[llength $flat_failures]} {
  puts "flat $mode $corner: [join $flat_failures {; }]"
  exit 1
}

# both levels, the partition as a module of its own
foreach file $liberty { read_step "liberty [file tail $file]" [list read_liberty $file] }
if {$hierarchical} {
  read_step "view of the partition" [list read_liberty $link_view]
} else {
  read_step "netlist of the partition" [list read_verilog $::env(FLAT_LINK_NETLIST)]
}
read_step "netlist of the top" [list read_verilog $::env(FLAT_TOP_NETLIST)]
read_step "link" {link_design -no_black_boxes iqf_top}

read_step "parasitics of the top" [list read_spef $top_spef]
if {!$hierarchical} {
  foreach index {0 1 2 3} {
    read_step "parasitics of u_link$index" [list read_spef -path u_link$index $link_spef]
  }
}

# every driver with a load carries parasitics; the SRAMs' unused read ports drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set bare {}
foreach line $annotation {
  if {![regexp {^ +(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]] == 0)} continue
  lappend bare $name
}
if {[llength $bare]} {
  puts "drivers without parasitics: [lrange $bare 0 19]"
  lappend flat_failures "[llength $bare] loaded drivers without parasitics"
}

# The port budgets count from the mean clock arrival at the top's own registers, as in the specification's
# budgets and in the top's sign-off run, where each partition is a timing view. Flat, the helper would
# average over the partitions' registers too, so its register list is cut to the top's after every source.
proc keep_top_registers {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} return
  if {[info commands ::clock_arrival::latencies_all_levels] ne ""} {
    rename ::clock_arrival::latencies_all_levels ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all_levels
  proc ::clock_arrival::latencies {{skip {}}} {
    dict map {clock pins} [::clock_arrival::latencies_all_levels $skip] {
      dict filter $pins script {pin corners} { expr {![string match u_link* [get_full_name $pin]]} }
    }
  }
}
if {!$hierarchical} {
  trace add execution source leave keep_top_registers
}

set clock_tree_built 1
# the shift constraints set the skid gates' GATE to 1 against the propagated 0 (see below)
suppress_msg 1521
read_step "constraints $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# OpenSTA takes the kit's clock gate as closed when GATE is constant 0, although SCE at 1 opens it. In shift
# the shift gates hold some enables at 0, which would leave the registers behind them without a clock, so
# GATE is set to 1 on those gates alone.
set held_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
  set name [get_full_name $gate]
  if {[sta::pin_sim_logic_value [get_pins $name/SCE]] eq "1" && [sta::pin_sim_logic_value [get_pins $name/GCLK]] eq "0"} {
    lappend held_gates [get_pins $name/GATE]
  }
}
if {[llength $held_gates]} {
  puts "clock gates opened by SCE, GATE set to 1: [lmap pin $held_gates { get_full_name $pin }]"
  set_case_analysis 1 $held_gates
}

if {[llength $flat_failures]} {
  puts "flat $mode $corner: [join $flat_failures {; }]"
  exit 1
}

# reference of the port budgets, against the mean over both levels
proc mean_of {pins} {
  set times [lmap corners [dict values $pins] { lindex [dict values $corners] 0 }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}
}
set all_levels [expr {$hierarchical ? [::clock_arrival::latencies] : [::clock_arrival::latencies_all_levels]}]
foreach clock [dict keys $all_levels] {
  set pins [dict get $all_levels $clock]
  set top_pins [dict filter $pins script {pin corners} { expr {![string match u_link* [get_full_name $pin]]} }]
  if {![dict size $top_pins]} continue
  puts [format "reference %s: mean arrival %.3f ns over the top's %d registers, %.3f ns over all %d" \
    $clock [mean_of $top_pins] [dict size $top_pins] [mean_of $pins] [dict size $pins]]
}

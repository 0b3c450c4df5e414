# Measures a global-routed block at one corner, with the tree propagated and global-route parasitics,
# in the functional mode. Every line of the result starts with TRIAL.
# Usage: ODB=5_1_grt.odb SDC=pamplonita_func.sdc CORNER=SS|TT|FF LAYER_RC=flow/layer_rc.tcl \
#   openroad -no_init -exit measure.tcl
# At every corner: worst setup and hold slack, worst register clock pin transition.
# At TT: cell area, hold buffers, clock-tree cells by size, power by group.
# At SS: port-register skew, as the ECO reads it (mid of early and late arrival, against the mean of the clk
# registers), over the registers that a port reaches or is reached from.

set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The platform's library versions, as the flow reads them
foreach vt {LVT RVT SLVT} {
  foreach {family version suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 "" SIMPLE 211120 .gz} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${version}.lib$suffix
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(LAYER_RC)
if {![grt::have_routes]} {
  error "measure.tcl: $::env(ODB) has no global routes"
}
estimate_parasitics -global_routing
set block [ord::get_db_block]

puts [format "TRIAL %s setup %.2f ps hold %.2f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set worst 0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "TRIAL %s register clock pin transition %.1f ps at %s" $corner $worst $worst_pin]

if {$corner eq "TT"} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0
  set cells 0
  set hold 0
  set hold_area 0
  array set tree {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $a}]
    incr cells
    set name [$inst getName]
    if {[string match hold* $name]} {
      incr hold
      set hold_area [expr {$hold_area + $a}]
    }
    if {[regexp {^(clkbuf|clkload|sram_clock_buffer)} $name]} {
      set cell [$master getName]
      regexp {^([A-Za-z]+x[0-9p]+f?)_} $cell -> cell
      incr tree($cell)
    }
  }
  puts [format "TRIAL TT cells %d, area %.1f um2 (tap cells included), hold buffers %d (%.1f um2)" \
    $cells $area $hold $hold_area]
  set sizes {}
  foreach cell [lsort [array names tree]] {
    lappend sizes "$cell $tree($cell)"
  }
  puts "TRIAL TT clock-tree cells: [join $sizes {, }]"
  # Default activities: the groups compare trials with one another, not with sign-off's workload.
  sta::redirect_string_begin
  report_power -digits 4
  set report [sta::redirect_string_end]
  set found 0
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      puts [format "TRIAL TT power %s internal %.3f switching %.3f total %.3f mW" $group \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
      incr found
    }
  }
  if {$found != 5} {
    error "measure.tcl: $found of 5 power groups read"
  }
}

if {$corner eq "SS"} {
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
    dict set registers [get_full_name $cell] \
      [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set port_registers {}
  set port_list [get_ports {fast_* slow_* pos_* mig_* scan_in* scan_out*}]
  foreach path_end [find_timing_paths -from $port_list -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  foreach path_end [find_timing_paths -to $port_list -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  }
  set worst 0
  set worst_register ""
  set n 0
  foreach register [lsort -unique $port_registers] {
    if {![dict exists $registers $register]} continue
    incr n
    set offset [expr {[dict get $registers $register] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_register $register
    }
  }
  if {$n == 0} {
    error "measure.tcl: no port registers found"
  }
  puts [format "TRIAL SS port registers %d of %d clk registers, worst %+.1f ps off the mean at %s" \
    $n [dict size $registers] $worst $worst_register]
}

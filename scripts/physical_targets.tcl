# Physical targets on one OpenROAD database, run by scripts/physical_targets
# Prints rows "ROW target mode corner object figure limit verdict".

set kit $::env(FLOW_HOME)/platforms/asap7
set part $::env(PT_PART)
set database $::env(PT_DATABASE)

proc row {target mode corner object figure limit verdict} {
  puts [format "ROW %s %s %s %s %s %s %s" $target $mode $corner $object $figure $limit $verdict]
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline and cell counts
if {$part eq "layout"} {
  set utilisation_target 56.0
  set utilisation_tolerance 1.0
  set aspect_target 1.3
  set aspect_tolerance 0.01
  set slvt_limit 35.0

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set rectangle [[$block getDieAreaPolygon] isRect]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # Fill, decap, taps, end caps and antenna diodes are not counted as cells
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt_cells 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* $type]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }

  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set utilisation_verdict [expr {abs($utilisation - $utilisation_target) <= $utilisation_tolerance ? "PASS" : "FAIL"}]
  row utilisation_pct - - core [format %.2f $utilisation] \
    [format "%.0f+-%.0f" $utilisation_target $utilisation_tolerance] $utilisation_verdict

  set aspect [expr {$width / $height}]
  set aspect_verdict [expr {$rectangle && abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance ? "PASS" : "FAIL"}]
  row outline_aspect - - [format "%.3fx%.3fum%s" $width $height [expr {$rectangle ? "" : ",not_rectangular"}]] [format %.4f $aspect] \
    [format "%.1f+-%.0f%%" $aspect_target [expr {100 * $aspect_tolerance}]] $aspect_verdict

  if {$cells == 0} {
    row slvt_pct - - cells none $slvt_limit FAIL
  } else {
    set slvt [expr {100.0 * $slvt_cells / $cells}]
    row slvt_pct - - "${slvt_cells}of${cells}" [format %.2f $slvt] "<=$slvt_limit" \
      [expr {$slvt <= $slvt_limit ? "PASS" : "FAIL"}]
  }
  exit 0
}

# Clock tree at one corner in one mode
set mode $::env(PT_MODE)
set corner $::env(PT_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# Slews on an unplaced database would be those of ideal wires
foreach instance [$block getInsts] {
  if {![$instance isPlaced]} {
    row clock_slew_ps $mode $corner all unplaced:[$instance getName] - FAIL
    exit 0
  }
}

foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
  }
}

# The SRAM macros have one typical view, read at every corner
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set macros [[$instance getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Record every slew limit that the SDC puts on clock paths, as the constraints evaluate it
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value {}
  set objects {}
  set data_only 0
  foreach argument $args {
    if {$argument eq "-data_path"} {
      set data_only 1
    } elseif {[string match -* $argument]} {
      continue
    } elseif {$value eq ""} {
      set value $argument
    } else {
      lappend objects {*}$argument
    }
  }
  if {!$data_only} {
    foreach object $objects {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        dict lappend ::clock_slew_limits [get_name $object] $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(PT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(PT_SPEF)] && $::env(PT_SPEF) ne ""} {
  read_spef $::env(PT_SPEF)
  set parasitics spef
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
}
puts "parasitics $parasitics"

foreach clock [all_clocks] {
  set name [get_name $clock]

  # Slew at every pin of the clock's nets: buffers, gates, muxes and clock pins
  set worst_slew -1
  set worst_pin none
  set pins 0
  set over 0
  set limit "-"
  if {[dict exists $clock_slew_limits $name]} {
    set limit [tcl::mathfunc::min {*}[dict get $clock_slew_limits $name]]
  }
  foreach net [sta::find_clk_nets $clock] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      incr pins
      if {$limit ne "-" && $slew > $limit} {
        incr over
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$pins == 0} {
    row clock_slew_ps $mode $corner $name none $limit FAIL
    continue
  }
  if {$limit eq "-"} {
    set verdict figure
  } else {
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
  }
  row clock_slew_ps $mode $corner $name [format %.1f $worst_slew] $limit $verdict
  puts "worst $mode $corner $name $worst_pin, $pins pins, $over over the limit"

  # Insertion delay and skew at the register clock pins, from the rising source edge
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$earliest eq ""} {
    row clock_insertion_ps $mode $corner $name none - FAIL
    continue
  }
  row clock_insertion_ps $mode $corner $name [format %.1f-%.1f $earliest $latest] - figure
  row clock_skew_ps $mode $corner $name [format %.1f [expr {$latest - $earliest}]] - figure
}
exit 0

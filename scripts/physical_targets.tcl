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

# Registers and macros end the clock network
set sink_instances {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set sink_instances [$instance getName] 1
  }
}
foreach pin [all_registers -clock_pins] {
  dict set sink_instances [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}

proc location {object} {
  global dbu
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  if {!$found} {
    return unplaced
  }
  return [format %.2f,%.2f [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set pin_report [open $::env(PT_PINS) w]
puts $pin_report "# clock pin slews at $corner in $mode, worst first: slew_ps clock pin net driver driver_cell driver_xy_um pin_xy_um"
set sdc_name [file tail $::env(PT_SDC)]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit none
  if {[dict exists $clock_slew_limits $name]} {
    set limit [tcl::mathfunc::min {*}[dict get $clock_slew_limits $name]]
  } else {
    puts "clock_slew $mode $corner $name: $sdc_name has no set_max_transition -clock_path for it"
  }

  # Every pin of the clock's network: buffers, inverters, gates, muxes, ports and sinks
  set nets [sta::find_clk_nets $clock]
  set clock_nets {}
  foreach net $nets {
    dict set clock_nets [$net getName] 1
  }
  set records {}
  set measured {}
  set gaps {}
  foreach net $nets {
    set driver -
    set driver_cell -
    set driver_place -
    foreach terminal [$net getBTerms] {
      if {[$terminal getIoType] eq "INPUT"} {
        set driver [$terminal getName]
        set driver_cell port
        set driver_place [location $terminal]
      }
    }
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        set driver [[$terminal getInst] getName]
        set driver_cell [[[$terminal getInst] getMaster] getName]
        set driver_place [location $terminal]
      }
    }

    # The timer must see every terminal that the database has on the net
    set sta_net [sta::find_net [$net getName]]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      lappend pins $pin [sta::sta_to_db_pin $pin]
    }
    foreach port [get_ports -quiet -of_objects $sta_net] {
      lappend pins $port [$block findBTerm [get_full_name $port]]
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[llength $pins] != 2 * $terminals} {
      lappend gaps "net [$net getName] has $terminals terminals, the timer sees [expr {[llength $pins] / 2}]"
    }

    foreach {pin terminal} $pins {
      set pin_name [get_full_name $pin]
      dict set measured $pin_name 1
      set slew [get_property $pin slew_max]
      lappend records [list $slew $name $pin_name [$net getName] $driver $driver_cell $driver_place [location $terminal]]

      # A cell that is not a sink must pass the clock on, or have no load at all
      if {[string match *dbITerm* $terminal] && [$terminal isInputSignal]} {
        set instance [$terminal getInst]
        if {![dict exists $sink_instances [$instance getName]]} {
          foreach output [$instance getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && ![dict exists $clock_nets [[$output getNet] getName]]} {
              lappend gaps "[$instance getName] passes $name to the data net [[$output getNet] getName]"
            }
          }
        }
      }
    }
  }
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![dict exists $measured [get_full_name $pin]]} {
      lappend gaps "register clock pin [get_full_name $pin] is not on the network"
    }
  }

  # Worst pin and the count over the limit
  set records [lsort -real -decreasing -index 0 $records]
  set over 0
  foreach record $records {
    puts $pin_report [join [lreplace $record 0 0 [format %.1f [lindex $record 0]]]]
    if {$limit ne "none" && [lindex $record 0] > $limit} {
      incr over
    }
  }
  foreach gap [lrange $gaps 0 9] {
    puts "clock_tree_gap $mode $corner $name: $gap"
  }
  if {[llength $records] == 0} {
    row clock_slew_ps $mode $corner $name none $limit FAIL
    continue
  }
  lassign [lindex $records 0] worst_slew - worst_pin worst_net worst_driver worst_cell
  set verdict [expr {$limit ne "none" && $over == 0 && [llength $gaps] == 0 ? "PASS" : "FAIL"}]
  row clock_slew_ps $mode $corner $name [format %.1f $worst_slew] $limit $verdict
  set over_text [expr {$limit eq "none" ? "no limit" : "$over over $limit ps"}]
  puts [format "clock_slew %s %s %s: worst %.1f ps at %s (net %s from %s %s), %d pins, %s, %d gaps" \
    $mode $corner $name $worst_slew $worst_pin $worst_net $worst_cell $worst_driver \
    [llength $records] $over_text [llength $gaps]]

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
close $pin_report
exit 0

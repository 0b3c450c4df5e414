# Reads the hand-off views back as the chip level would. One part a session, chosen by VC_PART (see scripts/views_check).

set views $::env(VC_VIEWS)
set work $::env(VC_WORK)
set width $::env(VC_WIDTH)
set height $::env(VC_HEIGHT)
set platform $::env(FLOW_HOME)/platforms/asap7

set failed 0
proc verdict {ok what} {
  global failed
  if {$ok} {
    puts "pass: $what"
  } else {
    incr failed
    puts "FAIL: $what"
  }
}

# A list of names, shortened for a verdict
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}

# Edges of the specification's Floorplan section
set sides {
  west {fast_* slow_* pos_*}
  east {mig_*}
  north {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}
  south {scan_*}
}

# Netlist ports, as the netlist part writes them: name, direction, read or not
proc read_ports {} {
  set file [open $::work/ports.txt]
  set ports [split [string trim [read $file]] "\n"]
  close $file
  return $ports
}

set kit_lefs [concat $platform/lef/asap7_tech_1x_201209.lef [lsort [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]] \
  $platform/lef/fakeram7_256x256.lef $platform/lef/fakeregfile_128x64.lef]

foreach corner {SS FF} {
  set kit_libs($corner) [concat [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]] \
    $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
}

switch $::env(VC_PART) {
  netlist {
    foreach lib $kit_libs(SS) { read_liberty $lib }
    foreach lef $kit_lefs { read_lef $lef }
    read_verilog $views/pamplonita.v
    link_design pamplonita
    set block [ord::get_db_block]
    verdict [expr {[llength [$block getInsts]] > 0}] "netlist links as [$block getName] with [llength [$block getInsts]] instances"

    # Ports and the wrapper that the Liberty part times
    set ports {}
    set buses {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set net [$bterm getNet]
      set read [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
      lappend ports [list $name [$bterm getIoType] $read]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict set buses $base [expr {[dict exists $buses $base] ? max($index, [dict get $buses $base]) : $index}]
      } else {
        dict set buses $name ""
      }
    }
    set file [open $work/ports.txt w]
    puts $file [join [lsort -index 0 $ports] "\n"]
    close $file
    set declarations {}
    set connections {}
    foreach {base top} $buses {
      set direction [lindex [lsearch -inline -exact -index 0 $ports [expr {$top eq "" ? $base : "$base\[0\]"}]] 1]
      set range [expr {$top eq "" ? "" : "\[$top:0\] "}]
      lappend declarations "  [string tolower $direction] $range$base;"
      lappend connections "    .$base\($base\)"
    }
    set file [open $work/wrapper.v w]
    puts $file "module pamplonita_wrapper ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  pamplonita u_block (\n[join $connections ",\n"]\n  );\nendmodule"
    close $file
    puts "netlist: [llength $ports] signal ports, [llength [lsearch -all -index 2 $ports 0]] of them unread"

    # Parasitics
    puts "views_check: begin spef"
    read_spef $views/pamplonita.spef
    puts "views_check: end spef"
    # CTS dummy loads and unread inputs drive no wire, so only a driver with a load must be annotated
    report_parasitic_annotation -report_unannotated > $work/annotation.rpt
    set file [open $work/annotation.rpt]
    set annotation [split [read $file] "\n"]
    close $file
    puts [lindex $annotation 0]
    set loadless 0
    set bare {}
    foreach line [lrange $annotation 1 end] {
      set driver [string trim $line]
      if {$driver eq "" || [string match Found* $driver]} continue
      set bterm [$block findBTerm $driver]
      set iterm [$block findITerm $driver]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
      } elseif {$iterm ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      } else {
        set loads 1
      }
      if {$loads > 0} { lappend bare $driver } else { incr loadless }
    }
    verdict [expr {![llength $bare]}] "every driver with a load has parasitics in pamplonita.spef ($loadless without a load have none) [some $bare]"
  }

  lef {
    foreach lef $kit_lefs { read_lef $lef }
    puts "views_check: begin block lef"
    read_lef $views/pamplonita.lef
    puts "views_check: end block lef"
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster pamplonita]
    if {$master eq "NULL"} {
      verdict 0 "pamplonita.lef defines the macro pamplonita"
      puts "views_check: part done"
      exit
    }

    # Outline
    set master_width [expr {[$master getWidth] / double($dbu)}]
    set master_height [expr {[$master getHeight] / double($dbu)}]
    verdict [expr {[$master getType] eq "BLOCK"}] "LEF class is [$master getType]"
    verdict [expr {abs($master_width - $width) < 0.001 && abs($master_height - $height) < 0.001}] \
      "LEF size $master_width x $master_height um is the outline $width x $height um"

    # Pins against the netlist
    set netlist {}
    foreach port [read_ports] { dict set netlist [lindex $port 0] [lindex $port 1] }
    set top_signal_level [[$tech findLayer M7] getRoutingLevel]
    set missing [dict keys $netlist]
    set extra {}
    set wrong_direction {}
    set wrong_edge {}
    set wrong_layer {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [lsort -unique $layers]
        continue
      }
      if {![dict exists $netlist $name]} {
        lappend extra $name
        continue
      }
      set missing [lsearch -all -inline -not -exact $missing $name]
      if {[$mterm getIoType] ne [dict get $netlist $name]} { lappend wrong_direction "$name [$mterm getIoType]" }
      foreach layer [lsort -unique $layers] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > $top_signal_level} { lappend wrong_layer "$name on $layer" }
      }
      set box [$mterm getBBox]
      set edge inside
      if {[$box xMin] <= 0} {
        set edge west
      } elseif {[$box xMax] >= [$master getWidth]} {
        set edge east
      } elseif {[$box yMax] >= [$master getHeight]} {
        set edge north
      } elseif {[$box yMin] <= 0} {
        set edge south
      }
      set wanted ""
      foreach {side patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern [regsub {\[.*} $name ""]]} { set wanted $side }
        }
      }
      if {$edge ne $wanted} { lappend wrong_edge "$name on the $edge edge, not $wanted" }
    }
    verdict [expr {![llength $missing]}] "every netlist port has a LEF pin [some $missing]"
    verdict [expr {![llength $extra]}] "every LEF signal pin is a netlist port [some $extra]"
    verdict [expr {![llength $wrong_direction]}] "LEF pin directions match the netlist [some $wrong_direction]"
    verdict [expr {![llength $wrong_edge]}] "[dict size $netlist] signal pins on the specification's edges [some $wrong_edge]"
    verdict [expr {![llength $wrong_layer]}] "signal pins on M1 to M7 [some $wrong_layer]"

    # Supply pins
    foreach supply {VDD VSS} {
      if {![dict exists $supplies $supply]} {
        verdict 0 "supply pin $supply in the LEF"
      } else {
        verdict [expr {[dict get $supplies $supply] eq "M9"}] "supply pin $supply on [join [dict get $supplies $supply] {, }], the grid's top layer being M9"
      }
    }

    # Obstructions
    set covered {}
    set over_supply {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered $layer
      }
      if {$layer eq "M9"} { lappend over_supply M9 }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      verdict [expr {$layer in $covered}] "$layer obstruction covers the outline"
    }
    verdict [expr {![llength $over_supply]}] "no M9 obstruction over the supply pins"
  }

  liberty {
    set corner $::env(VC_CORNER)
    set mode $::env(VC_MODE)
    foreach lib $kit_libs($corner) { read_liberty $lib }
    set lib $views/pamplonita_[string tolower $corner].lib
    puts "views_check: begin liberty"
    read_liberty $lib
    puts "views_check: end liberty"
    set ports [read_ports]
    set sdc $views/pamplonita_$mode.sdc
    set file [open $sdc]
    set constraints [read $file]
    close $file
    set clocks {}
    foreach {line clock} [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]$} $constraints] { lappend clocks $clock }

    if {$::env(VC_LIBCHECK)} {
      set file [open $lib]
      set text [read $file]
      close $file

      # Groups and attributes of the model
      set stack {}
      set area ""
      set types {}
      set buses {}
      set pins {}
      set pg_pins {}
      foreach line [split $text "\n"] {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> group name]} {
          lappend stack [list $group $name]
          if {$group eq "pin"} {
            set pin $name
            dict set pins $pin arcs {}
          } elseif {$group eq "pg_pin"} {
            lappend pg_pins $name
          } elseif {$group eq "timing"} {
            set related ""
            set type ""
          }
          continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
          if {[lindex $stack end 0] eq "timing"} {
            dict set pins $pin arcs [concat [dict get $pins $pin arcs] [list [list $related $type]]]
          }
          set stack [lrange $stack 0 end-1]
          continue
        }
        if {![regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> key value]} continue
        switch -- [lindex $stack end 0] {
          cell { if {$key eq "area"} { set area $value } }
          type { if {$key eq "bit_width"} { dict set types [lindex $stack end 1] $value } }
          bus { if {$key eq "bus_type"} { dict set buses [lindex $stack end 1] $value } }
          pin { dict set pins $pin $key $value }
          timing {
            if {$key eq "related_pin"} { set related $value }
            if {$key eq "timing_type"} { set type $value }
          }
        }
      }

      # Area
      set outline [expr {$width * $height}]
      verdict [expr {$area ne "" && abs($area - $outline) < 0.01}] \
        [format "$corner Liberty area %s um2 is the outline %.3f um2" $area $outline]

      # Pins against the netlist
      set problems {}
      set unread {}
      set widths {}
      foreach port $ports {
        lassign $port name direction read
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
          dict set widths $base [expr {[dict exists $widths $base] ? max($index + 1, [dict get $widths $base]) : $index + 1}]
        }
        if {![dict exists $pins $name]} {
          dict lappend problems "no pin" $name
          continue
        }
        set attributes [dict get $pins $name]
        if {![dict exists $attributes direction] || [dict get $attributes direction] ne [string tolower $direction]} {
          dict lappend problems "no $direction direction" $name
        }
        if {![dict exists $attributes capacitance]} { dict lappend problems "no capacitance" $name }
        set types_found [lsort -unique [lmap arc [dict get $attributes arcs] { lindex $arc 1 }]]
        set related [lsort -unique [lmap arc [dict get $attributes arcs] { lindex $arc 0 }]]
        if {$direction eq "INPUT" && $name in $clocks} {
          if {![dict exists $attributes clock] || [dict get $attributes clock] ne "true"} { dict lappend problems "not marked as a clock" $name }
          if {![dict exists $attributes max_transition]} { dict lappend problems "no max_transition" $name }
        } elseif {$direction eq "INPUT" && !$read} {
          lappend unread $name
        } elseif {$direction eq "INPUT"} {
          if {![llength [lsearch -all -regexp $types_found {^setup_}]]} { dict lappend problems "no setup arc" $name }
          if {![llength [lsearch -all -regexp $types_found {^hold_}]]} { dict lappend problems "no hold arc" $name }
          if {![dict exists $attributes max_transition]} { dict lappend problems "no max_transition" $name }
        } else {
          if {![llength [lsearch -all -regexp $types_found {^(rising|falling)_edge$}]]} { dict lappend problems "no clock-to-output arc" $name }
          if {![dict exists $attributes max_capacitance]} { dict lappend problems "no max_capacitance" $name }
        }
        foreach clock $related {
          if {$clock ne "" && $clock ni $clocks} { dict lappend problems "an arc from $clock, which is no clock" $name }
        }
      }
      foreach name [dict keys $pins] {
        if {![llength [lsearch -index 0 -exact $ports $name]]} { dict lappend problems "no netlist port" $name }
      }
      foreach {base bits} $widths {
        if {![dict exists $buses $base] || ![dict exists $types [dict get $buses $base]] || [dict get $types [dict get $buses $base]] != $bits} {
          dict lappend problems "no bus of $bits bits" $base
        }
      }
      foreach {problem names} $problems {
        verdict 0 "$corner Liberty: [llength $names] pins with $problem: [some $names]"
      }
      verdict [expr {![dict size $problems]}] "$corner Liberty: [llength $ports] pins with direction, capacitance, limit and arcs, [dict size $widths] buses"
      verdict [expr {[lsort $pg_pins] eq {VDD VSS}}] "$corner Liberty supply pins: [lsort $pg_pins]"
      if {[llength $unread]} {
        puts "note: $corner Liberty: [llength $unread] inputs without arcs or limit are unread in the netlist: [some $unread]"
      }
    }

    # Constraints
    set installation {}
    foreach line [split $constraints "\n"] {
      if {[regexp {(^|[\s\{\["'])/[A-Za-z]} $line] || [regexp {^\s*source\M} $line]} { lappend installation $line }
    }
    verdict [expr {![llength $installation]}] "pamplonita_$mode.sdc sources no file and names no installation path [some $installation]"
    verdict [expr {![regexp {at_mean_arrival|reference_pin|clock_tree_built} $constraints]}] \
      "pamplonita_$mode.sdc has its port delays as numbers"
    verdict [expr {[regexp {sha256 ([0-9a-f]{64})} $constraints -> checksum] && $checksum eq $::env(VC_NETLIST_SHA)}] \
      "pamplonita_$mode.sdc names the checksum of pamplonita.v"
    read_verilog $work/wrapper.v
    link_design pamplonita_wrapper
    puts "views_check: begin read_sdc"
    set read_error [catch {read_sdc $sdc} message]
    puts "views_check: end read_sdc"
    verdict [expr {!$read_error}] "pamplonita_$mode.sdc reads on the block's Liberty at $corner [expr {$read_error ? $message : ""}]"
    if {!$read_error} {
      # An input that the SDC bounds only by set_max_delay has no input delay, so check_setup lists it and its
      # endpoint. Those are expected, and anything else it reports is a fault.
      set bounded {}
      foreach {line port} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports (\w+)\]$} $constraints] {
        lappend bounded $port u_block/$port
      }
      check_setup -verbose > $work/check_setup_${corner}_$mode.rpt
      set file [open $work/check_setup_${corner}_$mode.rpt]
      set report [read $file]
      close $file
      set unexpected {}
      set expected {}
      set warning ""
      foreach line [split $report "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        if {[regexp {input ports missing set_input_delay|unconstrained endpoints} $warning] && $name in $bounded} {
          lappend expected $name
        } else {
          lappend unexpected "$warning $name"
        }
      }
      verdict [expr {![llength $unexpected]}] "check_setup on pamplonita_$mode.sdc at $corner reports nothing beyond the inputs bounded by set_max_delay ([join [lsort -unique $expected] {, }]) [some $unexpected]"
      puts "recorded: $corner $mode worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps (model arcs without OCV derates)"
    }
  }
}

puts "views_check: part done"

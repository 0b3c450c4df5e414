# Liberty view of the final layout at the one corner in CORNERS, and the LEF abstract

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

# Constraints for the model
# write_timing_model counts an input's driving cell, the clock's too, into every arc from it (35 ps on
# clock-to-output at SS in run 04), which shows hold at the chip level better than it is, so the driving
# cells are left out. The case analysis on scan_en and the exceptions on the reset ports are left out too,
# so that scan_en, rst_n and ring_rst_n get setup and hold arcs like every other input. The handed-off SDC
# keeps all three.
set sdc_file [open $::env(PAMPLONITA_SDC)]
set constraints [read $sdc_file]
close $sdc_file
foreach pattern {
  {^set_driving_cell .*$}
  {^set_case_analysis .*\[get_ports scan_en\]$}
  {^set_(max_delay|false_path) .*-from \[get_ports \w+\]$}
} {
  if {![regsub -all -line $pattern $constraints "" constraints]} {
    error "views: no line of $::env(PAMPLONITA_SDC) matches $pattern"
  }
}
set ::clock_tree_built 1
eval $constraints
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model carries the tree's insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
set lib_name [file rootname [file tail $::env(VIEWS_LIB)]]
set raw_lib $::env(OBJECTS_DIR)/$lib_name.raw.lib
write_timing_model -scene $::env(CORNERS) -library_name $lib_name -cell_name $::env(DESIGN_NAME) $raw_lib

# Pin limits
# write_timing_model gives the pins no limits. An input gets the slew limit of the kit cell pin that the
# timer reports on its net. An output gets the capacitance limit of the kit cell that drives it, less the
# block's own wire and pins on the net, which is what the chip may add.
set_load 0 [all_outputs]
set limits {}
set report $::env(OBJECTS_DIR)/$lib_name.limits.rpt
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  set net [get_nets [[$bterm getNet] getName]]
  report_check_types -max_slew -max_capacitance -verbose -net $net > $report
  set file [open $report]
  set text [read $file]
  close $file
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[regexp -line {^max slew\s+([0-9.]+)$} $text -> limit]} {
      dict set limits $name "max_transition : $limit;"
    }
  } elseif {[regexp {max capacitance\s+([0-9.]+)\s*\ncapacitance\s+([0-9.]+)} $text -> limit load]} {
    dict set limits $name [format "max_capacitance : %.2f;" [expr {$limit - $load}]]
  } else {
    error "views: no capacitance limit found for output $name"
  }
}

# Liberty edits
# The model gives the cell's area as the sum of its instances and the supplies as input pins. The area
# becomes the outline, the supplies become pg_pin groups, and the limits go on the pins.
set file [open $raw_lib]
set text [read $file]
close $file
set origin "Written by flow/views.tcl from the final layout of flow variant $::env(FLOW_VARIANT)"
if {![regsub {\n(\s*)comment\s*: "";} $text "\n\\1comment : \"$origin\";" text]} {
  error "views: no comment attribute in $raw_lib"
}
set area [format %.3f [expr {$width * $height}]]
if {![regsub {\n(\s*)area : [0-9.]+ *\n} $text "\n\\1area : $area;\n" text]} {
  error "views: no area in $raw_lib"
}
regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set text [regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"]
set supplies {VDD primary_power VSS primary_ground}
set lines {}
set pin ""
set skip 0
foreach line [split $text "\n"] {
  if {$skip} {
    if {[regexp {^\s*\}} $line]} { set skip 0 }
    continue
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
    lappend lines "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : $supply;" \
      "${indent}  pg_type : [dict get $supplies $supply];" "${indent}\}"
    set skip 1
    continue
  }
  lappend lines $line
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} continue
  if {$pin ne "" && [regexp {^(\s*)direction : \w+;} $line -> indent]} {
    if {[dict exists $limits $pin]} { lappend lines "$indent[dict get $limits $pin]" }
    set pin ""
  }
}
set file [open $::env(VIEWS_LIB) w]
puts -nonewline $file [join $lines "\n"]
close $file

# Abstract
if {[info exists ::env(VIEWS_LEF)]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [$block findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }
  set raw_lef $::env(OBJECTS_DIR)/pamplonita.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # The abstract puts the M8 straps into the supply pins and covers every layer with an obstruction, M9
  # too, over the supply pins. The M8 shapes move into the M8 obstruction and the M9 obstruction is
  # dropped, so that the supply pins are the M9 straps alone, open for the chip grid to land on.
  set file [open $raw_lef]
  set text [read $file]
  close $file
  set lines {}
  set section ""
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set section [expr {$name in {VDD VSS} ? "supply" : "pin"}]
      set layer ""
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
      set layer ""
    } elseif {[regexp {^\s*END} $line]} {
      set layer ""
    } else {
      regexp {^\s+LAYER (\S+) ;} $line -> layer
    }
    if {($section eq "supply" && $layer eq "M8") || ($section eq "obs" && $layer eq "M9")} continue
    lappend lines $line
  }
  set file [open $::env(VIEWS_LEF) w]
  puts $file "# $origin"
  puts -nonewline $file [join $lines "\n"]
  close $file
}

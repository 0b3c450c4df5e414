# Spare-cell field for metal-only changes, placed before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {double($value) / $::spare_dbu}]
}

proc spare_dbu {value} {
  return [expr {round($value * $::spare_dbu)}]
}

# Masters
# SDF* is on the list of cells not to use only to keep synthesis and repair off scan flops, which the scan
# swap makes. The spare flop is exempt from that test and must be the master of most functional flops.
set flop_count [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_count $name
  }
}
if {[dict size $flop_count] == 0} {
  utl::error FLW 940 "Spare field: the design has no scan flops; the scan swap must run first"
}
set flop_master ""
set most 0
dict for {name count} $flop_count {
  if {$count > $most} {
    set flop_master $name
    set most $count
  }
}
if {$flop_master ne "SDFHx1_ASAP7_75t_L"} {
  utl::error FLW 941 "Spare field: the design's scan flops are mostly $flop_master, not SDFHx1_ASAP7_75t_L"
}

set tie_master TIELOx1_ASAP7_75t_L
set tie_port L
set enable_net_name scan_enable_buffered

# Cluster kinds
# The control kind is denser, since register-map changes land near regs. TIEHIx1 is a spare logic 1.
set kinds [dict create \
  control [list $flop_master 3 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 4 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 \
           XOR2x1_ASAP7_75t_L 2 XNOR2x1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 3 BUFx2_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 \
           FAx1_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_R 3 TIEHIx1_ASAP7_75t_L 1] \
  grid    [list $flop_master 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 \
           XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 3 BUFx2_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 \
           FAx1_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_R 3 TIEHIx1_ASAP7_75t_L 1] \
  band    [list $flop_master 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 \
           XOR2x1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 MAJx2_ASAP7_75t_L 1 \
           HB1xp67_ASAP7_75t_R 2 TIEHIx1_ASAP7_75t_L 1]]

set dont_use [split [string trim $::env(DONT_USE_CELLS)]]
set masters [list $tie_master]
dict for {kind contents} $kinds {
  foreach {master count} $contents {
    lappend masters $master
  }
}
foreach master [lsort -unique $masters] {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 942 "Spare field: master $master is not in the LEF"
  }
  if {$master eq $flop_master} continue
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      utl::error FLW 943 "Spare field: master $master is on the flow's list of cells not to use ($pattern)"
    }
  }
}
utl::report "Spare field: masters [join [lsort -unique $masters] {, }] are in the LEF; $flop_master is the design's scan flop"

# Regions by query
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

set core [$block getCoreArea]
lassign [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]] \
  core_lx core_ly core_ux core_uy
set halo $::env(MACRO_ROWS_HALO_X)

set accumulators [instances_of fakeregfile_128x64]
set states [instances_of fakeram7_256x256]
if {[llength $accumulators] != 8 || [llength $states] != 2} {
  utl::error FLW 944 "Spare field: expected 8 fakeregfile_128x64 and 2 fakeram7_256x256"
}
foreach inst $states {
  if {[string match *state_even* [$inst getName]]} { set even [box_um $inst] }
  if {[string match *state_odd* [$inst getName]]} { set odd [box_um $inst] }
}

# Accumulator rows: north row bottom, south row top, and the columns west to east
set north_row_y $core_uy
set south_row_y $core_ly
set columns {}
foreach inst $accumulators {
  lassign [box_um $inst] lx ly ux uy
  if {$ly > ($core_ly + $core_uy) / 2.0} {
    set north_row_y [expr {min($north_row_y, $ly)}]
  } else {
    set south_row_y [expr {max($south_row_y, $uy)}]
  }
  lappend columns [list $lx $ux]
}
set columns [lsort -unique -real -index 0 $columns]
if {[llength $columns] != 4} {
  utl::error FLW 945 "Spare field: the accumulators stand in [llength $columns] columns, not 4"
}

# Pair channels: between the two columns of each pair. No cluster may stand in one.
set channels {}
foreach {west east} {0 1 2 3} {
  lappend channels [list [lindex $columns $west 1] [lindex $columns $east 0]]
}

# Control area: the north edge's clock and ring ports
set port_xs {}
foreach bterm [$block getBTerms] {
  if {![string match ring_* [$bterm getName]] && [$bterm getName] ni {clk rst_n}} continue
  set box [$bterm getBBox]
  lappend port_xs [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {[llength $port_xs] == 0} {
  utl::error FLW 946 "Spare field: no clock or ring port found on the north edge"
}
set control_x [expr {[tcl::mathop::+ {*}$port_xs] / [llength $port_xs]}]

# Centres of the open areas
set stream_x0 $core_lx
set stream_x1 [expr {[lindex $even 0] - $halo}]
set stream_y0 [expr {$south_row_y + $halo}]
set stream_y1 [expr {$north_row_y - $halo}]
set ingress_x [expr {($core_lx + [lindex $columns 0 0] - $halo) / 2.0}]
set north_y [expr {([lindex $even 3] + $halo + $core_uy) / 2.0}]
set south_y [expr {($core_ly + [lindex $even 1] - $halo) / 2.0}]
set kick_x [expr {([lindex $even 2] + [lindex $odd 0]) / 2.0}]
set band_x [expr {([lindex $odd 2] + $halo + $core_ux) / 2.0}]
set state_y0 [lindex $odd 1]
set state_y1 [lindex $odd 3]
set state_h [expr {$state_y1 - $state_y0}]

# Regions for the report, first match wins: x0 y0 x1 y1
set regions [list \
  stream    [list $core_lx $core_ly [lindex $even 0] $core_uy] \
  migration [list [lindex $odd 2] $state_y0 $core_ux $state_y1] \
  north     [list [lindex $even 0] $state_y1 $core_ux $core_uy] \
  south     [list [lindex $even 0] $core_ly $core_ux $state_y0] \
  kick      [list [lindex $even 0] $state_y0 [lindex $odd 2] $state_y1]]

# Cluster sites
# None stands in a pair channel, which holds the class pipeline and the register files' hold buffers.
# The strip south of the kick channel holds only gated lane registers, so its cluster stands at the
# channel's south end, 6 um east of the centre line, and the west one in the bottom rows beside the
# ungated class pipeline, so that their spare flops find an ungated leaf within reach (trial clock trees,
# run 25).
set stream_w [expr {$stream_x1 - $stream_x0}]
set stream_h [expr {$stream_y1 - $stream_y0}]
set sites [list \
  stream_1 grid [list [expr {$stream_x0 + 0.25 * $stream_w}] [expr {$stream_y0 + 0.25 * $stream_h}]] \
  stream_2 grid [list [expr {$stream_x0 + 0.75 * $stream_w}] [expr {$stream_y0 + 0.25 * $stream_h}]] \
  stream_3 grid [list [expr {$stream_x0 + 0.25 * $stream_w}] [expr {$stream_y0 + 0.75 * $stream_h}]] \
  stream_4 grid [list [expr {$stream_x0 + 0.75 * $stream_w}] [expr {$stream_y0 + 0.75 * $stream_h}]] \
  ingress_north grid [list $ingress_x [expr {($north_row_y + $core_uy) / 2.0}]] \
  ingress_south grid [list $ingress_x [expr {($core_ly + $south_row_y) / 2.0}]] \
  north_west grid [list [expr {[lindex $even 0] + 2.0}] $north_y] \
  south_west grid [list [expr {[lindex $even 0] + 2.0}] [expr {$core_ly + 4.0}]] \
  kick_1 grid [list [expr {$kick_x + 6.0}] [expr {$state_y0 + 2.5}]] \
  kick_2 grid [list $kick_x [expr {$state_y0 + $state_h / 2.0}]] \
  kick_3 grid [list $kick_x [expr {$state_y1 - $state_h / 7.0}]] \
  control_1 control [list $control_x [expr {$north_y - 6.0}]] \
  control_2 control [list [expr {$control_x + 16.0}] [expr {$north_y - 6.0}]] \
  control_3 control [list $control_x [expr {$north_y + 6.0}]] \
  control_4 control [list [expr {$control_x + 16.0}] [expr {$north_y + 6.0}]] \
  north_east grid [list [expr {([lindex $odd 0] + [lindex $odd 2]) / 2.0 + 6.0}] $north_y] \
  south_1 grid [list [lindex $odd 0] $south_y] \
  south_2 grid [list $band_x $south_y] \
  band_south band [list $band_x [expr {$state_y0 + 6.0}]] \
  band_middle band [list $band_x [expr {($state_y0 + $state_y1) / 2.0}]] \
  band_north band [list $band_x [expr {$state_y1 - 6.0}]]]

# Rows and what stands on them
# Soft blockages count as taken, so that the hold buffers' strips at the SRAM pin edges stay free.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]
set taken [dict create]
proc take {lx ly ux uy} {
  upvar 1 rows rows taken taken
  foreach row $rows {
    lassign $row rlx rly rux ruy
    if {$ly >= $ruy || $uy <= $rly} continue
    dict lappend taken $rly [list $lx $ux]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free run of a row
proc free_start {row w x reach} {
  upvar 1 taken taken
  lassign $row rlx rly rux ruy orient site
  set intervals [list [list $rlx $rlx] [list $rux $rux]]
  if {[dict exists $taken $rly]} {
    lappend intervals {*}[dict get $taken $rly]
  }
  set intervals [lsort -integer -index 0 $intervals]
  set best ""
  set best_offset $reach
  set reach_end $rlx
  foreach interval $intervals {
    lassign $interval lx ux
    if {$lx > $reach_end} {
      set gap_lx [expr {$rlx + int(ceil(double($reach_end - $rlx) / $site)) * $site}]
      set gap_ux [expr {$rlx + int(floor(double($lx - $rlx) / $site)) * $site}]
      if {$gap_ux - $gap_lx >= $w} {
        set start [expr {$rlx + round(double($x - $rlx) / $site) * $site}]
        set start [expr {max($gap_lx, min($start, $gap_ux - $w))}]
        if {abs($start - $x) < $best_offset} {
          set best $start
          set best_offset [expr {abs($start - $x)}]
        }
      }
    }
    set reach_end [expr {max($reach_end, $ux)}]
  }
  return $best
}

# One cluster, in rows of about 2.7 um around its centre
proc place_cluster {name kind centre} {
  upvar 1 block block db db rows rows taken taken kinds kinds plan plan flop_master flop_master \
    tie_master tie_master tie_port tie_port enable_net_name enable_net_name
  lassign $centre cx cy
  set cells {}
  set index 0
  foreach {master count} [dict get $kinds $kind] {
    set short [string tolower [lindex [split $master _] 0]]
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $master "spare_${name}_${short}_$n"]
    }
  }
  lappend cells [list $tie_master "spare_${name}_tie"]
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 0]] getWidth]
  }
  set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
  set per_row [expr {max([spare_dbu 2.4], $width / max(1, round(double($width) / [spare_dbu 2.7])))}]

  # Candidate rows, nearest the centre first
  set order {}
  foreach row $rows {
    lappend order [list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2.0 - [spare_dbu $cy])}] $row]
  }
  set order [lsort -real -index 0 $order]

  # Tie net and enable net
  set tie_net [odb::dbNet_create $block "spare_${name}_tie_lo"]
  set enable_net [$block findNet $enable_net_name]
  set clock_net [[$block findBTerm clk] getNet]
  if {$enable_net eq "NULL" || $clock_net eq "NULL"} {
    utl::error FLW 947 "Spare field: no net $enable_net_name or no clk net"
  }

  set remaining $cells
  set used_rows {}
  foreach entry $order {
    if {![llength $remaining]} break
    set row [lindex $entry 1]
    if {[lindex $row 1] in $used_rows} continue
    if {[lindex $entry 0] > [spare_dbu 8.0]} {
      utl::error FLW 948 "Spare field: cluster $name does not fit within 8 um of its centre"
    }
    # Take cells for this row up to its share
    set batch {}
    set batch_width 0
    foreach cell $remaining {
      set w [[$db findMaster [lindex $cell 0]] getWidth]
      if {$batch_width > 0 && $batch_width + $w > $per_row} break
      lappend batch $cell
      incr batch_width $w
    }
    set start [free_start $row $batch_width [expr {[spare_dbu $cx] - $batch_width / 2}] [spare_dbu 6.0]]
    if {$start eq ""} continue
    set x $start
    foreach cell $batch {
      lassign $cell master_name inst_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [lindex $row 4]
      $inst setLocation $x [lindex $row 1]
      $inst setPlacementStatus FIRM
      if {$master_name eq $tie_master} {
        [$inst findITerm $tie_port] connect $tie_net
      }
      lappend plan [format "cell %s %s %s %.3f %.3f %s" $name $inst_name $master_name [spare_um $x] \
        [spare_um [lindex $row 1]] [lindex $row 4]]
      incr x [$master getWidth]
    }
    dict lappend taken [lindex $row 1] [list $start $x]
    lappend used_rows [lindex $row 1]
    set remaining [lrange $remaining [llength $batch] end]
  }
  if {[llength $remaining]} {
    utl::error FLW 949 "Spare field: cluster $name left [llength $remaining] cells unplaced"
  }

  # Ties, clock and scan enable
  # The flops stay free of dont_touch, which would stop the clock tree builder (ODB-0370).
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 1]]
    if {[lindex $cell 0] eq $tie_master} continue
    if {[lindex $cell 0] eq $flop_master} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend ::spare_untouchable $inst
  }
  lappend ::spare_untouchable [$block findInst "spare_${name}_tie"] $tie_net
}

set ::spare_untouchable {}
set plan {}
lappend plan "# Spare-cell field, written by flow/spare_field.tcl at the end of the floorplan stage"
lappend plan "# region NAME X0 Y0 X1 Y1 (um, first match wins); channel X0 Y0 X1 Y1 (a pair channel, where no cluster may stand)"
lappend plan "# cluster NAME KIND X Y (centre aimed at); cell CLUSTER INSTANCE MASTER X Y ORIENT (origin, um)"
foreach {name box} $regions {
  lappend plan [format "region %s %.3f %.3f %.3f %.3f" $name {*}$box]
}
foreach channel $channels {
  lappend plan [format "channel %.3f %.3f %.3f %.3f" [lindex $channel 0] $north_row_y [lindex $channel 1] $core_uy]
  lappend plan [format "channel %.3f %.3f %.3f %.3f" [lindex $channel 0] $core_ly [lindex $channel 1] $south_row_y]
}
foreach {name kind centre} $sites {
  lassign $centre cx cy
  foreach channel $channels {
    if {$cx > [lindex $channel 0] && $cx < [lindex $channel 1] && ($cy > $north_row_y || $cy < $south_row_y)} {
      utl::error FLW 950 "Spare field: cluster $name would stand in a pair channel"
    }
  }
  lappend plan [format "cluster %s %s %.3f %.3f" $name $kind $cx $cy]
  place_cluster $name $kind $centre
}

# Supplies, then dont_touch, which bars any later connection
global_connect
foreach object $::spare_untouchable {
  $object setDoNotTouch 1
}

# Report
set by_master [dict create]
set field_area 0.0
set field_cells 0
foreach line $plan {
  if {[lindex $line 0] ne "cell"} continue
  set master [$db findMaster [lindex $line 3]]
  dict incr by_master [lindex $line 3]
  set field_area [expr {$field_area + double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}]
  incr field_cells
}
dict for {master count} $by_master {
  utl::report [format "Spare field: %4d %s" $count $master]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
utl::report [format "Spare field: %d clusters, %d cells, %.2f um2" [expr {[llength $sites] / 3}] $field_cells $field_area]
utl::report [format "Spare field: starting utilisation %.2f%% without the field, %.2f%% with it (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $field_area + $macro_area) / $core_area}] \
  $cell_area $macro_area $core_area]
if {$field_area > 60.0} {
  utl::error FLW 951 [format "Spare field: %.2f um2, over the 60 um2 bound" $field_area]
}

set out [open $::env(RESULTS_DIR)/spare_field.txt w]
puts $out [join $plan "\n"]
close $out

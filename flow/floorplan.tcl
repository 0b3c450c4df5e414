# Macro and pin placement, from west to east along the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc instances_of {master} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend found [get_full_name $cell]
  }
  return [lsort $found]
}

proc one_of {names pattern} {
  set found [lsearch -all -inline -glob $names $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 901 "Floorplan: [llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_at {name x y orientation} {
  set block [ord::get_db_block]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Band widths (um)
# Stream band: a strip for the ingress registers, then per row two facing pairs of register files with the
# class pipeline and the pins' hold buffers in the channel of each pair. Migration band: link registers and
# receive buffer. The kick channel between the state SRAMs takes what is left.
set ingress_strip 4.0
set pair_channel 9.0
set pair_gap 3.0
set band_gap 2.0
set migration_band 13.0
set least_kick_channel 20.0

set accumulators [instances_of fakeregfile_128x64]
set states [instances_of fakeram7_256x256]
if {[llength $accumulators] != 8 || [llength $states] != 2} {
  utl::error FLW 902 "Floorplan: expected 8 fakeregfile_128x64 and 2 fakeram7_256x256, found [llength $accumulators] and [llength $states]"
}
set accumulator_master [[$block findInst [lindex $accumulators 0]] getMaster]
set accumulator_width [expr {double([$accumulator_master getWidth]) / $dbu}]
set accumulator_height [expr {double([$accumulator_master getHeight]) / $dbu}]
set state_master [[$block findInst [lindex $states 0]] getMaster]
set state_width [expr {double([$state_master getWidth]) / $dbu}]
set state_height [expr {double([$state_master getHeight]) / $dbu}]

# Accumulator rows
# Fast class along the north edge, slow class along the south edge. In each pair the west macro has its pins
# on the east edge and the east macro on the west edge. The south row is mirrored top to bottom so that the
# read data pins, at the low end of the pin edge, face the pipeline in the middle of the band.
set column_x {}
set x [expr {$core_lx + $ingress_strip}]
foreach step [list $pair_channel $pair_gap $pair_channel 0] {
  lappend column_x [snap $x $core_lx 0.054]
  set x [expr {$x + $accumulator_width + $step}]
}
set stream_band_end [expr {[lindex $column_x 3] + $accumulator_width}]

set north_y [snap [expr {$core_uy - $accumulator_height}] $core_ly 0.27]
if {$north_y + $accumulator_height > $core_uy} {
  set north_y [expr {$north_y - 0.27}]
}
set south_y $core_ly
set columns {even*lo even*hi odd*lo odd*hi}
foreach class {fast slow} y [list $north_y $south_y] orientations {{MY R0 MY R0} {R180 MX R180 MX}} {
  foreach column $columns x $column_x orientation $orientations {
    place_at [one_of $accumulators "*${class}*${column}*"] $x $y $orientation
  }
}

# State SRAMs
# Both centred vertically. state_even faces east and state_odd faces west, into the kick channel between them.
set state_y [snap [expr {$core_ly + ($core_uy - $core_ly - $state_height) / 2.0}] $core_ly 0.27]
set even_x [snap [expr {$stream_band_end + $band_gap}] $core_lx 0.054]
set odd_x [snap [expr {$core_ux - $migration_band - $state_width}] $core_lx 0.054]
set kick_channel [expr {$odd_x - $even_x - $state_width}]
if {$kick_channel < $least_kick_channel} {
  utl::error FLW 903 [format "Floorplan: the kick channel is %.1f um, under %.1f; the core is too narrow" $kick_channel $least_kick_channel]
}
place_at [one_of $states "*state_even*"] $even_x $state_y MY
place_at [one_of $states "*state_odd*"] $odd_x $state_y R0
utl::report [format "Floorplan: stream band %.2f um, kick channel %.2f um, migration band %.2f um" \
  [expr {$even_x - $core_lx}] $kick_channel [expr {$core_ux - $odd_x - $state_width}]]

# Hold buffer room at the pin edges
# Each switching SRAM input needs about five hold buffers next to it. A soft blockage along the pin edge,
# deep enough for that macro's buffers at half density, keeps the global placer to half density there. It is
# soft because the legaliser treats any other blockage as hard, which would keep the buffers out as well.
set buffer_area [expr {double([[[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] getWidth]) * \
  [[[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] getHeight] / $dbu / $dbu}]
foreach name [concat $accumulators $states] {
  set inst [$block findInst $name]
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set driven 1
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set driven 0 }
    }
    incr inputs $driven
  }
  set box [$inst getBBox]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set depth [expr {$::env(MACRO_ROWS_HALO_X) + 5 * $inputs * $buffer_area / ($height * 0.5)}]
  set depth_dbu [expr {round($depth * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $depth_dbu}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth_dbu}] [$box yMax]]
  }
  $strip setSoft
  $strip setMaxDensity 50
}

# Pins
# Force and position streams on the west edge (fast to the north, slow to the south, positions between),
# migration links on the east edge, clocks, resets and the ring on the north edge with clk at the centre,
# scan on the south edge with each chain's ports side by side.
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc place_side {names side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 [snap $position 0.012 0.048]] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] [snap $position 0.012 0.048]] -pin_size {0.24 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list [snap $position 0.012 0.048] [expr {double([$die yMax]) / $dbu}]] -pin_size {0.024 0.24} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list [snap $position 0.012 0.048] 0] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
    foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus FIRM }
  }
}

# West and east edges run from north to south over the core's height.
place_side [port_list {fast_tvalid fast_tready fast_tlast fast_tdata[*] pos_tvalid pos_tready pos_tlast pos_tdata[*] \
  slow_tvalid slow_tready slow_tlast slow_tdata[*]}] west $core_uy $core_ly
place_side [port_list {mig_out_valid mig_out_credit mig_out_data[*] mig_in_valid mig_in_credit mig_in_data[*]}] east $core_uy $core_ly

# North edge, west to east at a pitch of 0.96 um, with clk in the middle.
set north [port_list {ring_in_valid ring_in_data[*] ring_rst_n ring_clk clk rst_n ring_out_valid ring_out_data[*]}]
set centre [expr {($core_lx + $core_ux) / 2.0}]
set before [lsearch $north clk]
set from [expr {$centre - ($before + 0.5) * 0.96}]
place_side $north north $from [expr {$from + [llength $north] * 0.96}]

# South edge: chains 0 to 7 spread out west to east, scan_en and chain 8 in the middle.
set width [expr {$core_ux - $core_lx}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$core_lx + ($chain + 0.5) * $width / 8.0}]
  place_side [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$x - 0.96}] [expr {$x + 0.96}]
}
place_side {{scan_in[8]} scan_en {scan_out[8]}} south [expr {$centre - 1.44}] [expr {$centre + 1.44}]

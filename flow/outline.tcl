# Die and core outline from the synthesized netlist
#
# The core holds the netlist's standard cells, the growth from the scan swap (each DFFHQN becomes the SDFH
# of the same drive) and the macros, at the specification's starting utilisation. Hold buffers, the clock
# tree and repair come later and raise the utilisation from there. The die is that core plus CORE_MARGIN on
# every side, with a width of PAMPLONITA_ASPECT times its height. Rows are kept in pairs so that the rails
# of the top and bottom rows match.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}
set needed [expr {$cell_area + $scan_growth + $macro_area}]
set core_target [expr {$needed * 100.0 / $::env(PAMPLONITA_UTILISATION)}]
set aspect $::env(PAMPLONITA_ASPECT)
set margin $::env(CORE_MARGIN)

# (aspect * H - 2m) (H - 2m) = core area, for the die height H
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set row_pair 0.54
set site 0.054
set core_height [expr {round(($die_height - 2 * $margin) / $row_pair) * $row_pair}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($aspect * $die_height / $site) * $site}]
set core_width [expr {$die_width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::report [format "Outline: cells %.0f um2, scan growth %.0f, macros %.0f" $cell_area $scan_growth $macro_area]
utl::report [format "Outline: core %.3f x %.3f um (%.0f um2, %.1f%%), die %.3f x %.3f um (aspect %.3f)" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $needed / ($core_width * $core_height)}] $die_width $die_height [expr {$die_width / $die_height}]]

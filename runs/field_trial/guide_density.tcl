# Global route demand by tile: the net guides of a database over each 4.32 um tile, by layer, against the
# tile's tracks on that layer
# Usage: ODB=5_1_grt.odb OUT=density.tsv openroad -no_init -exit guide_density.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(4.32 * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] + $tile - 1) / $tile}]

# Demand: track lengths of guide inside each tile, in tile widths
set demand [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    for {set column [expr {[$box xMin] / $tile}]} {$column <= ([$box xMax] - 1) / $tile} {incr column} {
      for {set row [expr {[$box yMin] / $tile}]} {$row <= ([$box yMax] - 1) / $tile} {incr row} {
        set x0 [expr {max([$box xMin], $column * $tile)}]
        set x1 [expr {min([$box xMax], ($column + 1) * $tile)}]
        set y0 [expr {max([$box yMin], $row * $tile)}]
        set y1 [expr {min([$box yMax], ($row + 1) * $tile)}]
        set span [expr {$horizontal ? double($x1 - $x0) / $tile : double($y1 - $y0) / $tile}]
        set key "$layer $column $row"
        dict set demand $key [expr {([dict exists $demand $key] ? [dict get $demand $key] : 0.0) + $span}]
      }
    }
  }
}

# Capacity: tracks across a tile
set out [open $::env(OUT) w]
puts $out "layer\tcolumn\trow\tdemand\ttracks"
foreach layer {M2 M3 M4 M5 M6 M7} {
  # M2 has seven track patterns a row
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set tracks 0.0
  for {set pattern 0} {$pattern < ($horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX])} {incr pattern} {
    set step [lindex [expr {$horizontal ? [$grid getGridPatternY $pattern] : [$grid getGridPatternX $pattern]}] 2]
    set tracks [expr {$tracks + double($tile) / $step}]
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set value [expr {[dict exists $demand "$layer $column $row"] ? [dict get $demand "$layer $column $row"] : 0.0}]
      puts $out [format "%s\t%d\t%d\t%.2f\t%.1f" $layer $column $row $value $tracks]
    }
  }
}
close $out

# Feed points for the IR-drop analysis of signoff/pamplonita.toml, from a database with the power grid
# Usage: ODB=2_floorplan.odb openroad -no_init -exit -threads 1 scripts/power_sources.tcl
# Prints the [power.sources] table. Each bump is a 16 um square pad on M9. Every M9 strap of the bump's
# rail that lies wholly under the pad gets a point each strap width along it, since signoff feeds a
# square of the strap's width around each point.

set pad 16.0

# Bump map
# Each rail has a bump every 50 um in x and y, and the VSS bumps sit 25 um off the VDD bumps in both, so
# any bump is 35 um from its four nearest neighbours of the other rail. The first VDD bump is at
# (18, 46.55) from the die's lower-left corner.
set bumps {
  VDD {{18 46.55} {68 46.55} {118 46.55} {168 46.55}
       {18 96.55} {68 96.55} {118 96.55} {168 96.55}}
  VSS {{43 21.55} {93 21.55} {143 21.55}
       {43 71.55} {93 71.55} {143 71.55}
       {43 121.55} {93 121.55} {143 121.55}}
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($pad * $dbu / 2)}]

puts "\[power.sources\]"
dict for {name centres} $bumps {
  set net [$block findNet $name]
  set points {}
  foreach centre $centres {
    lassign $centre x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set found 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        if {[$box xMin] < $cx - $half || [$box xMax] > $cx + $half} continue
        set width [expr {[$box xMax] - [$box xMin]}]
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        for {set py [expr {$cy - $half + $width / 2}]} {$py + $width / 2 <= $cy + $half} {incr py $width} {
          if {$py - $width / 2 < [$box yMin] || $py + $width / 2 > [$box yMax]} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {double($py) / $dbu}]]
          incr found
        }
      }
    }
    if {$found == 0} {
      utl::error FLW 930 "Power sources: no M9 strap of $name under the bump at $x $y"
    }
  }
  puts "$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 6} {
    puts "  [join [lrange $points $index [expr {$index + 5}]] {, }],"
  }
  puts "\]"
}

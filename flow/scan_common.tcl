# Procedures shared by the scan stitch at global placement (scan_stitch.tcl) and by the stitch by clock
# leaf after the tree (scan_restitch.tcl)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop whose D is reached from this one's QN, directly or through one inverter or buffer.
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  set found {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![$iterm isInputSignal]} continue
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $load
    } elseif {[regexp {^(INV|BUF|HB)} $master]} {
      foreach out [$load getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach far [[$out getNet] getITerms] {
          if {[string match SDFH* [[[$far getInst] getMaster] getName]] && [[$far getMTerm] getName] eq "D"} {
            lappend found [$far getInst]
          }
        }
      }
    }
  }
  return $found
}

# Flat SDC of one mode for hand-off, from the flow's SDC and the clock arrivals that flow/views_sdc.tcl recorded
# tclsh flow/views_sdc_write.tcl SDC SLOW_RECORD FAST_RECORD NETLIST VARIANT OUTPUT

lassign $argv sdc slow_record fast_record netlist variant output

set file [open $sdc]
set text [read $file]
close $file
set file [open $slow_record]
set slow [read $file]
close $file
set file [open $fast_record]
set fast [read $file]
close $file
set checksum [lindex [exec sha256sum $netlist] 0]

# Header
set lines [list [lindex [split $text "\n"] 0]]
lappend lines \
  "# Written by flow/views_sdc_write.tcl from [file tail $sdc], for the layout of flow variant $variant" \
  "# whose netlist [file tail $netlist] has sha256 $checksum." \
  "# Port delays count from the clock edge at the clock port, as resolved on that layout's tree: -max at SS" \
  "# and -min at FF, rounded outwards to 0.1 ps. Each figure is exact at its own corner only, because the tree's" \
  "# arrival differs between SS and FF. The budgets count from a register near the mean clock arrival:"
foreach variable [dict keys [dict remove $slow corner]] {
  lappend lines [format "#   %s: mean arrival %.1f ps at SS and %.1f ps at FF, register %s at SS and %s at FF" \
    [dict get $slow $variable clock] [dict get $slow $variable mean] [dict get $fast $variable mean] \
    [dict get $slow $variable pin] [dict get $fast $variable pin]]
}

# Body
# The propagated clocks need no condition here, since the delays already belong to the built tree.
set body [lrange [split $text "\n"] 1 end]
set in_condition 0
foreach line $body {
  if {$in_condition} {
    if {$line eq "\}"} {
      set in_condition 0
    } elseif {[regexp {^\s+(set_propagated_clock .*)$} $line -> command]} {
      lappend lines $command
    } else {
      error "views_sdc_write: unexpected line inside the clock tree condition: $line"
    }
    continue
  }
  if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]} {
    set in_condition 1
    continue
  }
  if {$line eq "source /opt/signoff/sdc.tcl"} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line]} continue
  if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.+)$} $line -> direction variable side delay ports]} {
    set record [expr {$side eq "max" ? $slow : $fast}]
    set offset [dict get $record $variable $side]
    set value [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
    set value [expr {$side eq "max" ? ceil($value * 10) / 10 : floor($value * 10) / 10}]
    lappend lines [format "set_%s_delay -clock %s -%s %.1f %s" $direction [dict get $record $variable clock] $side $value $ports]
    continue
  }
  set code [expr {![string match "#*" $line]}]
  if {($code && [regexp {\msource\M|at_mean_arrival|clock_tree_built|\{\*\}} $line]) || [regexp {(^|\s)/\w} $line]} {
    error "views_sdc_write: no rule for this line of $sdc: $line"
  }
  lappend lines $line
}

set file [open $output w]
puts -nonewline $file [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]
close $file

# Clock arrivals that one mode's port delays count from, on the final layout at the one corner in CORNERS

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set sdc $::env(VIEWS_SDC)
set ::clock_tree_built 1
source $sdc

# The SDC sets the loads after the parasitics were read, and a later load is timed wrongly until they are read again
read_spef $::env(RESULTS_DIR)/6_final.spef

# Reference registers
# Each at_mean_arrival in the SDC names a register clock pin. Its late arrival is what -max delays count
# from and its early arrival what -min delays count from.
set file [open $sdc]
set text [read $file]
close $file
set record [dict create corner $::env(CORNERS)]
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  lassign [set ::$variable] clock_option name reference_option pin
  if {$clock_option ne "-clock" || $name ne $clock || $reference_option ne "-reference_pin"} {
    error "views_sdc: $variable is '[set ::$variable]', not a clock with a reference pin"
  }
  set vertex [lindex [$pin vertices] 0]
  dict set record $variable clock $clock
  dict set record $variable pin [get_full_name $pin]
  dict set record $variable mean [format %.2f [mean_clock_arrival $clock]]
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    dict set record $variable $side [sta::time_sta_ui [$path arrival]]
  }
}
if {![dict size [dict remove $record corner]]} {
  error "views_sdc: $sdc has no at_mean_arrival"
}

# Every port against its reference
# An input's arrival must be its delay after the reference's arrival, and an output's path must end on
# the reference's arrival, or the flat delays would not time the ports as the SDC does.
set checked 0
set pattern {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.+)$}
foreach {line direction variable side delay ports} [regexp -all -inline -line $pattern $text] {
  set offset [dict get $record $variable $side]
  foreach port [uplevel #0 [list subst $ports]] {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      set found [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival]]
      set wanted [expr {$delay + $offset}]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} { error "views_sdc: no $side path ends at $name" }
      set found [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
      set wanted $offset
    }
    if {abs($found - $wanted) > 0.01} {
      error "views_sdc: $name $side is at $found ps, not $wanted ps after [dict get $record $variable clock] at its reference"
    }
    incr checked
  }
}
puts "views_sdc: $checked port delays match their references at $::env(CORNERS)"

set file [open $::env(VIEWS_RECORD) w]
puts $file $record
close $file

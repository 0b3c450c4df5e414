# Placement checks
# The flow stops here on a constraint that names nothing, an unconstrained endpoint, a macro off the grid or
# outside the core or on another, or a supply pin on no net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# Supplies of cells added since the grid
global_connect
source $::env(PAMPLONITA_FLOW_DIR)/layer_rc.tcl
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "power grid of $net: $message"
  }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list $inst $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first a abox
    lassign $second b bbox
    if {[$a getName] >= [$b getName]} continue
    if {[$abox xMin] < [$bbox xMax] && [$bbox xMin] < [$abox xMax] && [$abox yMin] < [$bbox yMax] && [$bbox yMin] < [$abox yMax]} {
      lappend problems "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# Endpoints in the flow's mode
# The session holds the flow's own constraints (functional mode). OpenSTA passes no clock through a clock
# gate whose SE is held high, so in shift mode the gated registers would look unclocked here; the sign-off
# run times them in every mode.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} continue
  # A set_max_delay bounds the first stage of a reset synchroniser, which check_setup still lists.
  set object [get_pins -quiet $pin]
  if {$object eq ""} { set object [get_ports -quiet $pin] }
  if {$object ne "" && [get_property $object slack_max] < 1e29} continue
  lappend problems "endpoint $pin is unconstrained"
}

# check_setup takes an output or flop input with only a hold check for a constrained one.
# A spare flop's D is tied low, so it has no path to check.
set setup_free {}
foreach pin [concat [get_pins -quiet -of_objects [all_registers -cells] -filter "direction == input"] [all_outputs]] {
  set name [get_full_name $pin]
  if {[regexp {/} $name] && ![regexp {/(D|SI)$} $name]} continue
  if {[regexp {^spare_.*/D$} $name]} continue
  if {[get_property $pin slack_max] > 1e29} { lappend setup_free $name }
}
foreach name [lrange $setup_free 0 19] {
  lappend problems "endpoint $name has no setup check"
}
if {[llength $setup_free] > 20} {
  lappend problems "[expr {[llength $setup_free] - 20}] more endpoints have no setup check"
}

# Constraints of every mode
foreach sdc [glob $::env(PAMPLONITA_SDC_DIR)/*.sdc] {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[regexp {not found} $line]} {
      lappend problems "[file tail $sdc]: $line"
    }
  }
}

if {[llength $problems]} {
  orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  foreach problem [lrange $problems 0 49] {
    puts "Placement check: $problem"
  }
  utl::error FLW 930 "Placement checks: [llength $problems] problems, see above"
}
utl::report "Placement checks passed"

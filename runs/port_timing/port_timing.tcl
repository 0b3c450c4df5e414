# Worst slack of each interface's port paths, for the integration notes' table
# Loads what one of sign-off's timing sessions loads (its audit.tcl or sta.tcl names the Liberty files, the
# final database, the SPEF, the SDC and its variables), then reports the worst setup and hold slack of the paths
# from each group of inputs and to each group of outputs, in ps.
# Usage: SIGNOFF_SESSION=build/signoff/NAME/timing/MODE/CORNER openroad -no_splash -exit port_timing.tcl

set session $::env(SIGNOFF_SESSION)
namespace eval ::so {}
set script [lindex [glob -nocomplain $session/audit.tcl $session/sta.tcl] 0]
if {$script eq ""} {
  puts "port_timing: FAIL: no audit.tcl or sta.tcl in $session"
  exit 1
}
set audit [open $script]
foreach line [split [read $audit] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|helper) } $line]} {
    eval $line
  }
}
close $audit
foreach name {libs odb spef sdc vars helper} {
  if {![info exists ::so::$name]} {
    puts "port_timing: FAIL: $script sets no ::so::$name"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
foreach file $::so::sdc {
  source $file
}

# Interfaces
set groups {
  "force streams" in {fast_tvalid fast_tlast fast_tdata[*] slow_tvalid slow_tlast slow_tdata[*]}
  "force streams" out {fast_tready slow_tready}
  "position stream" in {pos_tready}
  "position stream" out {pos_tvalid pos_tlast pos_tdata[*]}
  "migration links" in {mig_out_credit mig_in_valid mig_in_data[*]}
  "migration links" out {mig_out_valid mig_out_data[*] mig_in_credit}
  "register ring" in {ring_in_valid ring_in_data[*]}
  "register ring" out {ring_out_valid ring_out_data[*]}
  "scan" in {scan_in[*]}
  "scan" out {scan_out[*]}
}

# A group with no timed path fails, so that a missing constraint can't read as a margin
set failed 0
foreach {interface direction patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set line [list $::SIGNOFF_MODE $::SIGNOFF_CORNER $interface $direction]
  foreach delay {max min} {
    set worst ""
    set where ""
    foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $path_end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
      }
    }
    if {$worst eq ""} {
      puts "port_timing: FAIL: no $delay path $side $patterns"
      set failed 1
      continue
    }
    lappend line [format %.1f $worst] $where
  }
  puts "port_timing: [join $line \t]"
}
exit $failed

# Hold at FF from each scan_in port, in one view of the block

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries as the flow reads them
# CORNERS may name both corners, to time the fast one the way the flow's own two-corner sessions do.
# SEQ_DIR may give sign-off's copies of the flop and clock gate views: OpenSTA passes no edge through a
# clock gate whose enable is held at 1, so in shift mode the flow's views leave the gated registers untimed.
set seq_dir [expr {[info exists ::env(SEQ_DIR)] ? $::env(SEQ_DIR) : $lib_dir}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "fast"}]
define_corners {*}$corners
foreach name $corners {
  set process [dict get {slow SS fast FF} $name]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $name $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $name $seq_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_liberty -corner $name $lib_dir/fakeram7_256x256.lib
  read_liberty -corner $name $lib_dir/fakeregfile_128x64.lib
}
read_db $::env(ODB)

# Parasitics and constraints
# Sign-off's effective SDC is in ns and is read after its SPEF. Without a SPEF the flow's estimate is
# made from the global route guides kept in the database.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $::env(SDC)
} else {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set_cmd_units -time ns -capacitance fF -resistance kohm
}

set out [open $::env(OUT) w]
for {set chain 0} {$chain < 9} {incr chain} {
  set port [get_ports "scan_in\[$chain\]"]
  set path_end [lindex [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts "no hold path from scan_in\[$chain\]"
    exit 1
  }
  set endpoint [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%d\t%.3f\t%s" $chain [expr {1000 * [get_property $path_end slack]}] $endpoint]
}
close $out

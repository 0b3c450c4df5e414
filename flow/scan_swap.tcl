# Scan flop swap
# scan_replace crashes on this platform, and odb can't swap masters with other pins, so each DFFHQN is
# replaced by a new SDFH of the same drive and name. D, CLK and QN keep their nets, SE joins scan_en behind
# one buffer, and SI stays open until scan_stitch.tcl chains the flops by location after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 910 "Scan swap: the design has no scan_en port"
}
set port_net [$scan_port getNet]

# Enable buffer
# scan_en is under case analysis, so the flow's port buffering skips it.
set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]
set enable_net [odb::dbNet_create $block scan_enable_buffered]
set enable_buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer]
[$enable_buffer findITerm A] connect $port_net
[$enable_buffer findITerm Y] connect $enable_net
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $enable_buffer} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}

# Swap
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "[$inst getName]_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    set flop_name [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $flop_name
    incr swapped
  } elseif {[$inst isBlock] == 0 && [string match {D[FH]*} $name] && ![string match DECAP* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
utl::report "Scan swap: $swapped flops swapped to SDFH"
if {[llength $left]} {
  utl::error FLW 911 "Scan swap: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}

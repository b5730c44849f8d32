# Stitch the scan chains by location

# ELORN_SCAN_CHAINS holds one entry per chain: scan input, scan output, and the clock groups whose flops it takes, in
# order. A group is the clock's root (an input port, or the clock mux that drives the tree) and the edge (H or L).
# Falling-edge groups must come first, since a falling-edge flop that follows a rising one would take the new value in
# the same cycle. Within a group, flops run in a serpentine over bands of rows from the south edge up, which keeps each
# link short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# The port or clock mux at the root of a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no scan port $name"
  }
  return $bterm
}

# The port's net, in place of whatever the RTL tied it to. A tie cell left without loads goes too.
proc take_output {block bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old
}

# The chains are stitched after the flow has buffered the ports, so a chain's own output gets its buffer here.
proc output_buffer {block bterm master_name} {
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set name "[string map {[ _ ] {}} [$bterm getName]]_output"
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $bterm disconnect
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  $bterm connect $output
}

# scan flops by clock group
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend groups "$root:$edge" [list $row $key $inst]
}
foreach group [dict keys $groups] {
  puts "scan: group $group has [llength [dict get $groups $group]] flops"
}

set not_last [expr {[info exists ::env(ELORN_SCAN_NOT_LAST)] ? $::env(ELORN_SCAN_NOT_LAST) : {}}]

foreach chain $::env(ELORN_SCAN_CHAINS) {
  lassign $chain scan_in scan_out members
  set flops {}
  foreach group $members {
    if {![dict exists $groups $group]} {
      utl::error FLW 922 "no scan flops in group $group"
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $group]]] {
      lappend flops [lindex $entry 2]
    }
    dict unset groups $group
  }

  # A synchronizer's first stage must not end a chain, so such a flop moves to the front.
  while {[llength $flops] > 1} {
    set last [lindex $flops end]
    set protected 0
    foreach pattern $not_last {
      if {[string match $pattern [$last getName]]} { set protected 1 }
    }
    if {!$protected} break
    set flops [linsert [lrange $flops 0 end-1] 0 $last]
  }

  set in_bterm [scan_port $block $scan_in]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in]
    $in_bterm connect $previous
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  take_output $block [scan_port $block $scan_out] $previous
  if {[info exists ::env(ELORN_SCAN_OUTPUT_BUFFER)]} {
    output_buffer $block [scan_port $block $scan_out] $::env(ELORN_SCAN_OUTPUT_BUFFER)
  }
  puts "scan: $scan_in -> $scan_out, [llength $flops] flops in $members"
}

if {[dict size $groups]} {
  utl::error FLW 923 "scan flops on no chain: [dict keys $groups]"
}

# chains that run inside hardened blocks
if {[info exists ::env(ELORN_SCAN_THROUGH)]} {
  foreach {scan_out pin} $::env(ELORN_SCAN_THROUGH) {
    lassign [split $pin /] instance term
    # odb keeps the bus brackets of generated instance names escaped
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
    if {$inst eq "NULL"} {
      utl::error FLW 924 "no hardened block $instance"
    }
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${instance}_$term"]
      $iterm connect $net
    }
    take_output $block [scan_port $block $scan_out] $net
  }
  puts "scan: [expr {[llength $::env(ELORN_SCAN_THROUGH)] / 2}] chains through hardened blocks"
}

# supplies of the buffers that timing-driven placement added
global_connect

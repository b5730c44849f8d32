# Floorplan and scan targets against the placed design and the flow's settings.
# Run from the project's root: ELORN_LEVEL=elorn_lane openroad -exit -no_init scripts/check_floorplan.tcl
# ELORN_ODB names another placed database, ELORN_FLOORPLAN_ODB another floorplan.

set level $::env(ELORN_LEVEL)
set results build/$level/results/asap7/$level/base
set placed [expr {[info exists ::env(ELORN_ODB)] ? $::env(ELORN_ODB) : "build/$level/placed.odb"}]
set floorplan [expr {[info exists ::env(ELORN_FLOORPLAN_ODB)] ? $::env(ELORN_FLOORPLAN_ODB) : "$results/2_1_floorplan.odb"}]

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}

# targets from the specification
# The core is sized at 58% of the cells at the floorplan. Taps and repair buffers may add up to 8 points by the end
# of placement.
set utilization_target 58.0
set utilization_tolerance 1.0
set placement_growth 8.0
set channel_limit 12.0
set top_layer [dict get {elorn_lane M6 elorn_cal M7} $level]
set pin_layer M5

# flow settings
set settings {}
set stream [open flow/$level/config.mk]
foreach line [split [string map [list "\\\n" " "] [read $stream]] "\n"] {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $stream
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

if {[setting MAX_ROUTING_LAYER] eq $top_layer} {
  pass "flow routes up to $top_layer"
} else {
  fail "flow routes up to '[setting MAX_ROUTING_LAYER]', the target is $top_layer"
}
if {$level eq "elorn_lane"} {
  if {[setting ELORN_UTILIZATION] == $utilization_target} {
    pass "flow sizes the core at $utilization_target%"
  } else {
    fail "flow sizes the core at '[setting ELORN_UTILIZATION]'%, the target is $utilization_target%"
  }
}

# areas of a database: cells and taps over the core
proc areas {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [list $cells $macros [expr {[$core dx] / $dbu * [$core dy] / $dbu}]]
}

# floorplan utilization
if {$level eq "elorn_lane"} {
  if {![file exists $floorplan]} {
    fail "no floorplan database $floorplan"
  } else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan
    lassign [areas [[$floorplan_db getChip] getBlock]] cells macros core
    set percent [expr {100.0 * $cells / $core}]
    if {abs($percent - $utilization_target) <= $utilization_tolerance} {
      pass [format "floorplan utilization %.1f%% (%.0f um2 of cells, %.0f um2 of core)" $percent $cells $core]
    } else {
      fail [format "floorplan utilization %.1f%%, the target is %.0f%%" $percent $utilization_target]
    }
  }
}

if {![file exists $placed]} {
  fail "no placed database $placed"
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed
set block [[$placed_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# placed utilization
lassign [areas $block] cells macros core_area
set percent [expr {100.0 * ($cells + $macros) / $core_area}]
if {$level eq "elorn_lane"} {
  if {$percent <= $utilization_target + $placement_growth} {
    pass [format "placed utilization %.1f%% (at most %.0f%%)" $percent [expr {$utilization_target + $placement_growth}]]
  } else {
    fail [format "placed utilization %.1f%%, more than %.0f%%" $percent [expr {$utilization_target + $placement_growth}]]
  }
} else {
  pass [format "placed utilization %.1f%%" $percent]
}

# outline: a rectangle, with the lane's short side and the top's long side facing south
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
if {![[$block getDieAreaPolygon] isRect]} {
  fail "outline is not a rectangle"
} elseif {($level eq "elorn_lane") == ($width < $height)} {
  pass [format "outline %.2f x %.2f um, a rectangle" $width $height]
} else {
  fail [format "outline %.2f x %.2f um has the wrong side south" $width $height]
}

# pin sides and order
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  foreach {edge test} [list south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] {
    if {$test} { return $edge }
  }
  return none
}
proc port_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

if {$level eq "elorn_lane"} {
  set sides {
    clk_smp south clk_qtr south rst_smp_n south enable south group_start south sample south residual south
    sample_prev south sample_next south wrap_prev south wrap_next south scan_en south scan_in south scan_out south
    rst_qtr_n north bank_swap north bank_sel north bank_data north
  }
  set west_to_east {sample_prev sample clk_smp residual sample_next}
} else {
  set sides {
    clk_smp south tap_sample south tap_residual south coef_data south coef_addr south coef_valid south clk_half_out south
    pclk north presetn north paddr north psel north penable north pwrite north pwdata north prdata north pready north
    pslverr north rst_n north tclk north scan_mode north scan_en north scan_in north scan_out north
  }
  # The tap groups run in sub-ADC order with clk_smp between groups 3 and 4, and the coefficient port follows.
  set west_to_east {}
  for {set group 0} {$group < 8} {incr group} {
    if {$group == 4} { lappend west_to_east clk_smp }
    lappend west_to_east "tap group $group"
  }
  lappend west_to_east "coefficient port"
}

set wrong 0
set signal_ports 0
set centres {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set base [port_base $name]
  if {![dict exists $sides $base]} {
    fail "port $name has no planned side"
    incr wrong
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name is not placed"
    incr wrong
    continue
  }
  set edge [edge_of $bterm]
  if {$edge ne [dict get $sides $base]} {
    fail "port $name is on the $edge edge, planned [dict get $sides $base]"
    incr wrong
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[[$box getTechLayer] getName] ne $pin_layer} {
      fail "port $name is on [[$box getTechLayer] getName], planned $pin_layer"
      incr wrong
    }
  }
  set box [$bterm getBBox]
  incr signal_ports
  set group $base
  if {$level eq "elorn_cal" && [regexp {^tap_(sample|residual)\[([0-9]+)\]$} $name -> - bit]} {
    set group "tap group [expr {$bit / 12}]"
  } elseif {$level eq "elorn_cal" && $base in {coef_data coef_addr coef_valid clk_half_out}} {
    set group "coefficient port"
  }
  dict lappend centres $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
if {!$wrong} {
  pass "$signal_ports ports on their planned sides, on $pin_layer"
}

set previous ""
foreach base $west_to_east {
  if {![dict exists $centres $base]} {
    fail "no placed pin of $base"
    continue
  }
  if {$previous ne "" && [tcl::mathfunc::max {*}[dict get $centres $previous]] >= [tcl::mathfunc::min {*}[dict get $centres $base]]} {
    fail "$previous does not lie wholly west of $base"
  } elseif {$previous ne ""} {
    pass "$previous lies west of $base"
  }
  set previous $base
}
set clock_x [lindex [dict get $centres clk_smp] 0]
set left [expr {[$die xMin] / $dbu + $width / 3.0}]
set right [expr {[$die xMin] / $dbu + 2.0 * $width / 3.0}]
if {$clock_x >= $left && $clock_x <= $right} {
  pass [format "clk_smp enters in the middle third (x = %.2f um)" $clock_x]
} else {
  fail [format "clk_smp enters at x = %.2f um, outside the middle third" $clock_x]
}

# supply pins and the grid stay within the level's layers
set top_number [[$block getTech] findLayer $top_layer]
set top_number [$top_number getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_number} { incr above }
    }
  }
}
if {$above} {
  fail "$above supply shapes above $top_layer"
} else {
  pass "supply grid within $top_layer"
}
if {$level eq "elorn_lane"} {
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
  if {[dict keys $supply_layers] eq {M6}} {
    pass "supply pins on M6"
  } else {
    fail "supply pins on [dict keys $supply_layers], planned M6"
  }
}

# macros: lanes upright, SRAMs mirrored in pairs
if {$level eq "elorn_cal"} {
  set lanes {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "elorn_lane"} { lappend lanes $inst }
    if {[string match fake* $master]} { lappend memories $inst }
  }
  foreach lane $lanes {
    if {[$lane getOrient] ne "R0"} { fail "[$lane getName] is [$lane getOrient], planned R0" }
  }
  set memories [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $memories]
  set index 0
  foreach memory $memories {
    set planned [expr {$index % 2 ? "R0" : "MY"}]
    if {[$memory getOrient] ne $planned} {
      fail "[$memory getName] is [$memory getOrient], planned $planned (pins facing the shared channel)"
    }
    incr index
  }
  pass "[llength $lanes] lanes and [llength $memories] memories checked for orientation"

  # channels between lanes: narrow, and blocked for placement
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  set gaps {}
  set failures_before $failures
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set west [[lindex $lanes [expr {$i - 1}]] getBBox]
    set east [[lindex $lanes $i] getBBox]
    set gap [expr {([$east xMin] - [$west xMax]) / $dbu}]
    lappend gaps $gap
    if {$gap > $channel_limit} {
      fail [format "channel %d is %.2f um wide, more than %.0f um" $i $gap $channel_limit]
    }
    # The blockages are drawn from the planned lane positions, and place_macro snaps a lane up to a few tens of
    # nanometres off them. A sliver narrower than a site takes no cell, so it counts as blocked.
    set blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] < [$west xMax] + $site_width && [$box xMax] > [$east xMin] - $site_width} {
        set blocked 1
      }
    }
    if {!$blocked} { fail "channel $i has no placement blockage" }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
      set box [$inst getBBox]
      if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMin] >= [$west yMin] && [$box yMax] <= [$west yMax]} {
        fail "[$inst getName] is placed in channel $i"
        break
      }
    }
  }
  if {[llength $gaps] != 7} {
    fail "[llength $gaps] channels between [llength $lanes] lanes, planned 7"
  } elseif {$failures == $failures_before} {
    pass [format "7 channels, %.2f to %.2f um wide (at most %.0f um)" [tcl::mathfunc::min {*}$gaps] \
      [tcl::mathfunc::max {*}$gaps] $channel_limit]
  }
}

# scan: every flop a scan flop, and each chain from its scan input to its scan output through the planned clock groups
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# Off the chains by design: the reset synchronizers, and the divider registers, port_open, divided_open and the
# registers that retime the reset (release 1.1), which scan_mode clears so that leaving shift mode gives no stray
# clock edge
set unscanned {*u_sync_rst* *u_sync_preset* u_clocks.half_divided* u_clocks.qtr_divided* u_clocks.port_open*
  u_clocks.divided_open* u_clocks.retime_first_n* u_clocks.smp_run_n* u_clocks.smp_run_prev_n*}
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[regexp {^SDF([HL])x} [$master getName] -> edge]} {
    dict set scan_flops [$inst getName] "[clock_root [$inst findITerm CLK]]:$edge"
  } elseif {![llength [lmap pattern $unscanned { if {[string match $pattern [$inst getName]]} { set pattern } else continue }]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops have no scan, e.g. [lindex $plain 0]"
} else {
  pass "[dict size $scan_flops] scan flops, no plain flop outside the reset synchronizers, dividers and enables"
}

# The next link from a net: a scan flop's SI or the scan output, through the buffers that repair may have added.
proc next_link {net scan_out} {
  global scan_flops
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set on_chain 0
foreach chain [setting ELORN_SCAN_CHAINS] {
  lassign $chain scan_in scan_out members
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set ended ""
  set strays 0
  set order {}
  set limit [dict size $scan_flops]
  while {$net ne "NULL" && $length <= $limit} {
    lassign [next_link $net $scan_out] kind next
    if {$kind eq "port"} {
      set ended $scan_out
      break
    }
    if {$kind ne "flop"} break
    set group [dict get $scan_flops [$next getName]]
    if {[lsearch -exact $members $group] < 0} { incr strays }
    if {[lindex $order end] ne $group} { lappend order $group }
    dict unset scan_flops [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$ended eq ""} {
    fail "$scan_in reaches no $scan_out after $length flops"
  } elseif {$strays} {
    fail "$scan_in -> $scan_out takes $strays flops outside $members"
  } elseif {$order ne $members} {
    fail "$scan_in -> $scan_out runs through $order, planned $members"
  } else {
    pass "$scan_in -> $scan_out: $length flops in $order"
  }
  incr on_chain $length
}
if {![llength [setting ELORN_SCAN_CHAINS]]} {
  fail "the flow defines no scan chain"
} elseif {[dict size $scan_flops]} {
  fail "[dict size $scan_flops] scan flops on no chain, e.g. [lindex [dict keys $scan_flops] 0]"
} else {
  pass "$on_chain flops on [llength [setting ELORN_SCAN_CHAINS]] chains"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

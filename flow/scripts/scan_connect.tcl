# Scan enable and a placeholder chain

# Synthesis maps every flop to its scan twin with SE and SI tied low (flow/cells/elorn_dff_map_asap7.v). Here SE goes
# to scan_en, and SI takes the flop's own QN until the chains are stitched after global placement. The instances
# themselves stay, so the constraints that name them still hold.
set block [ord::get_db_block]

set scan_bterm [$block findBTerm scan_en]
set scan_enable [$scan_bterm getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_bterm connect $scan_enable
}

set ties {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match {SDF[HL]x*} [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set si [$inst findITerm SI]
  foreach iterm [list $se $si] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ties [$net getName] $net
      $iterm disconnect
    }
  }
  $se connect $scan_enable
  $si connect [[$inst findITerm QN] getNet]
  incr scan_flops
}

# tie cells left without a load
set removed 0
dict for {name net} $ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}

# plain registers
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[string match {SDF[HL]x*} [$master getName]] || [string match {ICG*} [$master getName]]} continue
  lappend plain "[$inst getName] ([$master getName])"
}
puts "scan: $scan_flops scan flops on scan_en, $removed tie cells removed, [llength $plain] plain registers"
foreach entry $plain {
  puts "scan: plain register $entry"
}

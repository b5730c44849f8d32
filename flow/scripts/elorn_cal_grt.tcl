# Top global route: clock nets on default spacing

# The tree builder gives its nets double spacing. Where the memory channels overflow, global routing drops that
# rule one net at a time and starts all its iterations again for each, so the rule comes off every clock net here.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: non-default rule taken off $cleared nets"

# The delay cells of the balancing after the tree lose their dont_touch. repair_design at global routing stops
# with RSZ-3006 on a long net whose load is one of them (the tclk feed), and nothing later resizes or removes
# buffers on clock and test-clock nets.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [regexp {_delay_[0-9]+$|^root_hold_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "grt: dont_touch taken off $released delay cells"

# Functional hold at global route gets a margin of its own. On the first rebuild the flow's repair here left the
# reset synchronizer's paths into the start counter at +20 ps at FF (margin 20), and the routed top missed them by
# 11.4 ps, so the global-route estimate ran 31.4 ps short there.
set ::env(HOLD_SLACK_MARGIN) $::env(ELORN_GRT_HOLD_MARGIN)
puts "grt: hold margin $::env(HOLD_SLACK_MARGIN) ps"

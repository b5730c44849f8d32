# Top global route: clock rules and the channels between lanes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets
# The tree builder gives its nets double spacing. Where the memory channels overflow, global routing drops that
# rule one net at a time and starts all its iterations again for each, so the rule comes off every clock net here.
# The tree hook's own trunks get a wider rule after the shift-mode hold step (elorn_cal_grt_hold.tcl): set here,
# it made this route drop it net by net in the same way.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: non-default rule taken off $cleared nets"

# Channels between lanes
# A net between the south strip and the area north of the lanes runs about 130 um through a placement-blocked
# channel, where no repeater fits. On M3 (36 ohm/um) its far end read up to 0.43 ns of slew at SS, against the
# limit of 0.32 ns. An ECO's incremental global route kept them on M3 with only the capacity there cut, so M3 is
# blocked inside the channels for every route that follows. On M5 (19 ohm/um) ten such nets still read 0.32 to
# 0.36 ns behind BUFx6f to BUFx16f drivers, and a BUFx24 gained only 20 ps, so the global route gets no M5 there
# either and the crossings run on M7 (13 ohm/um), in the channels or over the lanes, whose abstracts leave M7 free.
# The top's M5 power straps cross the channels, so M5 loses its capacity there rather than getting an obstruction,
# which the straps would overlap. The centre channel was left with M5 on the fourth rebuild for the clock and
# reset nets planned there, and its 25 crossings on M5 read up to 0.39 ns of slew at their far ends (the clock
# block's start-up registers and the clock mux selects), so every channel now runs its crossings on M7.
source $::env(ELORN_ROOT)/flow/scripts/elorn_cal_channels.tcl
set m3 [[ord::get_db_tech] findLayer M3]
foreach box [elorn_channel_boxes] {
  odb::dbObstruction_create $block $m3 {*}$box
}
elorn_channel_adjust

# The delay cells of the balancing after the tree lose their dont_touch. repair_design at global routing stops
# with RSZ-3006 on a long net whose load is one of them (the tclk feed), and nothing later resizes or removes
# buffers on clock and test-clock nets.
set released 0
foreach inst [$block getInsts] {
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

# The trunk rule's width on M6 and M7, for the top's ECO
#
# The tree stage (cts_post.tcl) gives the trunk's clock nets, 63 on
# top-route-4, twice the minimum width and spacing on M6 and M7. The kit's
# rules M6.W.3 and M7.W.3 bar a width at an even multiple of the minimum:
# sign-off's DRC on top-route-4 marked 18 and 2 such wires in the spine,
# about x 306 to 404 um, y 129 um. The same wires set the tile clock pins'
# spread: the tree stage matched the pins within 4.4 ps on placement
# estimates, and the routed top reads them at 232 to 290 ps at SS, the far
# tiles' lines taking 31 to 52 ps in a single wire (M6 at twice the minimum
# width is about 5.9 ohm/um in the kit's technology LEF).
#
# Three times the minimum width is an odd multiple, and takes a third off the
# lines' resistance. The rule's M6 and M7 widths go to three times the
# minimum and its spacing stays at twice; every net on the rule loses its
# wires, and the ECO's router routes it again along its kept guides. Done
# once, in the first round. A database without the rule, or with a width on
# M6 or M7 that is not twice or three times the minimum, stops the ECO.
if { ![info exists ::eco_trunk_rule_done] } {
  set ::eco_trunk_rule_done 1
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rule [$block findNonDefaultRule clock_trunk]
  if { $rule eq "NULL" } {
    utl::error FLW 927 "ECO: the database has no clock_trunk rule"
  }
  set widened {}
  foreach name { M6 M7 } {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule eq "NULL" } {
      utl::error FLW 928 "ECO: the clock_trunk rule has no width on $name"
    }
    set minimum [$layer getWidth]
    set width [$layer_rule getWidth]
    if { $width == 2 * $minimum } {
      $layer_rule setWidth [expr { 3 * $minimum }]
      lappend widened $name
    } elseif { $width != 3 * $minimum } {
      utl::error FLW 929 "ECO: the clock_trunk rule's $name width $width is neither\
        twice nor three times the minimum $minimum"
    }
  }
  set unrouted 0
  if { [llength $widened] } {
    foreach net [$block getNets] {
      if { [$net getNonDefaultRule] ne $rule } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr unrouted
      }
      if { [llength [$net getGuides]] == 0 } {
        utl::error FLW 930 "ECO: [$net getName] is on the clock_trunk rule and has no routing guides"
      }
    }
  }
  utl::report "ECO: clock_trunk rule widened to three times the minimum on\
    [expr { [llength $widened] ? [join $widened { and }] : {no layer} }];\
    $unrouted nets to route again"
}

# Two nets that the top's flow leaves as long chains, rebuilt for its ECO
#
# The edits run in a session of their own on the ECO's input database
# (ECO_TREES_ODB, from eco.mk), before the ECO reads it: made inside the
# ECO's round, they would leave the nets they touch with invalid
# parasitics, which stops the resizer's next edit with EST-0104. The
# session routes the nets that it changes globally
# (an incremental global route around the edits), and the ECO then extracts
# the edited database: the new nets, which have no wires yet, keep
# placement estimates until the ECO's own routing. Sourced by eco_hook.tcl
# inside the round, this only checks that the edits are there.
#
# 1. scan_en to the tiles. The flow holds scan_en low and only repairs its
#    slew, so its buffers form one chain through the spine's scan flops, and
#    the tiles' pins hang off that chain in the order it passes them. The
#    tiles' pins are moved to a tree of their own: a buffer at the port, one
#    repeater in the spine for each further column of tiles, fed from the
#    column before, and one buffer beside each tile's pin at the spine's
#    edge, so that every tile pin is driven from about 20 um away. The slew
#    repair cannot build this itself, since the tile's views give their
#    inputs no transition limit: one unbuffered net from the port to all
#    eight pins read 0.37 to 2.12 ns at the tiles' input buffers in flat
#    timing. The cells' places are listed in eco_trees_moves.txt. The
#    spine's flops keep the chain.
#
# 2. The core reset. Every video port and every tile pin of its reset gates
#    takes the last stage of the core reset synchroniser through the gate
#    (constraints of mode func, Resets), and that register sits by the rst_n
#    pin at the die's left edge, the synchroniser's input. Its repeater tree
#    runs from there to ports at the far right edge. The register moves to the
#    die's centre (eco_trees_moves.txt), onto the clock leaf of the core tree that
#    is nearest there, and its buffers and inverters are replaced by one
#    inverter beside it, whose nets the slew repair and the setup repair then
#    buffer afresh. Each load keeps its polarity.
#
# A name that matches
# nothing, or a tree that reaches a port or a cell other than a buffer or
# inverter with more than one output, stops the ECO.
set ::eco_trees_register {u_core_reset.stages\[2\]$_DFF_P_}
if { ![info exists ::env(ECO_TREES_ODB)] } {
  # In the ECO's round: the edits must be on its input
  foreach name {scan_en_tiles scan_en_u_tile0 core_reset_qn core_reset_n} {
    if { [[ord::get_db_block] findNet $name] eq "NULL" } {
      utl::error FLW 982 "ECO trees: no net $name; the edits did not run on the ECO's input"
    }
  }
} else {
  read_db $::env(ECO_TREES_ODB)
  remove_fillers
  global_route -start_incremental
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  proc ::eco_trees_inst { name } {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 970 "ECO trees: no instance $name"
    }
    return $inst
  }
  proc ::eco_trees_cell { inst master point } {
    set cell [[ord::get_db] findMaster $master]
    if { $cell eq "NULL" } {
      utl::error FLW 971 "ECO trees: no cell $master"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set new [odb::dbInst_create [ord::get_db_block] $cell $inst]
    lassign $point x y
    $new setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $new setPlacementStatus PLACED
    return $new
  }
  proc ::eco_trees_net { name } {
    if { [[ord::get_db_block] findNet $name] ne "NULL" } {
      utl::error FLW 972 "ECO trees: net $name exists"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
  }
  proc ::eco_trees_move { iterm net } {
    $iterm disconnect
    $iterm connect $net
  }

  # Listed places (eco_trees_moves.txt): "move INST X Y" in um
  set list_file $::env(TOP_FLOW_DIR)/eco_trees_moves.txt
  set stream [open $list_file]
  set places {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { [llength $line] == 4 && [lindex $line 0] eq "move" } {
      dict set places [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $stream
  proc ::eco_trees_place { places name } {
    if { ![dict exists $places $name] } {
      utl::error FLW 983 "ECO trees: eco_trees_moves.txt gives no place for $name"
    }
    return [dict get $places $name]
  }

  # 1. scan_en: the tiles' pins onto a tree from the port
  set port [$block findBTerm scan_en]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 973 "ECO trees: no net at port scan_en"
  }
  set branch [::eco_trees_net scan_en_tiles]
  set root [::eco_trees_cell scan_en_tiles_root BUFx16f_ASAP7_75t_R [::eco_trees_place $places scan_en_tiles_root]]
  [$root findITerm A] connect [$port getNet]
  [$root findITerm Y] connect $branch
  # The tiles by column (their pins' x), left to right
  set columns {}
  foreach tile [$block getInsts] {
    if { ![[$tile getMaster] isBlock] } {
      continue
    }
    set iterm [$tile findITerm scan_en]
    if { $iterm eq "NULL" } {
      utl::error FLW 974 "ECO trees: [$tile getName] has no pin scan_en"
    }
    dict lappend columns [[$iterm getBBox] xMin] $tile
  }
  if { [dict size $columns] == 0 } {
    utl::error FLW 975 "ECO trees: no tile pin scan_en found"
  }
  set column_net $branch
  set column 0
  set moved 0
  foreach x [lsort -integer [dict keys $columns]] {
    if { $column > 0 } {
      set name scan_en_trunk_$column
      set repeater [::eco_trees_cell $name BUFx12f_ASAP7_75t_R [::eco_trees_place $places $name]]
      set next [::eco_trees_net $name]
      [$repeater findITerm A] connect $column_net
      [$repeater findITerm Y] connect $next
      set column_net $next
    }
    foreach tile [dict get $columns $x] {
      set name scan_en_[$tile getName]
      set buffer [::eco_trees_cell $name BUFx4f_ASAP7_75t_R [::eco_trees_place $places $name]]
      set net [::eco_trees_net $name]
      [$buffer findITerm A] connect $column_net
      [$buffer findITerm Y] connect $net
      ::eco_trees_move [$tile findITerm scan_en] $net
      incr moved
    }
    incr column
  }
  utl::report "ECO trees: $moved tile pins of scan_en on a tree from the port, [expr { $column - 1 }]\
    repeaters along the spine and one buffer at each pin"

  # 2. The core reset's tree, from its register's output through buffers and
  #    inverters to its loads, each with the parity of the inverters before it
  set register [::eco_trees_inst $::eco_trees_register]
  set output [$register findITerm QN]
  set tree_cells {}
  set tree_nets {}
  set loads {}
  set pending [list [list [$output getNet] 0]]
  while { [llength $pending] } {
    set pending [lassign $pending entry]
    lassign $entry net parity
    lappend tree_nets $net
    if { [llength [$net getBTerms]] } {
      utl::error FLW 976 "ECO trees: the core reset's tree reaches a port at [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master -> kind] } {
        set next [[$inst findITerm Y] getNet]
        if { $next eq "NULL" } {
          utl::error FLW 977 "ECO trees: $master [$inst getName] drives nothing"
        }
        lappend tree_cells $inst
        lappend pending [list $next [expr { $kind eq "INV" ? 1 - $parity : $parity }]]
      } else {
        lappend loads [list $iterm $parity]
      }
    }
  }

  # The register's new place and clock leaf: the core tree's leaf driver
  # nearest the place given in eco_trees_moves.txt
  set target {}
  if { [dict exists $places [$register getName]] } {
    set target [dict get $places [$register getName]]
  }
  if { $target eq "" } {
    utl::error FLW 978 "ECO trees: $list_file does not move [$register getName]"
  }
  lassign $target target_x target_y
  set leaf ""
  set best Inf
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_*clock_tap_core_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
           && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops == 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x / double($dbu) - $target_x) + abs($y / double($dbu) - $target_y) }]
    if { $distance < $best } {
      set best $distance
      set leaf $net
    }
  }
  if { $leaf eq "" } {
    utl::error FLW 979 "ECO trees: no leaf of the core clock tree found"
  }
  set clock_pin [$register findITerm CLK]
  set old_leaf [[$clock_pin getNet] getName]
  ::eco_trees_move $clock_pin $leaf

  # One inverter beside the register, and the loads on its two nets
  set true_net [::eco_trees_net core_reset_qn]
  set inverted_net [::eco_trees_net core_reset_n]
  ::eco_trees_move $output $true_net
  set inverter [::eco_trees_cell core_reset_root INVx8_ASAP7_75t_SL [::eco_trees_place $places core_reset_root]]
  [$inverter findITerm A] connect $true_net
  [$inverter findITerm Y] connect $inverted_net
  set counts {0 0 1 0}
  foreach entry $loads {
    lassign $entry iterm parity
    ::eco_trees_move $iterm [expr { $parity ? $inverted_net : $true_net }]
    dict incr counts $parity
  }
  foreach inst $tree_cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $tree_nets {
    if { [llength [$net getITerms]] || [llength [$net getBTerms]] } {
      utl::error FLW 980 "ECO trees: [$net getName] keeps a connection"
    }
    odb::dbNet_destroy $net
  }
  utl::report "ECO trees: core reset register to its clock leaf [$leaf getName] (from $old_leaf),\
    [llength $tree_cells] buffers and inverters removed, [dict get $counts 0] loads on the register's\
    output and [dict get $counts 1] behind one inverter"

  set ::env(ECO_MOVES_LIST) $::env(TOP_FLOW_DIR)/eco_trees_moves.txt
  source $::env(TOP_FLOW_DIR)/eco_moves.tcl
  global_route -end_incremental -allow_congestion

  write_db $::env(ECO_TREES_ODB)
}

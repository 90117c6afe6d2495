# Repeaters between a driver and its loads, on a routed database
#
# The ECO names its repeaters by a running number, so a list that names them
# (flow/top/eco_swaps.txt, eco_fix_repeaters.txt) holds only for the ECO
# result it was read from. This probe finds them by their place in a net's
# tree instead. A repeater here is a buffer (BUF*, HB*) that is not a port
# buffer (inputN, outputN).
#
#   CHAIN_ODB=.../6_final.odb CHAIN_INSTS="inst ..." CHAIN_LOADS="inst/pin ..." \
#     openroad -exit -no_init scripts/probes/repeater_chains.tcl
#
# For each instance of CHAIN_INSTS it prints its master, place, the driver
# ahead of its chain of repeaters and the loads behind it that are not
# repeaters. For each load pin of CHAIN_LOADS it prints the repeaters from
# that pin back to the first cell that is not one, nearest the load first.
# An unknown instance or pin stops the probe.
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  return [expr { [regexp {^(BUF|HB)} $master] && ![regexp {^(input|output)[0-9]+$} $name] }]
}

proc place { inst } {
  global dbu
  set box [$inst getBBox]
  return [format "(%.2f, %.2f)" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}

proc driver_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  foreach other [$net getITerms] {
    if { [$other getIoType] eq "OUTPUT" } {
      return $other
    }
  }
  return NULL
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc full_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_inst { name } {
  global block
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "CHAIN FAIL: no instance $name"
    exit 1
  }
  return $inst
}

if { [info exists ::env(CHAIN_INSTS)] } {
  foreach name $::env(CHAIN_INSTS) {
    set inst [find_inst $name]
    # Back to the first cell that is not a repeater
    set up $inst
    set root NULL
    while { 1 } {
      set drv [driver_of [input_of $up]]
      if { $drv eq "NULL" } {
        break
      }
      set up [$drv getInst]
      if { ![is_repeater $up] } {
        set root $drv
        break
      }
    }
    # Forward to the loads that are not repeaters
    set loads {}
    set queue [list $inst]
    while { [llength $queue] > 0 } {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set out [output_of $cell]
      if { $out eq "NULL" || [$out getNet] eq "NULL" } {
        continue
      }
      foreach iterm [[$out getNet] getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        if { [is_repeater [$iterm getInst]] } {
          lappend queue [$iterm getInst]
        } else {
          lappend loads [full_name $iterm]
        }
      }
      foreach bterm [[$out getNet] getBTerms] {
        lappend loads "port [$bterm getName]"
      }
    }
    set root_name [expr { $root eq "NULL" ? "none" : [full_name $root] }]
    puts "CHAIN inst $name [[$inst getMaster] getName] [place $inst] root $root_name loads [lsort $loads]"
  }
}

if { [info exists ::env(CHAIN_LOADS)] } {
  foreach pin $::env(CHAIN_LOADS) {
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr { $slash - 1 }]]]
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" } {
      puts "CHAIN FAIL: no pin $pin"
      exit 1
    }
    set chain {}
    set root none
    while { 1 } {
      set drv [driver_of $iterm]
      if { $drv eq "NULL" } {
        break
      }
      set cell [$drv getInst]
      if { ![is_repeater $cell] } {
        set root [full_name $drv]
        break
      }
      lappend chain "[$cell getName] [[$cell getMaster] getName] [place $cell]"
      set iterm [input_of $cell]
    }
    puts "CHAIN load $pin root $root repeaters [llength $chain]"
    foreach link $chain {
      puts "CHAIN   $link"
    }
  }
}

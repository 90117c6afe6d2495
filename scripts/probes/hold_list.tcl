# Hold misses of one mode and corner, across the hierarchy, as a list
#
# Loads both levels' final netlists and sign-off's parasitics as the flat
# timing check does (scripts/flat_timing.tcl), then writes every endpoint
# outside the tiles whose hold slack is under MARGIN ps, one "pin slack" line
# each, to LIST; output ports are listed too. The lists of the top's first
# ECO rounds on top-route-4 and base_eco were made from these lines; the
# ECO now lists its own on the hierarchical view at the fast corner
# (flow/top/eco_hold_list.tcl). Run with sta -no_init -exit and MODE, CORNER (SS, TT or
# FF), MARGIN, LIST, FLOW_HOME, TOP_NETLIST, TOP_SPEF, TILE_NETLIST and
# TILE_SPEF in the environment.
foreach name {MODE CORNER MARGIN LIST FLOW_HOME TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "HOLD LIST FAIL: $name is not set"
    exit 1
  }
}
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$::env(CORNER)_nldm_*.lib*]
set libraries [lsearch -all -inline -regexp $libraries {_(R|L|SL)VT_}]
if { [llength $libraries] == 0 } {
  puts "HOLD LIST FAIL: no Liberty for corner $::env(CORNER)"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xbar_top
read_spef $::env(TOP_SPEF)
for { set tile 0 } { $tile < 8 } { incr tile } {
  read_spef -path u_tile$tile $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/xbar_top.$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Slack is in the libraries' time unit, ps for this kit
set paths [find_timing_paths -path_delay min -slack_max $::env(MARGIN) \
  -group_path_count 100000 -endpoint_path_count 1]
set output [open $::env(LIST) w]
set count 0
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  if { [string match "u_tile*" $pin] && [string first "/" $pin] != [string last "/" $pin] } {
    continue
  }
  puts $output [format "%s %.1f" $pin [get_property $path slack]]
  incr count
}
close $output
puts "HOLD LIST $::env(MODE) $::env(CORNER): $count endpoints under $::env(MARGIN) ps outside the tiles"

# The top's ECO hook (ECO_PRE_REPAIR_TCL of flow/common/eco.tcl): the listed
# edits that the flow's constraints do not show, then the trunk rule's width
source $::env(TOP_FLOW_DIR)/eco_hold_pins.tcl
source $::env(TOP_FLOW_DIR)/eco_trunk_rule.tcl

# Constraints before global routing

# Read the flow constraints again in place of the stage's SDC from write_sdc, so that the port budgets take their
# reference pins from the tree as repair left it
set ::clock_tree_built 1
read_sdc $::env(POMPANO_FLOW_SDC)

# Take the tree builder's non-default rules off the clock nets. With them, the gated trees' root nets that cross the
# slot-table macros in the centre overflowed global routing by up to 800 tracks a cell in run 06, and 30 rounds of
# rip-up did not reduce it.
# The tree's own upper nets keep theirs (clock_upper).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_upper"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 360 "non-default rules taken off $ndr_nets clock nets"

# Move the upper clock nets to double spacing at the default width
# At double width their wires broke the rectangles-only rule of M4 and M5 (LEF58_RECTONLY): in run 13 they held 880
# of the 975 violations left after 15 rounds of detailed routing, and each round removed fewer than 25.
create_ndr -name clock_upper_spacing -spacing {M2:M7 *2} -width {M2:M7 *1}
set spaced_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_upper"} {
    assign_ndr -ndr clock_upper_spacing -net [$net getName]
    incr spaced_nets
  }
}
utl::info FLW 361 "$spaced_nets upper clock nets on double spacing at the default width"

# Global-routing layer adjustments: more room held back on M2 and M3 for the cells' pin access, less on the layers
# above. Run 07's global routing, with the platform's flat 0.25, used M2 and M3 to 54% and 55% and M7 to 11%, and its
# first detailed-routing round left 81,387 violations, 45% of those listed on M2 and 29% on M3, in the dense logic of
# the west and centre. Routed again from run 07's tree database (without its constraints, so clock nets counted as
# signals), these settings cut the demand on M2 from 508k to 399k and on M3 from 705k to 466k, with 962 tracks of
# overflow against 993 and the route in 6.5 minutes against 14. 0.55 on M2 and 0.45 on M3 with 0.25 above took the
# horizontal room away and overflowed 6,250 tracks over the north centre; 0.4, 0.4 and 0.2 above left 1,419.
# Set here rather than at the floorplan, so that the placer does not read them.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.1

# Route the clock nets above the leaves on M5 to M7
# The router applies the clock range to clock nets that drive no register, which are the trunk, root, level and tap
# nets. M6 and M7 have about 12 ohm a micron against 19 on M5 and 20 to 46 below.
set_routing_layers -signal M2-M7 -clock M5-M7

# Thread partition M6 straps and supply pins

source $::env(FLOW_SCRIPTS)/pdn_util.tcl

# narrow M6 straps between the reserved tracks
# A strap of 0.16 um, the next legal width, needs 0.072 um to its neighbours
# and does not fit in the 0.32 um between reserved tracks. Minimum-width
# straps sit on track 2 of a group of five, VDD and VSS in neighbouring
# groups, repeating every M6_STRAP_GROUPS groups. pdngen makes no via from a
# wide M5 strap to a minimum-width M6 one, so the straps and their vias are
# drawn here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set straps [draw_narrow_straps M6 5 2 $::env(M6_STRAP_GROUPS) [list [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]]]]
set vias [join_crossings M5 M6 VIA56 0.058]
puts "power: $straps M6 straps, $vias M5 to M6 vias"

# supply pins on M6
supply_pins M6

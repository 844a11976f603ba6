# Thread partition pins

# north edge: lines, fetch requests, configuration, clock, reset and scan in
set north_pins [get_ports {clk rst_n scan_en scan_in[*] cfg_* fr_* lb_*}]

# south edge: packets, redirects, status and scan out
set south_pins [get_ports {pk_* rd_* iss_acc init_busy scan_out[*]}]

set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# keep the wide buses in bit order
foreach bus {lb_data pk_data} {
  set bits {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend bits [get_ports $bus\[$bit\]]
  }
  set_io_pin_constraint -group -order -pin_names $bits
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 2.0 \
  -exclude left:* -exclude right:*

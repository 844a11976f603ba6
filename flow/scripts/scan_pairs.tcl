# Synchronizer pairs in a scan chain

# Put each synchronizer's second stage right behind its first, so that no
# chain takes a first stage's output anywhere else.
proc keep_sync_pairs {order} {
  set names [lmap inst $order {$inst getName}]
  foreach inst $order {
    set name [$inst getName]
    set cut [string first ".first_stage" $name]
    if {$cut < 0} continue
    set partner [lsearch -glob $names "[string range $name 0 [expr {$cut - 1}]].sync_out*"]
    if {$partner < 0} continue
    set partner_inst [lindex $order $partner]
    set order [lreplace $order $partner $partner]
    set names [lreplace $names $partner $partner]
    set at [expr {[lsearch -exact $names $name] + 1}]
    set order [linsert $order $at $partner_inst]
    set names [linsert $names $at [$partner_inst getName]]
  }
  return $order
}

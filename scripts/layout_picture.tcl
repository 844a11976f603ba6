# Layout picture

# read the technology, the cells, the macros and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef [glob $platform/lef/fakeram7_*.lef] {
  read_lef $lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

# draw cells and macros, without the power grid
save_image -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PICTURE)
puts "picture: $::env(LAYOUT_PICTURE)"

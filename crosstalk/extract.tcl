# Coupled extraction of a routed level

set level $::env(XTALK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

proc need_file {path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    puts "crosstalk-extract: FAIL $::level: missing or empty $path"
    exit 1
  }
  return $path
}

# read the technology, cells, SRAMs and the partition's abstract
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach sram {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64} {
  read_lef [need_file $platform/lef/$sram.lef]
}
if {$level eq "ifu_top"} {
  read_lef [need_file $::env(XTALK_THREAD_LEF)]
}
read_def [need_file $::env(XTALK_DEF)]
puts "crosstalk-extract: $level read $::env(XTALK_DEF)"

# take the via resistances from the platform's RC settings
# The technology LEF carries no cut resistance, and the settings give it in
# kilohms per cut.
set stream [open [need_file $platform/setRC.tcl]]
set cuts 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      puts "crosstalk-extract: FAIL $level: no cut layer $cut in the technology"
      exit 1
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts < 8} {
  puts "crosstalk-extract: FAIL $level: $cuts via resistances in $platform/setRC.tcl, expected 8"
  exit 1
}
puts "crosstalk-extract: $level set the resistance of $cuts cut layers"

# extract with every coupling kept
# A threshold of 0.001 fF keeps the couplings that sign-off grounds below
# 0.1 fF, because a bound must count each of them with its switch factor.
extract_parasitics -ext_model_file [need_file $platform/rcx_patterns.rules] -coupling_threshold 0.001

# write one file a corner
# The rules hold one corner, so both files carry the same extraction.
foreach corner {slow fast} variable {XTALK_SPEF_SLOW XTALK_SPEF_FAST} {
  file mkdir [file dirname $::env($variable)]
  write_spef $::env($variable)
  puts "crosstalk-extract: $level $corner wrote $::env($variable)"
}
exit 0

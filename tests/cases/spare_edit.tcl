# Spare cells used or changed after routing

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set spare [$block findInst $::env(CASE_SPARE)]
if {$spare eq "NULL"} {
  error "no spare $::env(CASE_SPARE)"
}

# Spares and their tie nets are dont_touch, and the database refuses to
# change them, so each edit lifts the mark and sets it again.
switch $::env(CASE_EDIT) {

  resized {
    # give the spare another master of its footprint
    set master [[ord::get_db] findMaster $::env(CASE_MASTER)]
    if {$master eq "NULL"} {
      error "no master $::env(CASE_MASTER)"
    }
    set before [[$spare getMaster] getName]
    $spare setDoNotTouch 0
    if {![$spare swapMaster $master]} {
      error "[$spare getName] cannot take $::env(CASE_MASTER)"
    }
    $spare setDoNotTouch 1
    puts "case: [$spare getName] resized from $before to [[$spare getMaster] getName]"
  }

  used {
    # move the functional input nearest to the spare onto its output
    lassign [$spare getLocation] spare_x spare_y
    set nearest ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match "spare_*" [$inst getName]] || [$master getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$nearest ne "" && $distance >= $nearest} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
            || [$net getSigType] ne "SIGNAL"} continue
        set nearest $distance
        set load $iterm
        break
      }
    }
    if {$nearest eq ""} {
      error "no functional input near [$spare getName]"
    }
    set output ""
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_[$spare getName]"]
      $spare setDoNotTouch 0
      $output connect $net
      $spare setDoNotTouch 1
    }
    set before [[$load getNet] getName]
    $load disconnect
    $load connect $net
    puts "case: [[$load getInst] getName]/[[$load getMTerm] getName] moved from $before to\
      [$spare getName]/[[$output getMTerm] getName]"
  }

  lo-buffer {
    # hang a buffer on the spare's tie net, as timing repair would
    set lo ""
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} { set lo [$iterm getNet] }
    }
    if {$lo eq "" || $lo eq "NULL"} {
      error "[$spare getName] has no input on a tie net"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_buffer]
    $buffer setLocation {*}[$spare getLocation]
    $buffer setPlacementStatus PLACED
    $lo setDoNotTouch 0
    [$buffer findITerm A] connect $lo
    $lo setDoNotTouch 1
    [$buffer findITerm Y] connect [odb::dbNet_create $block eco_buffer_out]
    puts "case: eco_buffer hung on [$lo getName]"
  }

  opened {
    # take one pin of the spare off its net, as if a listed change was lost
    set iterm [$spare findITerm $::env(CASE_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$spare getName] has no pin $::env(CASE_PIN) on a net"
    }
    set before [[$iterm getNet] getName]
    set untouchable [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    $iterm disconnect
    $spare setDoNotTouch $untouchable
    puts "case: [$spare getName]/$::env(CASE_PIN) taken off $before"
  }

  default {
    error "unknown edit $::env(CASE_EDIT)"
  }
}

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT)"

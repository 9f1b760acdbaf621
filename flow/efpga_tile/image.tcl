# cell outlines by kind, for the layout picture
read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  switch -glob -- $name {
    *u_cfglat.u_latch {
      regexp {g_pos\\?\[(\d+)} $name -> position
      set kind config$position
    }
    *u_arc.u_turn - *u_segdrv {set kind switch}
    *u_reg_?.* - *u_pairgate.* {set kind user}
    *u_pgen.* {set kind pulse}
    *u_cfggate.* {set kind gate}
    default {
      if {[string match TAPCELL* $master]} {
        set kind tap
      } else {
        set kind logic
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "hole [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out

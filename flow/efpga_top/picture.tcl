# cell outlines by unit, for the floorplan picture
read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $name {
    *u_tile {set class tile}
    u_loader/* {set class loader}
    u_regport/* {set class regport}
    u_run_ctrl/* - u_clock_ctrl/* - u_cfg_reset.* - u_fabric_reset.* - u_root_gate* {set class control}
    u_fabric_io/* {set class fabric_io}
    *.u_rep {set class repeater}
    fclk_* - cfgclk_* - clkbuf_* - clkload* {set class clock}
    default {
      if {[string match FILLER* $master]} {
        continue
      } elseif {[string match TAPCELL* $master]} {
        set class tap
      } else {
        set class buffer
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in $::env(STRAP_LAYERS)} {
        puts $out "$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
# clock nets by their routing guides
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $out "clock_wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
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

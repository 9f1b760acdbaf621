# spare cells for metal-only ECOs
# The library has no mux cell, so AO22 with one of the inverters serves as the two-input mux.
set spare_cells {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  NAND3x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
  TIEHIx1_ASAP7_75t_R
}

# One cluster around a point, in um, in rows of about 5 um. Gate inputs and flop data inputs are
# tied low; the flops take the clocks in turn and get the scan enable, and the stitch connects their
# scan inputs.
# Gates and ties are held for the resizer by dont_touch; the flops stay free, since the clock tree
# builder refuses a dont_touch sink.
proc spare_cluster {name point clock_nets enable_net} {
  global spare_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height 270
  set row_width [expr {5 * $dbu}]
  set x0 [expr {[$core xMin] + (round(([lindex $point 0] - 2.5) * $dbu) - [$core xMin]) / 54 * 54}]
  set y0 [expr {[$core yMin] + (round([lindex $point 1] * $dbu) - [$core yMin]) / $row_height * $row_height}]

  # global_connect passes over dont_touch cells, so the supplies are joined here
  set low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie_low]
  [$low findITerm VDD] connect [$block findNet VDD]
  [$low findITerm VSS] connect [$block findNet VSS]
  set low_net [odb::dbNet_create $block ${name}_low]
  [$low findITerm L] connect $low_net
  $low setDoNotTouch 1

  set x $x0
  set y $y0
  set placed [list $low]
  set index 0
  set flops 0
  foreach master_name $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
    incr index
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect [$block findNet VDD]
      } elseif {$type eq "GROUND"} {
        $iterm connect [$block findNet VSS]
      } elseif {$pin eq "CLK"} {
        $iterm connect [lindex $clock_nets [expr {$flops % [llength $clock_nets]}]]
        incr flops
      } elseif {$pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {$pin eq "SI"} {
        continue
      } elseif {$pin eq "QN"} {
        $iterm connect [odb::dbNet_create $block ${name}_${kind}_[expr {$index - 1}]_qn]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    if {![string match SDFH* $master_name]} {
      $inst setDoNotTouch 1
    }
    lappend placed $inst
  }
  $low_net setDoNotTouch 1
  # Legal sites in the rows, clear of fixed cells such as taps, so that gates and ties are held
  # from the start. The flops are legal too but stay free, for the stitch and the clock tree.
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$x + $width > $x0 + $row_width} {
        set x $x0
        incr y $row_height
        if {$y > $y0 + 20 * $row_height} {
          error "spares: no room for $name around $point"
        }
      }
      set row [spare_row $x $y $width]
      if {$row ne "" && ![spare_blocked $x $y $width]} {
        break
      }
      incr x 54
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus [expr {[$inst isDoNotTouch] ? "FIRM" : "PLACED"}]
    incr x $width
  }
  puts "spares: $name, [llength $placed] cells at $point"
  return $placed
}

# the row that holds a cell at x, y whole
proc spare_row {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc spare_blocked {x y width} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < $y + 270 && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

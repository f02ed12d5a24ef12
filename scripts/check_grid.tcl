set odb_file $::env(CHECK_ODB)
set out_dir $::env(CHECK_DIR)

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $out_dir

set top_metal [$tech findLayer TopMetal2]
set top_via [$tech findLayer TopVia2]
if {$top_metal eq "NULL" || $top_via eq "NULL"} {
  puts "FAIL: the technology has no layer TopMetal2 or TopVia2"
  exit 1
}
set banned [list $top_metal $top_via]
set found {}

proc note {what} {
  global found
  if {[llength $found] < 20} {
    puts "TopMetal2: $what"
  }
  lappend found $what
}

proc via_layers {via} {
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# special wires and the supply geometry for the current check
set geometry [open $out_dir/supply_shapes.tsv w]
puts $geometry "net\tkind\tlayer\txlo\tylo\txhi\tyhi\tcuts"
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set cuts [dict create]
        set metals {}
        foreach box [$sbox getViaBoxes] {
          set layer [$box getTechLayer]
          if {$layer in $banned} {
            note "via of [$net getName] at [um [$sbox xMin]] [um [$sbox yMin]]"
          }
          if {[$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
          } elseif {$supply} {
            puts $geometry [join [list [$net getName] enclosure [$layer getName] [um [$box xMin]] [um [$box yMin]] \
              [um [$box xMax]] [um [$box yMax]] 0] \t]
          }
        }
        if {$supply} {
          dict for {cut count} $cuts {
            puts $geometry [join [list [$net getName] via $cut [um [$sbox xMin]] [um [$sbox yMin]] \
              [um [$sbox xMax]] [um [$sbox yMax]] $count] \t]
          }
        }
      } else {
        set layer [$sbox getTechLayer]
        if {$layer in $banned} {
          note "wire of [$net getName] at [um [$sbox xMin]] [um [$sbox yMin]]"
        }
        if {$supply} {
          puts $geometry [join [list [$net getName] wire [$layer getName] [um [$sbox xMin]] [um [$sbox yMin]] \
            [um [$sbox xMax]] [um [$sbox yMax]] 0] \t]
        }
      }
    }
  }

  # supply pins of macros and cells carry grid current too
  if {$supply} {
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        puts $geometry [join [list [$net getName] pin [$layer getName] [um [$rect xMin]] [um [$rect yMin]] \
          [um [$rect xMax]] [um [$rect yMax]] 0] \t]
      }
    }
  }

  # routed signal wires
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layers [via_layers [$decoder getTechVia]]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set layers [via_layers [$decoder getVia]]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layers [list [$decoder getLayer]]
    } else {
      continue
    }
    foreach layer $layers {
      if {$layer in $banned} {
        note "signal wire of [$net getName]"
      }
    }
  }
}
close $geometry

# pins, obstructions and the cells placed in the block
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] in $banned} {
        note "pin [$bterm getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] in $banned} {
    note "obstruction at [um [[$obstruction getBBox] xMin]] [um [[$obstruction getBBox] yMin]]"
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] in $banned} {
      note "obstruction of cell $name"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] in $banned} {
          note "pin [$mterm getName] of cell $name"
        }
      }
    }
  }
}

if {[llength $found]} {
  puts "FAIL: [llength $found] shapes on TopMetal2 or TopVia2 in [file tail $odb_file]"
  exit 1
}
puts "pass: no shape on TopMetal2 or TopVia2 in [file tail $odb_file] (wires, vias, pins, obstructions, [dict size $masters] cell masters)"

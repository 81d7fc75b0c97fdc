# The covariance banks' M4 supply bars are 0.096 um tall, and the grid's
# vias from the bank straps take that height for their M4 shape. The kit's
# rule M4.W.3 forbids an M4 shape whose vertical width is an even multiple of
# the 0.024 um minimum, which 0.096 is, and the register files' own layouts
# are empty, so nothing else covers the bar there. Each such via gets a copy
# whose M4 shape is one minimum width shorter (0.072 um, centred on the bar),
# and the grid's vias of that kind are replaced by it.
proc m4_odd_vias {} {
  set block [ord::get_db_block]
  set minimum [[[ord::get_db_tech] findLayer M4] getWidth]
  set replaced [dict create]
  foreach via [$block getVias] {
    set boxes {}
    set even 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getName] eq "M4" && [$box getDY] % (2 * $minimum) == 0} {
        set even 1
        lassign $rect x1 y1 x2 y2
        set rect [list $x1 [expr {$y1 + $minimum / 2}] $x2 [expr {$y2 - $minimum / 2}]]
      }
      lappend boxes $layer $rect
    }
    if {!$even} {
      continue
    }
    set copy [odb::dbVia_create $block [$via getName]_m4]
    foreach {layer rect} $boxes {
      odb::dbBox_create $copy $layer {*}$rect
    }
    dict set replaced [$via getName] $copy
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set vias {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [dict exists $replaced [[$sbox getBlockVia] getName]]} {
          lappend vias $sbox
        }
      }
      foreach sbox $vias {
        lassign [$sbox getViaXY] x y
        set type [$sbox getWireShapeType]
        set copy [dict get $replaced [[$sbox getBlockVia] getName]]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $copy $x $y $type
        incr count
      }
    }
  }
  puts "M4 via shapes: [dict size $replaced] kinds of via made odd in height, $count vias replaced"
}

m4_odd_vias

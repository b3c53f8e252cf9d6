set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLAN
# M9 straps come in VDD and VSS pairs, 2 um apart. A pair lies over every upright macro, whose supply
# stripes run east-west, and within every row piece that ends at a macro (the bank pin channels, the
# gaps between bank pairs and between die queues). Further pairs fill in so that no net's straps lie
# more than 24 um apart. At 36 um the static drop on VSS read 3.03% against the 3% limit, since the
# 18 nm M1 and M2 rails carry each row's current between the pairs; at 24 um it read 1.91%.
set strap_width 1.6
set pair_spacing 2.0
set most_apart 24.0
set halo 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc beside_macro {x y macros halo dbu} {
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x >= double([$box xMin]) / $dbu - $halo - 0.5 && $x <= double([$box xMax]) / $dbu + $halo + 0.5 &&
        $y >= double([$box yMin]) / $dbu - $halo && $y <= double([$box yMax]) / $dbu + $halo} {
      return 1
    }
  }
  return 0
}

set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set middle [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[beside_macro $left $middle $macros $halo $dbu] || [beside_macro $right $middle $macros $halo $dbu]} {
    dict incr pieces [format "%.3f %.3f" $left $right]
  }
}

# Every row piece of 20 rows or more, by the core edge too, must have a pair within it; pieces of a
# few rows at the corners of macros are fed along their rails.
set wanted {}
foreach inst $macros {
  if {[$inst getOrient] in {R0 R180 MX MY}} {
    set box [$inst getBBox]
    lappend wanted [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box dx]) / $dbu}]]
  }
}
dict for {piece rows} $pieces {
  lassign $piece left right
  if {$rows >= 20} { lappend wanted [list [expr {($left + $right) / 2}] [expr {$right - $left}]] }
}

set pair_width [expr {2 * $strap_width + $pair_spacing}]
set centres {}
foreach item [lsort -real -index 1 $wanted] {
  lassign $item centre width
  set covered 0
  foreach placed $centres {
    if {abs($placed - $centre) <= ($width - $pair_width) / 2} { set covered 1 }
  }
  if {!$covered} { lappend centres $centre }
}
set bounds [concat [expr {$core_left - $most_apart / 2}] [lsort -real $centres] [expr {$core_right + $most_apart / 2}]]
set filled {}
foreach from [lrange $bounds 0 end-1] to [lrange $bounds 1 end] {
  set extra [expr {int(ceil(($to - $from) / $most_apart)) - 1}]
  for {set i 1} {$i <= $extra} {incr i} {
    lappend filled [expr {$from + $i * ($to - $from) / ($extra + 1)}]
  }
}
set centres [lsort -real [concat $centres $filled]]

# CLEARANCE AT MACRO EDGES
# A strap that covers the end of the rails at a macro's halo, or the end of a macro's M4 stripes, with
# part of its width gets via stacks only a few hundred nm wide there, whose M5 fill breaks the deck's
# M5.W.3 rule. Such a pair moves clear of the edge by the smaller step. The first strap of a pair is
# centred at the pair's offset, the second one a strap and a spacing further east.
set edges {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  lappend edges [expr {$left - $halo}] [expr {$left + 0.048}] [expr {$right - 0.048}] [expr {$right + $halo}]
}
set clearance 0.1
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  set cleared {}
  foreach centre $centres {
    foreach along [list 0.0 [expr {$strap_width + $pair_spacing}]] {
      set middle [expr {$centre - $pair_width / 2 + $along}]
      set low [expr {$middle - $strap_width / 2}]
      set high [expr {$middle + $strap_width / 2}]
      foreach edge $edges {
        if {$edge > $low - $clearance && $edge < $high + $clearance} {
          set east [expr {$edge + $clearance - $low}]
          set west [expr {$high - $edge + $clearance}]
          set step [expr {$east < $west ? $east : -$west}]
          set centre [expr {$centre + $step}]
          set low [expr {$low + $step}]
          set high [expr {$high + $step}]
          incr moved
        }
      }
    }
    lappend cleared $centre
  }
  set centres $cleared
  if {$moved == 0} { break }
}

# CORE GRID
# Via stacks through M7 keep their M7 landing to the minimum width: as wide as the M9 strap, 2,877 of
# them broke the deck's 640 nm limit on M7's horizontal width (M7.W.2), which the stock grid, ending
# on M6, never reaches. Stacks of five cuts in place of one, on another placement, read a static drop
# of 3.29% on VDD against 3.03% on VSS with one, so the cuts alone do not set the drop.
# M8 runs over the macros only: an M8 strap of either net over the rows cuts the rails beneath it off
# from M9, since their via stacks cannot pass it (PDN-0178).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach centre $centres {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing -pitch $most_apart \
    -offset [expr {$centre - $pair_width / 2 - $core_left}] -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -min_width_layers {M7}
puts "Grid: [llength $centres] M9 strap pairs at [lmap centre $centres { format %.1f $centre }]"

# MACRO GRIDS
# Over every macro M8 straps run east-west in VDD and VSS pairs, no pair more than 24 um from the next,
# joined to the M9 straps that cross them. Upright macros have their M4 supply stripes east-west too,
# so they are joined from M9; the turned ones have them north-south and are joined from M8.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $halo $halo $halo $halo] -default
add_pdn_stripe -grid upright_macros -layer M8 -width $strap_width -spacing $pair_spacing \
  -pitch $most_apart -offset [expr {$most_apart / 4}] -starts_with POWER
add_pdn_connect -grid upright_macros -layers {M4 M9} -cut_pitch 0.114 -min_width_layers {M7}
add_pdn_connect -grid upright_macros -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name turned_macros -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} \
  -halo [list $halo $halo $halo $halo] -default
set turned_height [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]
add_pdn_stripe -grid turned_macros -layer M8 -width $strap_width -spacing $pair_spacing -pitch $turned_height \
  -offset [expr {$turned_height / 2 - $pair_width / 2}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid turned_macros -layers {M4 M8} -cut_pitch 0.114 -min_width_layers {M7}
add_pdn_connect -grid turned_macros -layers {M8 M9} -cut_pitch 0.114

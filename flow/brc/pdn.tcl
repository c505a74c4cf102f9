set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps carry the bumps, one VDD and one VSS column every 50 um, so
# each rail's bumps stand 50 um apart. The columns are centred on the die.
set bump_pitch 50.0
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die_box dx]]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set columns [expr {int(($die_width - 20.0) / ($bump_pitch / 2)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch / 2) / 2}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The band buffers draw about 5 mW each from 88 um2 along the south edge,
# between bump columns, and their current spreads from the columns on M8
# and M7. M8 is as dense as its widest strap allows. M7 keeps about a fifth
# of its tracks for the top's routing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 0.3

# Each bump column is four 2 um M9 straps under the 16 um pad, because the
# deck allows no M9 wider than 2 um.
foreach net {VDD VSS} column [list $first_column [expr {$first_column + $bump_pitch / 2}]] {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch $bump_pitch \
    -offset [expr {$column - 6.0 - $core_left}] -nets [list $net $net $net $net]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cuts need wider spacing than pdngen's default arrays give them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes bring their supplies out on M6 straps
define_pdn_grid -name lanes -macro -cells brc_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Band buffer supplies are M4 bars, which the core M5 straps cross only two
# or three times a macro, so the buffers get dense M5 and M6 of their own.
define_pdn_grid -name buffers -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.216 -spacing 0.144 -pitch 1.2 -offset 1.057
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.192 -pitch 0.96 -offset 0.2
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078

# Coefficient tables keep to the core M5 straps: stripes of their own would
# block the spine's command and status wires, which pass over them.
define_pdn_grid -name tables -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tables -layers {M4 M5}

# Straps stay 0.2 um clear of the west and east sides of the PLL keep-out,
# the M6 obstruction on the south edge. pdngen runs an M6 strap up to an
# obstruction when an M7 strap crosses its edge, and the floorplan check
# reads a strap's DEF path as reaching half its width beyond its end.
set clearance [ord::microns_to_dbu 0.2]
set margins {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6" || [$box yMin] != [$die_box yMin]} {
    continue
  }
  foreach layer {M5 M6} {
    lappend margins [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $clearance}] [$box yMin] \
      [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
}

pdngen

foreach margin $margins {
  odb::dbObstruction_destroy $margin
}

# M1 and M2 rails under the rows, M5 straps up and M6 straps across, with the
# M6 straps as the supply pins that the top's M7 straps land on. The SRAMs
# have their supply stripes on M4 and join the M5 straps above them, which
# run over the macros unbroken. The slice's share of the drop is 0.5%: the
# straps stand 5.4 um apart so that no rail runs more than 2.7 um from a via
# stack, and the pin placement keeps signal pins off their tracks.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Two more M6 pairs across the tag macros, at a quarter and three quarters of
# their height. The tag macros draw their current through the V5 cuts where
# their M5 pairs meet M6, and a 6 um macro in the top band meets at most one
# pair of the 5.4 um pattern: 0.62% of drop with that one pair
# (signoff-slice-4), and 0.57% once the taller slice put its one extra pair
# across the middle right on top of a pattern pair (signoff-slice-8).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set tag_box [$inst getBBox]
  }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach fraction {0.25 0.75} {
  set tag_y [expr {([$tag_box yMin] + $fraction * ([$tag_box yMax] - [$tag_box yMin])) / $dbu - $core_bottom}]
  add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$tag_y - 0.336}] \
    -number_of_straps 1
}
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAMs
# The data macros join the M5 straps above them. Each tag macro draws its
# current from thin M4 stripes across a 14.6 um body, which the 5.4 um M5 grid
# meets only twice, so the tag macros get their own M5 pairs at 1.08 um down
# to the M6 straps (1.25% of drop at the tag macro in signoff-slice-2).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

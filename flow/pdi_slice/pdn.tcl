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

# One more M6 pair across the middle of the tag macros, which sit in the top
# band between two pairs of the 5.4 um pattern. Their M5 pairs met only the
# pair near the band's top, and that pair's V5 cuts carried most of the drop
# left at the tag macros (0.62% in signoff-slice-4).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set tag_box [$inst getBBox]
  }
}
set tag_middle [expr {([$tag_box yMin] + [$tag_box yMax]) / 2.0 / $dbu - [[$block getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$tag_middle - 0.336}] \
  -number_of_straps 1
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

# Power grid of the top
# Rails on M1 and M2 in the top's own rows, M5 straps over the channels and
# the patch buffer, M6 and M7 straps over everything (M6 lands on the
# tiles' M5 strap pins), and the M8/M9 mesh that the bumps feed.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Bumps of each rail stand on a 50 um grid in rows 15, 65 and 115 um up,
# the VSS columns from x = 19.5 um and the VDD columns 25 um further east.
# Each 16 um pad covers three M9 straps of its rail and the M8 pair under
# it, so its current reaches M8 without running along the thin M9 straps.
# A pair of M8 straps every 12.5 um keeps the M7 straps' runs short.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 13.7
foreach strap {-5.0 0.0 5.0} {
  add_pdn_stripe -grid top -layer M9 -nets VSS -width 1.6 -pitch 50.0 -offset [expr {19.5 + $strap}]
  add_pdn_stripe -grid top -layer M9 -nets VDD -width 1.6 -pitch 50.0 -offset [expr {44.5 + $strap}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles bring their supply out as M5 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells bpi_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAM supply pins are M4 straps
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $env(RAM_MASTER) \
  -halo [list $env(MACRO_HALO_X) $env(MACRO_HALO_Y) $env(MACRO_HALO_X) $env(MACRO_HALO_Y)]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

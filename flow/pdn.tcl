# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M7 straps are the block's power pins, fed by the chip grid at their north and south ends
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps: M5 up, M6 across on 19% of its area (38% at the derivative's pitch of 2.88), M7 up with 0.425
# of the width for each rail. M6 and M7 take no strap wider than 0.544, so M7 gets its share from a pitch
# of 1.28, the tightest on its tracks that the wide-wire spacing allows.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.4 -extend_to_boundary

# vias; V6 cuts need a pitch of 78 nm, wider than the via generator's own
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros draw 5 to 6 mW each through their M4 stripes, and one 6 to 8 um wide meets only one core M5
# strap a rail. So each macro has M5 straps of its own every 2.16 um, joined to the M6 straps.
# The received banks' pins face west, where the first of these straps stood 0.2 um from the pin face and
# left the pin wires four M5 tracks at the banks' corners. The derivative moves the banks' straps east.
if { [info exists ::env(PDN_BANK_M5_OFFSET)] } {
  define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
  add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset $::env(PDN_BANK_M5_OFFSET)
  add_pdn_connect -grid banks -layers {M4 M5}
  add_pdn_connect -grid banks -layers {M5 M6}
}
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

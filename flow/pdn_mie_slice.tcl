define_pdn_grid -name core -voltage_domains CORE

# RAILS
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# STRAPS
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY PINS
# The M6 straps are the slice's supply pins: VDD on the second and VSS on the fourth track of every
# eighth four-track period.
foreach {net slot} {VDD 1 VSS 3} {
  add_narrow_straps M6 $net $slot 2.048
  connect_layers $net M5 M6 VIA56
  make_strap_pins $net M6
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# At most M8 offsets pdngen left out the M5 to M8 stacks of one net. At this one both nets get them.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries no strap, only these stacks from M5 through M6 to M8, so it stays a signal layer. The cut pitches
# keep the V6 and V8 arrays apart by the deck's cut spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TABLE MACROS
# M5 straps cross the horizontal M4 supply pins of each macro and reach the M6 straps above.
define_pdn_grid -name table -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

# ACCUMULATOR MACROS
# The sixteen banks draw most of the macro power, so their straps are four times as dense as the core's.
define_pdn_grid -name accumulator -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid accumulator -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.54
add_pdn_connect -grid accumulator -layers {M4 M5}
add_pdn_connect -grid accumulator -layers {M5 M6}

# The platform gives M8 and M9 no resistance, and the drop analysis of the final report stops on the supply mesh
# without it (PSM-0021). Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SPEF AT EACH CORNER
# The final report reads the extracted SPEF once, which left hold at the fast corner a few ps off sign-off's, so a
# read without -corner is made once for each corner.
rename ::read_spef ::read_spef_once
proc ::read_spef {args} {
  if {"-corner" in $args} {
    return [::read_spef_once {*}$args]
  }
  foreach corner $::env(CORNERS) {
    ::read_spef_once -corner $corner {*}$args
  }
}

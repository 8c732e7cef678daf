# Parasitics of a round's layout of the landing ECO, for its timing
# sessions (flow/landing_timing.tcl).
#
# EXTRACT_DEF   layout
# EXTRACT_NAME  name of the parasitic files under the build folder
set corners {slow fast}
source flow/setup.tcl
read_abstracts
read_def $::env(EXTRACT_DEF)
source $platform/setRC.tcl
kit_via_resistance
read_extracted $::env(EXTRACT_NAME)

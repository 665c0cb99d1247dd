# SCAN ENABLE
# The constraints hold scan_en at 0, and under that case the timer gives the scan enable's nets no
# transition, so no repair sees their slew. The global route's repair sized a buffer of the narrow top's
# scan enable tree down to BUFx2, and sign-off read 362 ps at SS on its loads against 320 ps (455 ps in a
# session of the layout tool with the case lifted, 123 ps with it held). For the routed repair the port is
# a false path instead of a constant. The scan outputs, which the case held at 0 through their AND gates,
# become false paths too, and the worst setup and hold slack stay as they were.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_false_path -from [get_ports $::env(SCAN_ENABLE)]
set_false_path -to [get_ports scan_out*]

# ROUTED REPAIR
# Detailed routing detours some long nets of the top's update bus through the strip, so a few inputs end
# over their slew limit at SS although repair at global route left 25% below it. laypnr's own repair
# extracts the routed wires, buffers and resizes where a limit, setup or hold is broken, routes the
# changed nets again and keeps a round only if it gains. The project's ECO follows in the fill step.
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -design_args "-slew_margin 10"
report_check_types -max_slew -max_capacitance -violators

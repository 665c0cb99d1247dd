# HOLD REPAIR
# laypnr's hold repair goes on padding ends that already meet the hold margin: at the slice's global route
# of release 1.1 it inserted 759 buffers for 52 ends that missed it, and in a trial of release 1.2 643 for
# 16, the worst of which met hold. With -hold_missed_only it pads only the ends under the margin. The flow's
# helper passes extra arguments through to repair_timing.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}

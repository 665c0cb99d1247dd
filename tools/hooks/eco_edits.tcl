# Place and route of a hand edit on a routed design, by laypnr's own edit session. follow_edits places
# the changed cells (fill gives way, fixed and not-to-be-touched cells do not) and routes the changed
# nets globally, and with -detailed also in detail, then extracts them again.
proc eco_open {} {
  follow_edits
}

proc eco_place {} {
  set result [follow_edits]
  utl::info FLW 990 "edit placed and globally routed: $result"
}

proc eco_route {} {
  set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES)"]
  utl::info FLW 991 "edit routed: $result"
}

proc eco_close {} {
  global_route -end_incremental
}

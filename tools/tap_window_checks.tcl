# End of a TAP window session: it judges only the paths into the BIST start's
# synchronizer, under a clock set-up of its own, so the run ends with none of
# the whole design's checks; its own lines carry the verdict.
check_run -last {}

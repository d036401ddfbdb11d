# Hold repair options of laypnr

# Pad only the ends that miss the hold margin. Unasked, the repair also pads ends that meet it
# narrowly, against crosstalk that sign-off does not time: after detailed routing of route-10 that
# was 11,181 buffers on ends that already met the margin.
set hold_repair_options {-hold_missed_only}

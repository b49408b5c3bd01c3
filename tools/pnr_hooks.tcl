# Layout tool options

# Mend only the ends that miss the hold margin. By default the repair also pads ends that already meet it,
# which at the top added 1,268 buffers at global route for 24 ends under the margin.
set hold_repair_options {-hold_missed_only}

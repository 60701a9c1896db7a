# laypnr's hold repair keeps slack in hand at ends that already meet the hold margin
# unless -hold_missed_only is given, which padded 223 of 226 ECO buffers in release 1.0
set hold_repair_options {-hold_missed_only}

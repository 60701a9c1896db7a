# laypnr's hold repair keeps slack in hand at ends that already meet the hold margin
# unless -hold_missed_only is given, which padded 223 of 226 ECO buffers in release 1.0
set hold_repair_options {-hold_missed_only}
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. At 0.08 ns
# the extracted clk register skew of the base revision fell from 0.217 to 0.198 ns
# (release 1.3 against run trial-1.4-g); 0.05 ns gained nothing more there and took the
# mitigation revision over its utilization cap with 150 more clock cells (trial-1.4-i).
set clock_tree_options {-max_skew 0.08}

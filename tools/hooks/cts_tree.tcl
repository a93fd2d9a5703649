# tree evened out with the macro buffers on it
repair_clock_tree -max_skew 40 -no_timing

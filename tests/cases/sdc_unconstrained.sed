/set_output_delay.*partial_sums/d

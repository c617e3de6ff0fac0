# Global derates on cells and nets set to 1, as if the constraints had none
s/^set_timing_derate -early 0\.95 -\(cell\|net\)_delay$/set_timing_derate -early 1.00 -\1_delay/
s/^set_timing_derate -late 1\.05 -\(cell\|net\)_delay$/set_timing_derate -late 1.00 -\1_delay/

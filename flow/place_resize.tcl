# before the stock electrical repair after global placement
# test_mode is held at 0 in the flow's constraints, so the timer gives its net no slew and
# repair left it unbuffered in r15 (1.8 ns at the scan-out gates in sign-off, which judges
# slew without case analysis). It is freed for this repair only; the stage writes no
# constraints, and the clock tree stage reads the flow's constraints again.
unset_case_analysis [get_ports test_mode]

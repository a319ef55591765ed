# Bad input for the flat-timing check's fault run: 2,000 ps of setup and
# hold uncertainty on every clock, so that setup and hold WNS are negative
# in every mode and corner and the check must fail on both.
set_clock_uncertainty -setup 2000 [all_clocks]
set_clock_uncertainty -hold 2000 [all_clocks]

# Scan enable is left free in the flow, so that the shift paths get hold
# repair. Its setup at the functional period has no meaning, since sign-off
# holds it low in the functional mode and shifts at 10 ns. Timed at 1 ns,
# its buffer tree to the scan-enable pins over the top's strips failed by
# about 400 ps and held up setup repair of the functional paths.
set_false_path -setup -from [get_ports scan_en]

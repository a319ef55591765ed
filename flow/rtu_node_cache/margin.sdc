# Flow-only margin for the late change to bank selection, not a sign-off
# constraint: the line bits that the new bank reads (line[3:0]) are timed
# 120 ps short of the period, so that placement and repair keep room for an
# XOR there. With bits 0 and 1 alone, hold repair put 150 to 216 ps of delay
# cells on bits 2 and 3 at the pins, and the change's bank paths then read
# up to 146.6 ps short at placement.
set bank_bits {}
foreach {bus lines} {req_line 4 fill_line 1} {
  for {set line 0} {$line < $lines} {incr line} {
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend bank_bits [get_ports "$bus\[[expr {$line * 26 + $bit}]\]"]
    }
  }
}
set_max_delay 880 -from $bank_bits

# Scan enable is left free in the flow, so that the shift paths get hold
# repair. Its setup at the functional period has no meaning, since sign-off
# holds it low in the functional mode and shifts at 10 ns. Timed at 1 ns
# from the south pins to 6,800 scan-enable pins over the cache's 317 um, it
# failed by 107 ps and repair strung rebuffer chains through the SRAM bands.
set_false_path -setup -from [get_ports scan_en]

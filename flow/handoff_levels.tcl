# Ports that each later level adds to release 1.0, as its hand-off views must show them
#
# side is the die edge of the pin, and beside the group of pins next to which it is placed.
# clock and budget give the launching clock and the output budget from its pin in the
# functional modes, which the port shares with the beside group.
set level_ports [dict create]

dict set level_ports eco1 agc_valid {
  direction output
  layer M4
  side west
  beside agc_*
  clock adc_clk
  budget 375
}

# The 1.4 GHz grade and releases 1.3 to 1.5 keep the pins of release 1.1
dict set level_ports 1g4 [dict get $level_ports eco1]
dict set level_ports lp [dict get $level_ports eco1]
dict set level_ports spare [dict get $level_ports eco1]
dict set level_ports eco2 [dict get $level_ports eco1]

# adc_clk period of each level in ps, as its stand-alone SDC and timing models must give it
# (release 1.0 is the empty level)
set level_periods {
  {} 833.3
  eco1 833.3
  1g4 714.2
  lp 833.3
  spare 833.3
  eco2 833.3
}

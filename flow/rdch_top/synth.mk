# rdch_top synthesis settings

# Map at the slow corner against the full core period
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# The stock adder map and ABC's area script leave the arithmetic slow
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# Synthesis settings

export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 0

# Build register arrays from flip-flops directly. As inferred memories with hundreds of write
# ports, Yosys spent over 12 minutes in opt_mem_priority without finishing.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Map with ABC's area script, which also maps for delay: the speed script took 489 s of ABC
# on this design against 267 s. No adder extraction, since the design has almost no adders.
export ABC_AREA = 1
export ADDER_MAP_FILE =

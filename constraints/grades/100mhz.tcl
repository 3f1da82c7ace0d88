# 100 MHz grade: the functional and BIST period, and the partition's port budgets

set period 10.0

# Each partition pin keeps the share of the cycle that it has in the 85 MHz grade, 51%
# outside for an input and 55% for an output (doc/spec.rst, Timing).
set part_input_budget 5.1
set part_output_budget 5.5

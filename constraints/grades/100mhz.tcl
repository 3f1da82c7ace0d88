# 100 MHz grade: the functional and BIST period, and the partition's port budgets

set period 10.0

# Each partition pin keeps the share of the cycle that it has in the 85 MHz grade, 51%
# outside for an input and 55% for an output (doc/spec.rst, Speed grades).
set part_input_budget 5.1
set part_output_budget 5.5

# The neighbour exchange runs from the deal input register across the partition to pins
# at both ends of its inner edge, and from those pins to capture flops beside them, so
# the partition that sends keeps the larger share. S11 and S12 missed xv_out[11] by 0.17
# and 0.06 ns at 5.5 ns, while the receiving side's paths are short. The crossing keeps
# the same total.
set part_exchange_input_budget 5.5
set part_exchange_output_budget 5.1

# 85 MHz grade, the specification's: the functional and BIST period, and the partition's
# port budgets

set period 11.76

set part_input_budget 6.0
set part_output_budget 6.5
set part_exchange_input_budget 6.0
set part_exchange_output_budget 6.5

# Scan flops in place of plain ones, before the power grid is built (scan_replace fails once it exists)
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

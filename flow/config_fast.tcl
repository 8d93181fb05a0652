# Layout settings of the 1.1 GHz grade

# Design
set view_name bega_bse_fast

# Timing repair
set judge_without_port_path 1

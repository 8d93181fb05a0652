# Layout settings of the 256x128 derivative
# The function, clock, ports, outline, pins and LEF of bega_bse, with the filtered power in two 256 x 128 macros.
# Every setting here is read only when this file is given, so the released levels keep theirs.

# Design
set view_name bega_bse_256x128

# Macros: two codebook macros, two filtered-power macros and the 1R1W, with six clock pins among them
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set macro_clock_pin_count 6
set power_macro_master fakeram_256x128
# Macro 1 is mirrored north to south, so that the read pins of both face the report pins and the ranker, and
# the write, address and clock pins lie at the corners
set power_macro_orients {R0 MX}

# Clock tree: the macro clocks are aimed as in bega_bse, macro_clock_advance before the registers' mean
# Macro 0's clock pin stands in the north-east corner, far from any branch that comes early enough, and the
# chains to both filtered-power macros arrived 22 to 30 ps after their aim. They start two to three stages
# ahead, a chain that still comes late is hung again from an earlier branch, and one that runs farther than
# 60 um gets a second buffer beside its pin, which keeps the pin's edge within the clock-path slew limit.
set macro_branch_window {3.0 1.0}
set macro_rehang_rounds 2
set macro_end_buffer_beyond 60

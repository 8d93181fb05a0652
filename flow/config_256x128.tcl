# Layout settings of the 256x128 derivative
# The function, clock, ports, outline, pins and LEF of bega_bse, with the filtered power in two 256 x 128 macros.
# Every setting here is read only when this file is given, so the released levels keep theirs.

# Design
set view_name bega_bse_256x128

# Macros: two codebook macros, two filtered-power macros and the 1R1W, with six clock pins among them
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set macro_clock_pin_count 6
set power_macro_master fakeram_256x128

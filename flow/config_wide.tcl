# Layout settings of the wide derivative
# The same RTL, clock and port budgets as bega_bse, in the die of bega_bse turned: the north and south edges are
# long, because the derivative chip abuts two instances east to west in one row. Every setting here is read only
# when this file is given, so the other two levels keep theirs.

# Design
set view_name bega_bse_wide

# Floorplan: 3,490 sites by 498 rows, the sites and rows of bega_bse's core turned and rounded to whole ones
set floorplan_plan wide
set core_aspect [expr {1 / 1.4}]
set core_sites_rows {3490 498}

# Macros
# The 1R1W stands at the west edge above codebook macro 0, centred in the slot below the north band. The
# filtered-power macros stand back to back in two pairs, centred at these shares of the core width.
set power_pair_centres {0.25 0.75}
set power_pair_gap 0.5
# Depth of the band along each macro's pin edge that holds the logic of its input cone
set macro_input_band 10.0

# Pins, placed by rule on the two long edges; the east and west edges face the other instance and carry none
# The ingest pins stand at the south middle, with rst_n beside s_axis_tready; the clock at the north centre with
# the report pins beside it, and the scan pins east of those. Pitches are in M5 tracks.
set pin_edges {ingest south report north clock north scan north}
set pin_pitch_tracks {ingest 8 report 8 scan 48}
set pin_scan_gap 4.0

# Clock tree: each macro's clock is aimed macro_clock_advance before the registers that launch into its inputs,
# no earlier than the latest register less the skew limit and this guard (ps)
set macro_clock_reference inputs
set macro_skew_guard 15
# The chains to the south corners, far from the root, arrived 20 to 35 ps after their aim from a branch one to
# two stages ahead, so they start from a branch two to three stages ahead; the lengthening rounds take back what
# comes early
set macro_branch_window {3.0 1.0}

# Scan: chains start and end at the north edge, next to their pins
set scan_chain_edge north

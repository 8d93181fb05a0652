# Layout settings

# Design
set design_name bega_bse
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_flavours {L R SL}
set base_flavour L

# Floorplan
set core_utilization 0.54
set core_aspect 1.4
# Sites and rows of the core, fixed by the netlist of the frozen RTL at that utilization and aspect
set core_sites_rows {2491 698}
set core_space 2.16
set macro_halo {2.16 1.08}
set site_name asap7sc7p5t
set tap_distance 25

# Macros, and the clock pins that the clock-tree stage expects on them
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
set macro_clock_pin_count 8
set occasion_macro_x 0.60
set power_stack_gap 0.5

# Pins, placed as the released abstract has them
set released_lef views/bega_bse.lef
set pin_hor_layer M4
set pin_ver_layer M5
set pin_corner_keepout 4.0

# Power grid
set rail_width 0.018
# The M7 straps stop at every macro halo, and at 5.4 um per rail no row end beside a macro lies more than one
# pitch from a strap of each rail. M8 and M9 are as wide as the deck allows (2.0 um).
set strap_m7 {width 0.544 pitch 5.4 offset 2.7}
set macro_strap_m7 {width 0.544 pitch 2.7}
set strap_m8 {width 2.0 pitch 10.8 offset 2.0}
set strap_m9 {width 2.0 pitch 10.8 offset 2.0}
set cut_pitch_m2_m7 {0.078 0.078}
set cut_pitch_m4_m7 {0.078 0.078}
set cut_pitch_m7_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
set supply_pin_layer M9

# Routing
# Signals start on M2, the platform's lowest signal layer: a router wire on M1 can widen a cell's pin over its V0
# or meet the comb pins of the delay cells. M1 keeps the pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7
set filler_cells {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Scan
set scan_chains 16
set scan_enable_cluster 48
set scan_buffer BUFx4_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L

# Placement
set place_density 0.64
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *ASRH* DHL* DLL*}

# Clock tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_tree_skew 50
set clock_max_insertion 350
set clock_max_skew 80
# The macro clock pins come this much before the registers' mean arrival at the slow corner, which moves hold
# margin from the macro inputs to the macro outputs within the skew limit
set macro_clock_advance 50

# Timing repair
set setup_margin 0
set hold_margin 6
# Setup slack that the threshold recovery keeps at the slow corner, and its steps of cell slack
set recovery_setup_margin 5
set recovery_safe_slack 350
set recovery_slack_steps {250 150 100 60 30}
set hold_delay_cells {HB*_ASAP7_75t_R}

# outline
set core_utilisation 0.52
set core_aspect 2.0
# core height and die margin step in 2.16 um, a whole number of rows (0.27) and of M4 tracks
# (0.048), so that macros flush with either core edge keep their M4 pins on track
set core_step 2.16
set die_margin 2.16
set utilisation_tolerance 0.02

# macros
set macro_master fakeregfile_128x64
set context_pattern *ctx*
set queue_pattern *queue*
set macros_per_row 7
set macro_orientations {R0 MY}
set macro_halo 1.0
set macro_channel 4.0
set east_margin_min 6.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_width 0.024
set pin_depth 0.2
set pin_corner_keepout 1.0
set ahb_span {0.01 0.20}
set tx_span {0.25 0.48}

# power grid
# M8 pairs over the macros sit on the macro's M4 supply bars (VDD at 0.432 + 0.768 k, VSS at
# 0.048 + 0.768 k from its origin), VDD on bar 0 and VSS on bar 3 of every eight
set m8_width 0.4
set m8_spacing 1.52
set m8_pitch 6.144
set m8_offset 0.232
set m9_width 0.8
set m9_inset 1.5
set m9_channel_spacing 0.6
set cut_pitch 0.114

# global placement
# The target is the uniform density (cell area over free area, 0.51) plus one point, and the
# run goes on to 5% overflow. Global placement still packs the intake beside the sector pins
# to about 60%, and port buffering and repair add 2 points there. At 3 points over uniform
# and 10% overflow that window reached 65%.
set place_density_margin 0.01
set place_overflow 0.05
# Legalisation may move a cell 40 um up or down, so that one left in a pin channel can leave
# it past the end of the macro (33.6 um).
set legalise_displacement {27 40}
set density_window 20.0
set density_window_step 5.0
set density_window_limit 0.65

# scan
set scan_chain_count 20
set scan_chain_limit 1000
set scan_chains_fabric {0}
set scan_chains_link {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set sync_pattern *u_sync*

# routing layers
set signal_layer_min M2
set signal_layer_max M7
set supply_layers {M8 M9}

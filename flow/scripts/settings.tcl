# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.3                  ;# core height over width
set core_sites 3442                  ;# the 52% outline of RTL with parked holds, 190.188 x 246.240 um die
set core_rows 896
set core_margin 2.16                 ;# eight rows, forty sites, a multiple of the M4 pitch

# MACROS
set macro_halo 2.16
set min_channel 14.0                 ;# narrower rows get no tap
set west_strip 20.0                  ;# ingress registers beside their pins
set buffer_channel 20.52             ;# buffer registers between the columns
set buffer_pitch 43.2                ;# stack pitch of the buffer macros
set north_channel 18.9               ;# slot logic between the calendars
set east_strip 36.0                  ;# packer, CRC trees and output column

# PINS
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_length 0.24
set pin_corner_keepout 4.32

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25

# POWER GRID
set supply_pin_layer M9

# TAPS
set tap_distance 25

# PLACEMENT
set place_density 0.56
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SCAN
set scan_chains 16

# CLOCK TREE
# The tree's own settings are in cts_settings.tcl.
set clock_wire_layer M5

# GLOBAL ROUTE
set antenna_margin 10
